source flow/libraries.tcl
read_db $::env(RESULTS)/7_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set mode $::env(MODE)
set report [open $::env(RESULTS)/8_timing_$mode.rpt w]
foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    puts $report [format "%-8s %-5s WNS %8.3f ns  TNS %10.3f ns" $mode $check $worst $total]
}
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $::env(RESULTS)/8_timing_$mode.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $::env(RESULTS)/8_timing_$mode.rpt

# UNCONSTRAINED ENDPOINTS
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
set file [open $::env(RESULTS)/8_unconstrained_$mode.txt w]
puts -nonewline $file $unconstrained
close $file
