source $::env(DESIGN_DIR)/floorplan_geometry.tcl

# DOMAIN OF ADDED CELLS
# A buffer, inverter or tie cell that the flow adds, whose loads all lie in VDD_SW or are
# data inputs of clamps, joins the fence's group and VDD_SW when its own input comes from
# VDD_SW, so that a signal from VDD_SW stays in its own domain up to the clamp. A cell
# that only feeds VDD_SW from the always-on side joins VDD_SW only if it stands inside the
# fence. Placed outside, it stays on VDD, which the UPF allows because VDD is on whenever
# VDD_SW is, and engine 1's inputs from the shared column keep their repeaters in engine
# 0's slab. Other added cells are always on, the switchable clock gate among them. The
# search repeats because buffers feed buffers.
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
    # A clamp's data input counts as switched. Other cells are always on.
    if {[[$iterm getMTerm] getName] ne $clamp_enable_pin && [regexp {^AND2} [[$inst getMaster] getName]]
        && [regexp {(^|\.)u_clamp_} [plain_name $inst]]} {
        return switched
    }
    return always_on
}

# Whether a cell's input comes from VDD_SW: back through added buffers and inverters
# to the first cell of the RTL's own modules, or to a port. Repair builds chains of
# such cells between VDD_SW and a clamp, and only the chain's source tells its domain.
proc source_switched {inst switched} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach candidate [[$iterm getNet] getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver [$candidate getInst]
                }
            }
        }
        if {$driver eq ""} {
            return 0
        }
        if {[$driver getGroup] eq $switched} {
            return 1
        }
        set added [expr {[string first . [plain_name $driver]] < 0 && [regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]}]
        if {!$added} {
            return 0
        }
        set inst $driver
    }
    return 0
}

# The repairs put some of their buffers into a group of their own choosing: a hold buffer
# on a clamp's data input went into the clamp band, on VDD, and a buffer behind a clamp's
# output into the fence, on VDD_SW. So every buffer, inverter and tie cell outside the
# RTL's hierarchy (top-level names) is judged again by its loads, in whatever group it
# stands: all loads switched sends it to the fence's group, any always-on load takes it
# out of the fence's group. Cells of the RTL's own modules keep their groups, and so do
# the spare cells, whose open outputs would otherwise send them to their driver's domain.
lassign [fence_box] fence_lx fence_ly fence_ux fence_uy
set fence [odb::Rect [ord::microns_to_dbu $fence_lx] [ord::microns_to_dbu $fence_ly] \
    [ord::microns_to_dbu $fence_ux] [ord::microns_to_dbu $fence_uy]]
set power_net [$block findNet VDD]
set joined 0
set left 0
set changed 1
set rounds 0
while {$changed} {
    set changed 0
    if {[incr rounds] > 50} {
        utl::error FLW 961 "domains of added cells still change after 50 rounds"
    }
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || ![regexp {^(BUF|INV|HB|CKINV|TIE)} [[$inst getMaster] getName]]} {
            continue
        }
        set group [$inst getGroup]
        if {[string first . [plain_name $inst]] >= 0 || [string match spare_* [$inst getName]]} {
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
        # A repair can leave a buffer with no load at all (four in one run); it then
        # stays in the domain of its driver.
        if {$loads == 0} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    foreach driver [[$iterm getNet] getITerms] {
                        if {[$driver isOutputSignal] && [[$driver getInst] getGroup] eq $switched} {
                            set loads 1
                            set switched_loads 1
                        }
                    }
                }
            }
        }
        set from_switched [source_switched $inst $switched]
        set in_fence 0
        if {[$inst isPlaced]} {
            set in_fence [$fence overlaps [odb::Point {*}[$inst getLocation]]]
        }
        set supply [$inst findITerm VDD]
        if {$loads > 0 && $loads == $switched_loads && ($from_switched || $in_fence)} {
            if {$group ne $switched} {
                if {$group ne "NULL"} {
                    $group removeInst $inst
                }
                $switched addInst $inst
                if {$supply ne "NULL"} {
                    $supply connect $switched_net
                }
                incr joined
                set changed 1
            }
        } elseif {$group eq $switched} {
            $switched removeInst $inst
            if {$supply ne "NULL" && $power_net ne "NULL"} {
                $supply connect $power_net
            }
            incr left
            set changed 1
        }
    }
}

# Always-on cells that the steps left inside the fence are moved east of it, beyond the
# clamp band, at the same height.
set outside [ord::microns_to_dbu [expr {[lindex [clamp_band_box] 2] + 2 * $site_width}]]
set moved 0
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![$inst isPlaced]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {[$fence overlaps [odb::Point $x $y]]} {
        $inst setLocation $outside $y
        incr moved
    }
}
utl::info FLW 960 "$joined added cells joined VDD_SW, $left left it, $moved always-on cells moved out of the fence"
