read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(PLAN_DEF)
source flow/settings/floorplan.tcl
source flow/settings/scan.tcl
source flow/settings/place.tcl
source flow/macro_roles.tcl
source flow/scan_groups.tcl
source constraints/uqm_scan_groups.sdc

# TARGETS OF THE SPECIFICATION
set target_utilization 0.52
set target_chains 32
set target_balance 0.05
set signal_layer_range {Metal1 Metal5}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
proc verdict {item faults text} {
    if {[llength $faults]} {
        puts "FAIL $item: [llength $faults] $text, such as [lrange $faults 0 2]"
        incr ::failures
    } else {
        puts "PASS $item"
    }
}
proc check {item body} {
    if {[catch {uplevel 1 $body} message]} {
        puts "FAIL $item: $message"
        incr ::failures
    }
}

# UTILIZATION
check utilization {
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    set used [expr {$area / ([$core dx] * double([$core dy]))}]
    set faults {}
    if {abs($utilization - $target_utilization) > 1e-6} {
        lappend faults "settings aim at [format %.3f $utilization]"
    }
    if {$used > $target_utilization} {
        lappend faults "[format %.1f [expr {100 * $used}]] % of the core is used before the clock tree"
    }
    verdict utilization $faults "faults against [expr {100 * $target_utilization}] %"
    puts [format "     cells and macros %.1f %% of the core" [expr {100 * $used}]]
}

# MACROS
check orientation {
    set roles [macro_roles $block]
    set faults {}
    dict for {role inst} $roles {
        set wanted [dict get $macro_orientation [lindex [split $role _] 0]]
        set actual [$inst getOrient]
        if {$actual ni {R0 MX} || $actual ne $wanted} {
            lappend faults "$role $actual"
        }
    }
    verdict orientation $faults "macros in an orientation other than the plan's"
}
check macros {
    set faults {}
    set boxes {}
    foreach inst [dict values [macro_roles $block]] {
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "[$inst getName] not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "[$inst getName] outside the core"
        }
        foreach other $boxes {
            if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
                lappend faults "[$inst getName] overlaps another macro"
            }
        }
        lappend boxes $box
    }
    verdict macros $faults "illegal macro places"
}

# KEEP-OUTS
check halo {
    set halo [expr {round($macro_halo * $dbu)}]
    set faults {}
    foreach inst [dict values [macro_roles $block]] {
        set box [$inst getBBox]
        set left [expr {[$box xMin] - $halo}]
        set bottom [expr {[$box yMin] - $halo}]
        set right [expr {[$box xMax] + $halo}]
        set top [expr {[$box yMax] + $halo}]
        foreach row [$block getRows] {
            set area [$row getBBox]
            if {[$area xMin] < $right && $left < [$area xMax] && [$area yMin] < $top && $bottom < [$area yMax]} {
                lappend faults "[$row getName] by [$inst getName]"
            }
        }
        foreach cell [$block getInsts] {
            if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
                continue
            }
            set area [$cell getBBox]
            if {[$area xMin] < $right && $left < [$area xMax] && [$area yMin] < $top && $bottom < [$area yMax]} {
                lappend faults "[$cell getName] by [$inst getName]"
            }
        }
    }
    verdict halo $faults "rows or cells inside a macro halo of $macro_halo um"
}

# PIN SIDES
check pins {
    set faults {}
    foreach terminal [$block getBTerms] {
        if {[$terminal getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$terminal getName]
        set side none
        foreach {edge patterns} [list left $west_pins right $east_pins bottom $south_pins] {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set side $edge
                }
            }
        }
        set pins [$terminal getBPins]
        if {![llength $pins]} {
            lappend faults "$name unplaced"
            continue
        }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        set at [expr {[$box xMin] <= [$die xMin] ? "left" : [$box xMax] >= [$die xMax] ? "right" : [$box yMin] <= [$die yMin] ? "bottom" : [$box yMax] >= [$die yMax] ? "top" : "inside"}]
        if {$at ne $side} {
            lappend faults "$name on the $at side, wanted $side"
        }
    }
    verdict pins $faults "ports on the wrong side"
}

# ROUTING LAYERS
check layers {
    set tech [ord::get_db_tech]
    set lowest [[$tech findLayer [lindex $signal_layer_range 0]] getRoutingLevel]
    set highest [[$tech findLayer [lindex $signal_layer_range 1]] getRoutingLevel]
    set faults {}
    foreach range [list $signal_layers $clock_layers] {
        lassign [split $range -] bottom top
        if {[[$tech findLayer $bottom] getRoutingLevel] < $lowest || [[$tech findLayer $top] getRoutingLevel] != $highest} {
            lappend faults $range
        }
    }
    verdict layers $faults "layer ranges other than [join $signal_layer_range -] for signals"
}

