# Deliberate test bug: the flops at positions 1 and 2 of chain 0 trade places in the routed database, by their
# scan data pins, while the stitching map stays as it was.
source checks/design.tcl
source flow/settings/scan.tcl

set file [open $::env(SCAN_CHAINS)]
while {[gets $file line] >= 0} {
    lassign [split $line \t] chain - position name
    if {$chain eq "0" && $position in {1 2 3}} {
        set flop($position) [$block findInst [string map {[ \\[ ] \\]} $name]]
        if {$flop($position) eq "NULL"} {
            set flop($position) [$block findInst $name]
        }
    }
}
close $file

foreach position {1 2 3} {
    set pin($position) [$flop($position) findITerm $scan_data_pin]
    set net($position) [$pin($position) getNet]
}
foreach {position from} {2 1 1 3 3 2} {
    $pin($position) disconnect
    $pin($position) connect $net($from)
}
puts "[$flop(1) getName] and [$flop(2) getName] trade places in chain 0"

if {[file extension $::env(CASE_DB)] eq ".odb"} {
    write_db $::env(CASE_DB)
} else {
    write_def $::env(CASE_DB)
}
