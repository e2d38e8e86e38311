foreach lib [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_TT_*.lib*]] {
    read_liberty $lib
}
foreach name {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
    read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$name.lib
}
read_db $::env(LAYOUT_ODB)
source $::env(CONSTRAINTS_SDC)

# PARASITICS
set stage $::env(POWER_STAGE)
if {$stage eq "final"} {
    read_spef $::env(LAYOUT_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}
# The placed database has no clock tree yet, so its clocks stay ideal.
if {$stage ne "place"} {
    set_propagated_clock [all_clocks]
}

# CELLS
set report_dir $::env(POWER_REPORTS)
set cells [get_cells *]
set handle [open $report_dir/cells.tsv w]
foreach cell $cells {
    puts $handle "[get_full_name $cell]\t[get_property $cell ref_name]"
}
close $handle

# POWER OF EACH ACTIVITY
foreach window $::env(POWER_WINDOWS) {
    read_saif -scope $::env(POWER_SCOPE) $report_dir/pins_$window.saif
    report_activity_annotation > $report_dir/annotation_$window.txt
    report_power -digits 6 -format json > $report_dir/totals_$window.json
    report_power -instances $cells -digits 6 -format json > $report_dir/instances_$window.json
    set handle [open $report_dir/annotation_$window.txt]
    puts "power $stage $window: [regsub -all {\s+} [string trim [read $handle]] { }]"
    close $handle
}
