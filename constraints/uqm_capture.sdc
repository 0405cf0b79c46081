# MODE
# Capture pulses clk into the group flops with the reset bypass on and the scan muxes on their data inputs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/uqm_common.sdc
source /opt/signoff/sdc.tcl
source constraints/uqm_ports.sdc
