# CLOCK OFFSETS AT CAPTURE-ONLY ENDS
# Most ends that the ECO's new walk logic leaves late are registers whose own outputs have nanoseconds to spare:
# the link read address in the dequeue, whose output only addresses the link memory, the chain fields, the bank read
# addresses and the planner's commit entries. Such a register may take its clock later. Each one gets one delay
# cell between its leaf clock net and its clock pin, sized to bring its setup slack up to the target while the paths
# that it launches keep their margin, and the core clock's spread stays inside the budget that the skew limit
# leaves. Registers on port paths are left alone, because their budgets count from the mean clock arrival. A
# register whose own outputs are late too can at most split the difference between its two sides (skew_balance),
# since a later clock moves its miss to the registers that it feeds.
#
# The proc runs inside a repair round, after the incremental global route has started, so that the round routes the
# new clock nets and the leaf nets that lost a pin, and its hold repair mends the ends that the later clocks open.
# It is sourced by the repair stage and uses that stage's released-cell lists.

source flow/settings/scan.tcl
source flow/settings/eco_skew.tcl

# The registers on port paths are found through the combinational cells, from the data inputs forward and from the
# outputs back, on the database.
proc skew_is_register {inst} {
    return [expr {[[$inst getMaster] getName] in $::skew_flop_masters}]
}
# Latches and clock gates end a traversal too.
proc skew_stops {inst} {
    return [expr {[[$inst getMaster] isBlock] || [regexp {^sg13g2_(s?dfr|s?dll|s?lgcp|slgcp)} [[$inst getMaster] getName]]}]
}
proc skew_port_registers {} {
    set ::skew_flop_masters [concat [dict keys $::scan_equivalents] [dict values $::scan_equivalents]]
    set registers {}
    set forward {}
    set backward {}
    foreach port [$::block getBTerms] {
        set name [$port getName]
        set net [$port getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[$port getIoType] eq "INPUT" && [lsearch -exact [lmap pattern $::skew_port_inputs { string match $pattern $name }] 1] >= 0} {
            lappend forward $net
        } elseif {[$port getIoType] eq "OUTPUT" && [lsearch -exact [lmap pattern $::skew_port_outputs { string match $pattern $name }] 1] >= 0} {
            lappend backward $net
        }
    }
    if {[llength $forward] == 0 || [llength $backward] == 0} {
        error "clock offsets: the port patterns name no port"
    }
    set seen {}
    while {[llength $forward]} {
        set forward [lassign $forward net]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[skew_is_register $inst]} {
                dict set registers [string map {\\ {}} [$inst getName]] 1
            } elseif {![skew_stops $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "SIGNAL"} {
                        lappend forward [$output getNet]
                    }
                }
            }
        }
    }
    set seen {}
    while {[llength $backward]} {
        set backward [lassign $backward net]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[skew_is_register $inst]} {
                dict set registers [string map {\\ {}} [$inst getName]] 1
            } elseif {![skew_stops $inst]} {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
                        lappend backward [$input getNet]
                    }
                }
            }
        }
    }
    return $registers
}

# The latest arrival of the core clock at its registers in the functional slow scene, with the late derates, from
# the rise-to-rise latency of the timer's clock latency report. A register may reach it and the spread budget above
# it, so that the core clock's spread grows by that budget at most.
proc skew_latest_arrival {} {
    with_output_to_variable text [list report_clock_latency -scenes $::skew_scene -clock $::skew_clock]
    set at [string first "rise -> rise" $text]
    if {$at < 0 || ![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} [string range $text $at end] match early late]} {
        error "clock offsets: no latency of $::skew_clock in the clock latency report"
    }
    return $late
}

# The late arrival of the core clock at one register's clock pin in the functional slow scene, as the timer reports
# it. The other modes' clocks reach the same pins with other edges, so the scene is named.
proc skew_late_arrival {inst} {
    set pin [get_pins -of_objects $inst -filter "name == $::flop_clock_pin"]
    set head "([get_name [lindex [get_clocks $::skew_clock] 0]] ^) r "
    with_output_to_variable text [list report_arrival -scene $::skew_scene -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "clock offsets: no arrival of $::skew_clock at [get_full_name $pin]"
    }
    return $late
}

