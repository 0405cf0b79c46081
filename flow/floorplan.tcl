read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
source flow/libraries.tcl
source flow/settings/floorplan.tcl
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# CORE SIZE
proc area_of {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_of $master]}]
    } else {
        set cell_area [expr {$cell_area + [area_of $master]}]
    }
}

# The scan flops are known before they are put in, so their extra area is counted exactly.
source flow/settings/scan.tcl
source flow/scan_groups.tcl
set scan_area 0.0
foreach flop [concat {*}[dict values [group_flops $block]]] {
    set master [$flop getMaster]
    set twin [[ord::get_db] findMaster [dict get $scan_equivalents [$master getName]]]
    set scan_area [expr {$scan_area + [area_of $twin] - [area_of $master]}]
}
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $site]] ne "NULL"} {
        set site_width [microns [$found getWidth]]
        set row_height [microns [$found getHeight]]
    }
}
set core_area [expr {(($cell_area + $scan_area) * (1.0 + $growth) + $macro_area) / $utilization}]
set estimated_height [expr {$row_height * round(sqrt($core_area / $aspect) / $row_height)}]
set estimated_width [expr {$site_width * round($estimated_height * $aspect / $site_width)}]
puts [format "outline fixed at %.2f x %.2f um, estimate %.2f x %.2f um" $core_width $core_height $estimated_width $estimated_height]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# TRACKS
make_tracks
foreach layer $track_layers {
    make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y -x_offset 0 -y_offset 0
}

# MACROS BY ROLE
source flow/macro_roles.tcl
set roles [macro_roles $block]
proc width_of {inst} {
    return [microns [[$inst getMaster] getWidth]]
}
proc height_of {inst} {
    return [microns [[$inst getMaster] getHeight]]
}
proc snap {value step} {
    return [expr {$step * floor($value / $step + 1e-9)}]
}

# WIDTHS
set bank_height [height_of [dict get $roles bank0_low]]
set bank_macro_width [width_of [dict get $roles bank0_low]]
set bank_array_width [expr {2 * $bank_macro_width + $bank_gap}]
set beside [expr {$core_width - $bank_array_width}]
set west_width [snap [expr {$beside * $west_share}] $site_width]
set east_width [expr {$beside - $west_width}]
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_top [expr {$core_margin_y + $core_height}]
set bank_left [expr {$core_left + $west_width}]
set bank_right [expr {$bank_left + $bank_array_width}]

# HEIGHTS
set channel [expr {($core_height - 4 * $bank_height - $back_to_back_gap - $south_strip) / 2.0}]
set channel [snap $channel $row_height]
if {$channel < 100.0} {
    error "core of [format %.1f $core_height] um leaves channels of only [format %.1f $channel] um"
}
set row_bottom(0) [expr {$core_top - $bank_height}]
set row_bottom(1) [expr {$row_bottom(0) - $channel - $bank_height}]
set row_bottom(2) [expr {$row_bottom(1) - $back_to_back_gap - $bank_height}]
set row_bottom(3) [expr {$row_bottom(2) - $channel - $bank_height}]

# BANK MACROS
foreach bank {0 1 2 3} {
    set orientation [dict get $macro_orientation bank$bank]
    place_macro -macro_name [[dict get $roles bank${bank}_low] getName] -location [list $bank_left $row_bottom($bank)] \
        -orientation $orientation -exact
    place_macro -macro_name [[dict get $roles bank${bank}_high] getName] -orientation $orientation -exact \
        -location [list [expr {$bank_right - $bank_macro_width}] $row_bottom($bank)]
}

# TWO-PORT MACROS
set freelist [dict get $roles freelist]
set link [dict get $roles link]
set descriptor [dict get $roles descriptor]
set west_center [expr {$core_left + $west_width / 2.0}]
set east_center [expr {$bank_right + $east_width / 2.0}]
if {$east_width < [width_of $descriptor] + 2 * $macro_halo || $west_width < [width_of $freelist] + 2 * $macro_halo} {
    error "the regions beside the bank array are too narrow for the two-port macros"
}
place_macro -macro_name [$freelist getName] -orientation [dict get $macro_orientation freelist] -exact \
    -location [list [snap [expr {$west_center - [width_of $freelist] / 2.0}] $site_width] [expr {$core_top - [height_of $freelist]}]]
place_macro -macro_name [$link getName] -orientation [dict get $macro_orientation link] -exact \
    -location [list [snap [expr {$east_center - [width_of $link] / 2.0}] $site_width] [expr {$core_top - [height_of $link]}]]
place_macro -macro_name [$descriptor getName] -orientation [dict get $macro_orientation descriptor] -exact \
    -location [list [snap [expr {$east_center - [width_of $descriptor] / 2.0}] $site_width] $core_bottom]
foreach inst [dict values $roles] {
    $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# PINS
set_io_pin_constraint -pin_names [get_ports $west_pins] -region left:*
set_io_pin_constraint -pin_names [get_ports $east_pins] -region right:*
set_io_pin_constraint -pin_names [get_ports $south_pins] -region bottom:[format %.2f-%.2f $bank_left $bank_right]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# RESULTS
set report [open $::env(RESULTS)/2_floorplan.rpt w]
puts $report [format "synthesized cell area  %10.0f um2" $cell_area]
puts $report [format "scan flops add         %10.0f um2" $scan_area]
puts $report [format "buffers and tree       %10.0f um2 (%.0f %%)" [expr {($cell_area + $scan_area) * $growth}] [expr {100 * $growth}]]
puts $report [format "macro area             %10.0f um2" $macro_area]
puts $report [format "core                   %8.2f x %.2f um" $core_width $core_height]
puts $report [format "die                    %8.2f x %.2f um" $die_width $die_height]
puts $report [format "west, bank array, east %8.2f, %.2f, %.2f um" $west_width $bank_array_width $east_width]
puts $report [format "channels, south strip  %8.2f, %.2f um" $channel [expr {$row_bottom(3) - $core_bottom}]]
puts $report [format "utilization now        %8.1f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report
write_db $::env(RESULTS)/2_floorplan.odb
write_def $::env(RESULTS)/2_floorplan.def
