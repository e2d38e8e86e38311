# SLVT SHARE
# The design keeps at most 25% of its standard cells on SLVT masters (Paisley-MVR plan,
# Power and threshold voltages), and the flow holds it under 24%. Synthesis maps to LVT
# only, and every repair reaches for SLVT first: at 0.769 ns placement repair alone
# swapped 37,458 cells. So this step closes every repair round (placement, tree,
# global route, ECO), so that timing is judged with the cells that are signed off.
# SLVT cells whose outputs have the most setup slack are swapped to their LVT twins,
# which have the same pins and footprint, in batches, until the share is at
# vt_share_target. A batch that brings the worst setup slack under vt_share_margin is
# taken back and the next one tried. If the share is still over the target after that,
# the cells with the most slack are swapped regardless, and the slack lost is reported:
# the share is a limit, the slack is for the next repair round.
# Below the target, every other SLVT cell whose paths keep the round's margins goes back
# to LVT as well, since an SLVT cell leaks about ten times as much as its twin and draws
# more per transition. That recovery keeps 10 ps of setup slack in every round, the
# margin that the ECO repairs to: with the rounds' own margin of 0 ps before routing, the
# ECO of a full layout met 526 endpoints under 10 ps (284 in release 2.0) and ended at
# -2.1 ps. The recovery runs only where a round sets vt_share_recovery to 1, which the
# ECO does once after its last round. Clock cells and kept cells (clamps, scan-out gates)
# are left alone. A round may set vt_share_margin, vt_share_recovery,
# vt_share_recovery_margin and vt_share_hold_margin before it sources this file.
# A level may set its own target below the limit (VT_SHARE_TARGET), since the limit
# holds over the cells of both levels together.
set vt_share_target 23.0     ;# percent of the standard cells
if {[info exists ::env(VT_SHARE_TARGET)]} {
    set vt_share_target $::env(VT_SHARE_TARGET)
}
if {![info exists vt_share_margin]} {
    set vt_share_margin 10.0 ;# ps of setup slack that the first pass keeps
}
if {![info exists vt_share_recovery_margin]} {
    set vt_share_recovery_margin 10.0 ;# ps of setup slack that the recovery below the target keeps
}
if {![info exists vt_share_recovery]} {
    set vt_share_recovery 0
}
if {![info exists vt_share_hold_margin]} {
    set vt_share_hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0.0}]
}
set vt_share_least 40.0      ;# ps of slack at a cell's output before the first pass swaps it
set vt_share_batch 100
set vt_share_tries 200
set vt_share_recovery_batch 1000

proc vt_share_counts {} {
    set slvt 0
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            continue
        }
        if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
            incr cells
            if {$flavour eq "SL"} {
                incr slvt
            }
        }
    }
    list $slvt $cells
}

source $::env(DESIGN_DIR)/recovery_batches.tcl

# Entries {slack inst master twin outputs drivers} of the SLVT cells that may go to LVT.
# A cell whose outputs carry no timed path gets an empty slack.
proc vt_share_candidates {} {
    set db [ord::get_db]
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} twin_name] || [$inst isDoNotTouch]
            || [string match clk* [$inst getName]] || [string match ICG* $master]} {
            continue
        }
        if {[$db findMaster $twin_name] eq "NULL"} {
            continue
        }
        set pins [recovery_pins $inst]
        if {$pins eq ""} {
            continue
        }
        lassign $pins outputs drivers
        lappend candidates [list [recovery_slack $outputs] $inst $master $twin_name $outputs $drivers]
    }
    return $candidates
}

lassign [vt_share_counts] slvt cells
set share [expr {100.0 * $slvt / $cells}]
set needed [expr {int(ceil($slvt - $vt_share_target / 100.0 * $cells))}]
set swapped 0
set taken_back 0
if {$needed > 0} {
    set candidates {}
    foreach entry [vt_share_candidates] {
        if {[lindex $entry 0] ne ""} {
            lappend candidates $entry
        }
    }
    set candidates [lsort -real -decreasing -index 0 $candidates]
    set first {}
    set rest {}
    foreach entry $candidates {
        if {[lindex $entry 0] >= $vt_share_least} {
            lappend first $entry
        } else {
            lappend rest $entry
        }
    }
    set tries 0
    set kept_back {}
    for {set start 0} {$start < [llength $first] && $swapped < $needed && [incr tries] <= $vt_share_tries} \
            {incr start $vt_share_batch} {
        set batch [lrange $first $start [expr {$start + $vt_share_batch - 1}]]
        foreach entry $batch {
            lassign $entry slack inst master twin_name
            replace_cell [$inst getName] $twin_name
        }
        set worst [worst_slack -max]
        if {$worst < $vt_share_margin} {
            foreach entry $batch {
                lassign $entry slack inst master twin_name
                replace_cell [$inst getName] $master
            }
            incr taken_back
            lappend kept_back {*}$batch
            continue
        }
        incr swapped [llength $batch]
    }
    # forced pass
    set forced 0
    set remaining [lsort -real -decreasing -index 0 [concat $kept_back [lrange $first $start end] $rest]]
    foreach entry $remaining {
        if {$swapped >= $needed} break
        lassign $entry slack inst master twin_name
        replace_cell [$inst getName] $twin_name
        incr swapped
        incr forced
    }
    if {$forced > 0} {
        utl::warn FLW 976 [format "%d SLVT cells swapped to LVT below the margin to hold the share" $forced]
    }
}

# RECOVERY BELOW THE TARGET
# A cell on no timed path goes to LVT unchecked.
set recovered 0
set open {}
if {$vt_share_recovery} {
    foreach entry [vt_share_candidates] {
        set slack [lindex $entry 0]
        if {$slack eq ""} {
            replace_cell [[lindex $entry 1] getName] [lindex $entry 3]
            incr recovered
        } elseif {$slack > $vt_share_recovery_margin} {
            lappend open $entry
        }
    }
    lassign [recovery_batches $open $vt_share_recovery_margin $vt_share_hold_margin $vt_share_recovery_batch] kept open
    incr recovered $kept
}

lassign [vt_share_counts] slvt_after cells_after
utl::info FLW 975 [format "SLVT share %.2f%% before, %.2f%% after %d swaps to LVT (target %.1f%%, %d batches taken back), worst setup slack %.1f ps" \
    $share [expr {100.0 * $slvt_after / $cells_after}] $swapped $vt_share_target $taken_back [worst_slack -max]]
if {$vt_share_recovery} {
    utl::info FLW 977 [format "%d more SLVT cells returned to LVT within %.1f ps of setup and %.1f ps of hold, %d tried and kept on SLVT, worst hold slack %.1f ps" \
        $recovered $vt_share_recovery_margin $vt_share_hold_margin [llength $open] [worst_slack -min]]
}
