source $::env(DESIGN_DIR)/floorplan_geometry.tcl

# ENGINE SRAMS
# Each engine has two back-to-back pairs: the left macro faces west (R0) and the right
# one east (MY), so every pin edge faces a lane of engine logic. Lower engines stand on
# the south edge of the core and upper engines hang from the north edge.
set engine_srams [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [plain_name $inst]
    if {[regexp {^g_engine\[(\d+)\]\.u_engine\.(u_\w+)\.u_macro$} $name -> engine wrapper]} {
        dict set engine_srams $engine $wrapper $inst
    }
}
if {[dict size $engine_srams] != $engine_count} {
    utl::error FLW 910 "found SRAMs of [dict size $engine_srams] engines, expected $engine_count"
}

# The SRAM pins are on M4, so the macros sit on the M4 track pitch in y and exactly
# side by side in x, which the placer's own snapping would not allow.
proc place_sram {inst x y orientation} {
    set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
    place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# The pairs stand near the ends of the quadrant, so that most of the engine's logic lies
# in one lane between them. A pair is a wall on M1 to M4 almost the height of its half,
# and only M6 crosses it horizontally. The outer lanes keep the logic at the outer pins.
# The collocated window faces east, towards the fetch unit that writes it, and the
# 256x64 macro faces the main lane, so that the fewest buses cross the east pair.
set outer_lane_share 0.15
set pair_slots {
    {u_above_mv0 u_above_mv1}
    {u_above_ref u_col_window}
}
dict for {engine srams} $engine_srams {
    lassign [engine_quadrant $engine] x0 y0 x1 y1
    set upper [expr {$engine >= $engine_count / 2}]
    set pair_width [expr {2 * $sram_width}]
    set free_width [expr {($x1 - $x0) - 2 * $pair_width}]
    set outer_lane [expr {$outer_lane_share * $free_width}]
    set inner_lane [expr {$free_width - 2 * $outer_lane}]
    set x [snap_x [expr {$x0 + $outer_lane}]]
    foreach pair $pair_slots lane [list $inner_lane $outer_lane] {
        foreach wrapper $pair orientation {R0 MY} {
            if {![dict exists $srams $wrapper]} {
                utl::error FLW 911 "engine $engine has no SRAM $wrapper"
            }
            set inst [dict get $srams $wrapper]
            set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
            set y [expr {$upper ? $core_uy - $height : $core_ly}]
            if {$upper && $y < [lindex [fence_box] 1]} {
                utl::error FLW 913 "engine $engine's SRAMs reach below the fence: the core is too short"
            }
            place_sram $inst $x $y $orientation
            set x [expr {$x + $sram_width}]
        }
        set x [snap_x [expr {$x + $lane}]]
    }
}

# RECORD BUFFER BANKS
# The two banks stand against the east edge of the core in the middle of the shared
# column, one above the other with a row between them, pins facing west.
set bank_y [snap_y $core_cy]
foreach bank {upper lower} {
    set inst [$block findInst "u_packer.u_bank_$bank.u_macro"]
    if {$inst eq "NULL"} {
        utl::error FLW 912 "record buffer bank $bank not found"
    }
    set master [$inst getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    if {$bank eq "lower"} {
        set bank_y [expr {$bank_y - $row_height - ceil($height / $row_height) * $row_height}]
    }
    place_sram $inst [snap_x [expr {$core_ux - $width}]] $bank_y R0
}
