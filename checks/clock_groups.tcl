set group_mux_pattern {^u_clock_mux([0-9]+)\.}
set buffer_masters {sg13g2_buf_* sg13g2_dlygate*}

proc signal_pins {inst direction} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getIoType] eq $direction} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc is_buffer {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master findMTerm SCD] eq "NULL"
        && [llength [signal_pins $inst INPUT]] == 1 && [llength [signal_pins $inst OUTPUT]] == 1}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Clock gates and flops of the kit take their clock on CLK.
proc clock_input {inst} {
    set inputs [signal_pins $inst INPUT]
    if {[llength $inputs] > 1} {
        set inputs [lmap iterm $inputs { expr {[[$iterm getMTerm] getName] eq "CLK" ? $iterm : [continue]} }]
    }
    return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

# GROUP OF A FLOP
# The clock pin is followed back through buffers, inverters and clock gates to the group clock mux.
proc group_of {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set step 0} {$step < 200 && $net ne "NULL"} {incr step} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return -1
        }
        if {[regexp $::group_mux_pattern [$driver getName] -> group]} {
            return $group
        }
        set input [clock_input $driver]
        if {$input eq ""} {
            return -1
        }
        set net [$input getNet]
    }
    return -1
}

# SHIFT CLOCK BRANCH OF A GROUP
# Returns the output pins that carry the group's shift clock, from the test clock port through the group's gate
# and mux to the flops, and the group's scan flops. A clock gate that is not enabled by scan_en is held off in
# shift (the macro gates), so the branch stops at it.
proc shift_branch {block group} {
    set mux ""
    foreach inst [$block getInsts] {
        if {[regexp $::group_mux_pattern [$inst getName] -> found] && $found == $group} {
            set mux $inst
        }
    }
    if {$mux eq ""} {
        error "no clock mux of group $group"
    }
    set outputs [signal_pins $mux OUTPUT]

    set net [[$mux findITerm A1] getNet]
    for {set step 0} {$step < 200} {incr step} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        lappend outputs {*}[signal_pins $driver OUTPUT]
        set input [clock_input $driver]
        if {$input eq ""} {
            error "the shift clock of group $group comes from [$driver getName], which has no single clock input"
        }
        set net [$input getNet]
    }
    if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] test_clk] < 0} {
        error "the shift clock of group $group does not come from test_clk"
    }

    set flops {}
    set waiting [list [[lindex [signal_pins $mux OUTPUT] 0] getNet]]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master findMTerm SCD] ne "NULL"} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend flops $inst
                }
            } elseif {![$master isBlock] && [clock_input $inst] eq $iterm} {
                if {[$master findMTerm SCE] ne "NULL" && ![from_scan_enable [[$inst findITerm SCE] getNet]]} {
                    continue
                }
                foreach output [signal_pins $inst OUTPUT] {
                    lappend outputs $output
                    if {[$output getNet] ne "NULL"} {
                        lappend waiting [$output getNet]
                    }
                }
            }
        }
    }
    return [list $outputs $flops]
}

proc is_buffer_master {name} {
    foreach pattern $::buffer_masters {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc from_scan_enable {net} {
    for {set step 0} {$step < 50 && $net ne "NULL"} {incr step} {
        if {"scan_en" in [lmap bterm [$net getBTerms] { $bterm getName }]} {
            return 1
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![is_buffer_master [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[lindex [signal_pins $driver INPUT] 0] getNet]
    }
    return 0
}
