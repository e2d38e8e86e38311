source $::env(DESIGN_DIR)/floorplan_geometry.tcl
global clock_roots

set block [ord::get_db_block]
set band_height 10.0              ;# serpentine band of a chain, um

# CLOCK ROOTS
# A flop's clock is traced back through buffers, inverters and clock gates to its port.
set clock_roots [dict create]
proc clock_root {net} {
    global clock_roots
    if {$net eq "NULL"} {
        return ""
    }
    set key [$net getName]
    if {[dict exists $clock_roots $key]} {
        return [dict get $clock_roots $key]
    }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            foreach pin {CLK A} {
                set input [$driver findITerm $pin]
                if {$input ne "NULL"} {
                    set root [clock_root [$input getNet]]
                    break
                }
            }
        }
    }
    dict set clock_roots $key $root
    return $root
}

proc in_switched_domain {inst} {
    set group [$inst getGroup]
    expr {$group ne "NULL" && [$group getName] eq "VDD_SW"}
}

# A synchronizer's first stage takes its data from a port or from a flop of the other
# clock. No chain may end there, or the scan output would carry its metastability.
# The data is traced back through buffers and inverters, since the flops have only QN.
proc first_stage {inst root} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} {
            return [expr {[clock_root [[$driver findITerm CLK] getNet]] ne $root}]
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# SCAN DOMAINS
# Every chain stays inside one clock and one power domain.
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq ""} {
        utl::error FLW 950 "scan flop [$inst getName] has no clock from a port"
    }
    set power [expr {[in_switched_domain $inst] ? "VDD_SW" : "VDD"}]
    dict lappend domains "$root $power" $inst
}
dict for {domain flops} $domains {
    utl::info FLW 951 "scan domain $domain: [llength $flops] flops"
}

# CHAIN COUNTS
# The pairs' chains pass through the top on their own scan ports. The top's flops take
# the ports that reach no pair: the ring_clk flops the last of them, as the constraints
# expect, and the other domains the rest, shared out by flop count.

# Port buffers may stand between a scan input and its pair, so the walk passes buffers.
proc reaches_pair {bterm} {
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master getName] eq "mvr_engine_pair"} {
                return 1
            }
            if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    return 0
}
set free_ports {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] && ![reaches_pair $bterm]} {
        lappend free_ports $index
    }
}
set free_ports [lsort -integer $free_ports]
set ring_domains [lsearch -all -inline -index 0 [dict keys $domains] ring_clk]
if {[llength $ring_domains] != 1} {
    utl::error FLW 952 "expected one ring_clk scan domain, found [llength $ring_domains]"
}
set other_domains [lsearch -all -inline -not -index 0 [dict keys $domains] ring_clk]
if {[lsearch -all -index 1 [dict keys $domains] VDD_SW] ne ""} {
    utl::error FLW 957 "the top has scan flops on VDD_SW"
}
set other_flops 0
foreach domain $other_domains {
    incr other_flops [llength [dict get $domains $domain]]
}
set free_chains [expr {[llength $free_ports] - 1}]
if {$free_chains < [llength $other_domains]} {
    utl::error FLW 953 "[llength $free_ports] free scan ports for [expr {[llength $other_domains] + 1}] domains"
}
set shares [dict create]
set given 0
foreach domain $other_domains {
    set share [expr {max(1, int(floor($free_chains * [llength [dict get $domains $domain]] / double($other_flops))))}]
    dict set shares $domain $share
    incr given $share
}
while {$given < $free_chains} {
    set largest ""
    set largest_load 0
    foreach domain $other_domains {
        set load [expr {[llength [dict get $domains $domain]] / double([dict get $shares $domain])}]
        if {$load > $largest_load} {
            set largest $domain
            set largest_load $load
        }
    }
    dict incr shares $largest
    incr given
}

# CHAIN ORDER
# A domain's flops are cut into vertical strips, one per chain, and each strip is run
# as a serpentine over bands of band_height.
proc location {inst} {
    lassign [$inst getLocation] x y
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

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

# Flops of the west strip, the syntax skids, run first in one pass up the strip, so that
# a chain crosses the die between the strip and the shared column only once.
proc strip_first {flops band_height} {
    global pair_x
    set west {}
    set rest {}
    foreach inst $flops {
        lassign [location $inst] x y
        if {$x < $pair_x} {
            lappend west [list $y $inst]
        } else {
            lappend rest $inst
        }
    }
    concat [lmap item [lsort -real -index 0 $west] { lindex $item 1 }] [serpentine $rest $band_height]
}

set chains {}
foreach domain $other_domains {
    set flops [dict get $domains $domain]
    set by_x [lmap item [lsort -real -index 0 [lmap inst $flops { list [lindex [location $inst] 0] $inst }]] { lindex $item 1 }]
    set parts [dict get $shares $domain]
    set size [expr {int(ceil([llength $by_x] / double($parts)))}]
    for {set part 0} {$part < $parts} {incr part} {
        set strip [lrange $by_x [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        lappend chains [list $domain [strip_first $strip $band_height]]
    }
}
set ring_domain [lindex $ring_domains 0]
lappend chains [list $ring_domain [strip_first [dict get $domains $ring_domain] $band_height]]

# STITCHING
# scan_in feeds the first SI, each QN the next SI and the last QN drives scan_out, so
# every chain inverts at each flop. Every chain ends in an AND with scan_en.
set scan_enable [[$block findBTerm scan_en] getNet]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]

proc find_port {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]]
    }
    if {$bterm eq "NULL"} {
        utl::error FLW 956 "port $name not found"
    }
    return $bterm
}

proc drive_port {block port_name net} {
    set bterm [find_port $block $port_name]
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

foreach chain $chains index $free_ports {
    lassign $chain domain flops
    lassign $domain root power
    set last [lindex $flops end]
    if {[first_stage $last $root]} {
        for {set position [expr {[llength $flops] - 2}]} {$position >= 0} {incr position -1} {
            if {![first_stage [lindex $flops $position] $root]} {
                break
            }
        }
        set flops [concat [lrange $flops 0 $position-1] [lrange $flops $position+1 end] [list [lindex $flops $position]]]
    }
    set input_port [find_port $block "scan_in\[$index\]"]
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
    # The scan output is gated with scan_en, so that in functional operation it is 0 and
    # not the state of a flop that no reset reaches (unknown in four-state simulation,
    # and toggling a port for nothing).
    set gate [odb::dbInst_create $block $gate_master "u_scan_out_gate_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    set previous [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm Y] connect $previous
    lassign [[lindex $flops end] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    drive_port $block "scan_out\[$index\]" $previous
    utl::info FLW 954 "chain $index: $domain, [llength $flops] flops"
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
utl::info FLW 955 "$tied clock gates take scan_en as test enable, $removed idle tie cells removed"
