# Deliberate test bug: four delay cells are put in front of the clock pin of one scan flop of group 0.
source checks/design.tcl
source checks/clock_groups.tcl

foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL" && [group_of $inst] == 0} {
        set flop $inst
        break
    }
}
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set pin [$flop findITerm CLK]
set net [$pin getNet]
lassign [$flop getLocation] x y
for {set index 0} {$index < 4} {incr index} {
    set cell [odb::dbInst_create $block $delay case_clock_delay$index]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block case_clock_net$index]
    [$cell findITerm X] connect $net
}
$pin disconnect
$pin connect $net
puts "clock of [$flop getName] delayed by four cells"

if {[file extension $::env(CASE_DB)] eq ".odb"} {
    write_db $::env(CASE_DB)
} else {
    write_def $::env(CASE_DB)
}
