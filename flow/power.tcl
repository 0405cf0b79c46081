source flow/libraries.tcl
source flow/settings/power.tcl
read_db $::env(RESULTS)/3_scan_swap.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
proc dbu {microns} {
    return [expr {round($microns * $::dbu)}]
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND TOPMETAL1
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
    -spacing [expr {$top_strap_pitch / 2.0 - $top_strap_width}] -offset [expr {$top_strap_pitch / 4.0}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MACROS
# The SRAM supply pins run upright on Metal4, so Metal5 straps cross every macro and tie them to TopMetal1.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -halo 0 -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width $mid_strap_width -pitch $mid_strap_pitch \
    -spacing [expr {$mid_strap_vss - $mid_strap_vdd - $mid_strap_width}] -offset [expr {$mid_strap_vdd - $mid_strap_width / 2.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# A TopMetal1 strap over a macro has no rail below it and is tied only by the macro grid, which would be too late
# if the generator trimmed it as floating first. The connectivity checks below catch any piece left loose.
pdngen -skip_trim

# METAL5 MESH
# The grid generator rejects Metal5 straps in the core grid, because they run parallel to the rails and it then finds
# every rail between two straps unconnected. The straps are drawn here instead, around the macro grids. Each lies on
# a rail of its own net, whose via stack to TopMetal1 ties it down at every crossing. A piece shorter than the
# TopMetal1 pitch may cross no strap of its own net, so it is left out.
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [dbu $mid_strap_halo]
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
set metal5 [[ord::get_db_tech] findLayer Metal5]
set half [dbu [expr {$mid_strap_width / 2.0}]]
foreach {net first} [list VDD $mid_strap_vdd VSS $mid_strap_vss] {
    set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
    for {set y [expr {[$core yMin] + [dbu $first]}]} {$y + $half <= [$core yMax]} {incr y [dbu $mid_strap_pitch]} {
        set pieces [list [list [$core xMin] [$core xMax]]]
        foreach keepout $keepouts {
            lassign $keepout left bottom right top
            if {$y + $half <= $bottom || $y - $half >= $top} {
                continue
            }
            set remaining {}
            foreach piece $pieces {
                lassign $piece start end
                if {$end <= $left || $start >= $right} {
                    lappend remaining $piece
                    continue
                }
                if {$start < $left} {
                    lappend remaining [list $start $left]
                }
                if {$end > $right} {
                    lappend remaining [list $right $end]
                }
            }
            set pieces $remaining
        }
        foreach piece $pieces {
            if {[lindex $piece 1] - [lindex $piece 0] < [dbu $top_strap_pitch]} {
                continue
            }
            odb::dbSBox_create $wire $metal5 [lindex $piece 0] [expr {$y - $half}] [lindex $piece 1] [expr {$y + $half}] STRIPE
        }
    }
}

# TAPS
# The taps become the block's supply pins, so that integration and the drop analysis both feed the grid there.
set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
set taps [open $::env(RESULTS)/4_power_taps.toml w]
puts $taps "\[power\]"
foreach net {VDD VSS} {
    set straps {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $topmetal1 && [$box getDY] > [$box getDX]} {
                lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    set straps [lsort -integer -unique $straps]
    set terminal [odb::dbBTerm_create [$block findNet $net] $net]
    $terminal setIoType INOUT
    $terminal setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
    set points {}
    foreach {shares y} [list $north_taps [expr {[$core yMax] - [dbu $tap_inset]}] $south_taps [expr {[$core yMin] + [dbu $tap_inset]}]] {
        foreach share $shares {
            set wanted [expr {[$core xMin] + round($share * [$core dx])}]
            set x [lindex [lsort -command [list apply {{wanted a b} {expr {abs($a - $wanted) - abs($b - $wanted)}}} $wanted] $straps] 0]
            set pin [odb::dbBPin_create $terminal]
            set half_tap [dbu [expr {$tap_size / 2.0}]]
            odb::dbBox_create $pin $topmetal1 [expr {$x - $half_tap}] [expr {$y - $half_tap}] [expr {$x + $half_tap}] [expr {$y + $half_tap}]
            $pin setPlacementStatus FIRM
            lappend points [format {["TopMetal1", %.3f, %.3f]} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
    }
    puts $taps "sources.$net = \[[join $points {, }]\]"
}
close $taps

# CHECKS
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS)/4_power.odb
write_def $::env(RESULTS)/4_power.def
