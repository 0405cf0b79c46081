# Deliberate test bug: the scan data pin of the flop at position 5 of chain 9 is left unconnected in the routed
# database, so the chain stops at position 4.
source checks/design.tcl
source flow/settings/scan.tcl

set file [open $::env(SCAN_CHAINS)]
while {[gets $file line] >= 0} {
    lassign [split $line \t] chain - position name
    if {$chain eq "9" && $position eq "5"} {
        set flop [$block findInst [string map {[ \\[ ] \\]} $name]]
        if {$flop eq "NULL"} {
            set flop [$block findInst $name]
        }
    }
}
close $file

[$flop findITerm $scan_data_pin] disconnect
puts "scan data pin of [$flop getName] left open"

if {[file extension $::env(CASE_DB)] eq ".odb"} {
    write_db $::env(CASE_DB)
} else {
    write_def $::env(CASE_DB)
}
