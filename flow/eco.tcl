source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/eco.tcl
foreach lib [concat $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
    read_liberty $lib
}
read_db $::env(LAYOUT)/9_route.odb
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

# TIMING ON EXTRACTED WIRES
proc extract_corners {} {
    foreach {layer ohms} $::cut_resistances {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $::extraction_rules
    set nominal $::env(LAYOUT)/10_nominal.spef
    write_spef $nominal
    foreach {corner scale} $::capacitance_scales {
        set scaled $::env(LAYOUT)/10_$corner.spef
        exec sed "s/^\\*C_UNIT 1 PF$/*C_UNIT $scale PF/" $nominal > $scaled
        foreach mode $::repair_modes {
            read_spef -corner ${mode}_$corner $scaled
        }
    }
}
proc report_extracted {label} {
    set limits $::env(LAYOUT)/10_limits_$label.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $limits
    set file [open $limits]
    set count 0
    foreach line [split [read $file] \n] {
        if {[string match *VIOLATED* $line]} {
            incr count
        }
    }
    close $file
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "extracted %s: setup %.3f ns, hold %.3f ns, %d limit violations" $label $setup $hold $count]
    return [expr {$setup < $::setup_margin || $hold < $::hold_margin || $count > 0}]
}
extract_corners
set misses [report_extracted routed]

# ECO ROUNDS
# Only cells that the repair adds or resizes move, and only their nets are routed again. The first round always
# runs, because the limits are repaired with a margin that the count above does not see.
for {set round 1} {($misses || $round == 1) && $round <= $eco_rounds} {incr round} {
    global_route -start_incremental
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $::env(LAYOUT)/10_eco_drc.rpt -droute_time_limit $route_time_limit -verbose 1
    extract_corners
    set misses [report_extracted round$round]
}
check_antennas -report_file $::env(LAYOUT)/10_antennas.rpt

# FILL
filler_placement $fill_cells
global_connect
check_placement

write_db $::env(LAYOUT)/10_eco.odb
write_def $::env(LAYOUT)/10_eco.def
