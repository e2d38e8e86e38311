# FINAL TIMING
# Each corner reads the extracted parasitics itself, since a single read leaves the fast
# corner's hold a few ps off.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set report $::env(REPORTS_DIR)/6_final_timing.rpt
set summary {}
foreach corner {slow fast} {
    lappend summary "setup wns $corner [worst_slack -max -corner $corner]"
    lappend summary "setup tns $corner [total_negative_slack -max -corner $corner]"
    lappend summary "hold wns $corner [worst_slack -min -corner $corner]"
    lappend summary "hold tns $corner [total_negative_slack -min -corner $corner]"
}
set channel [open $report w]
puts $channel [join $summary \n]
close $channel
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
foreach line $summary {
    utl::info FLW 1240 $line
}
