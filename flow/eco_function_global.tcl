source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl
source flow/settings/eco_function.tcl
foreach lib [concat $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
    read_liberty $lib
}
set layout $::env(ECO_LAYOUT)
read_db $layout/1_patch.odb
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

# RELEASED CELLS AND NETS
# Released cells are neither resized nor moved, and a net between released cells alone gets no buffer. The repair
# works on the added cells and on the nets that reach them.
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
set released_ids {}
foreach inst [$block getInsts] {
    if {![dict exists $added [string map {\\ {}} [$inst getName]]] && ![[$inst getMaster] isBlock]} {
        lappend released $inst
        dict set released_ids [$inst getId] 1
        $inst setDoNotTouch 1
    }
}
# A net is the patch's when a pin of it lies on a cell that is neither released nor a macro: an added cell, or a
# buffer of the repair below. Only those nets, and the nets that lost a pin of a cell that stays, are routed again;
# nets that lost only pins of removed cells keep their wires, since routed again they ran up to 4.5 times longer.
proc is_patch_net {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $::released_ids [$inst getId]] && ![[$inst getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}
set rewired {}
set file [open $layout/1_patch_moved.txt]
foreach name [split [string trim [read $file]] \n] {
    dict set rewired $name 1
}
close $file
set held_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    if {![is_patch_net $net]} {
        $net setDoNotTouch 1
        incr held_nets
    }
}
proc lock_released {status} {
    foreach inst $::released {
        if {[$inst getPlacementStatus] in {PLACED LOCKED}} {
            $inst setPlacementStatus $status
        }
    }
}
puts "[llength $released] released cells and $held_nets nets held, [dict size $added] added cells free"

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

# TIMING ON GLOBAL ROUTES
# These figures come from the platform's layer values, without the corner scales of the extraction that follows.
proc report_global {label} {
    estimate_parasitics -global_routing
    set line "global $label:"
    foreach mode $::repair_modes {
        foreach corner {slow fast} {
            set scene ${mode}_$corner
            append line " $scene setup [scene_slack $scene max] hold [scene_slack $scene min],"
        }
    }
    puts $line
    report_checks -scenes func_slow -path_delay max -fields {capacitance slew fanout} -digits 3 \
        > $::layout/2_global_$label.rpt
    report_tns >> $::layout/2_global_$label.rpt
}

# The released nets keep the wires of the release. Routed again, they ran a median 2.4 times their released length
# round the added logic, and broke slew and capacitance limits on released drivers that the repair may not mend.
proc route_globally {label} {
    set destroyed 0
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
            continue
        }
        if {[is_patch_net $net] || [dict exists $::rewired [string map {\\ {}} [$net getName]]]} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "global $label: wires of $destroyed patch nets taken out, the released nets keep theirs"
    global_route -congestion_iterations $::congestion_iterations -allow_congestion \
        -congestion_report_file $::layout/2_global_${label}_congestion.rpt
}

route_globally placed
step_done global_route
report_global placed
step_done timing

# REPAIR OF THE ADDED LOGIC
lock_released LOCKED
with_controls_free {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_setup_options
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
with_controls_free {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
detailed_placement -max_displacement $eco_max_displacement
lock_released PLACED
check_placement
step_done repair

route_globally repaired
repair_antennas $antenna_diode -ratio_margin $antenna_margin
step_done global_route
report_global repaired
step_done timing

# The repair's buffers and the diodes are the patch's too, for the stages that follow.
set report [open $layout/2_global_cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $released_ids [$inst getId]] && ![[$inst getMaster] isBlock]
            && ![dict exists $added [string map {\\ {}} [$inst getName]]]} {
        puts $report "added\t[string map {\\ {}} [$inst getName]]\t[[$inst getMaster] getName]"
    }
}
close $report
write_db $layout/2_global.odb
