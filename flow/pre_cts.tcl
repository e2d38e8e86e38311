source $::env(DESIGN_DIR)/floorplan_geometry.tcl
source $::env(DESIGN_DIR)/domain_legalize.tcl

# CLOCK WIRES
# Clock nets route on M4 and above, so the tree is sized for M5 wires. The platform's
# default clock estimate is nearly three times as resistive.
set_wire_rc -clock -layer M5

# SWITCHABLE CLOCK GATE
# The gate stays in the always-on region at the fence's south-east corner, east of the
# clamp band, so that its tree starts at the fence and is built inside it.
lassign [fence_box] fence_lx fence_ly fence_ux fence_uy
set gate [$block findInst u_power.u_sw_clock_gate.u_icg]
if {$gate eq "NULL"} {
    utl::error FLW 980 "switchable clock gate not found"
}
set gate_x [snap_x [expr {$fence_ux + $domain_gap + $clamp_band_width + 0.5}]]
set gate_y [snap_y [expr {$core_cy - 2 * $row_height}]]
$gate setLocation [ord::microns_to_dbu $gate_x] [ord::microns_to_dbu $gate_y]
$gate setPlacementStatus PLACED