# SCAN CHAINS
# A chain is followed from its scan input to its scan output, from each scan data pin to the next through the
# buffers and inverters that repair has put on the way. An odd count of inverters between two flops is a fault.
proc is_repeater {master} {
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] || [string match sg13g2_inv_* $master]}]
}
proc next_flops {net} {
    set waiting [list $net 0]
    set found {}
    while {[llength $waiting]} {
        set waiting [lassign $waiting net inverted]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq $::scan_data_pin && $master in [dict values $::scan_equivalents]} {
                lappend found $inst $inverted
            } elseif {[is_repeater $master]} {
                foreach next [output_nets $inst] {
                    lappend waiting $next [expr {$inverted ^ [string match sg13g2_inv_* $master]}]
                }
            }
        }
    }
    return $found
}
proc ends_chain {net chain {inverted 0}} {
    foreach terminal [$net getBTerms] {
        if {[$terminal getName] eq "scan_out\[$chain\]"} {
            return [expr {$inverted ? -1 : 1}]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm getIoType] eq "INPUT" && [is_repeater $master]} {
            foreach next [output_nets $inst] {
                set found [ends_chain $next $chain [expr {$inverted ^ [string match sg13g2_inv_* $master]}]]
                if {$found} {
                    return $found
                }
            }
        }
    }
    return 0
}
check chains {
    set groups [group_flops $block]
    set group_of {}
    dict for {group flops} $groups {
        foreach flop $flops {
            dict set group_of [$flop getName] $group
        }
    }
    set faults {}
    set lengths {}
    set seen {}
    for {set chain 0} {$chain < $target_chains} {incr chain} {
        set terminal [$block findBTerm "scan_in\[$chain\]"]
        if {$terminal eq "NULL" || [$terminal getNet] eq "NULL"} {
            lappend faults "scan_in\[$chain\] drives nothing"
            continue
        }
        set wanted [lindex [lmap {group chains} $scan_chains { expr {$chain in $chains ? $group : [continue]} }] 0]
        set net [$terminal getNet]
        set length 0
        set last ""
        while {![set end [ends_chain $net $chain]]} {
            set next [next_flops $net]
            if {[llength $next] != 2} {
                lappend faults "chain $chain forks or breaks after [expr {$last eq {} ? {its scan input} : [$last getName]}]"
                break
            }
            if {[lindex $next 1]} {
                lappend faults "chain $chain inverts after [expr {$last eq {} ? {its scan input} : [$last getName]}]"
            }
            set name [[lindex $next 0] getName]
            if {[dict exists $seen $name]} {
                lappend faults "$name is in two chains"
                break
            }
            dict set seen $name $chain
            if {![dict exists $group_of $name] || [dict get $group_of $name] != $wanted} {
                lappend faults "$name in chain $chain is not in group $wanted"
            }
            set last [lindex $next 0]
            incr length
            set net [[$last findITerm Q] getNet]
        }
        if {$end < 0} {
            lappend faults "chain $chain reaches scan_out\[$chain\] inverted"
        }
        if {$last ne "" && [string match $synchronizer_first_stage [$last getName]]} {
            lappend faults "chain $chain ends on the synchronizer stage [$last getName]"
        }
        lappend lengths $length
    }
    dict for {name group} $group_of {
        if {![dict exists $seen $name]} {
            lappend faults "$name of group $group is in no chain"
        }
    }
    if {[llength $lengths] == $target_chains} {
        set mean [expr {double([tcl::mathop::+ {*}$lengths]) / $target_chains}]
        foreach length $lengths chain [lsort -integer [concat {*}[dict values $scan_chains]]] {
            if {$mean == 0 || abs($length - $mean) > $target_balance * $mean} {
                lappend faults "chain $chain has $length flops against a mean of [format %.1f $mean]"
            }
        }
        puts "     chains of [join $lengths {, }] flops"
    }
    if {[llength [concat {*}[dict values $scan_chains]]] != $target_chains} {
        lappend faults "the constraints name [llength [concat {*}[dict values $scan_chains]]] chains"
    }
    verdict chains $faults "scan chain faults"
}

if {$failures} {
    puts "$failures checks failed"
    exit 1
}
puts "every floorplan and scan target holds"
