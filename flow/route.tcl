source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
foreach lib [concat $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
    read_liberty $lib
}
read_db $::env(LAYOUT)/8_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set ::clock_tree_built 1
foreach mode $repair_modes {
    read_sdc -mode $mode constraints/uqm_$mode.sdc
}
foreach mode $repair_modes {
    foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIBS)
    }
}
foreach mode $repair_modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode [lindex $repair_modes 0]

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report $::env(LAYOUT)/9_congestion.rpt
file delete $congestion_report
if {[catch {global_route -congestion_iterations $congestion_iterations -congestion_report_file $congestion_report -verbose} message]} {
    puts "Global route overflows, so the detailed route is not started: $message"
    puts "The crowded gcell edges are listed in $congestion_report."
    write_db $::env(LAYOUT)/9_global_failed.odb
    exit 1
}

# Edges over the adjusted capacity that still have free tracks are left to the detailed route, and only counted.
set crowded_edges 0
if {[file exists $congestion_report]} {
    set report [open $congestion_report]
    set crowded_edges [regexp -all {violation type} [read $report]]
    close $report
}
puts "global route: $crowded_edges gcell edges over their adjusted capacity"

# TIMING ON GLOBAL ROUTES
# The repaired cells move the routes of their neighbours too, so a pass that ends short of the margins is repeated
# on the updated routes.
estimate_parasitics -global_routing
for {set pass 1} {$pass <= $repair_passes} {incr pass} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "global route, repair pass %d: setup %.3f ns, hold %.3f ns" $pass $setup $hold]
    if {$pass > 1 && $setup >= $setup_margin && $hold >= $hold_margin} {
        break
    }
    global_route -start_incremental
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
    detailed_placement
    global_route -end_incremental -congestion_report_file $congestion_report
    estimate_parasitics -global_routing
}
puts [format "global route after repair: setup %.3f ns, hold %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement
write_db $::env(LAYOUT)/9_global.odb

# DETAILED ROUTE
detailed_route -output_drc $::env(LAYOUT)/9_route_drc.rpt -droute_end_iter $route_end_iteration \
    -droute_time_limit $route_time_limit -verbose 1
check_antennas -report_file $::env(LAYOUT)/9_antennas.rpt

write_db $::env(LAYOUT)/9_route.odb
write_def $::env(LAYOUT)/9_route.def
