source $::env(DESIGN_DIR)/floorplan_geometry.tcl

# DOMAIN OF ADDED CELLS
# Buffers and tie cells that the flow adds belong to no group. A buffer, inverter or tie
# cell whose loads all lie in VDD_SW, or are data inputs of clamps, joins the fence's
# group and VDD_SW, so that a signal from VDD_SW stays in its own domain up to the clamp.
# Other always-on cells stay always on, the switchable clock gate among them. The search
# repeats because buffers feed buffers.
set block [ord::get_db_block]
set switched [$block findGroup VDD_SW]
set switched_net [$block findNet VDD_SW]
set clamp_enable_pin B

proc load_domain {iterm switched clamp_enable_pin} {
    set inst [$iterm getInst]
    set group [$inst getGroup]
    if {$group eq $switched} {
        return switched
    }
    if {$group ne "NULL" && [$group getName] eq "CLAMPS" && [[$iterm getMTerm] getName] ne $clamp_enable_pin} {
        return switched
    }
    return always_on
}

set joined 0
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![regexp {^(BUF|INV|HB|CKINV|TIE)} [[$inst getMaster] getName]]} {
            continue
        }
        set loads 0
        set switched_loads 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            if {[llength [$net getBTerms]]} {
                incr loads
            }
            foreach load [$net getITerms] {
                if {$load eq $iterm || [$load isOutputSignal]} {
                    continue
                }
                incr loads
                if {[load_domain $load $switched $clamp_enable_pin] eq "switched"} {
                    incr switched_loads
                }
            }
        }
        if {$loads > 0 && $loads == $switched_loads} {
            $switched addInst $inst
            set supply [$inst findITerm VDD]
            if {$supply ne "NULL"} {
                $supply connect $switched_net
            }
            incr joined
            set changed 1
        }
    }
}

# Always-on cells that the steps left inside the fence are moved to just below it.
lassign [fence_box] fence_lx fence_ly fence_ux fence_uy
set fence [odb::Rect [ord::microns_to_dbu $fence_lx] [ord::microns_to_dbu $fence_ly] \
    [ord::microns_to_dbu $fence_ux] [ord::microns_to_dbu $fence_uy]]
set below [ord::microns_to_dbu [expr {$core_cy - 2 * $row_height}]]
set moved 0
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![$inst isPlaced]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {[$fence overlaps [odb::Point $x $y]]} {
        $inst setLocation $x $below
        incr moved
    }
}
utl::info FLW 960 "$joined added cells joined VDD_SW, $moved always-on cells moved out of the fence"
