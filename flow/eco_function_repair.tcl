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

# RELEASED CELLS AND NETS
# Only the patch's own cells, the global stage's buffers and diodes among them, may be resized or moved, and only the
# nets that reach them may be buffered or routed again. The released nets keep the release's wires.
set added {}
foreach list {1_patch_cells.txt 2_global_cells.txt} {
    set file [open $layout/$list]
    foreach line [split [read $file] \n] {
        lassign [split $line \t] kind name
        if {$kind eq "added"} {
            dict set added $name 1
        }
    }
    close $file
}
set released {}
set released_ids {}
foreach inst [$block getInsts] {
    if {![dict exists $added [string map {\\ {}} [$inst getName]]] && ![[$inst getMaster] isBlock]} {
        lappend released $inst
        dict set released_ids [$inst getId] 1
    }
}
foreach inst $released {
    $inst setDoNotTouch 1
}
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
    if {[$net getSigType] in {SIGNAL CLOCK} && ![is_patch_net $net]} {
        $net setDoNotTouch 1
        incr held_nets
    }
}

proc lock_released {status} {
    foreach inst $::released {
        $inst setPlacementStatus $status
    }
}

# A net is routed again when a pin of it is new, or lies on a cell that the round resized or moved, or when the
# round gave it other pins, as removing a buffer does.
proc patch_cell_states {} {
    set states {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::released_ids [$inst getId]]} {
            dict set states [$inst getId] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
    }
    return $states
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [$iterm getId]
    }
    foreach bterm [$net getBTerms] {
        lappend pins b[$bterm getId]
    }
    return [lsort $pins]
}
proc net_states {} {
    set states {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isDoNotTouch]} {
            dict set states [$net getId] [net_pins $net]
        }
    }
    return $states
}
proc destroy_wires {nets label} {
    set count 0
    dict for {id net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    puts "$label: wires of $count nets taken out"
}
proc changed_nets {before before_nets} {
    set nets {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isDoNotTouch]} {
            continue
        }
        set id [$net getId]
        if {![dict exists $before_nets $id] || [dict get $before_nets $id] ne [net_pins $net]} {
            dict set nets $id $net
        }
    }
    foreach inst [$::block getInsts] {
        set id [$inst getId]
        if {[dict exists $::released_ids $id]} {
            continue
        }
        set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[dict exists $before $id] && [dict get $before $id] eq $state} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set nets [$net getId] $net
            }
        }
    }
    return $nets
}
puts "[llength $released] released cells and $held_nets nets held, [dict size $added] added cells free"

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

# A released net over its slew or capacitance limit may take a buffer, though its cells stay as they are. Such nets
# lost a load to the patch or run beside new wires. A slew within the repair's margin of the limit counts too: a
# released reset net read 2.19 ns here and 2.72 ns in sign-off, against 2.51. Freeing every released signal net for
# the limit repair instead had it buffer 2,748 nets, whose new routes left shorts.
proc free_violating_nets {limits} {
    set file [open $limits]
    set text [read $file]
    close $file
    set freed 0
    foreach {match pin} [regexp -all -inline -line {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
        set index [string last / $pin]
        set inst [$::block findInst [string range $pin 0 [expr {$index - 1}]]]
        if {$inst eq "NULL"} {
            continue
        }
        set iterm [$inst findITerm [string range $pin [expr {$index + 1}] end]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
            [$iterm getNet] setDoNotTouch 0
            incr freed
        }
    }
    set near [expr {$::library_max_slew * (1.0 - $::slew_margin / 100.0)}]
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "SIGNAL" || ![$net isDoNotTouch]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [get_property [get_pins [iterm_name $iterm]] slew_max] > $near} {
                $net setDoNotTouch 0
                incr freed
                break
            }
        }
    }
    puts "$freed released nets over their limits or within the slew margin freed for buffering"
}

# A released net whose load misses the hold margin may take a hold buffer too. With the added loads joined to the
# released nets, the patch wired u_dequeue.u_walk.link_seg[1][6] straight to link_seg[2][6], two released flops whose
# clocks lie 0.24 ns apart at the fast corner, and sign-off read -0.001 ns of hold on that held net (run S).
proc free_hold_nets {} {
    set freed 0
    foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
            -slack_max $::eco_hold_margin] {
        set net [get_nets -quiet -of_objects [get_property $path endpoint]]
        if {$net eq ""} {
            continue
        }
        set db_net [sta::sta_to_db_net $net]
        if {$db_net ne "NULL" && [$db_net isDoNotTouch] && [$db_net getSigType] eq "SIGNAL"} {
            $db_net setDoNotTouch 0
            incr freed
        }
    }
    puts "$freed released nets into ends under the hold margin freed for hold buffers"
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc report_extracted {label} {
    set ::limits_report $::layout/2_limits_$label.rpt
    set limits $::limits_report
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
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    puts [format "%s worst setup %.3f ns, hold %.3f ns, %d limit violations" $line $setup $hold $count]
    set ::extracted [list [expr {$hold < 0 || $count > 0}] $setup $tns]
    return [expr {$setup < 0 || $hold < 0 || $count > 0}]
}

