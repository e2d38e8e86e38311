source $::env(SCRIPTS_DIR)/load.tcl
# The final layout with its extracted parasitics, or, with CLOCK_STAGE=4_cts, the tree as
# built, with wires estimated from the placement. A session reads the libraries of one
# corner (CORNERS=slow or CORNERS=fast), because with both loaded the arrivals are the
# slow corner's.
set stage final
if {[info exists ::env(CLOCK_STAGE)]} {
    set stage $::env(CLOCK_STAGE)
}
set report_corner $::env(CORNERS)
if {[llength $report_corner] != 1} {
    utl::error FLW 985 "the clock report reads one corner a session, CORNERS is '$report_corner'"
}
# The written constraints name the slow library in set_driving_cell, which a fast session
# lacks, so a copy without the library name is read there and the cell is found in the
# fast library.
set constraints $::env(RESULTS_DIR)/$stage.sdc
if {$stage eq "final"} {
    set constraints $::env(RESULTS_DIR)/6_final.sdc
}
if {$report_corner ne "slow"} {
    set input [open $constraints]
    set text [read $input]
    close $input
    set constraints $::env(OBJECTS_DIR)/clock_report_$report_corner.sdc
    set output [open $constraints w]
    puts $output [regsub -all -line {^(set_driving_cell.*) -library \S+} $text {\1}]
    close $output
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {$stage eq "final"} {
    read_db $::env(RESULTS_DIR)/6_final.odb
    read_sdc $constraints
    source $::env(PLATFORM_DIR)/setRC.tcl
    read_spef -corner $report_corner $::env(RESULTS_DIR)/6_final.spef
} else {
    read_db $::env(RESULTS_DIR)/$stage.odb
    read_sdc $constraints
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}
source $::env(DESIGN_DIR)/floorplan_geometry.tcl
set_propagated_clock [all_clocks]

# CLOCK TREE BY DOMAIN
# Latency of every clock sink at the session's corner, grouped by clock, supply domain and
# kind of sink, with the buffers and clock gates that the path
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
if {$report_corner ne "slow"} {
    set report $::env(REPORTS_DIR)/clock_tree_${stage}_$report_corner.rpt
}
set channel [open $report w]
puts $channel "corner $report_corner"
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

# SRAM LEAD
# The SRAMs' inputs need their clock ahead of the launching flops' to meet hold. The lead
# is the mean arrival of a domain's registers less the SRAMs' arrival: the mean over the
# domain's SRAMs, and the least, from its latest SRAM.
set header [format "%-24s %7s %12s %12s %12s %12s" "SRAM lead" srams flop_mean_ps sram_mean_ps mean_lead_ps least_lead_ps]
puts $channel $header
puts $header
set lead_domains 0
foreach domain {VDD VDD_SW} {
    set flops {}
    set srams {}
    dict for {key entries} $groups {
        lassign $key root key_domain kind
        if {$root ne "clk" || $key_domain ne $domain} {
            continue
        }
        foreach entry $entries {
            if {$kind eq "sram"} {
                lappend srams [lindex $entry 0]
            } else {
                lappend flops [lindex $entry 0]
            }
        }
    }
    if {[llength $flops] == 0 || [llength $srams] == 0} {
        continue
    }
    set flop_mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    set sram_mean [expr {[tcl::mathop::+ {*}$srams] / [llength $srams]}]
    set line [format "%-24s %7d %12.1f %12.1f %12.1f %12.1f" "clk $domain" [llength $srams] $flop_mean $sram_mean \
        [expr {$flop_mean - $sram_mean}] [expr {$flop_mean - [tcl::mathfunc::max {*}$srams]}]]
    puts $channel $line
    puts $line
    incr lead_domains
}
if {$lead_domains == 0} {
    close $channel
    utl::error FLW 986 "no clk domain with both SRAMs and registers: the SRAM lead is not measured"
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
