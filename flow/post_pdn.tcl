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

# VSS JOINT
# The two grids are built apart, so the fence's VSS would float. Each VSS M9 strap of the
# fence grid is extended down across the gap and the clamp band to the always-on strap on
# the same track, which both grids share.
lassign [fence_box] fence_lx fence_ly fence_ux fence_uy
set ground [$block findNet VSS]
set m9 [$tech findLayer M9]
set fence_bottom [ord::microns_to_dbu [expr {$fence_ly - 0.7}]]
set straps {}
foreach swire [$ground getSWires] {
    foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [$sbox getTechLayer] eq $m9} {
            lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
    }
}
set joint [odb::dbSWire_create $ground ROUTED]
set joints 0
foreach upper $straps {
    lassign $upper upper_lx upper_ly upper_ux upper_uy
    if {$upper_ly < $fence_bottom} {
        continue
    }
    foreach lower $straps {
        lassign $lower lower_lx lower_ly lower_ux lower_uy
        if {$lower_lx == $upper_lx && $lower_ux == $upper_ux && $lower_uy < $fence_bottom} {
            odb::dbSBox_create $joint $m9 $lower_lx $lower_uy $upper_ux $upper_ly STRIPE
            incr joints
        }
    }
}
utl::info FLW 941 "VSS joined across the domain gap by $joints M9 straps"

# GRID CONNECTIVITY
foreach supply {VDD VDD_SW VSS} {
    check_power_grid -net $supply -floorplanning -dont_require_terminals
}
