set project [file normalize [file dirname [info script]]/..]
set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan placed}} {
    puts "FAIL stage: CHECK_STAGE is '$stage', expected floorplan or placed"
    exit 1
}
read_db $::env(LAYOUT_ODB)
set ::env(DESIGN_DIR) $project/flow
source $project/flow/floorplan_geometry.tcl

set failures 0
proc check {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc um {value} {
    ord::dbu_to_microns $value
}

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc near {a b} {
    expr {abs($a - $b) < 0.002}
}

# FLOW SETTINGS
# The die and the core are derived from the pair's outline, never from a utilization
# setting.
set settings [dict create]
set channel [open $project/flow/config.mk]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $channel
set sizing {}
foreach name {CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN} {
    if {[dict exists $settings $name]} {
        lappend sizing $name
    }
}
check settings:outline [expr {[dict exists $settings DIE_AREA] && [dict exists $settings CORE_AREA] && ![llength $sizing]}] \
    "DIE_AREA and CORE_AREA derived from the pair's outline, sizing settings: [expr {[llength $sizing] ? $sizing : {none}}]"
check settings:layers [expr {[dict get $settings MIN_ROUTING_LAYER] eq "M2" && [dict get $settings MAX_ROUTING_LAYER] eq "M7"}] \
    "signals on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"

# OUTLINE
# The die's width over its height and its area are held to the specification's outline
# goals in the limits file.
proc goal_value {file figure key} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach entry [lrange [split [string map {{[[goal]]} \x01} $text] \x01] 1 end] {
        set entry [lindex [split [string map {"\n\[" \x02} $entry] \x02] 0]
        if {[string match "*figure = \"$figure\"*" $entry] && [regexp "\n$key = (\[0-9.\]+)" $entry -> value]} {
            return $value
        }
    }
    return ""
}
set limits $project/signoff/paisley_mvr.limits.toml
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set die_ratio [expr {$die_width / $die_height}]
set ratio_low [goal_value $limits die_aspect min]
set ratio_high [goal_value $limits die_aspect max]
set area_high [goal_value $limits die_area_um2 max]
check outline:ratio [expr {$ratio_low ne "" && $die_ratio >= $ratio_low && $die_ratio <= $ratio_high}] \
    [format "die %.3f x %.3f um, %.3f:1, window %s to %s" $die_width $die_height $die_ratio $ratio_low $ratio_high]
set die_area [expr {$die_width * $die_height}]
check outline:area [expr {$area_high ne "" && $die_area <= $area_high}] [format "%.0f um2, at most %s" $die_area $area_high]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set core_area [expr {$core_width * $core_height}]

