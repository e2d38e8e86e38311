read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# The pair blocks M1 to M7 over its outline except the reserved M7 bands, which stay open
# to the chip's buses. In this session only, the band blockages are taken out and every
# other part of those layers is blocked, so that the abstract is the same before and after
# routing.
set m7 [$tech findLayer M7]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
        lappend bands [list [$box xMin] [$box xMax]]
        odb::dbObstruction_destroy $obstruction
    }
}
if {![llength $bands]} {
    utl::error FLW 1160 "the database has no M7 blockages"
}

set x [$die xMin]
foreach band [lsort -integer -index 0 $bands] {
    lassign $band band_lx band_ux
    if {$band_lx > $x} {
        odb::dbObstruction_create $block $m7 $x [$die yMin] $band_lx [$die yMax]
    }
    set x $band_ux
}
if {$x < [$die xMax]} {
    odb::dbObstruction_create $block $m7 $x [$die yMin] [$die xMax] [$die yMax]
}
foreach name {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $name] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
write_abstract_lef $::env(ABSTRACT_LEF)
utl::info FLW 1161 "abstract written with [llength $bands] reserved M7 bands left open"
