# FLAT TIMING ACROSS THE LEVELS
# One mode at one corner a session, as sign-off times each level. The top's final
# netlist is linked with the pair's, and each copy of the pair gets the pair's own
# parasitics under its instance path.
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report $::env(FLAT_REPORT)

# LIBRARIES
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

# NETLISTS
read_verilog $::env(FLAT_PAIR_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design paisley_mvr

set pairs [get_cells -filter "ref_name == mvr_engine_pair" *]
if {[llength $pairs] != 2} {
    error "expected two copies of mvr_engine_pair at the top, found [llength $pairs]"
}

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
foreach pair $pairs {
    read_spef -path [get_full_name $pair] $::env(FLAT_PAIR_SPEF)
}

# CONSTRAINTS
set ::env(SDC_MODE) $mode
set ::clock_tree_built 1
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# SRAM DERATES
# Every SRAM view is typical only, so its arcs carry 10% either way, as each level's
# constraints give its own SRAMs. The top's constraints can name only the record banks,
# because the pairs' SRAMs are not seen at the top alone, so all three are derated here.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]
if {[llength $sram_cells] != 3} {
    error "expected the three SRAM cells in the libraries, found [llength $sram_cells]"
}
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# RESULTS
# An endpoint without a clock or a net without parasitics would hide a path, so both
# fail the run as a negative slack does.
set setup [worst_slack -max]
set hold [worst_slack -min]
set channel [open $report w]
puts $channel "flat timing mode $mode corner $corner"
puts $channel "setup wns [format %.1f $setup]"
puts $channel "setup tns [format %.1f [total_negative_slack -max]]"
puts $channel "hold wns [format %.1f $hold]"
puts $channel "hold tns [format %.1f [total_negative_slack -min]]"
close $channel
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
check_setup -verbose -unconstrained_endpoints -no_clock >> $report
report_parasitic_annotation >> $report

utl::info FLW 980 "flat timing $mode $corner setup [format %.1f $setup] hold [format %.1f $hold]"
if {$setup < 0 || $hold < 0} {
    utl::error FLW 981 "flat timing $mode $corner misses: setup [format %.1f $setup], hold [format %.1f $hold]"
}
