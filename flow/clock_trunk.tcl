# TRUNK CELLS
set ::trunk_master [$db findMaster $::env(CLOCK_TRUNK_BUFFER)]
if {$::trunk_master eq "NULL"} {
    utl::error FLW 970 "trunk buffer $::env(CLOCK_TRUNK_BUFFER) not found"
}
set ::trunk_cells {}

# A buffer at x y (um) whose input joins input_net. Returns its output net.
proc trunk_buffer {name x y input_net} {
    global block
    set inst [odb::dbInst_create $block $::trunk_master $name]
    place_cell $inst $x $y
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            $iterm connect $input_net
        } else {
            $iterm connect $output
        }
    }
    lappend ::trunk_cells $name
    return $output
}

# TAP REGIONS
# One tap for each engine slab and one for the shared column. A sink belongs to the
# region whose span contains its centre, and a sink in the gap or the clamp band to the
# nearest one.
set ::clock_regions {}
for {set engine 0} {$engine < $engine_count} {incr engine} {
    lassign [engine_slab $engine] slab_lx slab_ly slab_ux slab_uy
    lappend ::clock_regions [list engine$engine $slab_lx $slab_ux [expr {$engine >= $engine_count / 2}]]
}
lappend ::clock_regions [list column $column_x $core_ux 0]

proc region_of {iterm switched} {
    set x [ord::dbu_to_microns [lindex [inst_center [$iterm getInst]] 0]]
    set best ""
    set best_distance 1e9
    foreach region $::clock_regions {
        lassign $region name lx ux region_switched
        if {$region_switched != $switched} {
            continue
        }
        set distance [expr {$x < $lx ? $lx - $x : ($x > $ux ? $x - $ux : 0.0)}]
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    return $best
}

# Behind the switchable gate only the fence's own sinks go to a tap, which is a cell of
# the fence. Any always-on register on the switched clock stays on the gate's net.
proc group_sinks {net switched} {
    set fence_group [$::block findGroup VDD_SW]
    set sinks [dict create]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] eq $::switch_gate} {
            continue
        }
        if {$switched && [[$iterm getInst] getGroup] ne $fence_group} {
            continue
        }
        dict lappend sinks [region_of $iterm $switched] $iterm
    }
    return $sinks
}

set ::switch_gate $gate
set clock_net [$block findNet clk]
set switch_clock [[$gate findITerm GCLK] getNet]
set always_on_sinks [group_sinks $clock_net 0]
set switched_sinks [group_sinks $switch_clock 1]

# ROOT
# The root buffer stands just inside the core above the clock pin.
set pin_box [[lindex [$clock_net getBTerms] 0] getBBox]
set root_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set root_y [expr {$core_ly + $row_height}]
set root_net [trunk_buffer clock_trunk_root $root_x $root_y $clock_net]
set trunk_nets [list $root_net]

# ALWAYS-ON TAPS
# Each tap is reached through one repeater halfway along the L from the root, so every
# branch has the same depth as engine 1's, whose middle cell is the switchable gate.
dict for {region iterms} $always_on_sinks {
    if {$region eq ""} {
        continue
    }
    lassign [centroid $iterms] tap_x tap_y
    set middle_net [trunk_buffer clock_trunk_${region}_middle [expr {($root_x + $tap_x) / 2}] \
        [expr {($root_y + $tap_y) / 2}] $root_net]
    lappend trunk_nets $middle_net
    set tap_net [trunk_buffer clock_trunk_${region}_tap $tap_x $tap_y $middle_net]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $tap_net
    }
    utl::info FLW 971 [format "clock tap %s at %.1f %.1f um, %d sinks" $region $tap_x $tap_y [llength $iterms]]
}

# SWITCHED TAPS
# The switchable gate is the middle cell of the fence's branch. It stays in the always-on
# region at the fence's east edge, at the height of the fence's taps, and feeds one tap in
# each switched slab. A tap joins the fence's group and VDD_SW, or the tree builder moves
# it out of the exclusive fence.
[$gate findITerm CLK] disconnect
[$gate findITerm CLK] connect $root_net
set tap_heights {}
dict for {region iterms} $switched_sinks {
    lassign [centroid $iterms] tap_x tap_y
    lappend tap_heights $tap_y
    set tap_net [trunk_buffer clock_trunk_${region}_tap $tap_x $tap_y $switch_clock]
    set tap [$block findInst clock_trunk_${region}_tap]
    [$block findGroup VDD_SW] addInst $tap
    [$tap findITerm VDD] connect [$block findNet VDD_SW]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $tap_net
    }
    utl::info FLW 971 [format "clock tap %s at %.1f %.1f um, %d sinks" $region $tap_x $tap_y [llength $iterms]]
}
if {[llength $tap_heights] > 0} {
    set gate_y [expr {[tcl::mathop::+ {*}$tap_heights] / [llength $tap_heights]}]
    place_cell $gate $gate_x $gate_y
}
set outside [expr {[llength [$switch_clock getITerms]] - 1 - [dict size $switched_sinks]}]
utl::info FLW 973 "$outside always-on sinks stay on the switchable gate's net"
lappend trunk_nets $switch_clock

# KEEP THE TRUNK
# The tree builder rebuilds cells that were put in by hand unless they are kept. The tap
# nets stay free, so the builder grows its tree below each tap and balances the gated
# branches there.
foreach name $::trunk_cells {
    [$block findInst $name] setDoNotTouch 1
}
foreach net $trunk_nets {
    $net setDoNotTouch 1
}
utl::info FLW 972 "clock trunk of [llength $::trunk_cells] buffers"