# STARTING UTILIZATION
# Counted over the whole design: the standard cells of the top's synthesized netlist and
# of the pair's, which stands twice, with every macro of both (two record banks and eight
# SRAMs in each pair), over the top's core. The floorplan's own database can't give it,
# because its flops are already swapped for their larger scan twins.
set db [ord::get_db]
foreach macro {fakeram_256x128 fakeram_256x64} {
    if {[$db findMaster $macro] eq "NULL"} {
        read_lef $::env(PLATFORM_DIR)/lef/$macro.lef
    }
}
proc netlist_area {file} {
    set db [ord::get_db]
    set cells 0.0
    set macros 0.0
    set count 0
    set macro_count 0
    set unknown {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {![regexp {^\s+([A-Za-z_]\w*)\s+\S+\s*\($} $line -> master_name]} continue
        if {$master_name eq "mvr_engine_pair"} continue
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            lappend unknown $master_name
            continue
        }
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
            incr macro_count
        } else {
            set cells [expr {$cells + $area}]
            incr count
        }
    }
    close $channel
    list $cells $macros $count $macro_count $unknown
}
if {$stage eq "floorplan"} {
    lassign [netlist_area $::env(SYNTH_NETLIST)] top_cells top_macros top_count top_macro_count top_unknown
    lassign [netlist_area $::env(PAIR_NETLIST)] pair_cells pair_macros pair_count pair_macro_count pair_unknown
    set cell_area [expr {$top_cells + 2 * $pair_cells}]
    set macro_area [expr {$top_macros + 2 * $pair_macros}]
    set macro_count [expr {$top_macro_count + 2 * $pair_macro_count}]
    set start [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set unknown [concat $top_unknown $pair_unknown]
    check outline:start_utilization [expr {$macro_count == 18 && ![llength $unknown] && $start >= 61.0 && $start <= 63.0}] \
        [format "%.2f%% of %.0f um2 of core, 61 to 63%% (top %d cells %.0f um2, pair %d cells %.0f um2 twice,\
            %d macros %.0f um2, %d unknown masters %s)" $start $core_area $top_count $top_cells $pair_count $pair_cells \
            $macro_count $macro_area [llength $unknown] [lrange $unknown 0 4]]
}

# MACROS
# The low pair stands upright on the core's south edge and the high pair mirrored about
# the x axis at its north edge, both at one x on the reserved M7 pattern. The banks stand
# in R0 against the east edge of the shared column.
set low [$block findInst u_pair_low]
set high [$block findInst u_pair_high]
lassign [box_um [$low getBBox]] low_lx low_ly low_ux low_uy
lassign [box_um [$high getBBox]] high_lx high_ly high_ux high_uy
check macros:fixed [expr {[$low isFixed] && [$high isFixed]}] "[$low getPlacementStatus] [$high getPlacementStatus]"
check macros:low_pair [expr {[$low getOrient] eq "R0" && abs($low_ly - $core_ly) < 0.05}] \
    [format "%s at %.3f %.3f" [$low getOrient] $low_lx $low_ly]
check macros:high_pair [expr {[$high getOrient] eq "MX" && abs($high_uy - $core_uy) < 0.05}] \
    [format "%s at %.3f %.3f to %.3f" [$high getOrient] $high_lx $high_ly $high_uy]
set grid_steps [expr {$low_lx / $pair_grid}]
check macros:m7_grid [expr {[near $low_lx $high_lx] && abs($grid_steps - round($grid_steps)) < 1e-4}] \
    [format "x %.3f and %.3f, %.2f periods of %.3f um" $low_lx $high_lx $grid_steps $pair_grid]
set band_height [expr {$high_ly - $low_uy}]
check macros:band [expr {$band_height >= $clamp_band + $domain_gap - 0.2}] [format "%.3f um between the pairs" $band_height]
foreach bank {upper lower} {
    set inst [$block findInst u_packer.u_bank_$bank.u_macro]
    lassign [box_um [$inst getBBox]] lx ly ux uy
    check macros:bank_$bank [expr {[$inst getOrient] eq "R0" && $lx >= $column_x && abs($ux - $core_ux) < 0.06}] \
        [format "%s at %.3f %.3f" [$inst getOrient] $lx $ly]
}

# HAND-OVER PINS
# Each out pin of one pair faces the in pin of the same bit on the other across the band,
# within two M5 tracks, so that both links cross it as short vertical wires.
proc pin_xy {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        return ""
    }
    lassign [$iterm getAvgXY] found x y
    list [um $x] [um $y]
}
set facing 0
set skewed {}
foreach pin [$low getITerms] {
    set name [[$pin getMTerm] getName]
    if {![regexp {^handover_out_(.*)$} $name -> field]} continue
    foreach {from to} [list $low $high $high $low] {
        set out [pin_xy $from "handover_out_$field"]
        set in [pin_xy $to "handover_in_$field"]
        if {$field eq "ready"} {
            set out [pin_xy $from handover_in_ready]
            set in [pin_xy $to handover_out_ready]
        }
        if {$out eq "" || $in eq ""} {
            lappend skewed "$field missing"
            continue
        }
        if {abs([lindex $out 0] - [lindex $in 0]) <= 0.097} {
            incr facing
        } else {
            lappend skewed [format "%s %.3f/%.3f" $field [lindex $out 0] [lindex $in 0]]
        }
    }
}
check pins:handover [expr {$facing > 0 && ![llength $skewed]}] "$facing links face across the band, [llength $skewed] apart [lrange $skewed 0 4]"

