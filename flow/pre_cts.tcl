source $::env(DESIGN_DIR)/floorplan_geometry.tcl

# CLOCK WIRES
# Clock nets route on M4 and above, so the tree is sized for M5 wires. The platform's
# default clock estimate is nearly three times as resistive.
set_wire_rc -clock -layer M5

# CLOCK GATES
# Synthesis maps the RTL's clock gates to ICGx1 in RVT. The gates take the tree's
# flavour and the next drive here, before the tree is built.
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        $inst swapMaster [$db findMaster ICGx2_ASAP7_75t_L]
        incr swapped
    }
}
utl::info FLW 982 "$swapped clock gates taken to ICGx2 in LVT"

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_cell {inst x y} {
    $inst setLocation [ord::microns_to_dbu [snap_x $x]] [ord::microns_to_dbu [snap_y $y]]
    $inst setPlacementStatus PLACED
}

# SWITCHABLE CLOCK GATE
# The gate drives only the high pair's clk pin. It stands in the always-on column just
# east of the domain gap, at the height of that pin, so its output wire is a few um long
# and the pair's own tree starts at the fence's edge.
set gate [$block findInst u_power.u_sw_clock_gate.u_icg]
if {$gate eq "NULL"} {
    utl::error FLW 980 "switchable clock gate not found"
}
set high_clock [[$block findInst u_pair_high] findITerm clk]
lassign [$high_clock getAvgXY] found pin_x pin_y
place_cell $gate [expr {$column_x + 2 * $site_width}] [ord::dbu_to_microns $pin_y]
utl::info FLW 981 [format "switchable clock gate at %.3f %.3f um" [ord::dbu_to_microns [lindex [$gate getLocation] 0]] \
    [ord::dbu_to_microns [lindex [$gate getLocation] 1]]]

# GATES BESIDE THEIR SINKS
# Each other clock gate moves to the centroid of the sinks it clocks. The legalizer after
# the tree finds the nearest free site.
set moved 0
foreach inst [$block getInsts] {
    if {$inst eq $gate || ![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [inst_center [$iterm getInst]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count == 0} {
        continue
    }
    place_cell $inst [ord::dbu_to_microns [expr {round($sum_x / $count)}]] [ord::dbu_to_microns [expr {round($sum_y / $count)}]]
    incr moved
}
utl::info FLW 983 "$moved clock gates moved to their sinks"
