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
# the share is a limit, the slack is for the next repair round. Clock cells and kept
# cells (clamps, scan-out gates) are left alone. A round may set vt_share_margin before
# it sources this file.
set vt_share_target 23.0     ;# percent of the standard cells
if {![info exists vt_share_margin]} {
    set vt_share_margin 10.0 ;# ps of setup slack that the first pass keeps
}
set vt_share_least 40.0      ;# ps of slack at a cell's output before the first pass swaps it
set vt_share_batch 100
set vt_share_tries 200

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

lassign [vt_share_counts] slvt cells
set share [expr {100.0 * $slvt / $cells}]
set needed [expr {int(ceil($slvt - $vt_share_target / 100.0 * $cells))}]
set swapped 0
set taken_back 0
if {$needed > 0} {
    set db [ord::get_db]
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} twin_name] || [$inst isDoNotTouch]
            || [string match clk* [$inst getName]] || [string match ICG* $master]} {
            continue
        }
        set twin [$db findMaster $twin_name]
        if {$twin eq "NULL"} {
            continue
        }
        set slack ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            if {[[$iterm getNet] getSigType] eq "CLOCK"} {
                set slack ""
                break
            }
            set value [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
            if {[string is double -strict $value] && ($slack eq "" || $value < $slack)} {
                set slack $value
            }
        }
        if {$slack ne ""} {
            lappend candidates [list $slack $inst $master $twin_name]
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
lassign [vt_share_counts] slvt_after cells_after
utl::info FLW 975 [format "SLVT share %.2f%% before, %.2f%% after %d swaps to LVT (target %.1f%%, %d batches taken back), worst setup slack %.1f ps" \
    $share [expr {100.0 * $slvt_after / $cells_after}] $swapped $vt_share_target $taken_back [worst_slack -max]]
