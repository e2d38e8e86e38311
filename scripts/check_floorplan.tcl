set project [file normalize [file dirname [info script]]/..]
set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan placed}} {
    puts "FAIL stage: CHECK_STAGE is '$stage', expected floorplan or placed"
    exit 1
}
read_db $::env(LAYOUT_ODB)
set ::env(DESIGN_DIR) $project/flow
source $project/flow/floorplan_geometry.tcl
source $project/flow/outline_release_1_3.tcl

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

# FLOW SETTINGS
# The die and the core come from the release outline, never from a utilization setting.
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
    "DIE_AREA and CORE_AREA from the outline file, sizing settings: [expr {[llength $sizing] ? $sizing : {none}}]"
check settings:layers [expr {[dict get $settings MIN_ROUTING_LAYER] eq "M2" && [dict get $settings MAX_ROUTING_LAYER] eq "M7"}] \
    "signals on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"

# RELEASE OUTLINE
# The die and the core rows are release 1.3's, to the database unit.
proc box_text {box} {
    format "(%d %d) (%d %d)" {*}$box
}
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
check outline:die [expr {$die_box eq $outline_die}] "[box_text $die_box], release $outline_release [box_text $outline_die]"
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
check outline:core [expr {$core_box eq $outline_core}] "[box_text $core_box], release $outline_release [box_text $outline_core]"

# Rows may be cut around macros and at the domain gap, but each piece stays on the
# release's row and site grid.
set grid $outline_rows
lassign $outline_core grid_lx grid_ly grid_ux grid_uy
set flipped [dict create N FS FS N]
set orient_names [dict create R0 N MX FS]
set row_faults {}
set row_heights [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set index [expr {([$box yMin] - $grid_ly) / [dict get $grid row_height]}]
    set expected [dict get $grid first_orientation]
    if {$index % 2} {
        set expected [dict get $flipped $expected]
    }
    set orient [$row getOrient]
    set orient [expr {[dict exists $orient_names $orient] ? [dict get $orient_names $orient] : $orient}]
    dict set row_heights [$box yMin] 1
    if {[[$row getSite] getName] ne [dict get $grid site] || [$row getSpacing] != [dict get $grid site_width] ||
        ([$box yMin] - $grid_ly) % [dict get $grid row_height] || ([$box xMin] - $grid_lx) % [dict get $grid site_width] ||
        [$box xMin] < $grid_lx || [$box xMax] > $grid_ux || [$box yMin] < $grid_ly || [$box yMax] > $grid_uy ||
        $orient ne $expected} {
        lappend row_faults "[$row getName] ([$box xMin] [$box yMin] $orient)"
    }
}
check outline:rows [expr {![llength $row_faults] && [dict size $row_heights] == [dict get $grid row_count]}] \
    "[dict size $row_heights] rows of [dict get $grid site], release $outline_release [dict get $grid row_count],\
    [llength $row_faults] off its grid [lrange $row_faults 0 4]"

# OUTLINE AND UTILIZATION
# The die's width over its height is held to the window of the specification's outline
# goal in the limits file.
proc goal_window {file figure} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set window {}
    foreach entry [lrange [split [string map {{[[goal]]} \x01} $text] \x01] 1 end] {
        set entry [lindex [split [string map {"\n\[" \x02} $entry] \x02] 0]
        if {![string match "*figure = \"$figure\"*" $entry]} continue
        if {[regexp {\nmin = ([0-9.]+)} $entry -> low] && [regexp {\nmax = ([0-9.]+)} $entry -> high]} {
            set window [list $low $high]
        }
    }
    return $window
}
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set die_ratio [expr {$die_width / $die_height}]
set window [goal_window $project/signoff/paisley_mvr.limits.toml die_aspect]
if {[llength $window] != 2} {
    check outline:ratio 0 "no die_aspect window in the limits"
} else {
    lassign $window ratio_low ratio_high
    check outline:ratio [expr {$die_ratio >= $ratio_low && $die_ratio <= $ratio_high}] \
        [format "die %.1f x %.1f um, %.3f:1, window %s to %s" $die_width $die_height $die_ratio $ratio_low $ratio_high]
}
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

# The engines' logic needs a band of rows below the macro row.
set logic_band [expr {$core_height - $sram_height}]
check outline:height [expr {$logic_band >= 60.0}] [format "core %.1f um tall, %.1f um below the macro row" $core_height $logic_band]

