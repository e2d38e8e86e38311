source $::env(DESIGN_DIR)/floorplan_geometry.tcl

# SUPPLY PINS
# The final step joins every supply pin by the global rules, which know no domains and
# would put the fence's cells on VDD. The rules are cleared and the pins connected here:
# cells of the fence's group and the taps and fill inside the fence on VDD_SW, all others
# on VDD.
clear_global_connect
lassign [fence_box] fence_lx fence_ly fence_ux fence_uy
set fence [odb::Rect [ord::microns_to_dbu $fence_lx] [ord::microns_to_dbu $fence_ly] \
    [ord::microns_to_dbu $fence_ux] [ord::microns_to_dbu $fence_uy]]
set power [$block findNet VDD]
set switched_power [$block findNet VDD_SW]
set ground [$block findNet VSS]
set switched_count 0
set always_on_count 0
foreach inst [$block getInsts] {
    set group [$inst getGroup]
    set box [$inst getBBox]
    set in_fence [$fence contains [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    set in_group [expr {$group ne "NULL" && [$group getName] eq "VDD_SW"}]
    set switched [expr {$in_fence || $in_group}]
    # An always-on cell that a step left inside the fence would lose its supply with
    # VDD_SW. Only taps, fill and decaps join VDD_SW by their place alone.
    if {$in_fence && !$in_group && ![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
        utl::error FLW 992 "always-on cell [$inst getName] stands inside the fence"
    }
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type eq "GROUND"} {
            set supply $ground
        } elseif {$type eq "POWER"} {
            set supply [expr {$switched ? $switched_power : $power}]
        } else {
            continue
        }
        # Clamps are kept untouched for the repairs (place_repair.tcl), which also bars
        # a new supply connection; the mark is lifted for that connection alone.
        if {[$iterm getNet] ne $supply} {
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm connect $supply
            $inst setDoNotTouch $kept
        }
    }
    if {$switched} {
        incr switched_count
    } else {
        incr always_on_count
    }
}
utl::info FLW 990 "supplies: $switched_count cells on VDD_SW, $always_on_count on VDD"

# TOP LAYER RESISTANCE
# The platform gives M8 and M9 no resistance, which stops the drop analysis. These are
# the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_size 16 -bump_interval 1
