source checks/design.tcl

# CONSTRAINTS
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set limit $::env(SKEW_LIMIT)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
# Derates are taken off so that the figure is the spread of the tree itself. Sign-off times every path with them.
unset_timing_derate

# PARASITICS
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
} else {
    source $::env(CHECK_RC)
    estimate_parasitics -placement
    puts "parasitics estimated from the placement"
}

# SKEW PER CLOCK
# The macros count in func mode, where their clocks run. In shift mode their clock gates are held off.
set failed 0
foreach clock $::env(CHECK_CLOCKS) {
    set earliest {}
    set latest {}
    set sinks 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$mode eq "shift" && [[$inst getMaster] isBlock]} {
            continue
        }
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL"} {
            error "no arrival of $clock at [get_full_name $pin]"
        }
        set arrival [expr {[$path arrival] * 1e9}]
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
            set earliest [list $arrival [get_full_name $pin]]
        }
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival [get_full_name $pin]]
        }
        incr sinks
    }
    if {$sinks == 0} {
        error "clock $clock reaches no register in $mode mode"
    }
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    puts [format "%s at %s: %d sinks, earliest %.3f ns at %s, latest %.3f ns at %s" $clock $corner $sinks \
        {*}$earliest {*}$latest]
    puts [format "FIGURE clock_skew_%s_%s_ns %.3f" $clock $corner $skew]
    if {$skew > $limit} {
        puts [format "FAIL %s skew %.3f ns at the %s corner, limit %s ns" $clock $skew $corner $limit]
        set failed 1
    }
}
if {$failed} {
    exit 1
}
puts "PASS clock skew"
