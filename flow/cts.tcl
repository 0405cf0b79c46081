source flow/settings/place.tcl
source flow/settings/cts.tcl
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(RESULTS)/7_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# MACRO PIN SIDE
# No vertical wire can cross a macro, so a cell on a macro pin's net that was placed behind the macro would be
# routed round the whole bank array. Such cells are moved beside their pin, outside the halo. The read data leaves
# a macro about 6.8 ns after the clock at the slow corner, so each output's capture register, and any buffers
# before it, are moved beside the pin wherever they stand.
set dbu [$block getDefUnits]
proc is_buffer {cell} {
    return [regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]
}
proc pin_loads {net} {
    set loads {}
    foreach load [$net getITerms] {
        set cell [$load getInst]
        if {[[$cell getMaster] isBlock] || [$cell getPlacementStatus] ne "PLACED" || ![$load isInputSignal]} {
            continue
        }
        lappend loads $cell
        if {[is_buffer $cell]} {
            foreach out [$cell getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend loads {*}[pin_loads [$out getNet]]
                }
            }
        }
    }
    return $loads
}
set moved 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box [$macro getBBox]
    set pins_south [expr {[$macro getOrient] eq "R0"}]
    set outside [expr {$pins_south ? [$box yMin] - round($pin_side_offset * $dbu) : [$box yMax] + round($pin_side_offset * $dbu)}]
    foreach pin [$macro getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pin_box [$pin getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        if {[$pin isOutputSignal]} {
            set cells [pin_loads $net]
        } else {
            set cells {}
            foreach other [$net getITerms] {
                set cell [$other getInst]
                lassign [$cell getLocation] cell_x cell_y
                if {![[$cell getMaster] isBlock] && [$cell getPlacementStatus] eq "PLACED" && $cell_x >= [$box xMin] \
                    && $cell_x <= [$box xMax] && ($pins_south ? $cell_y > [$box yMin] : $cell_y < [$box yMax])} {
                    lappend cells $cell
                }
            }
        }
        foreach cell $cells {
            if {abs([lindex [$cell getLocation] 1] - $outside) > round($pin_side_reach * $dbu) \
                || abs([lindex [$cell getLocation] 0] - $x) > round($pin_side_reach * $dbu)} {
                $cell setLocation $x $outside
                incr moved
            }
        }
    }
}
puts "moved $moved cells beside their macro pins"
detailed_placement

# CLOCK TREES
# The tree starts at clk and runs through the four group clock muxes and the macro clock gates below them.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_skew $clock_max_skew

# SHIFT CLOCK BRANCHES
# The branch from each shift clock gate to its group mux is no sink of the functional tree, so it gets a buffer
# beside the mux.
foreach group {0 1 2 3} {
    insert_buffer -load_pins [list u_clock_mux$group.u_cell/A1] -buffer_cell sg13g2_buf_4 \
        -buffer_name shift_clock_buffer$group -net_name shift_clock$group
}
repair_clock_nets
detailed_placement

# CONSTRAINTS BEHIND THE TREE
foreach lib $::env(FAST_LIBS) {
    read_liberty $lib
}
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
estimate_parasitics -placement

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin

# MACRO CLOCK ADVANCE
# The tree builder balances the macro gates like registers, which leaves the macro pins about 0.45 ns ahead of the
# mean register. Buffers after each macro clock gate bring the lead into the window below, since a lead over
# 0.2 ns breaks the skew budget and one under zero gives away hold at the SRAM inputs. Setup repair moves the
# register tree a little, so the lead is set after it, at the slow corner of the functional mode.
# A pin's arrival property is the latest over all scenes, and a register's comes from the shift clocks in shift
# mode, so the arrivals are read from the functional scene alone.
proc clock_arrival {pin} {
    with_output_to_variable text { report_arrival -scene [lindex $::repair_modes 0]_slow -digits 6 $pin }
    regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late
    return $late
}
proc latest_arrival {pins} {
    return [tcl::mathfunc::max {*}[lmap pin $pins { clock_arrival $pin }]]
}
set register_pins {}
foreach pin [all_registers -clock_pins -rise_clock clk] {
    if {![get_property [$pin instance] is_macro]} {
        lappend register_pins $pin
    }
}
set mean_arrival [expr {[tcl::mathop::+ {*}[lmap pin $register_pins { clock_arrival $pin }]] / [llength $register_pins]}]
set macro_gates [get_cells -hierarchical *u_gate.u_cell]
foreach gate $macro_gates {
    set gate_name [get_full_name $gate]
    set macro_name [string map {.u_gate.u_cell {}} $gate_name]
    set clock_pins [get_pins -of_objects [get_nets -of_objects [get_pins $gate_name/GCLK]] -filter "direction == input"]
    for {set count 0} {$count < $macro_clock_buffers_max} {incr count} {
        set lead [expr {$mean_arrival - [latest_arrival $clock_pins]}]
        if {$lead <= $macro_clock_lead_target} {
            break
        }
        insert_buffer -net [get_full_name [get_nets -of_objects [lindex $clock_pins 0]]] -buffer_cell sg13g2_buf_2 \
            -buffer_name ${macro_name}_clock_delay -net_name ${macro_name}_clock
        estimate_parasitics -placement
    }
    puts [format "%-32s lead %.3f ns after %d buffers" $gate_name $lead $count]
}
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement

# RESULTS
estimate_parasitics -placement
report_clock_skew > $::env(LAYOUT)/8_cts_skew.rpt
file delete $::env(LAYOUT)/8_cts_timing.rpt
foreach mode $repair_modes {
    foreach corner {slow fast} {
        report_checks -scenes ${mode}_$corner -path_delay min_max -group_path_count 3 >> $::env(LAYOUT)/8_cts_timing.rpt
    }
}
puts [format "after the tree: setup %.3f ns, hold %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_design_area
write_db $::env(LAYOUT)/8_cts.odb
write_def $::env(LAYOUT)/8_cts.def
