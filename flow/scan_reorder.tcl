set block [ord::get_db_block]
set band_height 10.0

# Shift paths between flops of different clock leaves carried most of the hold buffers,
# because the leaves of gated and free branches differ by up to 80 ps at the fast corner.
# Each chain keeps its flops, its first flop (chosen near the scan input) and its last
# flop, and is stitched again leaf by leaf, so that only one hop per leaf crosses to
# another leaf.

proc driven_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# The scan input of the next flop, searched through the buffers and inverter pairs that
# repair put on the net.
proc next_scan_input {net} {
    set front [list [list $net 0]]
    for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
        set next {}
        foreach item $front {
            lassign $item net inverted
            foreach iterm [driven_loads $net] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    if {!$inverted} {
                        return $iterm
                    }
                    continue
                }
                if {![regexp {^(BUF|HB|INV)} $master]} {
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [list [$output getNet] [expr {$inverted ^ [string match INV* $master]}]]
                    }
                }
            }
        }
        set front $next
    }
    return ""
}

proc serpentine_key {x y band_height} {
    set band [expr {int(floor($y / $band_height))}]
    list $band [expr {$band % 2 ? -$x : $x}]
}

proc serpentine_order {items band_height} {
    set keyed {}
    foreach item $items {
        lassign $item x y
        lappend keyed [list {*}[serpentine_key $x $y $band_height] $item]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

# CHAINS
set chains {}
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
    }
    set head [next_scan_input [$bterm getNet]]
    set flops {}
    set iterm $head
    while {$iterm ne "" && [llength $flops] < 100000} {
        set inst [$iterm getInst]
        lappend flops $inst
        set iterm [next_scan_input [[$inst findITerm QN] getNet]]
    }
    if {[llength $flops] > 2} {
        lappend chains [list [$head getNet] $flops]
    }
}

# STITCHING BY LEAF
set hops_before 0
set hops_after 0
foreach chain $chains {
    lassign $chain input_net flops
    set first [lindex $flops 0]
    set last [lindex $flops end]
    set leaves [dict create]
    set previous ""
    foreach inst [lrange $flops 1 end-1] {
        set leaf [[$inst findITerm CLK] getNet]
        if {$previous ne "" && $leaf ne $previous} {
            incr hops_before
        }
        set previous $leaf
        lassign [$inst getLocation] x y
        dict lappend leaves [$leaf getName] [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $inst]
    }
    set groups {}
    dict for {leaf members} $leaves {
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
            set sum_x [expr {$sum_x + [lindex $member 0]}]
            set sum_y [expr {$sum_y + [lindex $member 1]}]
        }
        set count [llength $members]
        lappend groups [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $members]
    }
    set order [list $first]
    foreach group [serpentine_order $groups $band_height] {
        foreach member [serpentine_order [lindex $group 2] $band_height] {
            lappend order [lindex $member 2]
        }
    }
    lappend order $last
    incr hops_after [dict size $leaves]

    foreach inst $order {
        [$inst findITerm SI] disconnect
    }
    set net $input_net
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }
}

# Buffers that served only a scan input before the new order drive nothing now.
set removed 0
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            continue
        }
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            }
        }
        if {$output eq "NULL" || $output eq "" || [$output isSpecial]} {
            continue
        }
        if {[llength [driven_loads $output]] == 0 && [llength [$output getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            set changed 1
        }
    }
}
utl::info FLW 957 "[llength $chains] chains stitched by clock leaf: $hops_before leaf changes before, $hops_after after, $removed idle buffers removed"