# PINS
# Syntax on the west edge, engines 0 and 1 on its south half and 2 and 3 on its north
# half; records and AXI on the east edge; the rest on the south edge under the shared
# column.
set unplaced 0
set wrong {}
set die_lx [um [$die xMin]]
set die_ux [um [$die xMax]]
set die_ly [um [$die yMin]]
set die_uy [um [$die yMax]]
set middle [expr {($die_ly + $die_uy) / 2}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set placed 0
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ne "NONE"} {
            set placed 1
            lassign [box_um [$bpin getBBox]] lx ly ux uy
        }
    }
    if {!$placed} {
        incr unplaced
        continue
    }
    set y [expr {($ly + $uy) / 2}]
    if {[regexp {^syn_(valid|ready|data)\[(\d+)\]$} $name -> port bit]} {
        set engine [expr {$port eq "data" ? $bit / 64 : $bit}]
        set ok [expr {[near $lx $die_lx] && ($engine < 2 ? $y < $middle : $y > $middle)}]
    } elseif {[regexp {^(rec_|axi_)} $name]} {
        set ok [near $ux $die_ux]
    } else {
        set ok [expr {[near $ly $die_ly] && $lx >= $column_x}]
    }
    if {!$ok} {
        lappend wrong $name
    }
}
check pins:placed [expr {$stage eq "floorplan" || $unplaced == 0}] "$unplaced unplaced"
if {$stage eq "placed"} {
    check pins:sides [expr {![llength $wrong]}] "[llength $wrong] on the wrong side [lrange $wrong 0 4]"
}

if {$stage eq "floorplan"} {
    if {$failures} {
        puts "check_floorplan: $failures failed at the floorplan"
        exit 1
    }
    puts "check_floorplan: all passed at the floorplan"
    exit 0
}

# PLACED DENSITY
# The top's own cells over the rows that the macros leave free.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set free_area [expr {$core_area - $macro_area}]
set density [expr {100.0 * $cell_area / $free_area}]
check outline:placed_density [expr {$density <= 70.0}] [format "%.1f%% (cells %.0f um2 over %.0f um2 beside the macros)" $density $cell_area $free_area]

# FENCE AND GAP
# The fence holds the high pair alone, and no cell stands in the fence or the gap.
set fence_group [$block findGroup VDD_SW]
set members [lmap inst [$fence_group getInsts] { $inst getName }]
check fence:members [expr {$members eq [list [$high getName]]}] "$members"
set strays {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq [$high getMaster]} continue
    lassign [box_um [$inst getBBox]] lx ly ux uy
    foreach box [concat [list [fence_box]] [gap_boxes]] {
        lassign $box box_lx box_ly box_ux box_uy
        if {$lx < $box_ux - 0.001 && $ux > $box_lx + 0.001 && $ly < $box_uy - 0.001 && $uy > $box_ly + 0.001} {
            lappend strays [$inst getName]
            break
        }
    }
}
check keepout:fence_and_gap [expr {![llength $strays]}] "[llength $strays] cells inside [lrange $strays 0 4]"

