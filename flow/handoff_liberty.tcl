source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The functional constraints without the input drivers, because the timing model would
# add the driver's delay to every arc and the chip's own drivers replace it.
set constraints $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_func.sdc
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

set corner $::env(CORNERS)
set liberty $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner $liberty

# ESTIMATE NOTE
# The SRAM views have a typical corner only. The library comment, which the writer leaves
# empty, says so to the chip's timing and power runs.
set channel [open $liberty]
set model [read $channel]
close $channel
set note "SRAM timing and power in this model are estimates from typical-only SRAM views"
if {![regsub {comment : "[^"]*";} $model "comment : \"$note\";" model]} {
    utl::error FLW 997 "no library comment in $liberty"
}
set channel [open $liberty w]
puts -nonewline $channel $model
close $channel
