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
    set group [odb::dbGroup_create $region $name]
    return $group
}

lassign [fence_box] fence_lx fence_ly fence_ux fence_uy

# SWITCHABLE DOMAIN FENCE
# Every cell of the upper engines, SRAMs included, belongs to the fence's group.
set upper_pattern {^g_engine\[(\d+)\]\.u_engine\.}
set switched [make_region VDD_SW EXCLUSIVE [list [list $fence_lx $fence_ly $fence_ux $fence_uy]]]
set switched_count 0
foreach inst [$block getInsts] {
    if {[regexp $upper_pattern [plain_name $inst] -> engine] && $engine >= $engine_count / 2} {
        $switched addInst $inst
        incr switched_count
    }
}

# CLAMP BAND
# Every clamp stands in one band along the fence's east edge, beyond the gap, the ready
# clamps of the upper engines' syntax ports among them. The syntax skid buffers join no
# group: they are always on, and the placer puts them east of the fence.
set clamps [make_region CLAMPS EXCLUSIVE [list [clamp_band_box]]]
set clamp_count 0
foreach inst [$block getInsts] {
    if {[regexp {^g_engine\[\d+\]\..*u_clamp_} [plain_name $inst]]} {
        $clamps addInst $inst
        incr clamp_count
    }
}
utl::info FLW 920 "fence VDD_SW: $switched_count cells, clamp band: $clamp_count"
if {$switched_count == 0 || $clamp_count == 0} {
    utl::error FLW 921 "the fence or the clamp band has no cells"
}

# DOMAIN GAP
# Rows are cut in the gap at the fence's east edge, so that neither domain's rails or
# cells reach into it.
set gap [list $fence_ux $core_ly [lindex [clamp_band_box] 0] $core_uy]
lassign [box_dbu $gap] gap_lx gap_ly gap_ux gap_uy
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $gap_lx || [$box xMin] >= $gap_ux} {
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

