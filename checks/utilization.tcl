source checks/design.tcl

# AREAS
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_of $inst]}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + [area_of $inst]}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area == 0.0} {
    error "the database has no core area"
}

# RESULT
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "standard cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" $cell_area $macro_area \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts [format "FIGURE utilization_pct %.2f" $utilization]
if {$utilization < $::env(UTILIZATION_MIN) || $utilization > $::env(UTILIZATION_MAX)} {
    puts [format "FAIL utilization %.2f %% is outside %s to %s %%" $utilization $::env(UTILIZATION_MIN) $::env(UTILIZATION_MAX)]
    exit 1
}
puts "PASS utilization"
