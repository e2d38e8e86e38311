source $::env(SCRIPTS_DIR)/load.tcl
# The final layout with its extracted parasitics, or, with CLOCK_STAGE=4_cts, the tree as
# built, with wires estimated from the placement.
set stage final
if {[info exists ::env(CLOCK_STAGE)]} {
    set stage $::env(CLOCK_STAGE)
}
if {$stage eq "final"} {
    load_design 6_final.odb 6_final.sdc
    read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
} else {
    load_design $stage.odb $stage.sdc
    estimate_parasitics -placement
}
source $::env(DESIGN_DIR)/floorplan_geometry.tcl
set_propagated_clock [all_clocks]

# CLOCK TREE BY DOMAIN
# Latency of every clock sink at the slow corner on the extracted final layout, grouped by
# clock, supply domain and kind of sink, with the buffers and clock gates that the path
# from the clock port passes. Skew is the spread of latency within a group.
proc tree_path {iterm} {
    set buffers 0
    set gates {}
    set root none
    set net [$iterm getNet]
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] {
                set root [$bterm getName]
            }
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set next "NULL"
        if {[string match ICG* $master]} {
            lappend gates [plain_name $inst]
            set next [[$inst findITerm CLK] getNet]
        } else {
            incr buffers
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
                    set next [$input getNet]
                }
            }
            if {$next eq "NULL"} {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        set next [$input getNet]
                    }
                }
            }
        }
        set net $next
    }
    list $buffers $gates $root
}

set groups [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind ""
    if {[$master isBlock]} {
        set pin_name clk
        set kind sram
    } elseif {[string match SDFH* [$master getName]]} {
        set pin_name CLK
        set kind flop
    } else {
        continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    set pin [sta::find_pin "[$inst getName]/$pin_name"]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        continue
    }
    set group [$inst getGroup]
    set domain [expr {$group ne "NULL" && [$group getName] eq "VDD_SW" ? "VDD_SW" : "VDD"}]
    lassign [tree_path $iterm] buffers gates root
    if {$kind eq "flop" && [lsearch -glob $gates *.u_stores.*] >= 0} {
        set kind entry
    }
    set key "$root $domain $kind"
    dict lappend groups $key [list $arrival $buffers [llength $gates]]
}

set report $::env(REPORTS_DIR)/clock_tree_$stage.rpt
set channel [open $report w]
set header [format "%-24s %7s %8s %8s %8s %8s %13s %11s" group sinks min_ps mean_ps max_ps skew_ps buffers gates]
puts $channel $header
puts $header
foreach key [lsort [dict keys $groups]] {
    set entries [dict get $groups $key]
    set arrivals [lmap entry $entries { lindex $entry 0 }]
    set buffers [lmap entry $entries { lindex $entry 1 }]
    set gates [lmap entry $entries { lindex $entry 2 }]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set line [format "%-24s %7d %8.1f %8.1f %8.1f %8.1f %6d to %-4d %4d to %-4d" $key [llength $entries] \
        $low $mean $high [expr {$high - $low}] [tcl::mathfunc::min {*}$buffers] [tcl::mathfunc::max {*}$buffers] \
        [tcl::mathfunc::min {*}$gates] [tcl::mathfunc::max {*}$gates]]
    puts $channel $line
    puts $line
}

# CLOCK GATES BY DOMAIN
# The neighbor stores load every entry through a gate of its own, and their flops are the
# group "entry" above.
set gate_counts [dict create]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set group [$inst getGroup]
    set domain [expr {$group ne "NULL" && [$group getName] eq "VDD_SW" ? "VDD_SW" : "VDD"}]
    set kind [expr {[string match *.u_stores.* [plain_name $inst]] ? "entry" : "other"}]
    dict incr gate_counts "$domain $kind"
}
foreach key [lsort [dict keys $gate_counts]] {
    set line "clock gates $key [dict get $gate_counts $key]"
    puts $channel $line
    puts $line
}
close $channel

# BUFFERS OF THE TREE
set sizes [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict incr sizes [[[$iterm getInst] getMaster] getName]
        }
    }
}
dict for {master count} $sizes {
    puts "clock driver $master $count"
}
