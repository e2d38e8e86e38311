source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(RESULTS_DIR)/6_final.sdc
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set corner slow
set supply 0.63

# WORKLOAD
# Back-to-back 8x4 PUs keep the engines' data paths busy. Every register and net is
# taken to switch 0.15 times a cycle, and each SRAM draws the 2.5 mW of the power count
# on top of what its view gives.
set activity 0.15
set sram_power 2.5e-3
set_power_activity -global -activity $activity
set_power_activity -input -activity $activity
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set view_power [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::find_corner $corner]] 3]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$view_power + $sram_power}] -corner $corner
}
report_power -corner $corner

# FEED POINTS
# The bump plan gives each net's feed points on the M9 straps under its bumps.
set plan [open $::env(BUMP_PLAN)]
set sources [dict create]
foreach line [split [read $plan] \n] {
    if {[regexp {^sources\.(\w+) = (.*)$} $line -> net points]} {
        dict set sources $net [regexp -all -inline {[-0-9.]+, [-0-9.]+} $points]
    }
}
close $plan

set strap_width 1.6
set summary {}
foreach net {VDD VDD_SW VSS} {
    set voltage [expr {$net eq "VSS" ? 0 : $supply}]
    set file $::env(REPORTS_DIR)/ir_sources_$net.csv
    set channel [open $file w]
    foreach point [dict get $sources $net] {
        lassign [split $point ,] x y
        puts $channel [format "%.3f, %.3f, %.2f, %.2f" $x [string trim $y] $strap_width $voltage]
    }
    close $channel
    set_pdnsim_net_voltage -net $net -voltage $voltage
    analyze_power_grid -net $net -corner $corner -vsrc $file \
        -voltage_file $::env(REPORTS_DIR)/ir_$net.csv -error_file $::env(REPORTS_DIR)/ir_$net.rpt
}
