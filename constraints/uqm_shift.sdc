# MODE
# Shift: every group clock mux selects its shift clock and every scan flop loads its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/uqm_common.sdc

# SHIFT CLOCKS
# The sequencer enables gate g in test-clock cycles 4k+g and the gate passes the edge that ends that cycle, so
# shift_clk<g> rises on edge 2g+3 of test_clk and repeats every 20 ns. The clocks are created on the gate outputs
# because the group clock muxes pass clk as well.
foreach group {0 1 2 3} {
    set edge [expr {2 * $group + 3}]
    create_generated_clock -name shift_clk$group -source [get_ports test_clk] -edges [list $edge [expr {$edge + 1}] [expr {$edge + 8}]] \
        [get_pins u_scan_ctrl.u_shift_gate$group.u_cell/GCLK]
}
set_clock_uncertainty -setup 0.6 [get_clocks shift_clk*]
set_clock_uncertainty -hold 0.05 [get_clocks shift_clk*]

source /opt/signoff/sdc.tcl
source constraints/uqm_scan_groups.sdc

# SCAN PORTS
dict for {group chains} $scan_chains {
    set outside [at_mean_arrival shift_clk$group]
    set inputs [get_ports [lmap chain $chains { string cat scan_in\[$chain\] }]]
    set outputs [get_ports [lmap chain $chains { string cat scan_out\[$chain\] }]]
    set_input_delay -max 8.0 {*}$outside $inputs
    set_input_delay -min 0.0 {*}$outside $inputs
    set_output_delay -max 8.0 {*}$outside $outputs
    set_output_delay -min 0.0 {*}$outside $outputs
}

# FUNCTIONAL PORTS
set functional_inputs {}
set functional_outputs {}
foreach {group inputs outputs} {
    2 {in_valid in_data[*] in_sop in_eop in_empty[*] in_tcont[*] in_port_id[*]} {in_ready}
    0 {al_valid al_alloc_id[*] al_size[*] al_dbru} {eg_valid eg_data[*] eg_keep[*] eg_start eg_end dbru_valid dbru_data[*]}
    3 {reg_req reg_we reg_addr[*] reg_wdata[*]} {reg_ack reg_rdata[*]}
} {
    set_input_delay 0.0 -clock shift_clk$group [get_ports $inputs]
    set_output_delay 0.0 -clock shift_clk$group [get_ports $outputs]
    lappend functional_inputs {*}[get_ports $inputs]
    lappend functional_outputs {*}[get_ports $outputs]
}
# The tester holds the functional inputs and ignores the functional outputs while scan_en is high, and the port
# registers load their scan inputs then, so no functional port is timed in shift.
set_false_path -from $functional_inputs
set_false_path -to $functional_outputs

# PATHS BETWEEN GROUPS
# A functional path from one group to another is not captured while scan_en is high, because every scan flop loads
# its scan input. Only its setup against the staggered edges is cut, so that it keeps its hold check.
foreach launch {0 1 2 3} {
    foreach capture {0 1 2 3} {
        if {$launch != $capture} {
            set_false_path -setup -from [get_clocks shift_clk$launch] -to [get_clocks shift_clk$capture]
        }
    }
}
