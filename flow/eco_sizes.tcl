# SIZES OF RELEASED CELLS IN PLACE
# Sourced by the repair stage of the functional ECO. A released gate on a late path may take a stronger cell of the
# same function where the sites to its right are free, so that it keeps its place and its neighbours keep theirs.
# A change stays only where it raises the slack of the path's end without lowering the worst setup slack, the total
# negative slack or the worst hold slack of any scene below the hold margin.

# Each row's occupied spans, by the lower edge of the row; a macro covers every row that it crosses.
proc row_spans {} {
    set rows {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM FIXED}} {
            continue
        }
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::row_height} {
            dict lappend rows $y [list [$box xMin] [$box xMax] [$inst getId]]
        }
    }
    return $rows
}

proc span_free {rows y x0 x1 self} {
    if {![dict exists $::row_extents $y]} {
        return 0
    }
    lassign [dict get $::row_extents $y] row_x0 row_x1
    if {$x0 < $row_x0 || $x1 > $row_x1} {
        return 0
    }
    if {[dict exists $rows $y]} {
        foreach span [dict get $rows $y] {
            lassign $span a b id
            if {$id != $self && $a < $x1 && $b > $x0} {
                return 0
            }
        }
    }
    return 1
}

# Cells of the same function and pins, wider than the cell's own, narrowest first.
proc stronger_cells {master} {
    set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$lib_cell eq ""} {
        return {}
    }
    set width [[[ord::get_db] findMaster $master] getWidth]
    set cells {}
    foreach equivalent [sta::find_equiv_cells $lib_cell] {
        set name [get_name $equivalent]
        if {$name eq $master || $name in $::dont_use_cells} {
            continue
        }
        set other [[ord::get_db] findMaster $name]
        if {$other ne "NULL" && [$other getWidth] > $width} {
            lappend cells [list [$other getWidth] $name]
        }
    }
    set names {}
    foreach cell [lsort -integer -index 0 $cells] {
        if {[lindex $cell 1] ni $names} {
            lappend names [lindex $cell 1]
        }
    }
    return $names
}

# Returns the resized cells as a dict of their ids, with the old and the new cell.
proc size_released_in_place {path_count} {
    sta::make_equiv_cells [get_libs *]
    set rows [row_spans]
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set hold_floor [expr {min($hold, $::eco_hold_margin * 1e-9)}]
    set tns [sta::total_negative_slack_cmd max]
    set tried {}
    set resized {}
    foreach path [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
            -slack_max 0] {
        set endpoint [get_property $path endpoint]
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst eq "NULL" || ![dict exists $::released_ids [$inst getId]] || [dict exists $tried [$inst getId]]} {
                continue
            }
            dict set tried [$inst getId] 1
            set master [[$inst getMaster] getName]
            if {[regexp $::sequential_cells $master]} {
                continue
            }
            set location [$inst getLocation]
            set box [$inst getBBox]
            set before [get_property $endpoint slack_max]
            set best ""
            $inst setDoNotTouch 0
            foreach candidate [stronger_cells $master] {
                set width [[[ord::get_db] findMaster $candidate] getWidth]
                if {![span_free $rows [$box yMin] [$box xMin] [expr {[$box xMin] + $width}] [$inst getId]]} {
                    continue
                }
                replace_cell [$pin instance] [lindex [get_lib_cells */$candidate] 0]
                set now_setup [sta::worst_slack_cmd max]
                set now_tns [sta::total_negative_slack_cmd max]
                set after [get_property $endpoint slack_max]
                if {[$inst getLocation] eq $location && $after > $before && $now_setup >= $setup && $now_tns >= $tns
                        && [sta::worst_slack_cmd min] >= $hold_floor} {
                    set best $candidate
                    set before $after
                    set setup $now_setup
                    set tns $now_tns
                }
                replace_cell [$pin instance] [lindex [get_lib_cells */$master] 0]
            }
            if {$best ne ""} {
                replace_cell [$pin instance] [lindex [get_lib_cells */$best] 0]
                set new_box [$inst getBBox]
                dict lappend rows [$new_box yMin] [list [$new_box xMin] [$new_box xMax] [$inst getId]]
                dict set resized [$inst getId] [list $master $best]
            }
            $inst setDoNotTouch 1
        }
    }
    puts [format "released cells sized in place: %d of %d tried; worst setup %.3f ns, TNS %.1f ns on these wires" \
        [dict size $resized] [dict size $tried] [sta::time_sta_ui $setup] [sta::time_sta_ui $tns]]
    return $resized
}

set ::row_height 0
set ::row_extents {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set ::row_extents [$box yMin] [list [$box xMin] [$box xMax]]
    set ::row_height [expr {[$box yMax] - [$box yMin]}]
}
set ::sequential_cells {^sg13g2_(s?dfr|s?dll|s?lgcp|slgcp|tie|fill|decap|antenna)}
