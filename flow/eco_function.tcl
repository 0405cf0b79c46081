source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/scan.tcl
source flow/settings/eco_function.tcl

# The router takes pin directions from the cell libraries. Without them its first pass on the released layout
# itself left five million shorts on Metal2.
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(RELEASE_DB)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layout $::env(ECO_LAYOUT)
set started [clock seconds]
proc step_done {name} {
    puts [format "step %s: %d s" $name [expr {[clock seconds] - $::started}]]
    set ::started [clock seconds]
}

remove_fillers

# LOOK-UPS
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "cell $name is not in the layout"
    }
    return $inst
}

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "net $name is not in the layout"
    }
    return $net
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "cell type $name is not in the libraries"
    }
    return $master
}

proc touch {net} {
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set ::touched [$net getId] $net
    }
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "net $name exists already"
    }
    touch $net
    return $net
}

# A net that loses a pin of a cell that stays has a wire that ends on another net's pin, so it is routed again. Nets
# that only lose pins of removed cells keep their released wires.
proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
        dict set ::moved [plain_name [$iterm getNet]] 1
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [new_net "${::eco_prefix}wire_[incr ::net_count]"]
    }
    return [$iterm getNet]
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc signal_outputs {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc signal_inputs {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

# An input port is taken behind its port buffer, which stays the only load of the port.
proc port_net {name} {
    set port [$::block findBTerm $name]
    if {$port eq "NULL"} {
        error "port $name is not in the layout"
    }
    set net [$port getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        set net [[lindex [signal_outputs [[lindex $loads 0] getInst]] 0] getNet]
    }
    return $net
}

proc tie_net {value} {
    set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set pin [expr {$value ? "L_HI" : "L_LO"}]
    set inst [odb::dbInst_create $::block [find_master $master] "${::eco_prefix}tie_[incr ::tie_count]"]
    lappend ::added $inst
    set net [new_net "${::eco_prefix}wire_[incr ::net_count]"]
    [$inst findITerm $pin] connect $net
    return $net
}

proc resolve {reference} {
    set rest [lassign $reference kind]
    switch $kind {
        new {return [dict get $::created_nets [lindex $rest 0]]}
        pin {return [output_net [find_inst [lindex $rest 0]] [lindex $rest 1]]}
        port {return [port_net [lindex $rest 0]]}
        tie {return [tie_net [lindex $rest 0]]}
        reuse {return [find_net [lindex $rest 0]]}
    }
    error "unknown reference $reference"
}

# PLAN
set touched {}
set moved {}
set added {}
set cells {}
set created_nets {}
set registers {}
set removals {}
set unregistered {}
set connections {}
set net_count 0
set tie_count 0
set file [open $::env(ECO_CONES)/plan.tsv]
foreach line [split [read $file] \n] {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        remove {lappend removals [lindex $fields 1]}
        unregister {lappend unregistered [lindex $fields 1]}
        net {dict set created_nets [lindex $fields 1] {}}
        cell {lappend cells [lrange $fields 1 2]}
        register {dict set registers [lindex $fields 1] [lrange $fields 2 4]}
        connect {lappend connections [lrange $fields 1 end]}
    }
}
close $file
puts "plan: [llength $removals] cells and [llength $unregistered] registers to remove, [llength $cells] cells and\
    [dict size $registers] registers to add, [llength $connections] pins to connect"

# CHAIN MAP
set file [open $::env(RELEASE_CHAINS)]
set header [gets $file]
set chains {}
while {[gets $file line] >= 0} {
    lassign [split $line \t] chain group position instance cell scan_in scan_out
    dict lappend chains $chain $instance
    dict set chain_group $chain $group
    dict set chain_ports $chain [list $scan_in $scan_out]
}
close $file

# REMOVED REGISTERS
# The chain is joined round each removed flop: the next flop, or the scan output, takes the removed flop's scan
# input net, and the hold buffers of the old hop are swept with the dead logic.
set removed_locations {}
foreach name $unregistered {
    set flop [find_inst $name]
    set scan_net [[$flop findITerm $scan_data_pin] getNet]
    set found 0
    dict for {chain members} $chains {
        set index [lsearch -exact $members $name]
        if {$index < 0} {
            continue
        }
        if {$index + 1 < [llength $members]} {
            connect_pin [find_inst [lindex $members [expr {$index + 1}]]] $scan_data_pin $scan_net
        } else {
            set port [$block findBTerm [lindex [dict get $chain_ports $chain] 1]]
            touch [$port getNet]
            dict set ::moved [plain_name [$port getNet]] 1
            $port disconnect
            $port connect $scan_net
        }
        dict set chains $chain [lreplace $members $index $index]
        set found 1
    }
    if {!$found} {
        error "removed register $name is in no chain"
    }
    lappend removed_locations [$flop getLocation]
    foreach iterm [$flop getITerms] {
        touch [$iterm getNet]
    }
    odb::dbInst_destroy $flop
}

# OLD CONES
foreach name $removals {
    set inst [find_inst $name]
    lappend removed_locations [$inst getLocation]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            touch [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
}
step_done remove

# NEW CONES
foreach name [dict keys $created_nets] {
    dict set created_nets $name [new_net $name]
}
foreach cell $cells {
    lassign $cell name master
    lappend added [odb::dbInst_create $block [find_master $master] $name]
}
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
dict for {name properties} $registers {
    lassign $properties master root group
    if {![dict exists $scan_equivalents $master]} {
        error "register $name is a $master, which has no scan twin"
    }
    # Brackets are escaped as in the released names. Unescaped, the DEF gave them as bus bits, and sign-off's
    # extraction found every net of the added flops partial.
    set flop [odb::dbInst_create $block [find_master [dict get $scan_equivalents $master]] [string map {[ \\[ ] \\]} $name]]
    if {$flop eq "NULL"} {
        error "register $name exists already"
    }
    lappend added $flop
}
# NEW LOADS ON RELEASED NETS
# An added load of a net that a released cell drives joins that net. The net then has a pin of the patch, so the global
# stage routes it again and the limit repair may buffer it where the added loads break a limit, although its driver
# keeps its size. Run N put the added loads of each such net behind a buffer of their own instead: 4,824 buffers of
# 12.3 um2, a stage more on every new path out of the released logic and room taken from the new cones. Without them
# (run O) the worst setup slack on extracted wires rose from -0.704 to -0.556 ns.
set joined {}
foreach connection $connections {
    lassign $connection name pin kind source
    set net [resolve [lrange $connection 2 end]]
    connect_pin [find_inst $name] $pin $net
    if {$kind in {pin port reuse} && ![dict exists $registers $source]} {
        dict set joined [$net getId] 1
    }
}
puts "added loads: [dict size $joined] released nets take them"
step_done add

# DEAD LOGIC
set sequential_cells {^sg13g2_(s?dfr|s?dll|s?lgcp|slgcp)}
# Only cells whose loads this patch took away are swept, so that no cell that was dead in the released layout is
# counted as removed here.
set swept 0
set changed 1
while {$changed} {
    set changed 0
    dict for {id net} $touched {
        if {[llength [$net getBTerms]] > 0} {
            continue
        }
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0} {
            continue
        }
        if {$driver ne ""} {
            if {[[$driver getMaster] isBlock] || [regexp $sequential_cells [[$driver getMaster] getName]]} {
                continue
            }
            set dead 1
            foreach output [signal_outputs $driver] {
                set other [$output getNet]
                if {$other ne "NULL" && $other ne $net && [llength [$other getITerms]] + [llength [$other getBTerms]] > 1} {
                    set dead 0
                }
            }
            if {!$dead} {
                continue
            }
            foreach iterm [$driver getITerms] {
                touch [$iterm getNet]
            }
            set added [lsearch -all -inline -not -exact $added $driver]
            lappend removed_locations [$driver getLocation]
            odb::dbInst_destroy $driver
            incr swept
        }
        dict unset touched $id
        odb::dbNet_destroy $net
        set changed 1
    }
}
puts "swept $swept cells left without loads"

# Every touched net that keeps a load must keep a driver.
set floating {}
dict for {id net} $touched {
    set driven [expr {[llength [$net getBTerms]] > 0}]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driven 1
        }
    }
    if {!$driven} {
        lappend floating [$net getName]
    }
}
if {[llength $floating]} {
    error "nets left without a driver: [lrange $floating 0 20]"
}
step_done sweep

