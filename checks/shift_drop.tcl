source checks/design.tcl
source checks/clock_groups.tcl

set load $::env(DROP_LOAD)
set out $::env(CHECK_OUT)
set supply $::env(DROP_SUPPLY)
set scale $::env(DROP_LOAD_SCALE)
set limit $::env(DROP_LIMIT)
file mkdir $out

# PARASITICS
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
} else {
    source $::env(CHECK_RC)
    estimate_parasitics -placement
    puts "parasitics estimated from the placement"
}

# ACTIVITY
# Shift load of group g: the group's shift clock branch toggles at 200 MHz (two transitions in each 5 ns window),
# and its flops' outputs at half that. Every other driver, logic fed by those flops included, is held still.
if {$load eq "func"} {
    read_sdc $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
    if {[info exists ::env(CHECK_ACTIVITY)] && $::env(CHECK_ACTIVITY) ne ""} {
        switch [file extension $::env(CHECK_ACTIVITY)] {
            .saif {read_saif -scope $::env(CHECK_ACTIVITY_SCOPE) $::env(CHECK_ACTIVITY)}
            default {read_vcd -scope $::env(CHECK_ACTIVITY_SCOPE) $::env(CHECK_ACTIVITY)}
        }
        puts "activity from $::env(CHECK_ACTIVITY)"
    } else {
        set_power_activity -global -activity $::env(DROP_DEFAULT_ACTIVITY)
        set_power_activity -input -activity $::env(DROP_DEFAULT_ACTIVITY)
        puts "activity $::env(DROP_DEFAULT_ACTIVITY) on every net, since no workload activity was given"
    }
} elseif {[regexp {^shift([0-9])$} $load -> group]} {
    lassign [shift_branch $block $group] branch flops
    if {[llength $flops] == 0} {
        error "group $group has no scan flops"
    }
    set active [dict create]
    foreach iterm $branch {
        dict set active [$iterm getId] 1
    }
    foreach flop $flops {
        dict set active [[$flop findITerm Q] getId] 1
    }

    set quiet {}
    foreach inst [$block getInsts] {
        foreach iterm [signal_pins $inst OUTPUT] {
            if {![dict exists $active [$iterm getId]]} {
                lappend quiet [sta::db_to_sta_pin $iterm]
            }
        }
    }
    set_power_activity -input -density 0.0
    set_power_activity -pins $quiet -density 0.0

    set clock_density 0.4                ;# transitions per ns, 200 MHz
    set data_density 0.2
    set_power_activity -input_ports [get_ports test_clk] -density $clock_density -duty 0.5
    set_power_activity -pins [lmap iterm $branch { sta::db_to_sta_pin $iterm }] -density $clock_density -duty 0.5
    set_power_activity -pins [lmap flop $flops { sta::db_to_sta_pin [$flop findITerm Q] }] -density $data_density -duty 0.5
    puts [format "group %d: %d flops, %d clock branch pins" $group [llength $flops] [llength $branch]]
} else {
    error "unknown load $load"
}
report_power

# TAPS
# The five taps of each rail, as the limits give them and the tap check found them in the layout.
set taps {}
set file [open $::env(CHECK_TAPS)]
foreach line [split [read $file] \n] {
    if {[regexp {^sources\.(\S+)\s*=\s*(.*)$} $line -> net points]} {
        dict set taps $net [regexp -all -inline {[0-9.]+,\s*[0-9.]+} $points]
    }
}
close $file

# DROP PER RAIL
set failed 0
foreach {net volts} [list VDD $supply VSS 0.0] {
    if {![dict exists $taps $net] || [llength [dict get $taps $net]] != 5} {
        error "$::env(CHECK_TAPS) does not give five taps for $net"
    }
    set sources $out/${load}_$net.vsrc
    set file [open $sources w]
    foreach point [dict get $taps $net] {
        puts $file "$point, $::env(DROP_TAP_SIZE), $volts"
    }
    close $file

    set voltages $out/${load}_$net.csv
    file delete $voltages
    analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages
    set file [open $voltages]
    gets $file
    set worst 0.0
    set count 0
    while {[gets $file line] >= 0} {
        set voltage [lindex [split $line ,] end]
        set worst [expr {max($worst, abs($voltage - $volts))}]
        incr count
    }
    close $file
    if {$count == 0} {
        error "no pin voltages for $net"
    }

    # The grid is linear, so the drop at 1.25 times the load is the drop at the load scaled by 1.25.
    set percent [expr {100.0 * $scale * $worst / $supply}]
    puts [format "%s %s: worst drop %.2f mV at the load, %.2f mV at %s times the load, over %d pins" $load $net \
        [expr {1000.0 * $worst}] [expr {1000.0 * $scale * $worst}] $scale $count]
    puts [format "FIGURE drop_%s_%s_pct %.3f" $load $net $percent]
    if {$load ne "func" && $percent > $limit} {
        puts [format "FAIL %s drop on %s is %.3f %% of %s V, limit %s %%" $load $net $percent $supply $limit]
        set failed 1
    }
}
if {$failed} {
    exit 1
}
if {$load eq "func"} {
    puts "functional drop recorded for its map, not judged here"
} else {
    puts "PASS drop for $load"
}
