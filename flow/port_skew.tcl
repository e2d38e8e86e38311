# PORT REGISTERS NEAR THE MEAN ARRIVAL
# Port budgets count from the mean clock arrival over all registers of a clock, and a
# register on a port path may be at most 5% of the period away from that mean (41.7 ps
# at clk). The tree builder balances all sinks alike, and the first two sign-off runs
# found port registers of the AXI read skid in the east column 42 and 45 ps late. Each
# port register that is more than PORT_SKEW_MOVE from the mean at the slow corner is moved
# to the nearest leaf net of the same gated branch whose sinks arrive near the mean.
# Sourced after the tree, with the constraints read and parasitics estimated, and again in
# the ECO on the extracted parasitics (port_skew_estimate 0), where the estimate had
# placed a branch 20 ps earlier than extraction did. ::port_skew_nets lists the clock nets
# whose pins changed, for the ECO to route again.
set port_skew_move 25.0      ;# ps from the mean that starts a move
set port_skew_near 12.0      ;# ps from the mean that a leaf net may have
set port_skew_reach 30.0     ;# um from the register to the leaf's driver, at most

set block [ord::get_db_block]
if {![info exists port_skew_estimate]} {
    set port_skew_estimate 1
}
set ::port_skew_nets {}

# The clock source of a leaf net: back through buffers and inverters to the first other
# cell or port, with the number of inversions on the way.
proc clock_source {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return [list port:[$net getName] $inversions]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|CKBUF|INV|CKINV|HB)} $master]} {
            return [list [$inst getName] $inversions]
        }
        if {[regexp {INV} $master]} {
            incr inversions
        }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
            }
        }
        if {$input eq ""} {
            return [list [$inst getName] $inversions]
        }
        set net $input
    }
    return [list unknown $inversions]
}

proc pin_arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late]} {
        return ""
    }
    return $late
}

# Port registers: those that a data input reaches, or that reach an output. scan_en is
# left out: it reaches every scan flip-flop, and it is held constant in the functional
# modes, where the budgets apply.
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ne "scan_en" && ![sta::is_clock_src [sta::get_port_pin $port]]} {
        lappend data_inputs $port
    }
}
set port_cells {}
foreach cell [get_fanout -from $data_inputs -endpoints_only -only_cells -flat] {
    dict set port_cells [get_full_name $cell] 1
}
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat] {
    dict set port_cells [get_full_name $cell] 1
}

