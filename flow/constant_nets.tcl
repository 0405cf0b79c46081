# CONSTANT TREES
# The repair buffers the tie net of the flops without a reset into a tree of buffers and inverters. The timer gives
# a net behind a tie cell no slew, so no repair sees such a tree's long nets, while sign-off times them: a reset pin
# behind one read 2.60 ns at the slow corner against a limit of 2.51 ns. Every buffer and inverter of a tree is
# therefore replaced by a tie cell of its output's value on its own site, and what no longer drives anything goes.
proc tie_cell {value} {
    return [expr {$value ? {sg13g2_tiehi L_HI} : {sg13g2_tielo L_LO}}]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc unload_constant_trees {} {
    set block [ord::get_db_block]

    # each buffer and inverter behind a tie cell, with the value of its output
    set queue {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_tiehi"} {
            lappend queue $inst 1
        } elseif {$master eq "sg13g2_tielo"} {
            lappend queue $inst 0
        }
    }
    set nodes {}
    while {[llength $queue]} {
        set queue [lassign $queue inst value]
        set net [[output_iterm $inst] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[regexp {^sg13g2_buf_\d+$} $master]} {
                lappend nodes $load $value
                lappend queue $load $value
            } elseif {[regexp {^sg13g2_inv_\d+$} $master]} {
                lappend nodes $load [expr {!$value}]
                lappend queue $load [expr {!$value}]
            }
        }
    }

    # a tie cell in place of each node
    set replaced 0
    foreach {inst value} $nodes {
        lassign [tie_cell $value] master pin
        set net [[output_iterm $inst] getNet]
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] "[$inst getName]_tie"]
        lassign [$inst getLocation] x y
        $tie setOrient [$inst getOrient]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        odb::dbInst_destroy $inst
        [$tie findITerm $pin] connect $net
        incr replaced
    }

    # tie cells and nets left without a load
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]} {
            continue
        }
        set net [[output_iterm $inst] getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
        }
    }
    puts "constant trees: $replaced buffers and inverters replaced by tie cells, $removed unloaded tie cells removed"
}
