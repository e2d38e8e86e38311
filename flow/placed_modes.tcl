# PLACED TIMING BY MODE
# The flow times its own mode, with scan_en free. This session times one sign-off mode
# (SDC_MODE) on the placed database at the slow corner, with ideal clocks, the scan flops,
# clock gates, derates and uncertainty of the constraints, and wires estimated from the
# placement. Run once for each mode.
foreach lib [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_*.lib*]] {
    read_liberty $lib
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
read_liberty $::env(PAIR_LIB_SLOW)
read_db $::env(LAYOUT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set report $::env(REPORT)
report_checks -path_delay max -group_path_count 5 -digits 1 > $report
puts [format "placed %s setup wns slow %.1f tns %.1f ps" $::env(SDC_MODE) $wns $tns]
if {![string is double -strict $wns]} {
    utl::error FLW 971 "no setup slack in mode $::env(SDC_MODE)"
}
# The placed netlist is held to 5% of the clk period (Paisley-MVR plan, Stage budget).
set limit [expr {-0.05 * [get_property [get_clocks clk] period]}]
if {$wns < $limit} {
    utl::error FLW 972 [format "placed setup slack %.1f ps in %s is below %.1f ps" $wns $::env(SDC_MODE) $limit]
}