# CLAMPS
# Every clamp of a high pair output stands just outside the edge of its pin: in the band
# between the pairs for the south edge, within 10 um east of the domain gap for the east
# edge, and in the west strip for the west edge.
set high_box [$high getBBox]
proc pin_edge {iterm pair_box} {
    lassign [$iterm getAvgXY] found x y
    set distances [dict create \
        west [expr {$x - [$pair_box xMin]}] east [expr {[$pair_box xMax] - $x}] \
        south [expr {$y - [$pair_box yMin]}] north [expr {[$pair_box yMax] - $y}]]
    lindex [lsort -real -stride 2 -index 1 $distances] 0
}
lassign [clamp_band_box] band_lx band_ly band_ux band_uy
set outside {}
set clamp_count 0
foreach iterm [$high getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set edge [pin_edge $iterm $high_box]
    foreach load [[$iterm getNet] getITerms] {
        set inst [$load getInst]
        if {$inst eq $high} continue
        incr clamp_count
        lassign [box_um [$inst getBBox]] lx ly ux uy
        switch $edge {
            south { set ok [expr {$ly >= $band_ly - 0.001 && $uy <= $high_ly + 0.001 && $lx >= $band_lx && $ux <= $band_ux}] }
            east { set ok [expr {$lx >= $column_x - 0.001 && $ux <= $column_x + 10.0 && $ly >= $high_ly - 0.001}] }
            west { set ok [expr {$ux <= $pair_x + 0.001 && $ly >= $high_ly - 0.001}] }
            default { set ok 0 }
        }
        if {!$ok || ![regexp {(^|\.)u_clamp_} [plain_name $inst]]} {
            lappend outside "[plain_name $inst] ($edge)"
        }
    }
}
check clamps:placement [expr {$clamp_count > 0 && ![llength $outside]}] \
    "$clamp_count loads of the high pair, [llength $outside] away from their edge [lrange $outside 0 4]"

# RESERVED M7 TRACKS
set m7 [[ord::get_db_tech] findLayer M7]
set reserved {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
        lappend reserved [list [$box xMin] [$box xMax]]
    }
}
set reserved_width 0
foreach span $reserved {
    incr reserved_width [expr {[lindex $span 1] - [lindex $span 0]}]
}
set share [expr {double($reserved_width) / ([$die xMax] - [$die xMin])}]
check m7:share [expr {abs($share - 1.0 / 3) <= 0.02}] [format "%.1f%% of M7 in %d blockages" [expr {100 * $share}] [llength $reserved]]

set crossing 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layers {}
            if {[$sbox isVia]} {
                set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                foreach via_box [$via getBoxes] { lappend layers [$via_box getTechLayer] }
            } else {
                lappend layers [$sbox getTechLayer]
            }
            if {$m7 ni $layers} continue
            foreach span $reserved {
                if {[$sbox xMax] > [lindex $span 0] && [$sbox xMin] < [lindex $span 1]} { incr crossing }
            }
        }
    }
}
check m7:power [expr {$crossing == 0}] "$crossing supply shapes on reserved M7 tracks"

