source $::env(DESIGN_DIR)/floorplan_geometry.tcl

# SUPPLY NETS
foreach {name type} {VDD POWER VDD_SW POWER VSS GROUND} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    $net setSpecial
    $net setSigType $type
}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# The global rules can't tell the domains apart, so the cells of the fence's group, and
# the fixed cells inside it (taps), are moved to VDD_SW here and counted.
lassign [fence_box] fence_lx fence_ly fence_ux fence_uy
set fence [odb::Rect [ord::microns_to_dbu $fence_lx] [ord::microns_to_dbu $fence_ly] \
    [ord::microns_to_dbu $fence_ux] [ord::microns_to_dbu $fence_uy]]
set switched_net [$block findNet VDD_SW]
set moved 0
foreach inst [$block getInsts] {
    set group [$inst getGroup]
    set in_group [expr {$group ne "NULL" && [$group getName] eq "VDD_SW"}]
    set box [$inst getBBox]
    set in_fence [expr {[$inst isFixed] && [$fence contains [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]}]
    if {!$in_group && !$in_fence} {
        continue
    }
    set iterm [$inst findITerm VDD]
    if {$iterm ne "NULL"} {
        $iterm connect $switched_net
        incr moved
    }
}
utl::info FLW 930 "$moved cells on VDD_SW"

# DOMAINS
# The switchable grid's region reaches 0.7 um east of the fence into the gap, so that an
# M5 strap on the fence's edge keeps its vias to the rails that end there.
set grid_region [odb::dbRegion_create $block VDD_SW_GRID]
odb::dbBox_create $grid_region [ord::microns_to_dbu $fence_lx] [ord::microns_to_dbu $fence_ly] \
    [ord::microns_to_dbu [expr {$fence_ux + 0.7}]] [ord::microns_to_dbu $fence_uy]
set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name SW -region VDD_SW_GRID -power VDD_SW -ground VSS

# STRAP PATTERN
# M5 straps repeat every M7 period, so the stacks from M8 down land beside the reserved
# M7 tracks. M8 straps lie between the M6 pairs, so the M6 landing of a stack never
# meets a strap of the other net. The fence's grid counts its offsets from its own
# corner, which is shifted to keep both grids on one pattern.
global m5_width m5_spacing m6_offset m6_pitch m8_width m8_offset m9_width m9_pitch
set m5_width 0.12
set m5_spacing 0.072
set m6_offset 0.513
set m6_pitch 5.4
set m8_width 1.6
set m8_offset [expr {$m6_offset + 0.672 + (5.4 - 0.672 - $m8_width) / 2}]
set m9_width 2.0
set m9_pitch [expr {2 * $m7_period}]

proc shifted {offset pitch origin} {
    global core_lx
    set value [expr {fmod($offset + $core_lx - $origin, $pitch)}]
    expr {$value < 0 ? $value + $pitch : $value}
}

proc grid_straps {grid origin_x origin_y} {
    global m5_width m5_spacing m5_offset m7_period m6_offset m6_pitch m8_width m8_offset m9_width m9_pitch core_ly
    add_pdn_stripe -grid $grid -layer M1 -width 0.018 -followpins
    add_pdn_stripe -grid $grid -layer M2 -width 0.018 -followpins
    add_pdn_stripe -grid $grid -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m7_period \
        -offset [shifted $m5_offset $m7_period $origin_x] -starts_with POWER
    set y_shift [expr {$origin_y - $core_ly}]
    set m6_start [expr {fmod($m6_offset - $y_shift, $m6_pitch)}]
    if {$m6_start < 0} { set m6_start [expr {$m6_start + $m6_pitch}] }
    # M6 straps are 0.160 um, the narrowest width above the minimum that the rules allow.
    # A pair of 0.288 um straps took 0.672 um, more than a whole global-routing cell row, so
    # those rows crossed the M5 strap columns on M2 and M4 alone and overflowed there. The
    # grid variants of runs/grid_drop.rst found M6 at twice the width worth under 0.1 point
    # of drop, since the M8 stacks join M5 directly.
    add_pdn_stripe -grid $grid -layer M6 -width 0.160 -spacing 0.096 -pitch $m6_pitch -offset $m6_start -starts_with POWER
    set m8_start [expr {fmod($m8_offset - $y_shift, 2 * $m6_pitch)}]
    if {$m8_start < 0} { set m8_start [expr {$m8_start + 2 * $m6_pitch}] }
    add_pdn_stripe -grid $grid -layer M8 -width $m8_width -spacing [expr {$m6_pitch - $m8_width}] \
        -pitch [expr {2 * $m6_pitch}] -offset $m8_start -starts_with POWER
    add_pdn_stripe -grid $grid -layer M9 -width $m9_width -spacing [expr {$m7_period - $m9_width}] \
        -pitch $m9_pitch -offset [shifted [expr {$m5_offset + $m7_period / 2 - $m9_width / 2}] $m9_pitch $origin_x] -starts_with POWER
    add_pdn_connect -grid $grid -layers {M1 M2}
    # The stacks from the rails to M5 land on M4 at every rail. Off the M4 tracks each
    # landing took two of a row's five and a half tracks along the strap; on track it takes
    # one (runs/route_channels_release_2_0.rst).
    add_pdn_connect -grid $grid -layers {M2 M5} -ongrid {M3 M4}
    add_pdn_connect -grid $grid -layers {M5 M6}
    # The stacks from M8 down keep to five rows of cuts. Their pads on M6 are then 0.51 um
    # tall, within the 0.64 um that M6 allows across its direction, and leave M6 tracks
    # over the SRAM walls, where M6 is the only horizontal signal layer.
    add_pdn_connect -grid $grid -layers {M5 M8} -cut_pitch 0.114 -max_rows 5
    add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

# ALWAYS-ON GRID
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
grid_straps core $core_lx $core_ly

# SWITCHABLE GRID
define_pdn_grid -name switched -voltage_domains SW -starts_with POWER
grid_straps switched $fence_lx $fence_ly

# SRAM GRIDS
# The SRAM supply pins are M4 straps, joined to the M5 straps that cross them. The halo
# stays 0.2 um inside the rows' own halo of 1 um, so that no rail next to a macro ends up
# in it and loses its vias.
define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo {0.8 0.8}
add_pdn_connect -grid sram -layers {M4 M5}
set switched_srams {}
foreach inst [$block getInsts] {
    set group [$inst getGroup]
    if {[[$inst getMaster] isBlock] && $group ne "NULL" && [$group getName] eq "VDD_SW"} {
        lappend switched_srams "^[regsub -all {[][\\]} [$inst getName] .]\$"
    }
}
define_pdn_grid -name sram_switched -macro -instances $switched_srams -voltage_domains SW -halo {0.8 0.8}
add_pdn_connect -grid sram_switched -layers {M4 M5}