# SEED PLACEMENT
# Each added cell starts at the mean place of the cells that it connects to, repeated so that chains of added cells
# settle between their fixed ends. Cells with no placed neighbour start at the centre of the removed logic.
set sum_x 0
set sum_y 0
foreach location $removed_locations {
    lassign $location x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set count [expr {max(1, [llength $removed_locations])}]
set centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
set new_ids {}
foreach inst $added {
    dict set new_ids [$inst getId] 1
    dict set seed [$inst getId] $centre
}
foreach inst $added {
    set neighbours {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $seed_net_limit} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst ne $inst} {
                lappend neighbours $other_inst
            }
        }
    }
    dict set pulls [$inst getId] $neighbours
}
for {set round 0} {$round < $seed_rounds} {incr round} {
    foreach inst $added {
        set id [$inst getId]
        set neighbours [dict get $pulls $id]
        if {![llength $neighbours]} {
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach other $neighbours {
            if {[dict exists $new_ids [$other getId]]} {
                lassign [dict get $seed [$other getId]] x y
            } else {
                lassign [$other getLocation] x y
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        dict set seed $id [list [expr {$sum_x / [llength $neighbours]}] [expr {$sum_y / [llength $neighbours]}]]
    }
}

# The cells of the released layout are fixed and untouchable while the added ones are spread and legalized round
# them. Placement is timing driven, but it resizes and buffers nothing.
set released_placed {}
foreach inst [$block getInsts] {
    if {![dict exists $new_ids [$inst getId]] && [$inst getPlacementStatus] eq "PLACED"} {
        lappend released_placed $inst
    }
}
proc lock_released {status} {
    foreach inst $::released_placed {
        $inst setPlacementStatus $status
        $inst setDoNotTouch [expr {$status ne "PLACED"}]
    }
}
foreach inst $added {
    lassign [dict get $seed [$inst getId]] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}
lock_released FIRM
global_placement -incremental -timing_driven -routability_driven -density $place_density \
    -keep_resize_below_overflow 0 -random_seed $random_seed
lock_released LOCKED
detailed_placement -max_displacement $eco_max_displacement
lock_released PLACED
step_done place

# CLOCK LEAVES
# The leaves of a branch are the nets below its clock gate or group mux, through buffers, that reach flop clock pins.
set flop_masters [concat [dict keys $scan_equivalents] [dict values $scan_equivalents]]
proc branch_leaves {root} {
    set leaves {}
    set waiting [signal_outputs [find_inst $root]]
    set waiting [lmap iterm $waiting { $iterm getNet }]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        set flops 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[[$load getMaster] getName] in $::flop_masters} {
                incr flops
            } elseif {[regexp {^sg13g2_buf_} [[$load getMaster] getName]]} {
                lappend waiting [[lindex [signal_outputs $load] 0] getNet]
            }
        }
        if {$flops > 0} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

set leaf_buffers 0
set branches {}
set reach [expr {round($leaf_reach * $dbu)}]
dict for {name properties} $registers {
    lassign $properties master root group
    if {![dict exists $branches $root]} {
        dict set branches $root [branch_leaves $root]
    }
    set flop [find_inst $name]
    set ranked {}
    foreach leaf [dict get $branches $root] {
        set driver [net_driver $leaf]
        if {$driver ne "NULL"} {
            lappend ranked [list [distance $driver $flop] $leaf $driver]
        }
    }
    if {![llength $ranked]} {
        error "clock branch of $root has no leaf"
    }
    set ranked [lsort -integer -index 0 $ranked]
    lassign [lindex $ranked 0] nearest_distance nearest_leaf nearest_driver
    set chosen ""
    foreach entry $ranked {
        lassign $entry leaf_distance leaf
        if {[llength [$leaf getITerms]] - 1 < $clock_cluster_size} {
            set chosen $leaf
            break
        }
    }
    set parent [[lindex [signal_inputs $nearest_driver] 0] getNet]
    if {$chosen eq "" || ($leaf_distance > $nearest_distance + $reach && [llength [$parent getITerms]] - 1 < $clock_cluster_size)} {
        set buffer [odb::dbInst_create $block [$nearest_driver getMaster] "${eco_prefix}clock_[incr leaf_buffers]"]
        set chosen [new_net "${eco_prefix}clock_net_$leaf_buffers"]
        $chosen setSigType CLOCK
        [lindex [signal_inputs $buffer] 0] connect $parent
        [lindex [signal_outputs $buffer] 0] connect $chosen
        touch $parent
        lassign [$flop getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend added $buffer
        dict set new_ids [$buffer getId] 1
        dict lappend branches $root $chosen
    }
    connect_pin $flop $flop_clock_pin $chosen
}
puts "clock: [dict size $registers] flops joined the tree, $leaf_buffers leaf buffers added"
if {$leaf_buffers > 0} {
    lock_released LOCKED
    detailed_placement -max_displacement $eco_max_displacement
    lock_released PLACED
}
step_done clock

# SCAN
# Each added flop goes in front of the nearest flop of the shortest chains of its group, and takes that flop's
# scan input and scan enable nets.
dict for {name properties} $registers {
    lassign $properties master root group
    set flop [find_inst $name]
    set shortest ""
    dict for {chain members} $chains {
        if {[dict get $chain_group $chain] == $group && ($shortest eq "" || [llength $members] < $shortest)} {
            set shortest [llength $members]
        }
    }
    if {$shortest eq ""} {
        error "group $group has no chain for $name"
    }
    set best ""
    dict for {chain members} $chains {
        if {[dict get $chain_group $chain] != $group || [llength $members] > $shortest + $chain_slack} {
            continue
        }
        set index 0
        foreach member $members {
            set gap [distance [find_inst $member] $flop]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $chain $index]
            }
            incr index
        }
    }
    lassign $best gap chain index
    set members [dict get $chains $chain]
    set next [find_inst [lindex $members $index]]
    connect_pin $flop $scan_data_pin [[$next findITerm $scan_data_pin] getNet]
    connect_pin $flop $scan_enable_pin [[$next findITerm $scan_enable_pin] getNet]
    connect_pin $next $scan_data_pin [output_net $flop Q]
    dict set chains $chain [linsert $members $index $name]
}

set map [open $layout/scan_chains.tsv w]
puts $map $header
set lengths {}
dict for {chain members} $chains {
    lassign [dict get $chain_ports $chain] scan_in scan_out
    set position 0
    foreach name $members {
        set cell [[[find_inst $name] getMaster] getName]
        puts $map [join [list $chain [dict get $chain_group $chain] $position $name $cell $scan_in $scan_out] \t]
        incr position
    }
    lappend lengths [llength $members]
}
close $map
set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
puts [format "scan: chains of %d to %d flops, mean %.1f, worst %.1f %% from it" [tcl::mathfunc::min {*}$lengths] \
    [tcl::mathfunc::max {*}$lengths] $mean \
    [expr {100 * max([tcl::mathfunc::max {*}$lengths] - $mean, $mean - [tcl::mathfunc::min {*}$lengths]) / $mean}]]
step_done scan

# ADDED CELLS
set report [open $layout/1_patch_cells.txt w]
foreach inst $added {
    puts $report "added\t[plain_name $inst]\t[[$inst getMaster] getName]"
}
foreach name [concat $unregistered $removals] {
    puts $report "removed\t$name"
}
close $report
global_connect
set report [open $layout/1_patch_nets.txt w]
dict for {id net} $touched {
    puts $report [plain_name $net]
}
close $report
set report [open $layout/1_patch_moved.txt w]
foreach name [lsort [dict keys $moved]] {
    if {![catch {find_net $name}]} {
        puts $report $name
    }
}
close $report
write_db $layout/1_patch.odb
