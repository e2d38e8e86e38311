# PLACED ENDPOINTS
# The worst setup endpoints of one sign-off mode (SDC_MODE) on a placed database at the
# slow corner, with ideal clocks and wires estimated from the placement, written as a
# table for scripts/placed_endpoints.py. Also the SLVT share and cell area as placed.
foreach lib [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_*.lib*]] {
    read_liberty $lib
}
foreach name {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
    read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$name.lib
}
read_db $::env(LAYOUT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

# cells, area and flavours
set counts [dict create SL 0 L 0 R 0]
set area 0.0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    }
}
set out [open $::env(ENDPOINTS) w]
puts $out [format "# cells %d area %.1f slvt %d lvt %d rvt %d" $cells $area [dict get $counts SL] [dict get $counts L] [dict get $counts R]]
puts $out [format "# wns %.1f tns %.1f" [worst_slack -max] [total_negative_slack -max]]
set count [expr {[info exists ::env(ENDPOINT_COUNT)] ? $::env(ENDPOINT_COUNT) : 200}]
foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $out [format "%.1f\t%s\t%s" [get_property $path slack] $start $end]
}
close $out
