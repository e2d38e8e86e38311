# SRAM LEAD
# The SRAMs' inputs need about 50 ps of hold, which they meet because their clock arrives
# ahead of the launching registers'. The tree builder balances an SRAM's clock gate with
# the registers, so each SRAM gate is moved to the tree net from which the SRAM's clock
# leads the mean register arrival by closest to the aim.
set lead_aim $::env(CLOCK_SRAM_LEAD)
set block [ord::get_db_block]
estimate_parasitics -placement

proc pin_arrival {inst pin_name} {
    set value [get_property [sta::find_pin "[$inst getName]/$pin_name"] arrival_max_rise]
    if {![string is double -strict $value]} {
        utl::error FLW 1191 "no clock arrival at [$inst getName]/$pin_name"
    }
    return $value
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    return ""
}

# Mean register arrival
set sum 0.0
set count 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set arrival [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]
    if {![string is double -strict $arrival]} {
        continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
}
set register_mean [expr {$sum / $count}]
utl::info FLW 1190 [format "mean register clock arrival %.1f ps" $register_mean]

# The candidates are the builder's nets of the gate's own branch, up to the first cell
# that is kept or gated, whose driver stands within reach of the gate. The levels of one
# branch are about 35 ps apart, so nets of other leaves give a finer choice.
set reach [ord::microns_to_dbu 25.0]
set moved 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set gate [[net_driver [[$inst findITerm clk] getNet]] getInst]
    for {set depth 0} {$depth < 8 && ![string match ICG* [[$gate getMaster] getName]]} {incr depth} {
        set input [clock_input $gate]
        if {$input eq "" || [net_driver [$input getNet]] eq ""} {
            break
        }
        set gate [[net_driver [$input getNet]] getInst]
    }
    if {![string match ICG* [[$gate getMaster] getName]]} {
        utl::error FLW 1192 "SRAM [plain_name $inst] is not clocked through a clock gate"
    }
    set gate_pin [$gate findITerm CLK]
    set through [expr {[pin_arrival $inst clk] - [pin_arrival $gate CLK]}]

    set top [$gate_pin getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [net_driver $top]
        if {$driver eq ""} {
            break
        }
        set cell [$driver getInst]
        if {[$cell isDoNotTouch] || [string match ICG* [[$cell getMaster] getName]] || [clock_input $cell] eq ""} {
            break
        }
        set top [[clock_input $cell] getNet]
    }

    lassign [$gate getLocation] gate_x gate_y
    set best_net [$gate_pin getNet]
    set best_error [expr {abs($register_mean - [pin_arrival $inst clk] - $lead_aim)}]
    set front [list $top]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            set driver [net_driver $net]
            set cell [$driver getInst]
            lassign [$cell getLocation] x y
            if {abs($x - $gate_x) + abs($y - $gate_y) <= $reach} {
                set predicted [expr {[pin_arrival $cell [[$driver getMTerm] getName]] + $through}]
                set error [expr {abs($register_mean - $predicted - $lead_aim)}]
                if {$error < $best_error} {
                    set best_net $net
                    set best_error $error
                }
            }
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {![$iterm isInputSignal] || ![regexp {^BUF} [[$load getMaster] getName]]} {
                    continue
                }
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set front $next
    }
    if {$best_net ne [$gate_pin getNet]} {
        $gate_pin disconnect
        $gate_pin connect $best_net
        incr moved
    }
}
estimate_parasitics -placement
utl::info FLW 1193 "$moved SRAM clock gates moved for a lead of $lead_aim ps"
