# PAIR GEOMETRY
# Sizes in um. The flow sources its hooks inside a procedure, so the names are global.
global pair_width pair_height pair_core_margin sram_width m7_period m7_pitch m7_first m7_reserved_share \
    m5_offset block core_lx core_ly core_ux core_uy core_mx site_width row_height engine_names
source $::env(PAIR_FLOW_DIR)/outline.tcl
set sram_width 16.72              ;# fakeram_256x128 and fakeram_256x64
set m7_period 5.376               ;# 84 M7 tracks, also the M5 strap pitch
set m7_pitch 0.064
set m7_first 0.016                ;# first M7 track from the die's west edge
set m7_reserved_share [expr {1.0 / 3}]
set m5_offset 0.3                 ;# first M5 strap from the core's west edge
set site_width 0.054
set row_height 0.270

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]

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

set core_mx [snap_x [expr {($core_lx + $core_ux) / 2}]]

# ENGINES
# An engine is known by the hierarchy above its first above-row SRAM. Sorted, the
# first name is local engine 0, which stands west.
set engine_names {}
foreach inst [$block getInsts] {
    if {[regexp {^(.+)\.u_above_mv0\.u_macro$} [plain_name $inst] -> engine]} {
        lappend engine_names $engine
    }
}
set engine_names [lsort -dictionary $engine_names]
if {[llength $engine_names] != 2} {
    utl::error FLW 1100 "found [llength $engine_names] engines in the pair, expected 2"
}

# Local engine of an instance by its name, or -1 for the pair's own logic.
proc engine_of {inst} {
    global engine_names
    set name [plain_name $inst]
    foreach engine {0 1} {
        if {[string first "[lindex $engine_names $engine]." $name] == 0} {
            return $engine
        }
    }
    return -1
}

# Engine 0's slab is the core's west half and engine 1's the east half, both full height.
proc engine_slab {engine} {
    global core_lx core_ly core_ux core_uy core_mx
    if {$engine == 0} {
        return [list $core_lx $core_ly $core_mx $core_uy]
    }
    list $core_mx $core_ly $core_ux $core_uy
}

proc slab_of_x {x} {
    global core_mx
    expr {$x < $core_mx ? 0 : 1}
}
