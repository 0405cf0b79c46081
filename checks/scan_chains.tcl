source checks/design.tcl
source checks/clock_groups.tcl

set balance_limit $::env(CHAIN_BALANCE_LIMIT)
set problems 0

proc problem {text} {
    puts "FAIL $text"
    incr ::problems
}

# Map names may keep the netlist's plain brackets or the database's escaped ones.
proc find_flop {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]]
    }
    return $inst
}

# LOADS OF A SCAN HOP
# Returns the pins and ports that a net reaches through buffers, as instance/pin names and port names.
proc reached {net} {
    set found {}
    set waiting [list $net]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                set next [[lindex [signal_pins $inst OUTPUT] 0] getNet]
                if {$next ne "NULL"} {
                    lappend waiting $next
                }
            } else {
                lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $found
}

# CHAIN MAP
set file [open $::env(SCAN_CHAINS)]
set header [gets $file]
if {$header ne "chain\tgroup\tposition\tinstance\tcell\tscan_in\tscan_out"} {
    error "$::env(SCAN_CHAINS) does not start with the chain map header"
}
set chains {}
while {[gets $file line] >= 0} {
    if {$line eq ""} {
        continue
    }
    lassign [split $line \t] chain group position name cell scan_in scan_out
    dict lappend chains $chain [list $group $position $name $cell $scan_in $scan_out]
}
close $file
if {[dict size $chains] == 0} {
    error "$::env(SCAN_CHAINS) lists no chain"
}

# EACH CHAIN AGAINST THE DATABASE
set mapped {}
set lengths {}
foreach chain [lsort -integer [dict keys $chains]] {
    set rows [dict get $chains $chain]
    lassign [lindex $rows 0] group - - - scan_in scan_out
    set length [llength $rows]
    dict set lengths $chain $length
    set errors $problems

    set port [$block findBTerm $scan_in]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        problem "chain $chain: port $scan_in is missing or unconnected"
        continue
    }
    # After the first broken hop the rest of the chain is still checked for its group, but not for its hops.
    set loads [reached [$port getNet]]
    set connected 1
    set previous $scan_in
    set strangers 0
    set expected 0
    foreach row $rows {
        lassign $row row_group position name cell row_in row_out
        if {$position != $expected || $row_group != $group || $row_in ne $scan_in || $row_out ne $scan_out} {
            problem "chain $chain: row $expected of the map is out of order or names another group or port"
            break
        }
        incr expected
        set flop [find_flop $name]
        if {$flop eq "NULL"} {
            problem "chain $chain: $name is not in the database"
            set connected 0
            continue
        }
        if {[dict exists $mapped [$flop getName]]} {
            problem "chain $chain: $name is listed twice"
        }
        dict set mapped [$flop getName] $chain
        # Timing repair may size a flop after stitching, so only the cell family has to match the map.
        if {[regsub {_[0-9]+$} [[$flop getMaster] getName] {}] ne [regsub {_[0-9]+$} $cell {}]} {
            problem "chain $chain: $name is a [[$flop getMaster] getName], the map says $cell"
        }
        set flop_group [group_of $flop]
        if {$flop_group != $group} {
            if {[incr strangers] <= 3} {
                problem "chain $chain of group $group: $name is clocked by group $flop_group"
            }
        }
        if {$connected && "[$flop getName]/SCD" ni $loads} {
            problem "chain $chain: position $position ($name) is not fed from $previous"
            set connected 0
        }
        set q [$flop findITerm Q]
        set loads [expr {[$q getNet] eq "NULL" ? {} : [reached [$q getNet]]}]
        set previous $name
    }
    if {$strangers > 3} {
        problem "chain $chain of group $group: [expr {$strangers - 3}] more flops of other groups"
    }
    if {$problems == $errors && $scan_out ni $loads} {
        problem "chain $chain: $previous does not reach $scan_out"
    }
    if {$problems == $errors} {
        puts [format "chain %2d  group %s  %5d flops  %s to %s" $chain $group $length $scan_in $scan_out]
    }
}

# FLOPS LEFT OUT
set unchained 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![dict exists $mapped [$inst getName]]} {
        if {$unchained < 5} {
            puts "scan flop [$inst getName] is in no chain"
        }
        incr unchained
    }
}
if {$unchained} {
    problem "$unchained scan flops are in no chain"
}

# BALANCE
set total [tcl::mathop::+ {*}[dict values $lengths]]
set mean [expr {double($total) / [dict size $lengths]}]
set worst 0.0
dict for {chain length} $lengths {
    set deviation [expr {100.0 * abs($length - $mean) / $mean}]
    if {$deviation > $worst} {
        set worst $deviation
        set worst_chain $chain
    }
}
puts [format "%d chains, %d flops, mean length %.1f, chain %s is furthest from it" [dict size $lengths] $total $mean $worst_chain]
puts [format "FIGURE chain_balance_pct %.2f" $worst]
if {$worst > $balance_limit} {
    problem [format "chain %s is %.2f %% from the mean length, limit %s %%" $worst_chain $worst $balance_limit]
}
if {$problems} {
    exit 1
}
puts "PASS scan chains"
