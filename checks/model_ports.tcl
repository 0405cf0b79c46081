# MODEL IN A CHIP
# The block's Liberty model stands alone in a wrapper, clocked ideally. The port budgets of the constraints are
# referred to the mean clock arrival at the block's registers, which sign-off's clock check gives for each corner.
read_liberty $::env(CELL_LIB)
read_liberty $::env(MODEL_LIB)
read_verilog checks/model_ports_chip.v
link_design chip

set latency $::env(CLOCK_LATENCY)
create_clock -name clk -period 8.333 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
foreach {ports budget} {{in_*} 3.8 {al_*} 3.3 {reg_req reg_we reg_addr* reg_wdata*} 4.5} {
    set inputs [get_ports $ports -filter "direction==input"]
    set_input_delay -max [expr {$budget + $latency}] -clock clk $inputs
    set_input_delay -min $latency -clock clk $inputs
}
foreach {ports budget} {{in_ready} 3.8 {eg_* dbru_*} 4.2 {reg_ack reg_rdata*} 4.5} {
    set_output_delay -max [expr {$budget - $latency}] -clock clk [get_ports $ports]
    set_output_delay -min [expr {-$latency}] -clock clk [get_ports $ports]
}

# PATHS OF SIGN-OFF'S WORST PORT ITEMS
foreach {port kind} {eg_data[15] max eg_data[13] max dbru_valid min reg_wdata[3] max al_size[4] min} {
    if {[get_property [get_ports $port] direction] eq "output"} {
        report_checks -to [get_ports $port] -path_delay $kind -digits 3
    } else {
        report_checks -from [get_ports $port] -path_delay $kind -digits 3
    }
}
