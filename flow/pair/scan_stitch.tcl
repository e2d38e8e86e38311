source $::env(PAIR_FLOW_DIR)/geometry.tcl

set band_height 10.0              ;# serpentine band of a chain, um
set chains_per_engine 7

# SCAN DOMAINS
# Every chain stays inside one engine's scope: the engine and the boundary slices and
# skids named after it, wherever the placer put them beside their pins. A flop of the
# pair's own logic (hand-over skid and slice, status) joins the engine in whose slab the
# placer put it.
proc location {inst} {
    lassign [$inst getLocation] x y
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

proc engine_scope_of {inst} {
    global engine_names
    set name [plain_name $inst]
    foreach engine {0 1} {
        set scope [join [lrange [split [lindex $engine_names $engine] .] 0 end-1] .]
        if {$scope ne "" && [string first "$scope." $name] == 0} {
            return $engine
        }
    }
    return -1
}

set domains [dict create 0 {} 1 {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set engine [engine_scope_of $inst]
    if {$engine < 0} {
        set engine [slab_of_x [lindex [location $inst] 0]]
    }
    dict lappend domains $engine $inst
}
set chain_count [llength [get_ports scan_in*]]
if {$chain_count != 2 * $chains_per_engine} {
    utl::error FLW 1150 "the pair has $chain_count scan inputs, expected [expr {2 * $chains_per_engine}]"
}

# CHAIN ORDER
# An engine's flops are cut into vertical strips, one per chain, and each strip is run as
# a serpentine over bands of band_height.
proc serpentine {flops band_height} {
    set keyed {}
    foreach inst $flops {
        lassign [location $inst] x y
        set band [expr {int(floor($y / $band_height))}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }
}

set chains {}
foreach engine {0 1} {
    set flops [dict get $domains $engine]
    set by_x [lmap item [lsort -real -index 0 [lmap inst $flops { list [lindex [location $inst] 0] $inst }]] { lindex $item 1 }]
    set size [expr {int(ceil([llength $by_x] / double($chains_per_engine)))}]
    for {set part 0} {$part < $chains_per_engine} {incr part} {
        set strip [lrange $by_x [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        lappend chains [list $engine [serpentine $strip $band_height]]
    }
}

# STITCHING
# scan_in feeds the first SI, each QN the next SI and the last QN drives scan_out through
# an AND with scan_en, so that a functional scan output is 0 and not the state of a flop
# that no reset reaches.
set scan_enable [[$block findBTerm scan_en] getNet]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]

proc find_port {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 1151 "port $name not found"
    }
    return $bterm
}

proc drive_port {port_name net} {
    set bterm [find_port $port_name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
                odb::dbInst_destroy $inst
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $net
}

# CHAIN HEADS
# The scan inputs stand on the east edge, far from the west strips' serpentines, and
# the input's 30% of the period did not carry that wire. Each chain therefore starts at
# the flop of its engine nearest to its scan input, so that the long hop runs between
# two flops and has the whole period.
proc nearest_flop {chains engine x y} {
    set best {}
    set best_distance {}
    foreach chain $chains {
        lassign $chain chain_engine flops
        if {$chain_engine != $engine} {
            continue
        }
        foreach inst $flops {
            lassign [location $inst] flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
    }
    return $best
}

for {set index 0} {$index < [llength $chains]} {incr index} {
    set engine [lindex $chains $index 0]
    set port [find_port "scan_in\[$index\]"]
    set placed 0
    foreach bpin [$port getBPins] {
        if {[$bpin getPlacementStatus] ne "NONE" && [llength [$bpin getBoxes]]} {
            set placed 1
        }
    }
    if {!$placed} {
        utl::error FLW 1154 "scan_in\[$index\] has no pin yet, so its chain has no head"
    }
    set box [$port getBBox]
    set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set head [nearest_flop [lrange $chains $index end] $engine $pin_x $pin_y]
    set rest {}
    foreach chain $chains {
        lassign $chain chain_engine flops
        set position [lsearch -exact $flops $head]
        if {$position >= 0} {
            set flops [lreplace $flops $position $position]
        }
        lappend rest [list $chain_engine $flops]
    }
    set chains $rest
    lset chains $index 1 [linsert [lindex $chains $index 1] 0 $head]
}

set index 0
foreach chain $chains {
    lassign $chain engine flops
    set input_port [find_port "scan_in\[$index\]"]
    set input_net [$input_port getNet]
    if {$input_net eq "NULL"} {
        set input_net [odb::dbNet_create $block "scan_in_$index"]
        $input_port connect $input_net
    }
    set previous $input_net
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        [$inst findITerm SE] connect $scan_enable
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${index}_[$inst getId]"]
            $output connect $previous
        }
    }
    set gate [odb::dbInst_create $block $gate_master "u_scan_out_gate_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    set previous [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm Y] connect $previous
    lassign [[lindex $flops end] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    drive_port "scan_out\[$index\]" $previous
    utl::info FLW 1152 "chain $index: engine $engine, [llength $flops] flops"
    incr index
}

# CLOCK GATE TEST ENABLES
# Gates whose test enable is tied or open take scan_en, so that shifting reaches every
# register behind them.
set tied 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    set constant [expr {$net eq "NULL"}]
    if {!$constant} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                set constant 1
            }
        }
    }
    if {$constant} {
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr tied
    }
}

# Tie cells left without a load by the steps above are removed.
set removed 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set loaded 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            set loaded 1
        }
    }
    if {!$loaded} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                $iterm disconnect
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
}
utl::info FLW 1153 "$tied clock gates take scan_en as test enable, $removed idle tie cells removed"
