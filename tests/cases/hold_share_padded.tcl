# Deliberate test bug: delay cells named like hold repair's are put before flop data pins, up to 10% of the
# cell area.
source checks/design.tcl

set cell_area 0.0
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    set cell_area [expr {$cell_area + [area_of $inst]}]
    if {[$master findMTerm SCD] ne "NULL"} {
        lappend flops $inst
    }
}

set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set added 0.0
set index 0
foreach flop $flops {
    if {$added > 0.1 * $cell_area} {
        break
    }
    set pin [$flop findITerm D]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        continue
    }
    set cell [odb::dbInst_create $block $delay ${::env(HOLD_PREFIX)}_case$index]
    lassign [$flop getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set padded [odb::dbNet_create $block case_hold_net$index]
    [$cell findITerm X] connect $padded
    $pin disconnect
    $pin connect $padded
    set added [expr {$added + [area_of $cell]}]
    incr index
}
puts "$index delay cells added before flop data pins"

if {[file extension $::env(CASE_DB)] eq ".odb"} {
    write_db $::env(CASE_DB)
} else {
    write_def $::env(CASE_DB)
}
