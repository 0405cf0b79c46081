# Deliberate test bug: the rows of the top quarter of the core are removed, so the core is a quarter smaller.
source checks/design.tcl

set core [$block getCoreArea]
set cut [expr {[$core yMax] - [$core dy] / 4}]
set removed 0
foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] >= $cut} {
        odb::dbRow_destroy $row
        incr removed
    }
}
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $cut]
puts "$removed rows removed"

if {[file extension $::env(CASE_DB)] eq ".odb"} {
    write_db $::env(CASE_DB)
} else {
    write_def $::env(CASE_DB)
}
