source $::env(DESIGN_DIR)/floorplan_geometry.tcl

proc box_dbu {coordinates} {
    lmap value $coordinates { ord::microns_to_dbu $value }
}

proc make_region {name type boxes} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    foreach box $boxes {
        odb::dbBox_create $region {*}[box_dbu $box]
    }
    odb::dbGroup_create $region $name
}

# SWITCHABLE DOMAIN FENCE
# The fence is the high pair's outline. No cell of the top stands in it.
set high [$block findInst u_pair_high]
set switched [make_region VDD_SW EXCLUSIVE [list [fence_box]]]
$switched addInst $high

# HIGH PAIR OUTPUTS
# The wire from each output of the high pair to its clamp stays a plain wire, from the
# first repair on. A repeater there would stand on VDD with its input floating while
# VDD_SW is off, ahead of the clamp that is meant to take the floating signal.
set held 0
foreach iterm [$high getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
        incr held
    }
}
utl::info FLW 923 "$held nets from the high pair to its clamps kept unbuffered"

# EAST CLAMP BAND
# The clamps of the high pair's east-edge outputs stand in a band along the fence's east
# edge, across the domain gap from their pins. The band spans the pins, since the
# legalizer keeps other cells out of it. The placer pulled the scan-out clamps toward the
# south pins when they were free.
set east_clamps {}
set east_span {}
foreach iterm [$high getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$x < [[$high getBBox] xMax] - [ord::microns_to_dbu 1.0]} {
        continue
    }
    lappend east_span [ord::dbu_to_microns $y]
    foreach load [[$iterm getNet] getITerms] {
        if {[$load getInst] ne $high} {
            lappend east_clamps [$load getInst]
        }
    }
}
lassign [east_band_box] band_lx band_ly band_ux band_uy
set east_band [make_region CLAMPS_EAST INCLUSIVE [list [list $band_lx \
    [snap_y [expr {max($band_ly, [tcl::mathfunc::min {*}$east_span] - 2.0)}]] $band_ux \
    [snap_y [expr {min($band_uy, [tcl::mathfunc::max {*}$east_span] + 2.0)}]]]]]
foreach inst $east_clamps {
    $east_band addInst $inst
}
utl::info FLW 921 "[llength $east_clamps] clamps of the high pair's east edge in CLAMPS_EAST"

# BAND BETWEEN THE PAIRS
# The shared column's logic spilled into the free rows of the band, up to 120 um west of
# the column, and its wires then ran back along the band's few horizontal tracks (905
# nets over 535 tracks at the global route). The placer keeps out of the band beside the
# span of the high pair's hand-over pins, where the clamps stand. East of that span, the
# legalizer too is kept out, since it moved there the cells that the placer had left
# over the low pair, by cutting the rows there. West of the span the blockage is soft, so
# that the buffers of the tree and the repairs on the way to the west strip may stand
# there.
set span_lx {}
set span_ux {}
foreach iterm [$high getITerms] {
    if {[regexp {^handover_(in|out)_} [[$iterm getMTerm] getName]]} {
        lassign [$iterm getAvgXY] found x y
        set x [ord::dbu_to_microns $x]
        set span_lx [expr {$span_lx eq "" ? $x : min($span_lx, $x)}]
        set span_ux [expr {$span_ux eq "" ? $x : max($span_ux, $x)}]
    }
}
set span_margin 6.0
lassign [clamp_band_box] band_lx band_ly band_ux band_uy
set west_part [odb::dbBlockage_create $block {*}[box_dbu [list $band_lx $band_ly [snap_x [expr {$span_lx - $span_margin}]] $band_uy]]]
$west_part setSoft
set cut_boxes [list [list [snap_x [expr {$span_ux + $span_margin}]] $band_ly $band_ux $band_uy]]
utl::info FLW 920 [format "clamp span of the band %.1f to %.1f um" $span_lx $span_ux]

# BANK PIN EDGES
# Each record bank has a data pin on every M4 track of its west edge, 512 on 47 um, and
# the router needs room in front of them to take each wire up to M5 at staggered places.
# With cells up to the edge, 156 router violations stayed within 10 um of the edges, and
# with the rows cut there the global route failed. A soft blockage still let the placer
# fill the strip with the banks' inverters (about 550 a bank) and left 257 markers at the
# pin edges, so the strip is a hard placement blockage. It ends short of the rows' end
# cells, which the tap step places later.
set pin_edge_keepout 2.16
set end_cell [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set row_end [expr {[ord::microns_to_dbu [expr {$::env(MACRO_ROWS_HALO_X) + $site_width}]] + [$end_cell getWidth]}]
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        odb::dbBlockage_create $block [expr {[$box xMin] - [ord::microns_to_dbu $pin_edge_keepout]}] \
            [$box yMin] [expr {[$box xMin] - $row_end}] [$box yMax]
    }
}

# DOMAIN GAP
# Rows are cut around the fence, so that no always-on cell or rail reaches into the gap,
# and over the band's part east of the clamps.
foreach gap [concat [gap_boxes] $cut_boxes] {
    lassign [box_dbu $gap] gap_lx gap_ly gap_ux gap_uy
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $gap_lx || [$box xMin] >= $gap_ux || [$box yMax] <= $gap_ly || [$box yMin] >= $gap_uy} {
            continue
        }
        set site [$row getSite]
        set site_dbu [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set row_lx [$box xMin]
        set row_ux [$box xMax]
        set row_y [$box yMin]
        odb::dbRow_destroy $row
        set left_sites [expr {($gap_lx - $row_lx) / $site_dbu}]
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_w $site $row_lx $row_y $orient HORIZONTAL $left_sites $site_dbu
        }
        set right_start [expr {$row_lx + (($gap_ux - $row_lx + $site_dbu - 1) / $site_dbu) * $site_dbu}]
        set right_sites [expr {($row_ux - $right_start) / $site_dbu}]
        if {$right_sites > 0} {
            odb::dbRow_create $block ${name}_e $site $right_start $row_y $orient HORIZONTAL $right_sites $site_dbu
        }
    }
}
