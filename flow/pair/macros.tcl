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
#
# Engine 0's two above-row motion macros face its inner lane, since they share the
# address and their read data meet in the same neighbour registers, and its short
# reference macro faces the channel between the engines. Wires between lanes must
# climb over the 84 um walls. Engine 1 keeps one motion macro on that channel, where
# the link from engine 0 and the hand-over pins arrive, since the band above the
# walls east of the channel carries engine 0's ports to the east edge as well.
set pair_slots {
    0 {{u_col_window u_above_mv0} {u_above_mv1 u_above_ref}}
    1 {{u_above_mv0 u_above_mv1} {u_col_window u_above_ref}}
}
set outer_lane_share 0.25

# Each pair of macros is shifted by at most half an M5 period so that both of its pin
# edges stand midway between the M5 strap pairs that cross the SRAMs. Runs 19 and 21 left
# their router shorts on M6 beside pin edges with a strap pair within 0.6 um of them,
# where the stacks' M6 pads leave the wires from the pins no room.
global m5_pair_width m5_start
set m5_pair_width 0.312           ;# two straps of 0.12 um, 0.072 um apart (pdn.tcl)
set m5_start [expr {$core_lx + $m5_offset}]
proc edge_phase {x} {
    global m5_start m7_period
    set phase [expr {fmod($x - $m5_start, $m7_period)}]
    expr {$phase < 0 ? $phase + $m7_period : $phase}
}
proc centre_pin_edges {x} {
    global sram_width m7_period m5_pair_width
    set span_phase [expr {fmod(2 * $sram_width, $m7_period)}]
    set target [expr {($m5_pair_width + $m7_period - $span_phase) / 2}]
    set shift [expr {$target - [edge_phase $x]}]
    if {$shift > $m7_period / 2} {
        set shift [expr {$shift - $m7_period}]
    } elseif {$shift <= -$m7_period / 2} {
        set shift [expr {$shift + $m7_period}]
    }
    snap_x [expr {$x + $shift}]
}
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
        set x [centre_pin_edges $x]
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
dict for {engine srams} $engine_srams {
    foreach inst [dict values $srams] {
        set box [$inst getBBox]
        set edge [expr {[$inst getOrient] eq "R0" ? [$box xMin] : [$box xMax]}]
        set phase [edge_phase [ord::dbu_to_microns $edge]]
        utl::info FLW 1114 [format "%s pin edge %.3f um past an M5 strap pair" [plain_name $inst] [expr {$phase - $m5_pair_width}]]
    }
}