proc skew_output_slack {inst} {
    set worst ""
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF"} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc offset_capture_clocks {report} {
    set block $::block
    set ::skew_report [open $report w]
    puts $::skew_report "register\tsetup_slack_ns\toutput_slack_ns\tcell\tnominal_delay_ns"
    set ports [skew_port_registers]
    set latest [skew_latest_arrival]
    set ends {}
    foreach path [find_timing_paths -scenes $::skew_scene -path_delay max -group_path_count $::skew_max_ends \
            -endpoint_path_count 1 -slack_max $::skew_target] {
        set pin [get_property $path endpoint]
        set inst [$pin instance]
        if {$inst eq "NULL" || [get_property $inst is_macro]} {
            continue
        }
        set name [get_full_name $inst]
        if {[dict exists $ends $name] || [get_pins -quiet -of_objects $inst -filter "name == $::flop_clock_pin"] eq ""} {
            continue
        }
        dict set ends $name [list [get_property $path slack] $inst]
    }
    # Every choice is made on the timing as it stands, before the first cell goes in, since each insertion would
    # have the timer update the design again.
    set chosen_offsets {}
    set skipped_port 0
    set skipped_output 0
    set skipped_window 0
    set partial 0
    set balanced 0
    dict for {name end} $ends {
        lassign $end slack inst
        if {[dict exists $ports $name]} {
            incr skipped_port
            continue
        }
        set output [skew_output_slack $inst]
        if {$output eq ""} {
            incr skipped_output
            continue
        }
        set need [expr {$::skew_target - $slack}]
        set launch_room [expr {$output - $::skew_launch_margin}]
        set balance 0
        if {$launch_room < [lindex $::skew_cells 1]} {
            # A register whose own outputs are late too may still split the difference between its two sides.
            set launch_room [expr {($output - $slack) / 2.0}]
            if {!$::skew_balance || $launch_room < [lindex $::skew_cells 1]} {
                incr skipped_output
                continue
            }
            set need $launch_room
            set balance 1
        }
        set room [expr {min($launch_room, $latest + $::skew_spread - [skew_late_arrival $inst])}]
        set chosen ""
        foreach {cell delay} $::skew_cells {
            if {$delay > $room} {
                break
            }
            set chosen [list $cell $delay]
            if {$delay >= $need} {
                break
            }
        }
        if {$chosen eq ""} {
            incr skipped_window
            continue
        }
        if {$balance} {
            incr balanced
        } elseif {[lindex $chosen 1] < $need} {
            incr partial
        }
        lappend chosen_offsets [list $name $slack $output {*}$chosen]
    }

    set offsets 0
    foreach offset $chosen_offsets {
        lassign $offset name slack output cell delay
        set flop [$block findInst $name]
        if {$flop eq "NULL"} {
            set flop [$block findInst [string map {[ \\[ ] \\]} $name]]
        }
        if {$flop eq "NULL"} {
            error "clock offsets: register $name is not in the layout"
        }
        # A released register is held untouchable by the stage; it keeps its place and cell, and only its clock
        # pin changes net.
        set held [$flop isDoNotTouch]
        $flop setDoNotTouch 0
        set clock_pin [$flop findITerm $::flop_clock_pin]
        set leaf [$clock_pin getNet]
        $leaf setDoNotTouch 0
        incr offsets
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "${::eco_prefix}skew_$offsets"]
        set net [odb::dbNet_create $block "${::eco_prefix}skew_net_$offsets"]
        $net setSigType CLOCK
        $clock_pin disconnect
        [$buffer findITerm A] connect $leaf
        [$buffer findITerm X] connect $net
        $clock_pin connect $net
        $flop setDoNotTouch $held
        lassign [$flop getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        dict set ::added [$buffer getName] 1
        puts $::skew_report [format "%s\t%.3f\t%.3f\t%s\t%.3f" $name $slack $output $cell $delay]
    }
    close $::skew_report
    global_connect
    puts "clock offsets: $offsets registers take a later clock ($partial short of the target), of [dict size $ends]\
        ends under [format %.2f $::skew_target] ns, $balanced of them with late outputs between their two sides; left alone: $skipped_port on port paths, $skipped_output with\
        late outputs, $skipped_window outside the clock spread budget"
    return $offsets
}