set moved_total 0
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    # Arrival of every register clock pin, and the sinks of each leaf net.
    set arrival [dict create]
    set leaves [dict create]
    foreach pin [all_registers -clock $clock_name -rise_clock $clock_name -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} {
            continue
        }
        set time [pin_arrival $pin]
        if {$time eq ""} {
            continue
        }
        set name [get_full_name $pin]
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        dict set arrival $name $time
        dict lappend leaves [[$iterm getNet] getName] $time
    }
    if {[dict size $arrival] == 0} {
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrival]] / [dict size $arrival]}]

    # Leaf nets whose sinks arrive near the mean, with their source and driver place.
    set near_leaves {}
    dict for {net_name times} $leaves {
        set average [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        if {abs($average - $mean) > $port_skew_near} {
            continue
        }
        set net [$block findNet $net_name]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend near_leaves [list $net [clock_source $net] $x $y]
                break
            }
        }
    }

    set worst 0.0
    set moved 0
    set stranded 0
    set stranded_gaps [dict create]
    dict for {name time} $arrival {
        set cell_name [string range $name 0 [expr {[string last / $name] - 1}]]
        if {![dict exists $port_cells $cell_name]} {
            continue
        }
        set gap [expr {$time - $mean}]
        if {abs($gap) > abs($worst)} {
            set worst $gap
        }
        if {abs($gap) <= $port_skew_move} {
            continue
        }
        set iterm [$block findITerm $name]
        set net [$iterm getNet]
        set source [clock_source $net]
        lassign [[$iterm getInst] getLocation] rx ry
        set best ""
        set best_distance [ord::microns_to_dbu $port_skew_reach]
        foreach leaf $near_leaves {
            lassign $leaf leaf_net leaf_source x y
            if {$leaf_net eq $net || $leaf_source ne $source} {
                continue
            }
            set distance [expr {abs($x - $rx) + abs($y - $ry)}]
            if {$distance < $best_distance} {
                set best $leaf_net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            incr stranded
            dict lappend stranded_gaps [lindex $source 0] $gap
            continue
        }
        lappend ::port_skew_nets $net $best
        $iterm disconnect
        $iterm connect $best
        incr moved
        utl::info FLW 985 [format "port register %s at %+.1f ps from the mean of %s moved to %s" $name $gap $clock_name [$best getName]]
    }
    # A whole gated branch that is late or early has no leaf near the mean: its clock gate
    # takes its clock from the net of the tree above it whose arrival makes up the gap.
    # The other registers of the branch move with it, and the repair after the tree
    # answers for their paths.
    dict for {gate_name gaps} $stranded_gaps {
        set gap [expr {[tcl::mathop::+ {*}$gaps] / [llength $gaps]}]
        set gate [$block findInst $gate_name]
        set clock_pin ""
        if {$gate ne "NULL"} {
            foreach iterm [$gate getITerms] {
                if {[$iterm isInputSignal] && [$iterm isClocked]} {
                    set clock_pin $iterm
                }
            }
        }
        if {$clock_pin eq "" || [$clock_pin getNet] eq "NULL"} {
            utl::warn FLW 986 [format "%d port registers of %s at %+.1f ps from the mean of %s: neither a leaf nor a gate to move" \
                [llength $gaps] $gate_name $gap $clock_name]
            continue
        }
        set gate_net [$clock_pin getNet]
        set gate_time [pin_arrival [get_pins [$gate getName]/[[$clock_pin getMTerm] getName]]]
        set target [expr {$gate_time - $gap}]
        set root [clock_source $gate_net]
        lassign [$gate getLocation] gx gy
        set best ""
        set best_score ""
        foreach buffer [$block getInsts] {
            if {![string match clkbuf_* [$buffer getName]]} {
                continue
            }
            foreach iterm [$buffer getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                set net [$iterm getNet]
                if {$net eq $gate_net || [clock_source $net] ne $root} {
                    continue
                }
                set load ""
                foreach other [$net getITerms] {
                    if {[$other isInputSignal]} {
                        set load $other
                        break
                    }
                }
                if {$load eq ""} {
                    continue
                }
                set time [pin_arrival [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]]
                if {$time eq "" || abs($time - $target) > $port_skew_near} {
                    continue
                }
                lassign [$buffer getLocation] x y
                set distance [ord::dbu_to_microns [expr {abs($x - $gx) + abs($y - $gy)}]]
                if {$distance > 2 * $port_skew_reach} {
                    continue
                }
                set score [expr {abs($time - $target) + $distance}]
                if {$best_score eq "" || $score < $best_score} {
                    set best $net
                    set best_score $score
                }
            }
        }
        if {$best eq ""} {
            utl::warn FLW 986 [format "%d port registers of %s at %+.1f ps from the mean of %s: no net of the tree within reach" \
                [llength $gaps] $gate_name $gap $clock_name]
            continue
        }
        lappend ::port_skew_nets $gate_net $best
        $clock_pin disconnect
        $clock_pin connect $best
        incr moved [llength $gaps]
        incr stranded -[llength $gaps]
        utl::info FLW 987 [format "clock gate %s of %d port registers at %+.1f ps from the mean of %s moved to %s" \
            $gate_name [llength $gaps] $gap $clock_name [$best getName]]
    }
    incr moved_total $moved
    utl::info FLW 984 [format "%s: mean arrival %.1f ps, worst port register %+.1f ps, %d moved, %d without a leaf" \
        $clock_name $mean $worst $moved $stranded]
}
if {$moved_total > 0 && $port_skew_estimate} {
    estimate_parasitics -placement
}