# SCAN CHAINS
# Each of the top's chains runs from scan_in through SI and QN to scan_out, inside one
# clock and one power domain, and every scan flop of the top lies on exactly one chain.
# The other chains pass through a pair: scan_in reaches its pin, and its scan_out pin
# reaches scan_out, through a clamp for the high pair.
set ::env(DESIGN_DIR) $project/flow
proc root_of {net} {
    set seen 0
    while {$net ne "NULL" && [incr seen] < 64} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                foreach pin {CLK A} {
                    set input [$driver findITerm $pin]
                    if {$input ne "NULL"} { set next [$input getNet]; break }
                }
            }
        }
        set net $next
    }
    return ""
}
# Repair puts buffers on the chains and at the ports, VDD_SW chains leave through a
# clamp, and every chain ends in its AND with scan_en, so the walk passes buffers,
# inverters and the data pin of those two.
proc through_cells {net} {
    set nets [list $net]
    set seen [dict create]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set current [lindex $nets $index]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {($pin eq "A" && [regexp {^(BUF|INV|HB|CKINVDC|CKBUF)} $master]) || ($pin eq "A" && [regexp {^u_scan_out_gate_|(^|\.)u_clamp_scan\.} [plain_name $inst]])} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL" && ![dict exists $seen [$output getName]]} {
                    dict set seen [$output getName] 1
                    lappend nets $output
                }
            }
        }
    }
    return $nets
}
proc scan_successor {net} {
    foreach current [through_cells $net] {
        foreach iterm [$current getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                return [$iterm getInst]
            }
        }
    }
    return ""
}
proc reaches_port {net port} {
    foreach current [through_cells $net] {
        foreach bterm [$current getBTerms] {
            if {[$bterm getName] eq $port} { return 1 }
        }
    }
    return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set chain_ports [llength [lsearch -all [lmap b [$block getBTerms] { $b getName }] scan_in*]]
set on_chains 0
set bad_chains {}
set pair_chains 0
proc pair_pin {net direction} {
    foreach current [through_cells $net] {
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq "mvr_engine_pair" && [[$iterm getMTerm] getIoType] eq $direction} {
                return "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return ""
}
for {set chain 0} {$chain < $chain_ports} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set into_pair [expr {$net eq "NULL" ? "" : [pair_pin $net INPUT]}]
    if {$into_pair ne ""} {
        regexp {^(\w+)/scan_in\[(\d+)\]$} $into_pair -> pair bit
        set out_net [[[$block findInst $pair] findITerm "scan_out\[$bit\]"] getNet]
        if {$out_net eq "NULL" || ![reaches_port $out_net "scan_out\[$chain\]"]} {
            lappend bad_chains "$chain (through $into_pair, scan_out not reached)"
        }
        incr pair_chains
        continue
    }
    set length 0
    set roots {}
    set domains {}
    set last ""
    while {$net ne "NULL"} {
        set next [scan_successor $net]
        if {$next eq ""} break
        incr length
        set last $next
        set group [$next getGroup]
        lappend roots [root_of [[$next findITerm CLK] getNet]]
        lappend domains [expr {$group ne "NULL" && [$group getName] eq "VDD_SW" ? "VDD_SW" : "VDD"}]
        set net [[$next findITerm QN] getNet]
        if {$length > $scan_flops} break
    }
    set reaches [expr {$last ne "" && [reaches_port [[$last findITerm QN] getNet] "scan_out\[$chain\]"]}]
    set roots [lsort -unique $roots]
    set domains [lsort -unique $domains]
    set stage1 [expr {$last ne "" && [regexp {\.stage1} [$last getName]]}]
    incr on_chains $length
    if {!$reaches || [llength $roots] != 1 || [llength $domains] != 1 || $stage1} {
        lappend bad_chains "$chain (to scan_out $reaches, clocks $roots, domains $domains, ends on a first stage $stage1)"
    }
    puts "chain $chain: $length flops, $roots, $domains"
}
check scan:chains [expr {$chain_ports == 30 && $pair_chains == 28 && ![llength $bad_chains]}] \
    "$chain_ports chains, $pair_chains through the pairs, faults: [expr {[llength $bad_chains] ? $bad_chains : {none}}]"
check scan:coverage [expr {$on_chains == $scan_flops && $scan_flops > 0}] "$on_chains of $scan_flops scan flops on chains"

# The request synchronizer and rail_off stay off the chains, so that a shift or capture
# with VDD_SW off can't open the clamps.
set plain_flops 0
set unscanned {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        if {[regexp {^u_power\.(u_req_sync\.stage[12]|rail_off)\$} [plain_name $inst]]} {
            lappend unscanned [plain_name $inst]
        } else {
            incr plain_flops
        }
    }
}
check scan:swap [expr {$plain_flops == 0 && [llength $unscanned] == 3}] \
    "$plain_flops flops without scan, [llength $unscanned] of 3 power-control flops kept off the chains"

set scan_enable_loads 0
set se_pins 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr se_pins
    if {[root_of [[$inst findITerm SE] getNet]] eq "scan_en"} { incr scan_enable_loads }
}
check scan:enable [expr {$se_pins > 0 && $scan_enable_loads == $se_pins}] "$scan_enable_loads of $se_pins SE pins reach scan_en"

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
