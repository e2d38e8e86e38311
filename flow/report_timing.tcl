# PLACED TIMING
# Slow corner for setup and fast for hold, with the scan flops, clock gates, derates and
# uncertainty of the constraints, on wires estimated from the placement.
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing.rpt
set summary [list \
    "setup wns slow [worst_slack -max -corner slow]" \
    "setup tns slow [total_negative_slack -max -corner slow]" \
    "hold wns fast [worst_slack -min -corner fast]" \
    "hold tns fast [total_negative_slack -min -corner fast]"]
set channel [open $report w]
puts $channel [join $summary \n]
close $channel
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
foreach line $summary {
    utl::info FLW 970 $line
}
