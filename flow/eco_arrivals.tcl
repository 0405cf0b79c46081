# LATEST ARRIVALS OF THE RELEASED NETS
# For each net of the released layout that the cone matching offers for reuse, the latest arrival at its driver, in
# ns from the clock's source, at the slow corner on the release's extracted wires. The plan reads again only nets
# that settle early enough. Writes ARRIVALS, a line for each net: name, tab, arrival or "none" where nothing times it.
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(RELEASE_DB)
set ::clock_tree_built 1
read_sdc constraints/uqm_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RELEASE_SPEF)

set block [ord::get_db_block]
set names {}
set file [open $::env(MATCHES)]
foreach line [split [string trim [read $file]] \n] {
    lassign [split $line \t] output net old_net
    dict set names $old_net 1
}
close $file

set out [open $::env(ARRIVALS).new w]
set timed 0
foreach name [lsort [dict keys $names]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "net $name of the matches is not in the released layout"
    }
    set arrival none
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set rise [get_property $pin arrival_max_rise]
            set fall [get_property $pin arrival_max_fall]
            if {$rise ne "" && $fall ne ""} {
                set arrival [format %.3f [expr {max($rise, $fall)}]]
                incr timed
            }
        }
    }
    puts $out "$name\t$arrival"
}
close $out
file rename -force $::env(ARRIVALS).new $::env(ARRIVALS)
puts "arrivals: $timed of [dict size $names] nets timed"
