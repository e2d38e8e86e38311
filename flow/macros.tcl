source $::env(DESIGN_DIR)/floorplan_geometry.tcl

# ENGINE SRAMS
# Each engine has two back-to-back pairs: the left macro faces west (MX) and the right
# one east (R180), so every pin edge faces a lane of engine logic. Both are flipped
# upside down, which brings the clock, address and enable pins from the macro's top,
# at the core's north edge, down next to the logic band.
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
# side by side in x, which the placer's own snapping would not allow. The M4 tracks
# start 12 nm above a multiple of the pitch, and so do the pins of a macro in R0 at a
# multiple of the pitch. A macro flipped upside down mirrors its pins about its middle,
# so it sits 24 nm above a multiple of the pitch to keep them on track.
proc place_sram {inst x y orientation} {
    set pitch 0.048
    set shift [expr {$orientation in {MX R180} ? 0.024 : 0.0}]
    set y [expr {floor(($y - $shift) / $pitch + 1e-6) * $pitch + $shift}]
    place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Every engine's SRAMs stand in one row along the north edge of its slab, so the south
# part holds the engine's logic over the slab's full width, and engine 1's traffic to and
# from the shared column crosses engine 0's slab there, below the macros. The pairs stand
# near the slab's ends. A lane faces each pin edge: the outer lanes one macro each and the
# inner lane two, so the inner lane is twice as wide. The collocated window faces the
# inner lane. Facing east, its read data crossed the macro on M6 to reach the engine's
# logic, and the global route ran over capacity along its pin edge. Its writes from the
# fetch unit reach the inner lane from below the macro row.
#
# The fence's slabs are mirrored, so that the above-row pairs of the engines on either
# side of the gap stand next to it. The hand-over buses (329 bits each way) then run
# from one pair to the other across the gap, and not over a whole slab below the
# macros, where they overflowed the global route's horizontal tracks.
set outer_lane_share 0.25
set east_pair_slots {
    {u_above_mv0 u_above_mv1}
    {u_col_window u_above_ref}
}
set west_pair_slots {
    {u_above_ref u_col_window}
    {u_above_mv1 u_above_mv0}
}
dict for {engine srams} $engine_srams {
    lassign [engine_slab $engine] x0 y0 x1 y1
    set pair_slots [expr {$engine >= $engine_count / 2 ? $west_pair_slots : $east_pair_slots}]
    set pair_width [expr {2 * $sram_width}]
    set free_width [expr {($x1 - $x0) - 2 * $pair_width}]
    set outer_lane [expr {$outer_lane_share * $free_width}]
    set inner_lane [expr {$free_width - 2 * $outer_lane}]
    if {$outer_lane < 5.0} {
        utl::error FLW 913 "engine $engine's slab is too narrow for its SRAM pairs"
    }
    set x [snap_x [expr {$x0 + $outer_lane}]]
    foreach pair $pair_slots lane [list $inner_lane $outer_lane] {
        foreach wrapper $pair orientation {MX R180} {
            if {![dict exists $srams $wrapper]} {
                utl::error FLW 911 "engine $engine has no SRAM $wrapper"
            }
            set inst [dict get $srams $wrapper]
            set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
            place_sram $inst $x [expr {$core_uy - $height}] $orientation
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
