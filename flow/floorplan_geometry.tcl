# FLOORPLAN GEOMETRY
# Sizes in um, shared by the floorplan, placement and check scripts. The flow sources
# its hooks inside a procedure, so the names are declared global for the procedures
# below.
global west_strip domain_gap clamp_band column_width east_band_width pair_width pair_height pair_core_margin \
    m7_reserved_share m7_period m7_pitch m7_first m5_phase pair_grid bump_pitch block core core_lx core_ly core_ux core_uy \
    core_cy site_width row_height pair_x column_x fence_ly
set west_strip $::env(WEST_STRIP)       ;# syntax ports, skids and ready clamps
set domain_gap $::env(DOMAIN_GAP)       ;# no cells and no rails around the fence
set clamp_band $::env(CLAMP_BAND)       ;# clamps of the high pair's south edge
set column_width $::env(COLUMN_WIDTH)   ;# shared section along the east edge
set east_band_width 3.24                ;# clamps of the high pair's east edge
set pair_width $::env(PAIR_WIDTH)
set pair_height $::env(PAIR_HEIGHT)
set pair_core_margin $::env(PAIR_CORE_MARGIN)
set m7_reserved_share [expr {1.0 / 3}]
set m7_pitch 0.064
set m7_first 0.016                      ;# first M7 track from the die's west edge
set m7_period [expr {84 * $m7_pitch}]   ;# 28 reserved tracks in every 84
set pair_grid $::env(PAIR_GRID)         ;# three M7 pitches, also on the M5 and M4 tracks
set bump_pitch 50.0
set site_width 0.054
set row_height 0.270

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set core_cy [expr {($core_ly + $core_uy) / 2}]

# Instance names keep the escapes of the netlist (g_engine\[0\].u_syntax_skid); matching
# goes by the plain form.
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc snap_x {x} {
    global site_width
    expr {round($x / $site_width) * $site_width}
}

proc snap_y {y} {
    global row_height
    expr {round($y / $row_height) * $row_height}
}

# PAIRS
# Both pairs share one x. The low pair sits on the core's south edge, and the high
# pair's fence reaches the north edge, above the clamp band and the domain gap.
set pair_x [expr {ceil(($core_lx + $west_strip + $domain_gap) / $pair_grid - 1e-6) * $pair_grid}]
set column_x [snap_x [expr {$pair_x + $pair_width + $domain_gap}]]
set fence_ly [expr {$core_uy - $pair_height}]

# STRAP AND RESERVATION PHASE
# The pair's M5 straps start 0.3 um inside its core, and its reserved M7 bands sit between
# them. The top takes the same phase in the die's frame from the pair's origin, so its own
# straps and bands continue the pairs'.
set m5_phase [expr {fmod($pair_x + $pair_core_margin + 0.3, $m7_period)}]

proc pair_box {which} {
    global pair_x pair_width pair_height core_ly fence_ly
    set y [expr {$which eq "high" ? $fence_ly : $core_ly}]
    list $pair_x $y [expr {$pair_x + $pair_width}] [expr {$y + $pair_height}]
}

proc fence_box {} {
    pair_box high
}

# The band between the pairs spans their width, from the low pair's north edge up to the
# domain gap under the fence.
proc clamp_band_box {} {
    global pair_x pair_width core_ly pair_height clamp_band
    set ly [expr {$core_ly + $pair_height}]
    list $pair_x $ly [expr {$pair_x + $pair_width}] [expr {$ly + $clamp_band}]
}

proc east_band_box {} {
    global column_x east_band_width fence_ly core_uy
    list $column_x $fence_ly [snap_x [expr {$column_x + $east_band_width}]] $core_uy
}

# The domain gap rings the fence on its west, south and east sides.
proc gap_boxes {} {
    global domain_gap core_uy
    lassign [fence_box] lx ly ux uy
    list [list [expr {$lx - $domain_gap}] [expr {$ly - $domain_gap}] $lx $core_uy] \
        [list $lx [expr {$ly - $domain_gap}] $ux $ly] \
        [list $ux [expr {$ly - $domain_gap}] [expr {$ux + $domain_gap}] $core_uy]
}
