# SLVT SHARE
# The design keeps at most 25% of its standard cells on SLVT masters (Paisley-MVR plan,
# Power and threshold voltages). The repairs reach for SLVT first, and one layout ended
# at 25.5%; the resizer's power recovery gave nothing back at a margin of 10 ps. So SLVT
# cells whose outputs have the most setup slack are swapped to their LVT twins, which
# have the same pins and footprint, in batches, until the share is at vt_share_target.
# A batch that brings the worst setup slack under vt_share_margin is taken back and the
# next one tried (a first batch of 500 lost 4.5 ps that way). Clock cells and kept
# cells (clamps, scan-out gates) are left alone. Sourced in the ECO on the extracted
# parasitics, before the hold repair.
set vt_share_target 23.0     ;# percent of the standard cells
set vt_share_margin 10.0     ;# ps of setup slack that the swaps must keep
set vt_share_least 40.0      ;# ps of slack at a cell's output before it is swapped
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
        if {$slack ne "" && $slack >= $vt_share_least} {
            lappend candidates [list $slack $inst $master $twin_name]
        }
    }
    set candidates [lsort -real -decreasing -index 0 $candidates]
    set tries 0
    for {set start 0} {$start < [llength $candidates] && $swapped < $needed && [incr tries] <= $vt_share_tries} \
            {incr start $vt_share_batch} {
        set batch [lrange $candidates $start [expr {$start + $vt_share_batch - 1}]]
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
            continue
        }
        incr swapped [llength $batch]
    }
}
lassign [vt_share_counts] slvt_after cells_after
utl::info FLW 975 [format "SLVT share %.2f%% before, %.2f%% after %d swaps to LVT (target %.1f%%, %d batches taken back), worst setup slack %.1f ps" \
    $share [expr {100.0 * $slvt_after / $cells_after}] $swapped $vt_share_target $taken_back [worst_slack -max]]
