source $::env(DESIGN_DIR)/floorplan_geometry.tcl
global db rows_at taken row_dbu

set block [ord::get_db_block]
set db [ord::get_db]
set island_pitch 40.0             ;# um between island centres
set island_width 6.0              ;# um of row that an island fills before it takes the next
set macro_clearance 2.0           ;# um, the macros' placement halo

# ISLAND MIX
# Every gate has its own tie cell beside it, which drives all of its inputs, so a change
# that takes one gate cuts one short tie net and leaves the other spares as they are.
# NAND2 and AOI22 are tied high and the rest low, so each island holds both constants.
set island_mix {
    inv   INVx2_ASAP7_75t_L    6 TIELOx1_ASAP7_75t_L
    nand2 NAND2x1_ASAP7_75t_L  6 TIEHIx1_ASAP7_75t_L
    nor2  NOR2x1_ASAP7_75t_L   6 TIELOx1_ASAP7_75t_L
    aoi22 AOI22x1_ASAP7_75t_L  3 TIEHIx1_ASAP7_75t_L
    oai22 OAI22x1_ASAP7_75t_L  3 TIELOx1_ASAP7_75t_L
    buf   BUFx4_ASAP7_75t_L    1 TIELOx1_ASAP7_75t_L
    dff   DFFHQNx1_ASAP7_75t_L 1 TIELOx1_ASAP7_75t_L
}
set clamp_master_name AND2x2_ASAP7_75t_L
set clamp_tie_name TIELOx1_ASAP7_75t_L

foreach name [concat {*}[lmap {kind master count tie} $island_mix {list $master $tie}] $clamp_master_name $clamp_tie_name] {
    if {[$db findMaster $name] eq "NULL"} {
        utl::error FLW 1000 "spare master $name not found"
    }
}

# DOMAIN CLOCKS
# A flop's clock is followed back through the clock gates and buffers of its own group.
# In the fence that ends at the switchable clock gate's output, outside at the clock port.
proc domain_clock {net group} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [$driver getGroup] ne $group} {
            return $net
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return $net
        }
        set net [$input getNet]
    }
    return $net
}

set switched [$block findGroup VDD_SW]
set clamp_group [$block findGroup CLAMPS]
set votes [dict create VDD_SW {} VDD {}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    set group [$inst getGroup]
    if {$group eq $switched} {
        set domain VDD_SW
    } elseif {$group eq "NULL"} {
        set domain VDD
    } else {
        continue
    }
    set name [[domain_clock [$clock_pin getNet] $group] getName]
    dict set votes $domain $name [expr {[dict exists $votes $domain $name] ? [dict get $votes $domain $name] + 1 : 1}]
}
set domain_clocks [dict create]
dict for {domain tally} $votes {
    if {![dict size $tally]} {
        utl::error FLW 1001 "no $domain flop to take a clock from"
    }
    set name [lindex [lsort -stride 2 -index 1 -integer -decreasing $tally] 0]
    dict set domain_clocks $domain [$block findNet $name]
    utl::info FLW 1002 "spare flops of the $domain domain take clock $name"
}

