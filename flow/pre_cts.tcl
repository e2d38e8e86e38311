source $::env(DESIGN_DIR)/floorplan_geometry.tcl
source $::env(DESIGN_DIR)/domain_legalize.tcl

# CLOCK WIRES
# Clock nets route on M4 and above, so the tree is sized for M5 wires. The platform's
# default clock estimate is nearly three times as resistive.
set_wire_rc -clock -layer M5

# CLOCK GATES
# Synthesis maps the RTL's clock gates to ICGx1 in RVT. Each heads a gated branch, so its
# delay is in the latency of every register behind it, and the slowest flavour at the
# smallest drive set the latest sinks of the first trees. The gates take the tree's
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

# SWITCHABLE CLOCK GATE
# The gate stands in the always-on region just east of the clamp band, at the middle
# height of the fence's logic, which fills the fence below the macro row. The tree then
# enters the fence across the gap and reaches the macros' lanes from below.
set gate [$block findInst u_power.u_sw_clock_gate.u_icg]
if {$gate eq "NULL"} {
    utl::error FLW 980 "switchable clock gate not found"
}
set gate_x [snap_x [expr {[lindex [clamp_band_box] 2] + 4 * $site_width}]]
set gate_y [snap_y [expr {($core_ly + $core_uy - $sram_height) / 2}]]
$gate setLocation [ord::microns_to_dbu $gate_x] [ord::microns_to_dbu $gate_y]
$gate setPlacementStatus PLACED
utl::info FLW 981 [format "switchable clock gate at %.3f %.3f um" $gate_x $gate_y]

# GATES BESIDE THEIR SINKS
# Each clock gate moves to the centroid of the sinks it clocks, so the stores' entry gates
# stand among their entries and an SRAM's gate at its clock pin. The legalizer after the
# tree finds the nearest free site.
proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [inst_center [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    list [ord::dbu_to_microns [expr {round($sum_x / $count)}]] [ord::dbu_to_microns [expr {round($sum_y / $count)}]]
}

proc place_cell {inst x y} {
    $inst setLocation [ord::microns_to_dbu [snap_x $x]] [ord::microns_to_dbu [snap_y $y]]
    $inst setPlacementStatus PLACED
}

set moved 0
foreach inst [$block getInsts] {
    if {$inst eq $gate || ![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set sinks {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    if {[llength $sinks] == 0} {
        continue
    }
    lassign [centroid $sinks] x y
    place_cell $inst $x $y
    incr moved
}
utl::info FLW 983 "$moved clock gates moved to their sinks"

# TRUNK
if {$::env(CLOCK_TRUNK)} {
    source $::env(DESIGN_DIR)/clock_trunk.tcl
}