# STARTING UTILIZATION
# The synthesized netlist's cells and the macros over the core, as the flow counted
# CORE_UTILIZATION when it sized release 1.2's core. The floorplan's own database can't
# give it, because its flops are already swapped for their larger scan twins. Tap cells
# are listed apart, since that count had none, and spare cells only come with placement.
if {$stage eq "floorplan"} {
    set db [ord::get_db]
    set cell_area 0.0
    set macro_area 0.0
    set cell_count 0
    set unknown {}
    set channel [open $::env(SYNTH_NETLIST)]
    while {[gets $channel line] >= 0} {
        if {![regexp {^\s+([A-Za-z_]\w*)\s+\S+\s*\($} $line -> master_name]} continue
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            lappend unknown $master_name
            continue
        }
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cell_count
        }
    }
    close $channel
    set tap_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match TAPCELL* [$master getName]]} {
            set tap_area [expr {$tap_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    set core_area [expr {$core_width * $core_height}]
    set start [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    check outline:start_utilization [expr {$cell_count > 0 && ![llength $unknown] && $start <= 63.0}] \
        [format "%.2f%% of %.0f um2 of core, at most 63%% (%d cells %.0f um2, macros %.0f um2, taps %.0f um2 more\
            at %.2f%%, %d instances of unknown masters %s)" $start $core_area $cell_count $cell_area $macro_area $tap_area \
            [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}] [llength $unknown] [lrange $unknown 0 4]]
    if {$failures} {
        puts "check_floorplan: $failures failed at the floorplan"
        exit 1
    }
    puts "check_floorplan: all passed at the floorplan"
    exit 0
}

# PLACED UTILIZATION
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        if {[string match spare_* [$inst getName]]} {
            set spare_area [expr {$spare_area + $area}]
        }
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
check outline:utilization [expr {$utilization >= 60.0 && $utilization <= 80.0}] \
    [format "%.1f%% (cells %.0f um2 with %.0f um2 of spare cells, macros %.0f um2)" $utilization $cell_area $spare_area $macro_area]

# MACROS
# Engine SRAMs stand flush with the north edge of the core, upside down (MX facing west,
# R180 facing east), and no macro lies within 10 um in front of a pin edge. The banks
# stand in the column, in R0.
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : ""} }] {}]
check macros:count [expr {[llength $macros] == 4 * $engine_count + 2}] "[llength $macros] macros for $engine_count engines"
foreach inst $macros {
    set name [plain_name $inst]
    set box [$inst getBBox]
    set lx [um [$box xMin]]; set ly [um [$box yMin]]; set ux [um [$box xMax]]; set uy [um [$box yMax]]
    set orient [$inst getOrient]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}}]
    check macro:$name:fixed $fixed [$inst getPlacementStatus]
    set engine_macro [regexp {^g_engine\[} $name]
    check macro:$name:orientation [expr {$engine_macro ? $orient in {MX R180} : $orient eq "R0"}] $orient
    if {[regexp {^g_engine\[(\d+)\]} $name -> engine]} {
        set flush [expr {abs($uy - $core_uy) < 0.1}]
        check macro:$name:edge $flush [format "y %.3f to %.3f" $ly $uy]
    } else {
        check macro:$name:column [expr {$lx >= $column_x}] [format "x %.3f, column from %.3f" $lx $column_x]
    }
    set west_facing [expr {$orient in {R0 MX}}]
    set front_lx [expr {$west_facing ? $lx - 10.0 : $ux}]
    set front_ux [expr {$west_facing ? $lx : $ux + 10.0}]
    set facing {}
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[um [$other_box xMax]] > $front_lx + 0.01 && [um [$other_box xMin]] < $front_ux - 0.01 &&
            [um [$other_box yMax]] > $ly && [um [$other_box yMin]] < $uy} {
            lappend facing [plain_name $other]
        }
    }
    check macro:$name:pin_edge [expr {![llength $facing]}] "facing: [expr {[llength $facing] ? $facing : {engine logic}}]"
}

# PINS
set sides {
    west {^syn_}
    east {^(rec_|axi_)}
    south {^(ring_in|ring_out|pwr_|scan_|clk$|ring_clk$|rst_n$|ring_rst_n$)}
}
set die [$block getDieArea]
set wrong {}
set unplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set expected ""
    dict for {side pattern} $sides {
        if {[regexp $pattern $name]} { set expected $side }
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        incr unplaced
        continue
    }
    set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set side [expr {$x <= [$die xMin] + 100 ? "west" : $x >= [$die xMax] - 100 ? "east" : $y <= [$die yMin] + 100 ? "south" : "north"}]
    if {$side ne $expected} {
        lappend wrong "$name ($side)"
    }
}
check pins:placed [expr {$unplaced == 0}] "$unplaced unplaced"

