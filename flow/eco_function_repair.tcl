source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl
source flow/settings/eco_function.tcl
foreach lib [concat $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
    read_liberty $lib
}
set layout $::env(ECO_LAYOUT)
read_db $layout/2_global.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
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

set block [ord::get_db_block]
set started [clock seconds]
proc step_done {name} {
    puts [format "step %s: %d s" $name [expr {[clock seconds] - $::started}]]
    set ::started [clock seconds]
}

# RELEASED CELLS
# Only the patch's own cells may be resized or moved. The repair may still put buffers in front of the new loads.
set added {}
set file [open $layout/1_patch_cells.txt]
foreach line [split [read $file] \n] {
    lassign [split $line \t] kind name
    if {$kind eq "added"} {
        dict set added $name 1
    }
}
close $file
set released {}
foreach inst [$block getInsts] {
    if {![dict exists $added [string map {\\ {}} [$inst getName]]] && ![[$inst getMaster] isBlock]} {
        lappend released $inst
    }
}
foreach inst $released {
    $inst setDoNotTouch 1
}
proc lock_released {status} {
    foreach inst $::released {
        $inst setPlacementStatus $status
    }
}
puts "[llength $released] released cells held, [dict size $added] added cells free"

# TEST CONTROLS
proc with_controls_free {script} {
    set mode [lindex $::repair_modes 0]
    set_mode $mode
    foreach {port value} $::case_controls {
        unset_case_analysis [get_ports $port]
    }
    set code [catch {uplevel 1 $script} result]
    set_mode $mode
    foreach {port value} $::case_controls {
        set_case_analysis $value [get_ports $port]
    }
    return -code $code $result
}

# TIMING ON EXTRACTED WIRES
proc extract_corners {} {
    foreach {layer ohms} $::cut_resistances {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $::extraction_rules
    set nominal $::layout/10_nominal.spef
    write_spef $nominal
    foreach {corner scale} $::capacitance_scales {
        set scaled $::layout/10_$corner.spef
        exec sed "s/^\\*C_UNIT 1 PF$/*C_UNIT $scale PF/" $nominal > $scaled
        foreach mode $::repair_modes {
            read_spef -corner ${mode}_$corner $scaled
        }
    }
}

proc scene_slack {scene delay} {
    with_output_to_variable text { report_checks -scenes $scene -path_delay $delay -format slack_only -digits 3 }
    set worst ""
    foreach {match slack} [regexp -all -inline -line {^\S+\s+(-?[0-9]+\.[0-9]+)\s*$} $text] {
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst eq "" ? "none" : $worst}]
}

proc report_extracted {label} {
    set limits $::layout/2_limits_$label.rpt
    with_controls_free {
        report_check_types -max_slew -max_capacitance -max_fanout -violators > $limits
    }
    set file [open $limits]
    set count [regexp -all {VIOLATED} [read $file]]
    close $file
    set line "extracted $label:"
    foreach mode $::repair_modes {
        foreach corner {slow fast} {
            set scene ${mode}_$corner
            append line " $scene setup [scene_slack $scene max] hold [scene_slack $scene min],"
        }
    }
    report_checks -scenes func_slow -path_delay max -group_path_count 1 -fields {capacitance slew fanout} -digits 3 \
        > $::layout/3_paths_$label.rpt
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "%s worst setup %.3f ns, hold %.3f ns, %d limit violations" $line $setup $hold $count]
    return [expr {$setup < 0 || $hold < 0 || $count > 0}]
}

# DETAILED ROUTE
global_route -congestion_iterations $congestion_iterations -allow_congestion \
    -congestion_report_file $layout/3_route_congestion.rpt
step_done global_route
detailed_route -output_drc $layout/3_route_drc.rpt -droute_end_iter $route_end_iteration \
    -droute_time_limit $route_time_limit -verbose 1
step_done detailed_route
write_db $layout/3_routed.odb

extract_corners
set misses [report_extracted patched]
step_done extract

# REPAIR ROUNDS
# The released cells stay locked through the whole round, because the repair legalizes its own buffers and would
# otherwise push released neighbours aside by a site. The limits are repaired again after the timing repair, whose
# buffers and sizes can break them.
for {set round 1} {$misses && $round <= $eco_rounds} {incr round} {
    lock_released LOCKED
    with_controls_free {
        repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    }
    repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_setup_options
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
    with_controls_free {
        repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    }
    detailed_placement
    lock_released PLACED
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    # A few gcell edges round the added logic can stay over capacity after the repair. The detailed router is
    # left to clear them, and the extraction below stops the stage on any wire that it could not.
    global_route -congestion_iterations $congestion_iterations -allow_congestion \
        -congestion_report_file $layout/2_repair_congestion.rpt
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route -output_drc $layout/2_repair_drc.rpt -droute_end_iter $route_end_iteration \
        -droute_time_limit $route_time_limit -verbose 1
    extract_corners
    set misses [report_extracted round$round]
    step_done round$round
}
check_antennas -report_file $layout/2_antennas.rpt

# FILL
filler_placement $fill_cells
global_connect
check_placement
step_done fill

write_db $layout/10_eco.odb
write_def $layout/10_eco.def
