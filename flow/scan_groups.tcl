# The group of a flop is the clock mux that its clock comes from, through buffers, inverters and clock gates.
proc group_flops {block} {
    set flop_masters [concat [dict keys $::scan_equivalents] [dict values $::scan_equivalents]]
    set groups {}
    dict for {group mux} $::group_clock_muxes {
        set inst [$block findInst $mux]
        if {$inst eq "NULL"} {
            error "group clock mux $mux is not in the design"
        }
        set waiting [output_nets $inst]
        set flops {}
        while {[llength $waiting]} {
            set waiting [lassign $waiting net]
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                }
                set load [$iterm getInst]
                set master [[$load getMaster] getName]
                if {$master in $flop_masters} {
                    if {[[$iterm getMTerm] getName] eq $::flop_clock_pin} {
                        lappend flops $load
                    }
                } elseif {[lsearch -exact [lmap pattern $::clock_cells { string match $pattern $master }] 1] >= 0} {
                    lappend waiting {*}[output_nets $load]
                }
            }
        }
        dict set groups $group $flops
    }
    return $groups
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}
