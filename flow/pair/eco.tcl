# ECO_STEP is a round (1 to 3), each in a session of its own on the layout that the
# round before it left, or power, which takes the best round's layout on.
set step $::env(ECO_STEP)
source $::env(SCRIPTS_DIR)/load.tcl
if {$step eq "power"} {
    load_design $::env(ECO_BEST) 5_route.sdc
} elseif {$step == 1} {
    load_design 5_3_fillcell.odb 5_route.sdc
} else {
    load_design 5_4_eco_[expr {$step - 1}].odb 5_route.sdc
}
source $::env(DESIGN_DIR)/route_markers.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_4_eco.rpt
set channel [open $report [expr {$step == 1 ? "w" : "a"}]]

set_opt_config -area_per_period 20 -close_reachable 1
define_process_corner -ext_model_index 0 X
proc extract_and_read {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
    }
}

proc summary {channel stage} {
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    set line [format "%-6s setup slow %.1f  hold fast %.1f  hold tns fast %.1f  slew %d  capacitance %d  cells %d" $stage \
        [worst_slack -max -corner slow] [worst_slack -min -corner fast] [total_negative_slack -min -corner fast] \
        $slew $capacitance [llength [[ord::get_db_block] getInsts]]]
    puts $channel $line
    utl::info FLW 1210 $line
}

# PARASITICS OF THE LAYOUT TAKEN ON
extract_and_read 5_4_eco_before
if {$step == 1} {
    summary $channel before
}

# POWER RECOVERY
# SLVT cells go back to LVT once, on the extracted parasitics of the round taken. A twin
# of another threshold keeps the cell's pins and wires, so the margins checked here are
# those that the final views will show.
if {$step eq "power"} {
    set vt_share_margin 10.0
    set vt_share_recovery 1
    set vt_share_hold_margin 10.0
    source $::env(DESIGN_DIR)/vt_share.tcl
    puts $channel "taken: $::env(ECO_BEST)"
    summary $channel power
    close $channel
    report_check_types -max_slew -max_capacitance -violators >> $report
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
} else {
    # ROUND
    # A round repairs on the extracted parasitics and routes what it touched. The make
    # recipe runs the next round while the extracted result misses. Sign-off's setup slack
    # on a routed layout has come out up to 6 ps below the flow's own, so a round that
    # leaves less is followed by another too.
    set setup_goal 6.0
    set round $step

    # REPAIR
    # Every cell's place and master are noted first, so that the nets of new, moved and
    # resized cells can be found afterwards.
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    remove_fillers
    global_route -start_incremental

    # PORT REGISTERS ON THE EXTRACTED TREE
    # After the start of the incremental route, so that the clock nets whose pins move are
    # routed again globally too. In the first round only.
    set ::port_skew_nets {}
    if {$round == 1} {
        set port_skew_estimate 0
        source $::env(DESIGN_DIR)/port_skew.tcl
    }

    repair_design -slew_margin 10 -cap_margin 10
    # Setup and hold keep the 10 ps that the top keeps, since hold inside the pair reads
    # a few ps worse in flat timing than alone.
    repair_timing -setup -setup_margin 10 -verbose
    repair_timing -hold -hold_margin 10 -verbose

    # Hold buffers can leave a slow edge behind them, so the slew repair runs once more on
    # what the hold repair added.
    repair_design -slew_margin 10 -cap_margin 10

    set vt_share_margin 10.0
    set vt_share_recovery 0
    source $::env(DESIGN_DIR)/vt_share.tcl
    detailed_placement
    check_placement -verbose

    # Wires of every net on a new, moved or resized cell are removed, so that the router
    # connects them again. Supplies keep their special wires. A cell that only changed to
    # its twin of another threshold keeps its wires, as the twins differ only in the
    # implant layer.
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
        if {[dict exists $before $name]} {
            set was [dict get $before $name]
            if {$was eq $now || ([regsub {_ASAP7_75t_(SL|L|R)$} $was {} old_cell]
                && [regsub {_ASAP7_75t_(SL|L|R)$} $now {} new_cell] && $old_cell eq $new_cell)} {
                continue
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net $::port_skew_nets {
        dict set touched [$net getName] $net
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    utl::info FLW 1211 "[dict size $touched] nets to route again"
    global_route -end_incremental

    # ROUTING OF THE TOUCHED NETS
    set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
    set route_args [list -output_drc $drc_report -verbose 1 -droute_end_iter 64]
    if {[info exists ::env(VIA_IN_PIN_MIN_LAYER)]} {
        lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
    }
    if {[info exists ::env(VIA_IN_PIN_MAX_LAYER)]} {
        lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
    }
    detailed_route {*}$route_args
    set markers [reroute_marked_nets $drc_report]
    puts $channel "router violations after round $round: $markers"

    # FILL AND SUPPLIES
    filler_placement $::env(FILL_CELLS)
    check_placement
    source $::env(PAIR_FLOW_DIR)/pre_final.tcl

    # PARASITICS AFTER THE ROUND
    extract_and_read 5_4_eco_after
    summary $channel after

    close $channel
    if {![design_is_routed]} {
        utl::error FLW 1212 "nets left unrouted by ECO round $round"
    }

    # The round's result, for the recipe to choose from: a layout with router markers, slew
    # or capacitance misses or failing hold is never taken, and of the others the best setup
    # slack is.
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    set setup [worst_slack -max -corner slow]
    set hold [worst_slack -min -corner fast]
    set result [open $::env(RESULTS_DIR)/5_4_eco_$round.result w]
    puts $result [format "%d %.3f %.3f %d %d %d" $round $setup $hold $slew $capacitance $markers]
    close $result
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco_$round.odb
    if {$slew == 0 && $capacitance == 0 && $hold >= 0 && $setup >= $setup_goal} {
        close [open $::env(RESULTS_DIR)/5_4_eco_$round.goal w]
    }
}
