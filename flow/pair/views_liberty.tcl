source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNERS)

# PARASITICS OF THIS CORNER
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.spef
write_spef $spef
read_spef $spef

# The functional constraints without the input drivers, because the timing model would
# add the driver's delay to every arc and the top's own drivers replace it.
set constraints $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_func.sdc
set undriven [file rootname $constraints]_undriven.sdc
set input [open $constraints]
set output [open $undriven w]
foreach line [split [read $input] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $output $line
    }
}
close $input
close $output
read_sdc $undriven
file delete $undriven
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set liberty $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner $liberty

# ESTIMATE NOTE
# The SRAM views have a typical corner only. The library comment, which the writer leaves
# empty, says so to the top's timing and power runs.
set channel [open $liberty]
set model [read $channel]
close $channel
set note "SRAM timing and power in this model are estimates from typical-only SRAM views"
if {![regsub {comment : "[^"]*";} $model "comment : \"$note\";" model]} {
    utl::error FLW 1220 "no library comment in $liberty"
}
set channel [open $liberty w]
puts -nonewline $channel $model
close $channel
