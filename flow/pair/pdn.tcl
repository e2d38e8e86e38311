source $::env(PAIR_FLOW_DIR)/geometry.tcl

# SUPPLY NETS
# The pair has one domain. Its VDD joins VDD at the top for the low copy and VDD_SW for
# the high one.
foreach {name type} {VDD POWER VSS GROUND} {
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
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAPS
# The pattern is the top's: M5 straps repeat every M7 period so that the stacks from M8
# land between the reserved M7 bands, M6 straps are 0.160 um to leave the global route's
# rows their tracks, and the M8 straps lie between the M6 pairs. The M8 straps are the
# pair's supply pins, which the top's M9 mesh joins from above.
set m5_width 0.12
set m5_spacing 0.072
set m6_offset 0.513
set m6_pitch 5.4
set m8_width 1.6
set m8_offset [expr {$m6_offset + 0.672 + ($m6_pitch - 0.672 - $m8_width) / 2}]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins {M8}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m7_period -offset $m5_offset -starts_with POWER
add_pdn_stripe -grid core -layer M6 -width 0.160 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m6_pitch - $m8_width}] -pitch [expr {2 * $m6_pitch}] \
    -offset $m8_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
# The stacks from the rails to M5 land on the M4 tracks, where each takes one track of a
# row and not two.
add_pdn_connect -grid core -layers {M2 M5} -ongrid {M3 M4}
add_pdn_connect -grid core -layers {M5 M6}
# Five rows of cuts keep each stack's M6 pad within the 0.64 um that M6 allows across its
# direction. The cut pitch keeps the V6 and V7 arrays within the deck's spacing.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows 5

# SRAM GRID
# The SRAM supply pins are M4 straps, joined to the M5 straps that cross them. The halo
# stays inside the rows' own halo of 1 um, so that no rail beside a macro loses its vias.
define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo {0.8 0.8}
add_pdn_connect -grid sram -layers {M4 M5}