# FREE SITES
# Rows by height, and the fixed cells already in them (taps). Islands are fixed cells too,
# placed on legal sites before the full global placement, which would otherwise spread
# them anywhere.
set rows_at [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set taken [dict create]
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_dbu [ord::microns_to_dbu $row_height]

proc span_free {y lx ux} {
    global taken
    if {![dict exists $taken $y]} {
        return 1
    }
    foreach span [dict get $taken $y] {
        if {[lindex $span 0] < $ux && [lindex $span 1] > $lx} {
            return 0
        }
    }
    return 1
}

# Places the cells side by side from the left edge of the island's box, row after row
# upwards, on free sites of rows that cover the box's width. Returns 0 when they don't fit.
proc place_island {cells lx ly ux uy} {
    global rows_at taken row_dbu
    set first [expr {int(ceil(double($ly) / $row_dbu)) * $row_dbu}]
    set placements {}
    set index 0
    for {set y $first} {$y + $row_dbu <= $uy && $index < [llength $cells]} {incr y $row_dbu} {
        set row ""
        set candidates {}
        if {[dict exists $rows_at $y]} {
            set candidates [dict get $rows_at $y]
        }
        foreach candidate $candidates {
            if {[lindex $candidate 0] <= $lx && [lindex $candidate 1] >= $ux} {
                set row $candidate
            }
        }
        if {$row eq ""} {
            continue
        }
        lassign $row row_lx row_ux orient site
        set x [expr {$row_lx + (($lx - $row_lx + $site - 1) / $site) * $site}]
        while {$index < [llength $cells]} {
            set width 0
            foreach inst [lindex $cells $index] {
                incr width [[$inst getMaster] getWidth]
            }
            while {$x + $width <= $ux && ![span_free $y $x [expr {$x + $width}]]} {
                incr x $site
            }
            if {$x + $width > $ux} {
                break
            }
            foreach inst [lindex $cells $index] {
                lappend placements [list $inst $x $y $orient]
                incr x [[$inst getMaster] getWidth]
            }
            dict lappend taken $y [list [expr {$x - $width}] $x]
            incr index
        }
    }
    if {$index < [llength $cells]} {
        return 0
    }
    foreach placement $placements {
        lassign $placement inst x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
    }
    return 1
}

proc make_spare {name master supply} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    [$inst findITerm VDD] connect $supply
    [$inst findITerm VSS] connect [$block findNet VSS]
    return $inst
}

# Each gate with its tie, joined on a net of its own. Returns the pairs as placement units.
proc make_gate {name master tie_master supply} {
    global block
    set gate [make_spare $name $master $supply]
    set tie [make_spare ${name}_tie $tie_master $supply]
    set net [odb::dbNet_create $block ${name}_tied]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
            $iterm connect $net
        }
    }
    $net setDoNotTouch 1
    list $tie $gate
}

# GRID
# One grid over the fence and one over the always-on logic east of the clamp band, both
# with columns of about island_pitch, numbered on from the fence's. An island goes where
# its box keeps clear of the macros and stays inside its own area.
lassign [fence_box] fence_lx fence_ly fence_ux fence_uy
lassign [clamp_band_box] band_lx band_ly band_ux band_uy
set areas [list \
    [list VDD_SW $fence_lx $core_ly $fence_ux $core_uy] \
    [list VDD $band_ux $core_ly $core_ux $core_uy]]

# An island takes the rows that its cells fill at island_width, and one more for taps and
# the ends of rows that a pair doesn't fill.
set island_length 0.0
foreach {kind master count tie} $island_mix {
    set pair [expr {[[$db findMaster $master] getWidth] + [[$db findMaster $tie] getWidth]}]
    set island_length [expr {$island_length + $count * [ord::dbu_to_microns $pair]}]
}
set island_height [expr {(ceil($island_length / $island_width) + 1) * $row_height}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
    }
}

