source $::env(PAIR_FLOW_DIR)/geometry.tcl

# PORT REGISTERS AT THEIR PINS
# A port path has 30% of the period inside the pair, while the register's other side
# has a whole cycle. The first placements left the slices, skids and status registers
# among their engine's logic, up to 250 um from their pins, and missed the port budgets
# by up to 105 ps. So every register within three cells of a port is set beside that
# port's pin before global placement and held there while the placer works, and the
# logic in between follows it. A port that reaches more than 40 registers, and the scan,
# clock and reset ports, are left to the placer.
global port_registers depth_limit register_limit row_count side_fill top_rows side_depth
set port_registers {}
set depth_limit 3
set register_limit 40
set left_alone {clk rst scan_en scan_in scan_out pair_id}

proc is_register {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

proc is_logic {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![$master isSequential] && ![string match ICG* [$master getName]]}
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Registers that a port's net reaches forward (an input) or backward (an output)
# through at most depth_limit cells of logic.
proc port_reach {net forward} {
    global depth_limit
    set registers {}
    set front [list $net]
    set seen [dict create]
    for {set depth 0} {$depth <= $depth_limit && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {$forward != [$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[dict exists $seen [$inst getName]]} {
                    continue
                }
                dict set seen [$inst getName] 1
                if {[is_register $inst]} {
                    lappend registers $inst
                } elseif {[is_logic $inst] && $depth < $depth_limit} {
                    lappend next {*}[expr {$forward ? [output_nets $inst] : [input_nets $inst]}]
                }
            }
        }
        set front $next
    }
    return $registers
}

# ROW PACKING
# Registers fill the rows next to their pin, from the core's edge inwards, or downwards
# from the north edge, and spill into the nearest row with room.
set row_count [expr {int(round(($core_uy - $core_ly) / $row_height))}]
set side_fill [dict create]
set top_rows [dict create]
set side_depth 12.0

proc place_register {inst x y} {
    global port_registers
    $inst setLocation [ord::microns_to_dbu [snap_x $x]] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    lappend port_registers [$inst getName]
}

proc place_at_side {inst edge pin_y} {
    global core_lx core_ly core_ux row_height row_count side_fill side_depth
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set home [expr {int(floor(($pin_y - $core_ly) / $row_height))}]
    for {set step 0} {$step < $row_count} {incr step} {
        foreach row [list [expr {$home + $step}] [expr {$home - $step}]] {
            if {$row < 0 || $row >= $row_count} {
                continue
            }
            set key "$edge $row"
            set used [expr {[dict exists $side_fill $key] ? [dict get $side_fill $key] : 0.3}]
            if {$used + $width > $side_depth} {
                continue
            }
            dict set side_fill $key [expr {$used + $width}]
            set x [expr {$edge eq "east" ? $core_ux - $used - $width : $core_lx + $used}]
            place_register $inst $x [expr {$core_ly + $row * $row_height}]
            return
        }
    }
    utl::error FLW 1230 "no room for port register [$inst getName] on the $edge edge"
}

proc place_at_top {inst pin_x} {
    global core_ly row_height row_count top_rows
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set lx [expr {$pin_x - $width / 2}]
    for {set row [expr {$row_count - 1}]} {$row >= 0} {incr row -1} {
        set taken [expr {[dict exists $top_rows $row] ? [dict get $top_rows $row] : {}}]
        set free 1
        foreach span $taken {
            lassign $span span_lx span_ux
            if {$lx < $span_ux + 0.054 && $lx + $width > $span_lx - 0.054} {
                set free 0
                break
            }
        }
        if {$free} {
            dict lappend top_rows $row [list $lx [expr {$lx + $width}]]
            place_register $inst $lx [expr {$core_ly + $row * $row_height}]
            return
        }
    }
    utl::error FLW 1231 "no room for port register [$inst getName] on the north edge"
}

# PORTS BY PIN
# A register that ports on two edges reach (the idle and hand-over busy flags) is left
# to the placer, which puts it between them.
set die [$block getDieArea]
set claims [dict create]
set skipped [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    regsub {\[\d+\]$} $name {} base
    set net [$bterm getNet]
    if {$base in $left_alone || $net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set registers [port_reach $net [expr {[$bterm getIoType] eq "INPUT"}]]
    if {[llength $registers] == 0 || [llength $registers] > $register_limit} {
        dict set skipped $base 1
        continue
    }
    set box [$bterm getBBox]
    if {[$box yMax] >= [$die yMax]} {
        set edge north
    } elseif {[$box xMin] <= [$die xMin]} {
        set edge west
    } else {
        set edge east
    }
    set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach inst $registers {
        dict lappend claims [$inst getName] [list $edge $pin_x $pin_y]
    }
}

set moved 0
set shared 0
dict for {name pins} $claims {
    set edges [lsort -unique [lmap pin $pins { lindex $pin 0 }]]
    if {[llength $edges] > 1} {
        incr shared
        continue
    }
    lassign [lindex $pins 0] edge pin_x pin_y
    set inst [$block findInst $name]
    if {$edge eq "north"} {
        place_at_top $inst $pin_x
    } else {
        place_at_side $inst $edge $pin_y
    }
    incr moved
}
utl::info FLW 1232 "$moved port registers set beside their pins, $shared shared by two edges left to the placer;\
    ports left to the placer: [join [dict keys $skipped] {, }]"
