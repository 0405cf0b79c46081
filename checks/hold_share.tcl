source checks/design.tcl

# CELL AREA
# Fill and decap cells are left out of the total, since they carry no logic and are added after the repair.
set prefix $::env(HOLD_PREFIX)
set limit $::env(HOLD_SHARE_LIMIT)
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    set area [area_of $inst]
    set cell_area [expr {$cell_area + $area}]
    if {[string match $prefix* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
if {$cell_area == 0.0} {
    error "the database holds no standard cells"
}

# RESULT
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold cells %d (%s*), %.0f um2 of %.0f um2" $hold_count $prefix $hold_area $cell_area]
puts [format "FIGURE hold_area_pct %.2f" $share]
if {$share >= $limit} {
    puts [format "FAIL hold cells take %.2f %% of the cell area, limit %s %%" $share $limit]
    exit 1
}
puts "PASS hold cell share"
