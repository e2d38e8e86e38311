source $::env(DESIGN_DIR)/floorplan_geometry.tcl
source $::env(DESIGN_DIR)/domain_legalize.tcl

# CLOCK WIRES
# Clock nets route on M4 and above, so the tree is sized for M5 wires. The platform's
# default clock estimate is nearly three times as resistive.
set_wire_rc -clock -layer M5

# SWITCHABLE CLOCK GATE
# The SRAM pairs of an upper engine are walls almost the height of the fence, and a tree
# rooted at the fence's corner crossed two of them on M6 with an 86 ps stage. The gate is
# placed in the channel below the fence, under the middle of the inner lane nearest the
# fence's centre, so that the tree starts in its largest lane and reaches the outer lanes
# across one pair at most.
lassign [fence_box] fence_lx fence_ly fence_ux fence_uy
set gate [$block findInst u_power.u_sw_clock_gate.u_icg]
if {$gate eq "NULL"} {
    utl::error FLW 980 "switchable clock gate not found"
}
set fence_cx [expr {($fence_lx + $fence_ux) / 2}]
set gate_x ""
for {set engine [expr {$engine_count / 2}]} {$engine < $engine_count} {incr engine} {
    set edges {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "g_engine?${engine}?.u_engine.*" [plain_name $inst]]} {
            set box [$inst getBBox]
            lappend edges [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
        }
    }
    set edges [lsort -real -index 0 $edges]
    set widest 0
    for {set index 1} {$index < [llength $edges]} {incr index} {
        set left [lindex $edges $index-1 1]
        set right [lindex $edges $index 0]
        if {$right - $left > $widest} {
            set widest [expr {$right - $left}]
            set centre [expr {($left + $right) / 2}]
        }
    }
    if {$gate_x eq "" || abs($centre - $fence_cx) < abs($gate_x - $fence_cx)} {
        set gate_x $centre
    }
}
set gate_x [snap_x $gate_x]
set gate_y [snap_y [expr {$core_cy - 2 * $row_height}]]
$gate setLocation [ord::microns_to_dbu $gate_x] [ord::microns_to_dbu $gate_y]
$gate setPlacementStatus PLACED
utl::info FLW 981 [format "switchable clock gate at %.3f %.3f um" $gate_x $gate_y]
