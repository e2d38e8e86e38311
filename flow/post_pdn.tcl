source $::env(DESIGN_DIR)/floorplan_geometry.tcl

# M7 RESERVATION
# A third of the M7 tracks, 28 of every 84, is kept for the chip's buses as blockages
# over the whole die. Each blockage is centred between two M5 strap pairs, so no power
# stack from M8 crosses it.
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set m7_pitch 0.064
set m7_first 0.016
set reserved_tracks [expr {round(84 * $m7_reserved_share)}]
set die [$block getDieArea]
set die_lx [ord::dbu_to_microns [$die xMin]]
set die_ux [ord::dbu_to_microns [$die xMax]]
set centre [expr {$core_lx + $m5_offset + 0.156 + $m7_period / 2}]
while {$centre - $m7_period > $die_lx} {
    set centre [expr {$centre - $m7_period}]
}
set reserved 0
for {} {$centre < $die_ux} {set centre [expr {$centre + $m7_period}]} {
    set first [expr {round(($centre - $m7_first) / $m7_pitch) - $reserved_tracks / 2}]
    set lx [expr {$m7_first + $first * $m7_pitch - $m7_pitch / 2}]
    set ux [expr {$lx + $reserved_tracks * $m7_pitch}]
    set lx [expr {max($lx, $die_lx)}]
    set ux [expr {min($ux, $die_ux)}]
    if {$ux <= $lx} {
        continue
    }
    odb::dbObstruction_create $block $m7 [ord::microns_to_dbu $lx] [$die yMin] [ord::microns_to_dbu $ux] [$die yMax]
    incr reserved
}
utl::info FLW 940 "$reserved M7 blockages of $reserved_tracks tracks every $m7_period um"
