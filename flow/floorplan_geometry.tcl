# FLOORPLAN GEOMETRY
# Sizes in um, shared by the floorplan, placement and check scripts. The flow sources
# its hooks inside a procedure, so the names are declared global for the procedures
# below.
global column_width domain_gap clamp_band_width sram_width sram_height m7_reserved_share \
    m7_period m5_offset bump_pitch block core core_lx core_ly core_ux core_uy core_cy column_x \
    site_width row_height engine_count
set column_width 40.0             ;# shared section along the east edge
set domain_gap 1.5                ;# no cells and no rails between the two domains
set clamp_band_width 2.0          ;# clamp rows outside the fence
set sram_width 16.72              ;# fakeram_256x128 and fakeram_256x64
set sram_height 84.0              ;# fakeram_256x128, the engine's macro row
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

# Engine slabs run the core's full height. The upper engines stand in the fence at the
# west end, from the highest number, and the lower engines east of the gap and the clamp
# band, from engine 0, so that the fence's last engine and engine 0 are neighbours.
proc engine_slab {engine} {
    global engine_count core_lx core_ly core_uy column_x domain_gap clamp_band_width
    set per_domain [expr {$engine_count / 2}]
    set width [expr {($column_x - $core_lx - $domain_gap - $clamp_band_width) / $engine_count}]
    if {$engine >= $per_domain} {
        set x0 [expr {$core_lx + ($engine_count - 1 - $engine) * $width}]
    } else {
        set x0 [expr {$core_lx + ($per_domain + $engine) * $width + $domain_gap + $clamp_band_width}]
    }
    list $x0 $core_ly [expr {$x0 + $width}] $core_uy
}

# The fence holds the upper engines' slabs, from the core's west edge over its full
# height. The gap and the clamp band follow on its east side.
proc fence_box {} {
    global engine_count core_lx core_ly core_uy
    set last [lindex [engine_slab [expr {$engine_count / 2}]] 2]
    list [snap_x $core_lx] $core_ly [snap_x $last] $core_uy
}

proc clamp_band_box {} {
    global domain_gap clamp_band_width core_ly core_uy
    set fence_ux [lindex [fence_box] 2]
    set lx [snap_x [expr {$fence_ux + $domain_gap}]]
    list $lx $core_ly [snap_x [expr {$lx + $clamp_band_width}]] $core_uy
}
