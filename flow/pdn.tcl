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

# The high pair's supply pins join VDD_SW. No other cell of the top stands in the fence.
set high [$block findInst u_pair_high]
[$high findITerm VDD] connect [$block findNet VDD_SW]

# DOMAINS
lassign [fence_box] fence_lx fence_ly fence_ux fence_uy
set grid_region [odb::dbRegion_create $block VDD_SW_GRID]
odb::dbBox_create $grid_region [ord::microns_to_dbu $fence_lx] [ord::microns_to_dbu $fence_ly] \
    [ord::microns_to_dbu $fence_ux] [ord::microns_to_dbu $fence_uy]
set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name SW -region VDD_SW_GRID -power VDD_SW -ground VSS

# STRAP PATTERN
# M5 straps stand every 5.376 um in the pairs' phase, M6 and M8 every 5.4 and 10.8 um, and
# the M9 mesh every 10.752 um, one power and one ground strap in each period, over the
# whole die. The switchable grid counts its offsets from the fence's corner, which is
# shifted to keep both grids on one pattern.
set m5_period $m7_period
set m5_offset [expr {fmod($m5_phase - $core_lx + 2 * $m5_period, $m5_period)}]
set m6_offset 0.513
set m6_pitch 5.4
set m8_width 1.6
set m8_offset [expr {$m6_offset + 0.672 + (5.4 - 0.672 - $m8_width) / 2}]
set m9_width 2.0
set m9_pitch [expr {2 * $m5_period}]

proc shifted {offset pitch origin} {
    global core_lx
    set value [expr {fmod($offset + $core_lx - $origin, $pitch)}]
    expr {$value < 0 ? $value + $pitch : $value}
}

# ALWAYS-ON GRID
# Rails, M5, M6 and M8 under the top's own cells in the west strip, the clamp band and the
# shared column, and the M9 mesh. M6 straps are the narrowest width the rules allow above
# the minimum, to leave tracks in the narrow regions.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_period -offset $m5_offset -starts_with POWER
add_pdn_stripe -grid core -layer M6 -width 0.160 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m6_pitch - $m8_width}] \
    -pitch [expr {2 * $m6_pitch}] -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m5_period - $m9_width}] \
    -pitch $m9_pitch -offset [expr {$m5_offset + $m5_period / 2 - $m9_width / 2}] -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -ongrid {M3 M4}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows 5
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SWITCHABLE GRID
# Over the fence only the M9 mesh, which feeds the high pair's M8 straps.
define_pdn_grid -name switched -voltage_domains SW -starts_with POWER
add_pdn_stripe -grid switched -layer M9 -width $m9_width -spacing [expr {$m5_period - $m9_width}] \
    -pitch $m9_pitch -offset [shifted [expr {$m5_offset + $m5_period / 2 - $m9_width / 2}] $m9_pitch $fence_lx] \
    -starts_with POWER

# PAIR GRIDS
# Each pair's supply pins are its M8 straps, joined to the M9 mesh that crosses them.
define_pdn_grid -name pair_low -macro -instances u_pair_low -voltage_domains CORE -halo {0 0}
add_pdn_connect -grid pair_low -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name pair_high -macro -instances u_pair_high -voltage_domains SW -halo {0 0}
add_pdn_connect -grid pair_high -layers {M8 M9} -cut_pitch 0.114

# RECORD BANK GRID
# The banks' supply pins are M4 straps, joined to the M5 straps that cross them.
define_pdn_grid -name banks -macro -cells fakeram7_64x256 -voltage_domains CORE -halo {0.8 0.8}
add_pdn_connect -grid banks -layers {M4 M5}
