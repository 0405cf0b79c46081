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

# TEST CONTROLS
# The repair modes hold test_mode and scan_en by case analysis, and the timer checks no limit on a constant net,
# while sign-off checks the limits of every net: layout run 7 left the scan_en inverter tree at 4.19 ns of slew.
# Slew, capacitance and fanout are therefore repaired and counted with the controls free in the first mode, and
# the case analysis is set again before any timing repair.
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
    with_controls_free {
        report_check_types -max_slew -max_capacitance -max_fanout -violators > $limits
    }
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

# DETOURED NETS
# The repair estimates a net from its global route through the gap between the bank columns, but the router finds
# that gap full and takes some nets round an end of the bank array (3.5 mm for a 440 um span). Every driver whose
# extracted load slew comes within the slew margin of the limit is therefore dealt with from these figures.
proc detoured_drivers {label} {
    set tight [expr {$::library_max_slew * (1.0 - $::slew_margin / 100.0)}]
    foreach mode $::repair_modes {
        set_mode $mode
        set_max_transition $tight [current_design]
    }
    set near $::env(LAYOUT)/10_near_limits_$label.rpt
    with_controls_free {
        report_check_types -max_slew -max_capacitance -violators > $near
    }
    foreach mode $::repair_modes {
        set_mode $mode
        set_max_transition $::library_max_slew [current_design]
    }
    set_mode [lindex $::repair_modes 0]

    set drivers {}
    set file [open $near]
    foreach line [split [read $file] \n] {
        if {![string match *VIOLATED* $line]} {
            continue
        }
        set pin [get_pins -quiet [lindex [regexp -inline {\S+} $line] 0]]
        if {$pin eq ""} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            dict set drivers [get_full_name $driver] [get_full_name $net]
        }
    }
    close $file
    return $drivers
}

# A two-pin net that the router took round an end of the bank array is cut into three straight pieces, with a
# buffer at each corner of its route, because a stronger driver does not help on 3 mm of wire and 200 cuts.
proc buffer_detour {net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        return 0
    }
    set driver ""
    set load ""
    foreach iterm [$net getITerms] {
        switch [$iterm getIoType] {
            OUTPUT {lappend driver $iterm}
            INPUT {lappend load $iterm}
        }
    }
    if {[llength $driver] != 1 || [llength $load] != 1 || [llength [$net getBTerms]] > 0} {
        return 0
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    lassign [[$load getInst] getLocation] load_x load_y
    set route [[$net getWire] getBBox]
    set reach [dict create \
        east [expr {[$route xMax] - max($driver_x, $load_x)}] \
        west [expr {min($driver_x, $load_x) - [$route xMin]}] \
        north [expr {[$route yMax] - max($driver_y, $load_y)}] \
        south [expr {min($driver_y, $load_y) - [$route yMin]}]]
    set side [lindex [lsort -stride 2 -index 1 -integer -decreasing $reach] 0]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set inset [expr {round($::detour_inset * $units)}]
    if {[dict get $reach $side] < $::detour_reach * $units} {
        return 0
    }
    switch $side {
        east {set driver_corner [list [expr {[$route xMax] - $inset}] $driver_y]}
        west {set driver_corner [list [expr {[$route xMin] + $inset}] $driver_y]}
        north {set driver_corner [list $driver_x [expr {[$route yMax] - $inset}]]}
        south {set driver_corner [list $driver_x [expr {[$route yMin] + $inset}]]}
    }
    switch $side {
        east - west {set load_corner [list [lindex $driver_corner 0] $load_y]}
        north - south {set load_corner [list $load_x [lindex $driver_corner 1]]}
    }

    set load_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
    set buffers {}
    foreach corner [list $load_corner $driver_corner] {
        set location [list [expr {[lindex $corner 0] / double($units)}] [expr {[lindex $corner 1] / double($units)}]]
        set buffer [insert_buffer -buffer_cell $::detour_buffer -load_pins [list $load_pin] -location $location \
            -buffer_name detour -net_name detour]
        if {[catch {get_full_name $buffer} buffer_name]} {
            set buffer_name $buffer
        }
        lappend buffers $buffer_name
        set load_pin [get_full_name [get_pins -of_objects [get_cells $buffer_name] -filter "direction == input"]]
    }

    # Later rounds would otherwise take the corner buffers out again on their estimated wires.
    set_dont_touch [get_cells $buffers]
    return 1
}

proc size_detoured_drivers {drivers} {
    set sized 0
    set buffered 0
    set cut 0
    dict for {pin net} $drivers {
        if {![catch {buffer_detour $net} done] && $done} {
            incr cut
            continue
        }
        set inst [get_cells -of_objects [get_pins $pin]]
        set master [get_property $inst ref_name]
        if {[regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind strength]} {
            if {$strength >= 16} {
                continue
            }
            set stronger [expr {$strength >= 8 ? 16 : 8}]
            if {![catch {replace_cell [get_full_name $inst] sg13g2_${kind}_$stronger}]} {
                incr sized
            }
        } elseif {![catch {insert_buffer -buffer_cell $::detour_buffer -net $net -buffer_name detour -net_name detour}]} {
            incr buffered
        }
    }
    puts "detoured nets: $cut cut at their corners, $sized drivers sized up, $buffered buffered"
}

extract_corners
set misses [report_extracted routed]
set detours [detoured_drivers routed]

# ECO ROUNDS
# Only cells that the repair adds or resizes move, and only their nets are routed again. The first round always
# runs, because the limits are repaired with a margin that the count above does not see.
for {set round 1} {($misses || $round == 1) && $round <= $eco_rounds} {incr round} {
    global_route -start_incremental
    with_controls_free {
        repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    }
    repair_timing -setup -setup_margin $setup_margin
    size_detoured_drivers $detours
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $::env(LAYOUT)/10_eco_drc.rpt -droute_time_limit $route_time_limit -verbose 1
    extract_corners
    set misses [report_extracted round$round]
    set detours [detoured_drivers round$round]
}
check_antennas -report_file $::env(LAYOUT)/10_antennas.rpt

# FILL
filler_placement $fill_cells
global_connect
check_placement

write_db $::env(LAYOUT)/10_eco.odb
write_def $::env(LAYOUT)/10_eco.def
