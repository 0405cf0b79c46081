source checks/design.tcl
source checks/clock_groups.tcl
source flow/settings/scan.tcl

set problems 0

proc problem {text} {
    puts "FAIL $text"
    incr ::problems
}

proc is_repeater {master} {
    foreach pattern [concat $::buffer_masters sg13g2_inv_*] {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

# NEXT HOP
# Returns the scan flops whose scan data pin a net reaches through buffers and inverters, and the scan output
# ports that it reaches, each with the count of inverters on the way. Functional loads end the search.
proc hop_ends {net} {
    set flops {}
    set ports {}
    set waiting [list $net 0]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net inverters]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out\\\[*" [$bterm getName]]} {
                lappend ports [$bterm getName] $inverters
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq $::scan_data_pin && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
                lappend flops $inst $inverters
            } elseif {[is_repeater $master]} {
                set output [[lindex [signal_pins $inst OUTPUT] 0] getNet]
                if {$output ne "NULL"} {
                    lappend waiting $output [expr {$inverters + [string match sg13g2_inv_* $master]}]
                }
            }
        }
    }
    return [list $flops $ports]
}

# SCAN PORTS
set chains {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
        lappend chains $chain
    }
}
set chains [lsort -integer $chains]
if {[llength $chains] == 0} {
    error "the database has no scan_in port"
}
set flop_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        incr flop_count
    }
}

# CHAINS FROM THE DATABASE
set map [open $::env(SCAN_MAP) w]
puts $map [join {chain group position instance cell scan_in scan_out} \t]
set chained {}
foreach chain $chains {
    set scan_in "scan_in\[$chain\]"
    set scan_out "scan_out\[$chain\]"
    set net [[$block findBTerm $scan_in] getNet]
    if {$net eq "NULL"} {
        problem "chain $chain: $scan_in is unconnected"
        continue
    }
    set members {}
    set from $scan_in
    set ended 0
    while {[llength $members] <= $flop_count} {
        lassign [hop_ends $net] flops ports
        if {[llength $flops] == 0 && [llength $ports] == 0} {
            problem "chain $chain: $from reaches neither a scan flop nor a scan output"
            break
        }
        if {[llength $flops] > 2 || ([llength $flops] && [llength $ports])} {
            problem "chain $chain: $from fans out to more than one scan data pin or port"
            break
        }
        if {[llength $ports]} {
            lassign $ports port inverters
            if {$port ne $scan_out} {
                problem "chain $chain: $from reaches $port"
            } elseif {$inverters % 2} {
                problem "chain $chain: $from reaches $port through $inverters inverters"
            } else {
                set ended 1
            }
            break
        }
        lassign $flops flop inverters
        if {$inverters % 2} {
            problem "chain $chain: $from reaches [string map {\\ {}} [$flop getName]] through $inverters inverters"
        }
        if {[dict exists $chained [$flop getName]]} {
            problem "chain $chain: [string map {\\ {}} [$flop getName]] is already in chain [dict get $chained [$flop getName]]"
            break
        }
        dict set chained [$flop getName] $chain
        lappend members $flop
        set from [string map {\\ {}} [$flop getName]]
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL"} {
            problem "chain $chain: $from drives nothing"
            break
        }
    }
    if {!$ended} {
        continue
    }

    set position 0
    foreach flop $members {
        set name [string map {\\ {}} [$flop getName]]
        puts $map [join [list $chain [group_of $flop] $position $name [[$flop getMaster] getName] $scan_in $scan_out] \t]
        incr position
    }
    puts [format "%s to %s: %d flops" $scan_in $scan_out [llength $members]]
}
close $map

# FLOPS LEFT OUT
set unchained [expr {$flop_count - [dict size $chained]}]
puts [format "%d chains hold %d of %d scan flops" [llength $chains] [dict size $chained] $flop_count]
if {$unchained} {
    problem "$unchained scan flops are in no chain"
}
if {$problems} {
    exit 1
}
puts "PASS scan chains traced"
