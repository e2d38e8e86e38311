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
# The ports' budgets are the top's: its constraints set them against the mean clock
# arrival of its own registers. Linked flat, the mean also counts the pairs' registers,
# about 110 ps earlier, which moves every port's budget by that much. Flat timing
# therefore judges the paths from a register to a register or a clock gate, where the
# levels meet, and reports the worst port path beside them. An endpoint without a clock
# or a net without parasitics would hide a path, so both are reported as well.
proc worst_between_registers {kind} {
    set ends [find_timing_paths -path_delay $kind -from [all_registers -clock_pins] \
        -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
        if {![[$end pin] is_top_level_port]} {
            return [sta::time_sta_ui [$end slack]]
        }
    }
    return 1e30
}
set setup [worst_between_registers max]
set hold [worst_between_registers min]
set port_setup [worst_slack -max]
set port_hold [worst_slack -min]
set channel [open $report w]
puts $channel "flat timing mode $mode corner $corner"
puts $channel "setup wns [format %.1f $setup]"
puts $channel "setup tns [format %.1f [total_negative_slack -max]]"
puts $channel "hold wns [format %.1f $hold]"
puts $channel "hold tns [format %.1f [total_negative_slack -min]]"
puts $channel "setup wns with the ports [format %.1f $port_setup], not judged"
puts $channel "hold wns with the ports [format %.1f $port_hold], not judged"
close $channel
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
check_setup -verbose -unconstrained_endpoints -no_clock >> $report
report_parasitic_annotation >> $report

utl::info FLW 980 "flat timing $mode $corner setup [format %.1f $setup] hold [format %.1f $hold]"
if {$setup < 0 || $hold < 0} {
    utl::error FLW 981 "flat timing $mode $corner misses: setup [format %.1f $setup], hold [format %.1f $hold]"
}