set supplies [dict create VDD_SW [$block findNet VDD_SW] VDD [$block findNet VDD]]
set counts [dict create]
set islands [dict create VDD_SW 0 VDD 0]
set column_base 0
set row_centres {}
foreach area $areas {
    lassign $area domain lx ly ux uy
    set columns [expr {max(1, int(round(($ux - $lx) / $island_pitch)))}]
    set rows [expr {max(1, int(round(($uy - $ly) / $island_pitch)))}]
    set step_x [expr {($ux - $lx) / $columns}]
    set step_y [expr {($uy - $ly) / $rows}]
    for {set row 0} {$row < $rows} {incr row} {
        set centre_y [expr {$ly + ($row + 0.5) * $step_y}]
        if {$domain eq "VDD_SW"} {
            lappend row_centres $centre_y
        }
        for {set column 0} {$column < $columns} {incr column} {
            set centre_x [expr {$lx + ($column + 0.5) * $step_x}]
            set box_lx [snap_x [expr {$centre_x - $island_width / 2}]]
            set box_ux [snap_x [expr {$centre_x + $island_width / 2}]]
            set box_ly [snap_y [expr {$centre_y - $island_height / 2}]]
            set box_uy [expr {$box_ly + $island_height}]
            set clear [expr {$box_lx >= $lx + $site_width && $box_ux <= $ux - $site_width}]
            foreach macro $macros {
                lassign $macro macro_lx macro_ly macro_ux macro_uy
                if {$box_lx < $macro_ux + $macro_clearance && $box_ux > $macro_lx - $macro_clearance &&
                    $box_ly < $macro_uy + $macro_clearance && $box_uy > $macro_ly - $macro_clearance} {
                    set clear 0
                }
            }
            set prefix spare_x[expr {$column_base + $column}]_y$row
            if {!$clear} {
                utl::info FLW 1003 [format "no island %s at %.1f %.1f um: a macro or the area's edge is in the way" \
                    $prefix $centre_x $centre_y]
                continue
            }

            set units {}
            set made {}
            foreach {kind master count tie} $island_mix {
                for {set index 0} {$index < $count} {incr index} {
                    set unit [make_gate ${prefix}_${kind}_$index $master $tie [dict get $supplies $domain]]
                    lappend units $unit
                    lappend made {*}$unit
                    if {$kind eq "dff"} {
                        [[lindex $unit 1] findITerm CLK] connect [dict get $domain_clocks $domain]
                    }
                }
            }
            set placed [place_island $units [ord::microns_to_dbu $box_lx] [ord::microns_to_dbu $box_ly] \
                [ord::microns_to_dbu $box_ux] [ord::microns_to_dbu $box_uy]]
            if {!$placed} {
                utl::error FLW 1004 "island $prefix does not fit its box at $box_lx $box_ly"
            }

            # A kept flop stops the clock tree builder, so only gates and ties are kept.
            foreach inst $made {
                if {$domain eq "VDD_SW"} {
                    $switched addInst $inst
                }
                if {![[$inst getMaster] isSequential]} {
                    $inst setDoNotTouch 1
                }
                dict incr counts "$domain [[$inst getMaster] getName]"
            }
            dict incr islands $domain
        }
    }
    incr column_base $columns
}

# SPARE CLAMPS
# One clamp in the band at the height of each island row of the fence, always on, both
# inputs tied low, for a VDD_SW output that a change adds. Such a change takes the enable
# of the clamp group that the new output joins, so that every enable stays on one copy of
# iso_on.
set clamp_count 0
foreach centre_y $row_centres {
    set box_ly [snap_y [expr {$centre_y - $row_height}]]
    set unit [make_gate spare_clamp_$clamp_count $clamp_master_name $clamp_tie_name [dict get $supplies VDD]]
    set placed [place_island [list $unit] [ord::microns_to_dbu $band_lx] [ord::microns_to_dbu $box_ly] \
        [ord::microns_to_dbu $band_ux] [ord::microns_to_dbu [expr {$box_ly + 8 * $row_height}]]]
    if {!$placed} {
        utl::error FLW 1005 "spare clamp $clamp_count finds no free site in the band at $box_ly"
    }
    foreach inst $unit {
        $clamp_group addInst $inst
        $inst setDoNotTouch 1
        dict incr counts "VDD clamp band [[$inst getMaster] getName]"
    }
    incr clamp_count
}

# COUNTS
set total 0
dict for {key count} $counts {
    utl::info FLW 1006 "spare cells $key: $count"
    incr total $count
}
set cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
        incr cells
    }
}
utl::info FLW 1007 [format "spare islands: %d in VDD_SW, %d on VDD, %d spare clamps; %d spare cells, %.2f%% of %d cells" \
    [dict get $islands VDD_SW] [dict get $islands VDD] $clamp_count $total [expr {100.0 * $total / $cells}] $cells]
