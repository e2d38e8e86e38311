# CLAMP ENABLE TIMING
# Worst setup and hold slack through the enable pins of the clamps, in one sign-off mode
# (SDC_MODE) at one corner (CORNER, slow or fast), on a routed database with its
# extracted parasitics. Run once for each mode and corner, on the base and on the change.
set flavour [dict get {slow SS fast FF} $::env(CORNER)]
foreach lib [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_${flavour}_*.lib*]] {
    read_liberty $lib
}
foreach name {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
    read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$name.lib
}
read_db $::env(LAYOUT_ODB)
source $::env(CONSTRAINTS_SDC)
read_spef $::env(LAYOUT_SPEF)
set_propagated_clock [all_clocks]

set clamp_cells [get_cells -hierarchical -filter "ref_name =~ AND2x*" *u_clamp_*]
set enables [get_pins -of_objects $clamp_cells -filter "name == B"]
set line [format "clamp enables %s %s:" $::env(SDC_MODE) $::env(CORNER)]
foreach {kind delay} {setup max hold min} {
    set path [find_timing_paths -through $enables -path_delay $delay -group_path_count 1]
    if {[llength $path] == 0} {
        append line " $kind none"
    } else {
        append line [format " %s %.1f ps" $kind [expr {[get_property [lindex $path 0] slack] * 1.0}]]
        report_checks -through $enables -path_delay $delay -format full_clock_expanded -digits 1 >> $::env(REPORT)
    }
}
puts $line
