source flow/libraries.tcl
source flow/settings/place.tcl
read_db $::env(RESULTS)/4_power.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

global_placement -timing_driven -density $place_density -random_seed $random_seed

# PIN SIDE OF THE MACROS
# The placer's wire model lets a net cross a macro, which no route can, since the SRAMs block Metal2 and Metal4. A cell
# on a net of one macro row that lies over the row's far side is moved just past the row's pin edge, at the same x,
# because the macro read and write paths have the least time to spare. Detailed placement legalizes it.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set gap [expr {round($pin_side_gap * $dbu)}]
set moved {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set edges {}
    set cells {}
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set facing_up [expr {[$inst getOrient] eq "MX"}]
            set key [list $facing_up [expr {$facing_up ? [$box yMax] : [$box yMin]}]]
            set span [list [$box xMin] [$box xMax]]
            if {[dict exists $edges $key]} {
                lassign [dict get $edges $key] left right
                set span [list [expr {min($left, [$box xMin])}] [expr {max($right, [$box xMax])}]]
            }
            dict set edges $key $span
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            lappend cells $inst
        }
    }
    if {[dict size $edges] != 1} {
        continue
    }
    lassign [lindex [dict keys $edges] 0] facing_up edge
    lassign [lindex [dict values $edges] 0] left right
    foreach inst [lsort -unique $cells] {
        lassign [$inst getLocation] x y
        if {$x < $left || $x > $right} {
            continue
        }
        if {$facing_up && $y < $edge} {
            $inst setLocation $x [expr {$edge + $gap}]
            lappend moved $inst
        } elseif {!$facing_up && $y > $edge} {
            $inst setLocation $x [expr {$edge - $gap - [[$inst getMaster] getHeight]}]
            lappend moved $inst
        }
    }
}
puts "[llength $moved] cells moved to the pin side of their macro row"

write_db $::env(RESULTS)/5_global.odb
write_def $::env(RESULTS)/5_global.def
