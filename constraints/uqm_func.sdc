# MODE
# Test controls are tied off in operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/uqm_common.sdc
source /opt/signoff/sdc.tcl
source constraints/uqm_ports.sdc
