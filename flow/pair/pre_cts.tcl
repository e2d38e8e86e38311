source $::env(PAIR_FLOW_DIR)/geometry.tcl

# CLOCK WIRES
# Clock nets route on M4 and above, so the tree is sized for M5 wires. The platform's
# default clock estimate is nearly three times as resistive.
set_wire_rc -clock -layer M5

# CLOCK GATES
# Synthesis maps the RTL's clock gates to ICGx1 in RVT. The gates take the tree's flavour
# and the next drive, since each one's delay is in the latency of every register behind it.
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        $inst swapMaster [$db findMaster ICGx2_ASAP7_75t_L]
        incr swapped
    }
}
utl::info FLW 1170 "$swapped clock gates taken to ICGx2 in LVT"

# GATES BESIDE THEIR SINKS
# Each clock gate moves to the centroid of the sinks it clocks, and an SRAM's gate to its
# clock pin. The legalizer after the tree finds the nearest free site.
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
    if {![string match ICG* [[$inst getMaster] getName]]} {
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
    set sram_pin ""
    foreach iterm $sinks {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set sram_pin $iterm
        }
    }
    if {$sram_pin ne ""} {
        set pin_box [$sram_pin getBBox]
        place_cell $inst [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    } else {
        lassign [centroid $sinks] x y
        place_cell $inst $x $y
    }
    incr moved
}
utl::info FLW 1171 "$moved clock gates moved to their sinks"

# TRUNK
source $::env(PAIR_FLOW_DIR)/clock_trunk.tcl