# DETAILED ROUTE
# A route that ends with violations is taken up again from its wires, which closed the last shorts of a repair
# round's reroute. The extraction stops the stage on any that remain.
proc route_detailed {drc} {
    for {set call 1} {$call <= $::route_calls} {incr call} {
        detailed_route -output_drc $drc -droute_end_iter $::route_end_iteration \
            -droute_time_limit $::route_time_limit -verbose 1
        if {[file size $drc] == 0} {
            return
        }
        puts "detailed route call $call left violations in $drc"
    }
}

source flow/eco_sizes.tcl
source flow/eco_skew.tcl
source $::env(PNR_HOOKS)
price_setup_repair $eco_area_price

set first {}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}
            && ([is_patch_net $net] || [dict exists $rewired [string map {\\ {}} [$net getName]]])} {
        dict set first [$net getId] $net
    }
}
destroy_wires $first "patched"
global_route -congestion_iterations $congestion_iterations -allow_congestion \
    -congestion_report_file $layout/3_route_congestion.rpt
step_done global_route
route_detailed $layout/3_route_drc.rpt
step_done detailed_route
write_db $layout/3_routed.odb

extract_corners
set misses [report_extracted patched]
step_done extract

# The rounds below route the nets that they change again, and on the crowded rows round the queue heads a round can
# end later than the one before it (run P: -0.645, -1.100, -0.594, then -0.628 ns). The best round is kept: no hold
# or limit violation first, then the largest worst setup slack, then the total.
proc better_round {candidate best} {
    lassign $candidate failing setup tns
    lassign $best best_failing best_setup best_tns
    if {$failing != $best_failing} {
        return [expr {$failing < $best_failing}]
    }
    if {abs($setup - $best_setup) > 0.0005} {
        return [expr {$setup > $best_setup}]
    }
    return [expr {$tns > $best_tns}]
}
keep_design best_round
set best_round [list patched $extracted]

# REPAIR ROUNDS
# The released cells stay locked through the whole round, because the repair legalizes its own buffers and would
# otherwise push released neighbours aside by a site. The limits are repaired again after the timing repair, whose
# buffers and sizes can break them.
for {set round 1} {$misses && $round <= $eco_rounds} {incr round} {
    free_violating_nets $limits_report
    free_hold_nets
    set resized [size_released_in_place $released_sizing_paths]
    set before [patch_cell_states]
    set before_nets [net_states]
    global_route -start_incremental
    set setup_options $eco_setup_options
    if {$skew_round > 0 && $round >= $skew_round} {
        if {$round == $skew_round} {
            offset_capture_clocks $layout/2_skew.tsv
            free_hold_nets
        }
        lappend setup_options {*}$skew_setup_options
    }
    lock_released LOCKED
    with_controls_free {
        repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    }
    repair_timing -setup -setup_margin $eco_setup_margin {*}$setup_options
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
    with_controls_free {
        repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    }
    detailed_placement
    lock_released PLACED
    # A released cell sized in place has new pin shapes, so its nets are routed again too.
    set rerouted [changed_nets $before $before_nets]
    dict for {id sizes} $resized {
        foreach iterm [[odb::dbInst_getInst $block $id] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set rerouted [$net getId] $net
            }
        }
    }
    destroy_wires $rerouted "round $round"
    # A few gcell edges round the added logic can stay over capacity after the repair. The detailed router is
    # left to clear them, and the extraction below stops the stage on any wire that it could not.
    global_route -end_incremental -allow_congestion -congestion_report_file $layout/2_repair_congestion.rpt
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    route_detailed $layout/2_repair_drc.rpt
    extract_corners
    set misses [report_extracted round$round]
    if {[better_round $extracted [lindex $best_round 1]]} {
        keep_design best_round
        set best_round [list round$round $extracted]
    }
    step_done round$round
}
set last [expr {$round > 1 ? "round[expr {$round - 1}]" : "patched"}]
if {[lindex $best_round 0] ne $last} {
    puts "$last ended later than [lindex $best_round 0], which is kept"
    restore_design best_round
    extract_corners
    report_extracted kept
}
puts "kept: [lindex $best_round 0]"
check_antennas -report_file $layout/2_antennas.rpt

# FILL
filler_placement $fill_cells
global_connect
check_placement
step_done fill

# The hold on the released cells and nets is the stage's own, and the hand-off's scan checks edit copies of the
# database that must not carry it.
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
write_db $layout/10_eco.odb
write_def $layout/10_eco.def
