source flow/libraries.tcl
source flow/settings/scan.tcl
source flow/scan_groups.tcl
source constraints/uqm_scan_groups.sdc
read_db $::env(RESULTS)/5_global.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set groups [group_flops $block]
set scan_masters [dict values $scan_equivalents]

proc port_net {name} {
    set terminal [$::block findBTerm $name]
    if {$terminal eq "NULL"} {
        error "port $name is not in the design"
    }
    return [$terminal getNet]
}

proc output_net {flop} {
    set pin [$flop findITerm Q]
    if {[$pin getNet] eq "NULL"} {
        $pin connect [odb::dbNet_create $::block "[$flop getName]_scan"]
    }
    return [$pin getNet]
}

# A chain may not end on a synchronizer's first stage, nor on a flop whose output is already a port.
proc can_end {flop} {
    if {[string match $::synchronizer_first_stage [$flop getName]]} {
        return 0
    }
    set net [[$flop findITerm Q] getNet]
    return [expr {$net eq "NULL" || [llength [$net getBTerms]] == 0}]
}

# SERPENTINE ORDER
proc serpentine {flops} {
    set strip [expr {round($::strip_height * $::dbu)}]
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set row [expr {$y / $strip}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

set map [open $::env(RESULTS)/scan_chains.tsv w]
puts $map [join {chain group position instance cell scan_in scan_out} \t]
set report [open $::env(RESULTS)/6_scan_stitch.rpt w]
set lengths {}
dict for {group chains} $scan_chains {
    set flops [dict get $groups $group]
    foreach flop $flops {
        if {[[$flop getMaster] getName] ni $scan_masters} {
            error "flop [$flop getName] of group $group is no scan flop"
        }
    }
    set ordered [serpentine $flops]
    set count [llength $chains]
    set total [llength $ordered]

    # CHAINS OF THE GROUP
    set start 0
    foreach chain $chains {
        set end [expr {([lsearch $chains $chain] + 1) * $total / $count}]
        set members [lrange $ordered $start [expr {$end - 1}]]
        set start $end
        set swap [expr {[llength $members] - 1}]
        while {$swap >= 0 && ![can_end [lindex $members $swap]]} {
            incr swap -1
        }
        if {$swap < 0} {
            error "chain $chain has no flop that may end it"
        }
        set members [linsert [lreplace $members $swap $swap] end [lindex $members $swap]]

        # STITCH
        set previous [port_net "scan_in\[$chain\]"]
        foreach flop $members {
            [$flop findITerm $scan_data_pin] connect $previous
            set previous [output_net $flop]
        }
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set tie [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $previous
        if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0} {
            foreach pin [$tie getITerms] {
                set driver [$pin getInst]
                if {[$pin getIoType] eq "OUTPUT" && [llength [[$pin getNet] getITerms]] == 1} {
                    odb::dbInst_destroy $driver
                }
            }
            if {[llength [$tie getITerms]] == 0} {
                odb::dbNet_destroy $tie
            }
        }
        set position 0
        foreach flop $members {
            set name [string map {\\ {}} [$flop getName]]
            puts $map [join [list $chain $group $position $name [[$flop getMaster] getName] "scan_in\[$chain\]" "scan_out\[$chain\]"] \t]
            incr position
        }
        lappend lengths $chain [llength $members]
        puts $report [format "chain %2d  group %d  %5d flops" $chain $group [llength $members]]
    }
}

# BALANCE
set mean [expr {double([tcl::mathop::+ {*}[dict values $lengths]]) / [dict size $lengths]}]
set worst 0.0
dict for {chain length} $lengths {
    set worst [expr {max($worst, abs($length - $mean) / $mean)}]
}
puts $report [format "mean %.1f flops, worst chain %.1f %% from it (limit %.1f %%)" $mean [expr {100 * $worst}] [expr {100 * $balance_limit}]]

# BEST SPLIT
# The chain counts per group that come closest to the mean, for the present chain total and for twice as many.
set sizes [lmap group [dict keys $scan_chains] { llength [dict get $groups $group] }]
foreach total [list [dict size $lengths] [expr {2 * [dict size $lengths]}]] {
    set mean [expr {double([tcl::mathop::+ {*}$sizes]) / $total}]
    set best {}
    set best_error 1e9
    set best_spread 1e9
    for {set first 1} {$first < $total} {incr first} {
        for {set second 1} {$first + $second < $total} {incr second} {
            for {set third 1} {$first + $second + $third < $total} {incr third} {
                set split [list $first $second $third [expr {$total - $first - $second - $third}]]
                set error 0.0
                set spread 0.0
                foreach size $sizes count $split {
                    set off [expr {abs(double($size) / $count - $mean) / $mean}]
                    set error [expr {max($error, $off)}]
                    set spread [expr {$spread + $off * $count}]
                }
                if {$error < $best_error - 1e-9 || (abs($error - $best_error) < 1e-9 && $spread < $best_spread)} {
                    set best_spread $spread
                    set best $split
                    set best_error $error
                }
            }
        }
    }
    puts $report [format "best split of %d chains over groups of %s flops: %s, worst %.1f %% from the mean" \
        $total [join $sizes /] [join $best /] [expr {100 * $best_error}]]
}
close $report
close $map

write_db $::env(RESULTS)/6_scan_stitch.odb
write_def $::env(RESULTS)/6_scan_stitch.def
