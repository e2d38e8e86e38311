# TRUNK CELLS
set trunk_master [$db findMaster $::env(CLOCK_TRUNK_BUFFER)]
if {$trunk_master eq "NULL"} {
    utl::error FLW 1180 "trunk buffer $::env(CLOCK_TRUNK_BUFFER) not found"
}
set trunk_cells {}

# A buffer at x y (um) whose input joins input_net. Returns its output net.
proc trunk_buffer {name x y input_net} {
    upvar trunk_master trunk_master trunk_cells trunk_cells block block
    set inst [odb::dbInst_create $block $trunk_master $name]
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
    lappend trunk_cells $name
    return $output
}

# SINKS BY SLAB
# Every sink of the clock port, registers, clock gates and SRAMs alike, goes to the tap
# of the engine slab in which it stands.
set clock_net [[$block findBTerm clk] getNet]
set slab_sinks [dict create 0 {} 1 {}]
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set x [ord::dbu_to_microns [lindex [inst_center [$iterm getInst]] 0]]
    dict lappend slab_sinks [slab_of_x $x] $iterm
}

# ROOT
# The root buffer stands just inside the core beside the clock pin.
set pin_box [[$block findBTerm clk] getBBox]
set root_x [expr {$core_ux - 2.0}]
set root_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set root_net [trunk_buffer clock_trunk_root $root_x $root_y $clock_net]
set trunk_nets [list $root_net]

# TAPS
# Each tap is reached through one repeater halfway along the L from the root, so both
# branches have the same depth, engine 0's across the whole pair and engine 1's short.
dict for {engine iterms} $slab_sinks {
    if {![llength $iterms]} {
        continue
    }
    lassign [centroid $iterms] tap_x tap_y
    set middle_net [trunk_buffer clock_trunk_engine${engine}_middle [expr {($root_x + $tap_x) / 2}] \
        [expr {($root_y + $tap_y) / 2}] $root_net]
    lappend trunk_nets $middle_net
    set tap_net [trunk_buffer clock_trunk_engine${engine}_tap $tap_x $tap_y $middle_net]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $tap_net
    }
    utl::info FLW 1181 [format "clock tap of engine %d at %.1f %.1f um, %d sinks" $engine $tap_x $tap_y [llength $iterms]]
}

# KEEP THE TRUNK
# The tree builder rebuilds cells that were put in by hand unless they are kept. The tap
# nets stay free, so the builder grows its tree below each tap.
foreach name $trunk_cells {
    [$block findInst $name] setDoNotTouch 1
}
foreach net $trunk_nets {
    $net setDoNotTouch 1
}
utl::info FLW 1182 "clock trunk of [llength $trunk_cells] buffers"