# Every pin has release 1.3's layer and shape at its place, to the database unit.
set release_pins [dict create]
foreach pin $outline_pins {
    lassign $pin name direction layer lx ly ux uy x y
    dict set release_pins $name [list $layer [expr {$x + $lx}] [expr {$y + $ly}] [expr {$x + $ux}] [expr {$y + $uy}]]
}
set moved {}
set port_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr port_count
    set name [$bterm getName]
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![dict exists $release_pins $name]} {
        lappend moved "$name (not in the release)"
    } elseif {$shapes ne [list [dict get $release_pins $name]]} {
        lappend moved "$name ([join $shapes {, }] against [dict get $release_pins $name])"
    }
    dict unset release_pins $name
}
check pins:release [expr {$port_count > 0 && ![llength $moved] && ![dict size $release_pins]}] \
    "$port_count ports, [dict size $release_pins] release pins without a port, [llength $moved] off release\
    $outline_release's places [lrange $moved 0 2] [lrange [dict keys $release_pins] 0 4]"
check pins:sides [expr {![llength $wrong]}] "[llength $wrong] on the wrong side [lrange $wrong 0 4]"
lassign [fence_box] fence_lx fence_ly fence_ux fence_uy
set under_fence {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || ![llength [$bterm getBPins]]} continue
    set box [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getBox]
    if {[$box yMin] <= [$die yMin] + 100 && [um [$box xMin]] < [lindex [clamp_band_box] 2]} {
        lappend under_fence [$bterm getName]
    }
}
check pins:south_of_fence [expr {![llength $under_fence]}] "[llength $under_fence] south pins under the fence or the band [lrange $under_fence 0 4]"

# FENCE, CLAMP BAND AND GAP
proc inside {inst box} {
    lassign $box lx ly ux uy
    set bbox [$inst getBBox]
    expr {[um [$bbox xMin]] >= $lx - 0.001 && [um [$bbox xMax]] <= $ux + 0.001 &&
          [um [$bbox yMin]] >= $ly - 0.001 && [um [$bbox yMax]] <= $uy + 0.001}
}
set fence [list $fence_lx $fence_ly $fence_ux $fence_uy]
set switched_net [$block findNet VDD_SW]
set misplaced {}
set wrong_supply {}
set strays {}
set switched_cells 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set group [$inst getGroup]
    set group_name [expr {$group eq "NULL" ? "" : [$group getName]}]
    set supply [$inst findITerm VDD]
    set on_switched [expr {$supply ne "NULL" && [$supply getNet] eq $switched_net}]
    if {$group_name eq "VDD_SW"} {
        incr switched_cells
        if {![inside $inst $fence]} { lappend misplaced [plain_name $inst] }
        if {$supply ne "NULL" && !$on_switched} { lappend wrong_supply [plain_name $inst] }
    } elseif {[inside $inst $fence] && ![[$inst getMaster] isBlock]} {
        # Taps and fill inside the fence are on VDD_SW (fence:supply) without joining its group.
        if {![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} { lappend strays [plain_name $inst] }
    } elseif {$on_switched} {
        lappend wrong_supply [plain_name $inst]
    }
}
check fence:cells [expr {$switched_cells > 0 && ![llength $misplaced]}] "$switched_cells cells, [llength $misplaced] outside [lrange $misplaced 0 4]"
check fence:always_on [expr {![llength $strays]}] "[llength $strays] always-on cells inside [lrange $strays 0 4]"
check fence:supply [expr {![llength $wrong_supply]}] "[llength $wrong_supply] cells on the wrong supply [lrange $wrong_supply 0 4]"

set band [clamp_band_box]
set gap_ux [lindex $band 0]
set gap_cells {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[um [$box xMax]] > $fence_ux + 0.001 && [um [$box xMin]] < $gap_ux - 0.001} { lappend gap_cells [plain_name $inst] }
}
check keepout:domain_gap [expr {![llength $gap_cells]}] "[llength $gap_cells] cells in the gap [lrange $gap_cells 0 4]"

