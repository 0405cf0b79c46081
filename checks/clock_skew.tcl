source checks/design.tcl

# CONSTRAINTS
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set limit $::env(SKEW_LIMIT)
set lead_limit $::env(MACRO_LEAD_LIMIT)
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
    set register_arrivals {}
    set macro_arrivals {}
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
        if {[[$inst getMaster] isBlock]} {
            lappend macro_arrivals [list $arrival [get_full_name $pin]]
        } else {
            lappend register_arrivals $arrival
        }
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

    # MACRO CLOCK LEAD
    # A macro clock pin may run ahead of the mean register of its clock by the plan's lead at most; a lag is
    # bounded by the skew above.
    if {[llength $macro_arrivals] > 0} {
        if {[llength $register_arrivals] == 0} {
            error "clock $clock reaches macros but no register"
        }
        set mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
        set leads [lsort -real -index 0 -decreasing [lmap macro $macro_arrivals {
            list [expr {$mean - [lindex $macro 0]}] [lindex $macro 1]
        }]]
        puts [format "%s at %s: mean register arrival %.3f ns, %d macro clock pins" $clock $corner $mean \
            [llength $macro_arrivals]]
        foreach lead $leads {
            puts [format "  lead %.3f ns at %s" {*}$lead]
        }
        puts [format "FIGURE macro_clock_lead_%s_%s_ns %.3f" $clock $corner [lindex $leads 0 0]]
        if {[lindex $leads 0 0] > $lead_limit} {
            puts [format "FAIL %s macro clock lead %.3f ns at %s at the %s corner, limit %s ns" $clock \
                {*}[lindex $leads 0] $corner $lead_limit]
            set failed 1
        }
    }
}
if {$failed} {
    exit 1
}
puts "PASS clock skew and macro clock lead"
