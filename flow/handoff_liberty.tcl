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
write_timing_model -scene $corner $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$corner.lib
