# WEST CLAMPS
# The clamps of the high pair's west-edge outputs, the syntax readies, stand in the west
# strip beside their pins. Global placement once left one in the band between the pairs,
# 35 um below its pin, drawn there by the buffers of its pass enable, so each is set
# beside its pin here and legalized with the rest.
source $::env(DESIGN_DIR)/floorplan_geometry.tcl

set high [$block findInst u_pair_high]
set high_box [$high getBBox]
set strip_ux [expr {$pair_x - $domain_gap}]
set moved 0
foreach iterm [$high getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$x > [$high_box xMin] + [ord::microns_to_dbu 1.0]} {
        continue
    }
    foreach load [[$iterm getNet] getITerms] {
        set inst [$load getInst]
        if {$inst eq $high} {
            continue
        }
        set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
        set lx [expr {floor(($strip_ux - $width) / $site_width) * $site_width}]
        $inst setLocation [ord::microns_to_dbu $lx] [ord::microns_to_dbu [snap_y [ord::dbu_to_microns $y]]]
        incr moved
    }
}
utl::info FLW 924 "$moved clamps of the high pair's west edge set beside their pins"
