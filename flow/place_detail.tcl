source flow/libraries.tcl
source flow/settings/place.tcl
source flow/constant_nets.tcl
read_db $::env(RESULTS)/6_scan_stitch.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# PORT BUFFERS
# Inputs under case analysis are passed over by the port buffering, so the test controls get theirs by hand.
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
foreach port {scan_en test_mode} {
    insert_buffer -net [[[ord::get_db_block] findBTerm $port] getNet] -buffer_cell $port_buffer -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# ELECTRICAL REPAIR
repair_design
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# LEGALIZE
detailed_placement

# SETUP REPAIR
# Clocks are still ideal here. The tree stage repairs again on propagated clocks, so this pass only sizes the
# drivers and buffers the long wires that the macro moves leave behind.
repair_timing -setup -setup_margin $setup_margin
unload_constant_trees
detailed_placement
optimize_mirroring
check_placement

# RESULTS
report_design_area > $::env(RESULTS)/7_place_area.rpt
write_db $::env(RESULTS)/7_place.odb
write_def $::env(RESULTS)/7_place.def
write_verilog $::env(RESULTS)/7_place.v