# Every clamp stands in the band, the scan-out clamps too. The syntax skid buffers are
# always on, east of the fence.
set clamp_outside {}
set clamp_count 0
set skid_count 0
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[regexp {\.u_syntax_skid\.} $name]} {
        incr skid_count
        if {[$inst getGroup] ne "NULL" || [um [[$inst getBBox] xMin]] < $gap_ux} { lappend clamp_outside $name }
        continue
    }
    if {![regexp {u_clamp_} $name]} continue
    incr clamp_count
    set group [$inst getGroup]
    if {$group eq "NULL" || [$group getName] ne "CLAMPS" || ![inside $inst $band]} {
        lappend clamp_outside $name
    }
}
check clamps:placement [expr {$clamp_count > 0 && $skid_count > 0 && ![llength $clamp_outside]}] \
    "$clamp_count clamps in the band, $skid_count skid cells east of it, [llength $clamp_outside] misplaced [lrange $clamp_outside 0 4]"

# SPARE CELLS
# A spare inside the fence belongs to its group and is on VDD_SW, any other is always on.
# Spare clamps stand in the band. An idle spare drives nothing and takes its inputs from
# its tie, a flop's clock aside.
proc idle_spare {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] > 1 && ![string match TIE* [[$inst getMaster] getName]]} {
                return 0
            }
        } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
            if {$net eq "NULL"} continue
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
                    return 0
                }
            }
        }
    }
    return 1
}
set spare_counts [dict create VDD_SW 0 VDD 0 band 0]
set spare_faults {}
set placed_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr placed_cells
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    set group [$inst getGroup]
    set group_name [expr {$group eq "NULL" ? "" : [$group getName]}]
    set supply [[$inst findITerm VDD] getNet]
    set supply_name [expr {$supply eq "NULL" ? "none" : [$supply getName]}]
    if {[string match spare_clamp_* $name]} {
        set domain band
        set ok [expr {$group_name eq "CLAMPS" && [inside $inst $band] && $supply_name ne "VDD_SW"}]
    } elseif {[inside $inst $fence]} {
        set domain VDD_SW
        set ok [expr {$group_name eq "VDD_SW" && $supply_name eq "VDD_SW"}]
    } else {
        set domain VDD
        set ok [expr {$group_name ne "VDD_SW" && $supply_name ne "VDD_SW"}]
    }
    if {![$inst isPlaced] || ![idle_spare $inst]} {
        set ok 0
    }
    if {!$ok} {
        lappend spare_faults "$name ($domain, group '$group_name', $supply_name)"
    }
    dict incr spare_counts $domain
}
set spare_total [expr {[dict get $spare_counts VDD_SW] + [dict get $spare_counts VDD] + [dict get $spare_counts band]}]
check spares:domains [expr {$spare_total > 0 && ![llength $spare_faults]}] \
    [format "%d spare cells (%d in VDD_SW, %d on VDD, %d in the clamp band), %.2f%% of %d placed cells, %d misplaced or in use %s" \
        $spare_total [dict get $spare_counts VDD_SW] [dict get $spare_counts VDD] [dict get $spare_counts band] \
        [expr {100.0 * $spare_total / max(1, $placed_cells)}] $placed_cells [llength $spare_faults] [lrange $spare_faults 0 4]]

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
# Each chain runs from scan_in through SI and QN to scan_out, inside one clock and one
# power domain, and every scan flop lies on exactly one chain.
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
            if {($pin eq "A" && [regexp {^(BUF|INV|HB|CKINVDC|CKBUF)} $master]) || ($pin eq "A" && [regexp {^u_(clamp_scan_out|scan_out_gate)_} [$inst getName]])} {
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
for {set chain 0} {$chain < $chain_ports} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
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
check scan:chains [expr {$chain_ports == 16 && ![llength $bad_chains]}] "$chain_ports chains, faults: [expr {[llength $bad_chains] ? $bad_chains : {none}}]"
check scan:coverage [expr {$on_chains == $scan_flops && $scan_flops > 0}] "$on_chains of $scan_flops scan flops on chains"

# The request synchronizer and rail_off stay off the chains, so that a shift or capture
# with VDD_SW off can't open the clamps.
set plain_flops 0
set spare_flops 0
set unscanned {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        if {[string match spare_* [$inst getName]] && [idle_spare $inst]} {
            incr spare_flops
        } elseif {[regexp {^u_power\.(u_req_sync\.stage[12]|rail_off)\$} [plain_name $inst]]} {
            lappend unscanned [plain_name $inst]
        } else {
            incr plain_flops
        }
    }
}
check scan:swap [expr {$plain_flops == 0 && [llength $unscanned] == 3}] \
    "$plain_flops flops without scan, [llength $unscanned] of 3 power-control flops kept off the chains, $spare_flops idle spare flops"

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
