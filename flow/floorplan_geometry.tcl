# FLOORPLAN GEOMETRY
# Sizes in um, shared by the floorplan, placement and check scripts. The flow sources
# its hooks inside a procedure, so the names are declared global for the procedures
# below.
global column_width west_strip_width domain_gap clamp_band_width sram_width m7_reserved_share \
    m7_period m5_offset bump_pitch block core core_lx core_ly core_ux core_uy core_cy column_x \
    engines_x site_width row_height engine_count
set column_width 40.0             ;# shared section along the east edge
set west_strip_width 4.0          ;# syntax skid buffers and upper ready clamps
set domain_gap 1.5                ;# no cells and no rails between the two domains
set clamp_band_width 2.0          ;# clamp rows outside the fence
set sram_width 16.72              ;# fakeram_256x128 and fakeram_256x64
set m7_reserved_share [expr {1.0 / 3}]
set m7_period 5.376               ;# 84 M7 tracks, also the M5 strap pitch
set m5_offset 0.3                 ;# first M5 strap from the core's west edge
set bump_pitch 50.0

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set core_cy [expr {($core_ly + $core_uy) / 2}]
set column_x [expr {$core_ux - $column_width}]
set engines_x [expr {$core_lx + $west_strip_width}]

# Instance names keep the escapes of the netlist (g_engine\[0\].u_engine); matching goes
# by the plain form.
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

set site_width 0.054
set row_height 0.270
set engine_count 0
foreach inst [$block getInsts] {
    if {[regexp {^g_engine\[(\d+)\]\.u_engine\.u_above_mv0\.u_macro$} [plain_name $inst] -> engine]} {
        set engine_count [expr {max($engine_count, $engine + 1)}]
    }
}
if {$engine_count < 2 || $engine_count % 2} {
    utl::error FLW 900 "found $engine_count engines, expected an even number from 2"
}

proc snap_x {x} {
    global site_width
    expr {round($x / $site_width) * $site_width}
}

proc snap_y {y} {
    global row_height
    expr {round($y / $row_height) * $row_height}
}

# Lower engines fill the south row from west to east and upper engines the north row
# from east to west, so that engine k and k+1 are always neighbours.
proc engine_quadrant {engine} {
    global engine_count engines_x column_x core_ly core_cy core_uy
    set per_row [expr {$engine_count / 2}]
    set width [expr {($column_x - $engines_x) / $per_row}]
    if {$engine < $per_row} {
        set slot $engine
        set y0 $core_ly
        set y1 $core_cy
    } else {
        set slot [expr {$engine_count - 1 - $engine}]
        set y0 $core_cy
        set y1 $core_uy
    }
    set x0 [expr {$engines_x + $slot * $width}]
    list $x0 $y0 [expr {$x0 + $width}] $y1
}

# The fence covers the north engine row, inside the west strip, the clamp band and the
# gap on its east and south sides. The west side keeps a gap too.
proc fence_box {} {
    global engines_x column_x core_cy core_uy domain_gap clamp_band_width
    set lx [snap_x [expr {$engines_x + $domain_gap}]]
    set ly [snap_y [expr {$core_cy + $clamp_band_width + $domain_gap}]]
    set ux [snap_x [expr {$column_x - $clamp_band_width - $domain_gap}]]
    list $lx $ly $ux $core_uy
}
