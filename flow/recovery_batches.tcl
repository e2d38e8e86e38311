# Shared by the threshold and size recovery steps. An entry is {slack inst master
# new_master outputs drivers}: the cell, its present and its proposed master, its output
# pins and the output pins that drive its inputs.

proc recovery_pins {inst} {
    set outputs {}
    set drivers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[$net getSigType] eq "CLOCK"} {
            return ""
        }
        if {[$iterm isOutputSignal]} {
            lappend outputs [$inst getName]/[[$iterm getMTerm] getName]
            continue
        }
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                lappend drivers [[$other getInst] getName]/[[$other getMTerm] getName]
            }
        }
    }
    if {![llength $outputs]} {
        return ""
    }
    list $outputs $drivers
}

proc recovery_slack {pins} {
    set slack ""
    foreach pin $pins {
        set value [get_property [get_pins $pin] slack_max]
        if {[string is double -strict $value] && ($slack eq "" || $value < $slack)} {
            set slack $value
        }
    }
    return $slack
}

# Changes the cells of the entries in batches, most slack first, and returns the number
# kept and the entries taken back. After each batch a cell keeps its new master only if
# its outputs keep the setup margin and the outputs of its drivers keep the margin or
# their slack before the batch, whichever is lower: a new input capacitance also changes
# the driver's other loads, some of which may already miss. The batch is taken back whole
# if the worst setup or hold slack or the total negative setup slack gets worse, or if a
# slew or capacitance limit is broken. Cells taken back are tried once more in batches a
# tenth the size, since two cells of one path can each fail only with the other.
proc recovery_batches {entries setup_margin hold_margin size} {
    set kept 0
    set open [lsort -real -decreasing -index 0 $entries]
    set state [list [worst_slack -max] [worst_slack -min] [total_negative_slack -max] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    foreach batch_size [list $size [expr {max(1, $size / 10)}]] {
        set retry {}
        for {set start 0} {$start < [llength $open]} {incr start $batch_size} {
            set batch [lrange $open $start [expr {$start + $batch_size - 1}]]
            lassign $state setup hold total slews capacitances
            set driver_floor [dict create]
            foreach entry $batch {
                foreach pin [lindex $entry 5] {
                    if {![dict exists $driver_floor $pin]} {
                        set slack [recovery_slack [list $pin]]
                        if {$slack ne ""} {
                            dict set driver_floor $pin [expr {min($slack, $setup_margin)}]
                        }
                    }
                }
            }

            foreach entry $batch {
                replace_cell [[lindex $entry 1] getName] [lindex $entry 3]
            }
            set failed {}
            foreach entry $batch {
                set slack [recovery_slack [lindex $entry 4]]
                set fail [expr {$slack ne "" && $slack < $setup_margin}]
                foreach pin [lindex $entry 5] {
                    if {!$fail && [dict exists $driver_floor $pin]} {
                        set fail [expr {[recovery_slack [list $pin]] < [dict get $driver_floor $pin]}]
                    }
                }
                if {$fail} {
                    lappend failed $entry
                }
            }
            foreach entry $failed {
                replace_cell [[lindex $entry 1] getName] [lindex $entry 2]
            }

            set after [list [worst_slack -max] [worst_slack -min] [total_negative_slack -max] \
                [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
            lassign $after setup_after hold_after total_after slews_after capacitances_after
            if {$setup_after < min($setup, $setup_margin) || $hold_after < min($hold, $hold_margin)
                || $total_after < $total - 0.1 || $slews_after > $slews || $capacitances_after > $capacitances} {
                foreach entry $batch {
                    replace_cell [[lindex $entry 1] getName] [lindex $entry 2]
                }
                lappend retry {*}$batch
                continue
            }
            set state $after
            incr kept [expr {[llength $batch] - [llength $failed]}]
            lappend retry {*}$failed
        }
        set open $retry
    }
    list $kept $open
}
