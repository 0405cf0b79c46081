source flow/libraries.tcl
source flow/settings/place.tcl
read_db $::env(RESULTS)/4_power.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

global_placement -timing_driven -density $place_density -random_seed $random_seed

# PIN SIDE OF THE MACROS
# The placer's wire model lets a net cross a macro, which no route can, since the SRAMs block Metal2 and Metal4, and
# it pulls the capture registers of the read data toward their loads in the east. Every cell on a net of one macro
# edge is therefore moved just past that edge, and within reach of the pins that it serves along the edge, because
# the macro reads and writes have the least time to spare. Detailed placement legalizes it.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set gap [expr {round($pin_side_gap * $dbu)}]
set reach [expr {round($pin_side_reach * $dbu)}]
set targets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set edges {}
    set pin_xs {}
    set cells {}
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set facing_up [expr {[$inst getOrient] eq "MX"}]
            dict set edges [list $facing_up [expr {$facing_up ? [$box yMax] : [$box yMin]}]] 1
            lappend pin_xs [lindex [$pin getAvgXY] 1]
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            lappend cells $inst
        }
    }
    if {[dict size $edges] != 1} {
        continue
    }
    set edge [lindex [dict keys $edges] 0]
    set left [expr {[tcl::mathfunc::min {*}$pin_xs] - $reach}]
    set right [expr {[tcl::mathfunc::max {*}$pin_xs] + $reach}]
    foreach inst [lsort -unique $cells] {
        if {[dict exists $targets $inst]} {
            lassign [dict get $targets $inst] other other_left other_right
            if {$other ne $edge} {
                dict set targets $inst [list {} 0 0]
                continue
            }
            set left [expr {min($left, $other_left)}]
            set right [expr {max($right, $other_right)}]
        }
        dict set targets $inst [list $edge $left $right]
    }
}

# A cell that serves two macro edges stays where the placer put it.
set moved 0
dict for {inst target} $targets {
    lassign $target edge left right
    if {$edge eq {}} {
        continue
    }
    lassign $edge facing_up y_edge
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set new_x [expr {max($left, min($x, $right - $width))}]
    if {$facing_up} {
        set new_y [expr {($y < $y_edge + $gap || $y > $y_edge + $gap + $reach) ? $y_edge + $gap : $y}]
    } else {
        set new_y [expr {($y + $height > $y_edge - $gap || $y + $height < $y_edge - $gap - $reach) ? $y_edge - $gap - $height : $y}]
    }
    if {$new_x != $x || $new_y != $y} {
        $inst setLocation $new_x $new_y
        incr moved
    }
}
puts "$moved cells moved beside the pins of their macro"

# BANK CHANNELS
# A bank's staging registers feed only its own macros but were often placed in the channel across the back-to-back
# rows. Every named cell of a bank that lies outside the channel its macros face is mirrored into it. The bank cells
# and the cells beside the macro pins are then held while the rest is placed again, so that the unnamed logic
# follows them.
source flow/macro_roles.tcl
set roles [macro_roles $block]
set core [$block getCoreArea]
set held [dict keys [dict filter $targets script {inst target} { expr {[lindex $target 0] ne {}} }]]
set mirrored 0
foreach bank {0 1 2 3} {
    set low [[dict get $roles bank${bank}_low] getBBox]
    set high [[dict get $roles bank${bank}_high] getBBox]
    set facing_up [expr {[[dict get $roles bank${bank}_low] getOrient] eq "MX"}]
    set bottom [expr {$facing_up ? [$low yMax] : [$core yMin]}]
    set top [expr {$facing_up ? [$core yMax] : [$low yMin]}]
    dict for {role macro} $roles {
        set box [$macro getBBox]
        if {[$box xMax] <= [$low xMin] || [$box xMin] >= [$high xMax]} {
            continue
        }
        if {$facing_up && [$box yMin] >= [$low yMax]} {
            set top [expr {min($top, [$box yMin])}]
        } elseif {!$facing_up && [$box yMax] <= [$low yMin]} {
            set bottom [expr {max($bottom, [$box yMax])}]
        }
    }
    foreach inst [$block getInsts] {
        if {![string match u_bank$bank.* [$inst getName]] || [[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        set lowest [expr {$bottom + $gap}]
        set highest [expr {$top - $gap - [[$inst getMaster] getHeight]}]
        if {$y < $lowest} {
            set y [expr {min($highest, 2 * $lowest - $y)}]
        } elseif {$y > $highest} {
            set y [expr {max($lowest, 2 * $highest - $y)}]
        } else {
            lappend held $inst
            continue
        }
        $inst setLocation [expr {max([$low xMin], min($x, [$high xMax]))}] $y
        lappend held $inst
        incr mirrored
    }
}
puts "$mirrored bank cells mirrored into their channel"

set held [lsort -unique $held]
foreach inst $held {
    $inst setPlacementStatus FIRM
}
global_placement -incremental -timing_driven -density $place_density -random_seed $random_seed
foreach inst $held {
    $inst setPlacementStatus PLACED
}

write_db $::env(RESULTS)/5_global.odb
write_def $::env(RESULTS)/5_global.def
