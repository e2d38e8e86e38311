source $::env(PAIR_FLOW_DIR)/geometry.tcl

# M7 RESERVATION
# A third of the M7 tracks, 28 of every 84, is kept for the chip's buses as blockages
# over the whole pair. Each band is centred between two M5 strap pairs, so no stack from
# M8 crosses it. Tracks are counted from the die's west edge, so a copy placed at a
# multiple of the M7 period in the top's frame keeps its bands on the top's.
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set tracks_per_period [expr {round($m7_period / $m7_pitch)}]
set reserved_tracks [expr {round($tracks_per_period * $m7_reserved_share)}]
set die [$block getDieArea]
set die_ux [ord::dbu_to_microns [$die xMax]]
set centre [expr {$core_lx + $m5_offset + 0.156 + $m7_period / 2}]
set first [expr {round(($centre - $m7_first) / $m7_pitch) - $reserved_tracks / 2}]
set first [expr {$first % $tracks_per_period}]
set reserved 0
for {set track [expr {$first - $tracks_per_period}]} {$m7_first + $track * $m7_pitch < $die_ux} {incr track $tracks_per_period} {
    set lx [expr {max(0.0, $m7_first + $track * $m7_pitch - $m7_pitch / 2)}]
    set ux [expr {min($die_ux, $m7_first + ($track + $reserved_tracks) * $m7_pitch - $m7_pitch / 2)}]
    if {$ux <= $lx} {
        continue
    }
    odb::dbObstruction_create $block $m7 [ord::microns_to_dbu $lx] [$die yMin] [ord::microns_to_dbu $ux] [$die yMax]
    incr reserved
}
utl::info FLW 1130 "$reserved M7 blockages of $reserved_tracks tracks, tracks $first to\
    [expr {$first + $reserved_tracks - 1}] of every $tracks_per_period from the die's west edge"

# M6 OVER THE MACROS
# Over an SRAM, M6 is the only horizontal signal layer, and the first global route of
# the pair ran over capacity in columns over the macros at every M5 strap. The macros
# take their supply on M4 straps joined to the M5 straps, and the stacks from M8 reach
# M5 without an M6 strap, so the M6 straps are cut back from every macro to the last via
# before it, as at the top. Vias from M5 to an M6 strap go with the strap. Each stack
# keeps an M6 patch that covers its two via landings, because their union alone is not
# a rectangle.
set m6 [$tech findLayer M6]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc via_layers {sbox} {
    set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
    lsort -unique [lmap box [$via getBoxes] { [$box getTechLayer] getName }]
}

# Vias of one special wire that land on M6, as {x_min x_max y_min y_max kind}.
proc m6_vias {swire} {
    set vias {}
    foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
            continue
        }
        set layers [via_layers $sbox]
        if {$layers eq {M5 M6 V5}} {
            lappend vias [list [$sbox xMin] [$sbox xMax] [$sbox yMin] [$sbox yMax] lower $sbox]
        } elseif {$layers eq {M6 M7 V6}} {
            lappend vias [list [$sbox xMin] [$sbox xMax] [$sbox yMin] [$sbox yMax] stack $sbox]
        }
    }
    return $vias
}

proc overlaps_y {via ly uy} {
    expr {[lindex $via 3] > $ly && [lindex $via 2] < $uy}
}

set cut_straps 0
set cut_vias 0
set patches 0
foreach macro $macro_boxes {
    lassign $macro macro_lx macro_ly macro_ux macro_uy
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            set vias [m6_vias $swire]
            set stacks [lsearch -all -inline -index 4 $vias stack]
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [$sbox getTechLayer] ne $m6} {
                    continue
                }
                set lx [$sbox xMin]
                set ly [$sbox yMin]
                set ux [$sbox xMax]
                set uy [$sbox yMax]
                if {$ux <= $macro_lx || $lx >= $macro_ux || $ly < $macro_ly || $uy > $macro_uy} {
                    continue
                }
                odb::dbSBox_destroy $sbox
                incr cut_straps
                set west_end $lx
                set east_start $ux
                foreach via $vias {
                    lassign $via via_lx via_ux
                    if {![overlaps_y $via $ly $uy]} {
                        continue
                    }
                    if {$via_ux <= $macro_lx && $via_ux > $west_end} {
                        set west_end $via_ux
                    }
                    if {$via_lx >= $macro_ux && $via_lx < $east_start} {
                        set east_start $via_lx
                    }
                }
                if {$west_end > $lx} {
                    odb::dbSBox_create $swire $m6 $lx $ly $west_end $uy STRIPE
                }
                if {$east_start < $ux} {
                    odb::dbSBox_create $swire $m6 $east_start $ly $ux $uy STRIPE
                }
            }

            # Vias left under no strap
            foreach via $vias {
                lassign $via via_lx via_ux via_ly via_uy kind sbox
                if {$kind ne "lower" || $via_ux <= $macro_lx || $via_lx >= $macro_ux || $via_ly < $macro_ly || $via_uy > $macro_uy} {
                    continue
                }
                set centre_x [expr {($via_lx + $via_ux) / 2.0}]
                set centre_y [expr {($via_ly + $via_uy) / 2.0}]
                set on_stack 0
                foreach stack $stacks {
                    lassign $stack stack_lx stack_ux stack_ly stack_uy
                    if {$centre_x > $stack_lx && $centre_x < $stack_ux && $centre_y > $stack_ly && $centre_y < $stack_uy} {
                        set on_stack 1
                        odb::dbSBox_create $swire $m6 $stack_lx [expr {min($stack_ly, $via_ly)}] $stack_ux \
                            [expr {max($stack_uy, $via_uy)}] STRIPE
                        incr patches
                    }
                }
                if {!$on_stack} {
                    odb::dbSBox_destroy $sbox
                    incr cut_vias
                }
            }
        }
    }
}
utl::info FLW 1131 "M6 straps cut back from the macros: $cut_straps straps, $cut_vias vias, $patches stack patches"

# GRID CONNECTIVITY
foreach supply {VDD VSS} {
    check_power_grid -net $supply -floorplanning -dont_require_terminals
}
