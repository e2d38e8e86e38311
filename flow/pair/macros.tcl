source $::env(PAIR_FLOW_DIR)/geometry.tcl

# ENGINE SRAMS
set engine_srams [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set engine [engine_of $inst]
    if {$engine < 0 || ![regexp {\.(u_\w+)\.u_macro$} [plain_name $inst] -> wrapper]} {
        utl::error FLW 1110 "SRAM [plain_name $inst] belongs to no engine"
    }
    dict set engine_srams $engine $wrapper $inst
}

# The pins of an SRAM in R0 are on its west edge, clock, address and enables at the top.
# Standing on the pair's south edge, R0 faces west and MY east, and the control pins
# come next to the logic band along the north edge. The M4 pins stay on track when the
# macro's y is a multiple of the M4 pitch.
proc place_sram {inst x y orientation} {
    set pitch 0.048
    set y [expr {ceil($y / $pitch - 1e-6) * $pitch}]
    place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Each engine's four SRAMs stand in one row on the south edge as two back-to-back pairs,
# the west macro of a pair facing west and the east one east, so that every pin edge
# faces a lane of the engine's logic and never another macro. The outer lanes take a
# quarter of the free width each and the inner lane, which two macros face, the half.
# The collocated window faces the inner lane, as in release 2.x, where facing outwards
# ran its read data across the macro on M6.
#
# Engine 0 is the mirror image of engine 1, so that both above-row pairs stand at the
# boundary between the engines. The link from engine 0 to engine 1 then runs between
# them, and the hand-over pins on the north edge stand above them.
set pair_slots {
    0 {{u_above_ref u_col_window} {u_above_mv1 u_above_mv0}}
    1 {{u_above_mv0 u_above_mv1} {u_col_window u_above_ref}}
}
set outer_lane_share 0.25
dict for {engine srams} $engine_srams {
    lassign [engine_slab $engine] x0 y0 x1 y1
    set free_width [expr {($x1 - $x0) - 4 * $sram_width}]
    set outer_lane [expr {$outer_lane_share * $free_width}]
    set inner_lane [expr {$free_width - 2 * $outer_lane}]
    if {$outer_lane < 5.0} {
        utl::error FLW 1111 "engine $engine's slab is too narrow for its SRAM pairs"
    }
    set x [snap_x [expr {$x0 + $outer_lane}]]
    foreach pair [dict get $pair_slots $engine] lane [list $inner_lane $outer_lane] {
        foreach wrapper $pair orientation {R0 MY} {
            if {![dict exists $srams $wrapper]} {
                utl::error FLW 1112 "engine $engine has no SRAM $wrapper"
            }
            place_sram [dict get $srams $wrapper] $x $y0 $orientation
            set x [expr {$x + $sram_width}]
        }
        set x [snap_x [expr {$x + $lane}]]
    }
}
utl::info FLW 1113 "placed the SRAMs of [dict size $engine_srams] engines"
