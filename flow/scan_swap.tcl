source flow/libraries.tcl
source flow/settings/scan.tcl
source flow/scan_groups.tcl
read_db $::env(RESULTS)/2_floorplan.odb

set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set report [open $::env(RESULTS)/scan_swap.rpt w]

# SWAP
# Each flop is rebuilt on its scan twin under the same name, so that the equivalence check still pairs it with the
# RTL register. The scan data pin stays open until the chains are stitched after global placement.
dict for {group flops} [group_flops $block] {
    set swapped 0
    foreach inst $flops {
        set master [[$inst getMaster] getName]
        if {![dict exists $scan_equivalents $master]} {
            continue
        }
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_equivalents $master]] $name]
        foreach {pin net} $connections {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm $scan_enable_pin] connect $scan_enable
        incr swapped
    }
    puts $report [format "group %d  %6d flops, %6d swapped" $group [llength $flops] $swapped]
}
close $report

write_db $::env(RESULTS)/3_scan_swap.odb
write_def $::env(RESULTS)/3_scan_swap.def
