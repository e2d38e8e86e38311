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

# CLAMP ROWS AND WEST STRIP
# Clamps of the upper engines' ready outputs drive the syntax skid buffers and stand in
# the west strip with them. The other clamps stand in a band along the fence's east and
# south edges, outside the gap.
set band_x [expr {$fence_ux + $domain_gap}]
set band_y [snap_y $core_cy]

# CHANNELS OVER THE LOWER SRAMS
# A lower SRAM that reaches up to the band is a wall on M1 to M4, so nothing crossing it
# should start or end right above it. The strip between its top and the band is kept
# free of rows, and the band has no clamp slots over it: a clamp there would take its
# input from an upper lane and drive a lower lane sideways through that strip.
set channels {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp {^g_engine\[(\d+)\]\.} [plain_name $inst] -> engine]} {
        continue
    }
    if {$engine >= $engine_count / 2} {
        continue
    }
    set box [$inst getBBox]
    set top [ord::dbu_to_microns [$box yMax]]
    if {$band_y - $top > 2 * $clamp_band_width + $domain_gap} {
        continue
    }
    lappend channels [list [ord::dbu_to_microns [$box xMin]] $top [ord::dbu_to_microns [$box xMax]]]
}
set channels [lsort -real -index 0 $channels]
set merged {}
foreach channel $channels {
    lassign $channel lx top ux
    if {[llength $merged] && $lx <= [lindex $merged end 2] + 0.001} {
        lset merged end 2 [expr {max([lindex $merged end 2], $ux)}]
        lset merged end 1 [expr {min([lindex $merged end 1], $top)}]
    } else {
        lappend merged $channel
    }
}
set channel_boxes [lmap channel $merged {
    lassign $channel lx top ux
    list $lx $top $ux $band_y
}]

set band_uy [snap_y [expr {$band_y + $clamp_band_width}]]
set clamp_boxes {}
set slot_lx $engines_x
foreach channel $merged {
    lassign $channel lx top ux
    if {$lx > $slot_lx} {
        lappend clamp_boxes [list $slot_lx $band_y [snap_x $lx] $band_uy]
    }
    set slot_lx [snap_x $ux]
}
lappend clamp_boxes [list $slot_lx $band_y [snap_x [expr {$band_x + $clamp_band_width}]] $band_uy]
lappend clamp_boxes [list [snap_x $band_x] $band_y [snap_x [expr {$band_x + $clamp_band_width}]] $core_uy]
utl::info FLW 922 "[llength $merged] channels over the lower SRAMs, [llength $clamp_boxes] clamp boxes"
set clamps [make_region CLAMPS EXCLUSIVE $clamp_boxes]
set west [make_region WEST_STRIP EXCLUSIVE [list [list $core_lx $core_ly $engines_x $core_uy]]]

set clamp_count 0
set west_count 0
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[regexp {^g_engine\[\d+\]\.u_syntax_skid\.} $name]} {
        $west addInst $inst
        incr west_count
        continue
    }
    if {![regexp {^g_engine\[\d+\]\..*u_clamp_} $name]} {
        continue
    }
    set to_skid 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[regexp {\.u_syntax_skid\.} [plain_name [$load getInst]]]} {
                set to_skid 1
            }
        }
    }
    if {$to_skid} {
        $west addInst $inst
        incr west_count
    } else {
        $clamps addInst $inst
        incr clamp_count
    }
}
utl::info FLW 920 "fence VDD_SW: $switched_count cells, clamp band: $clamp_count, west strip: $west_count"
if {$switched_count == 0 || $clamp_count == 0} {
    utl::error FLW 921 "the fence or the clamp band has no cells"
}

# DOMAIN GAP
# Rows are cut in the gap around the fence so that neither domain's rails or cells
# reach into it, and over the lower SRAMs' channels.
set gap_boxes [list \
    [list [expr {$fence_lx - $domain_gap}] [expr {$fence_ly - $domain_gap}] $fence_lx $fence_uy] \
    [list [expr {$fence_lx - $domain_gap}] [expr {$fence_ly - $domain_gap}] [expr {$fence_ux + $domain_gap}] $fence_ly] \
    [list $fence_ux [expr {$fence_ly - $domain_gap}] [expr {$fence_ux + $domain_gap}] $fence_uy]]

foreach gap [concat $gap_boxes $channel_boxes] {
    lassign [box_dbu $gap] gap_lx gap_ly gap_ux gap_uy
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $gap_ly || [$box yMin] >= $gap_uy || [$box xMax] <= $gap_lx || [$box xMin] >= $gap_ux} {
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
