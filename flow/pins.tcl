source $::env(DESIGN_DIR)/floorplan_geometry.tcl
global die_lx die_ux die_ly pin_depth placed

set die [$block getDieArea]
set die_lx [ord::dbu_to_microns [$die xMin]]
set die_ux [ord::dbu_to_microns [$die xMax]]
set die_ly [ord::dbu_to_microns [$die yMin]]
set pin_depth 0.3
set placed 0

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    lsort -dictionary $names
}

# Pins stand on their layer's tracks, which start 12 nm from the die's corner on M4
# (along y) and M5 (along x), every 48 nm.
proc on_track {value} {
    expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}
}

proc pin_at {name layer x y size} {
    global placed
    if {$layer eq "M4"} {
        set y [on_track $y]
    } else {
        set x [on_track $x]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
    incr placed
}

# Ports spread evenly along an edge from one coordinate to another, in the order given.
proc spread {names side from to} {
    global die_lx die_ux die_ly pin_depth
    set count [llength $names]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
    set index 0
    foreach name $names {
        set position [expr {$from + $index * $step}]
        switch $side {
            west { pin_at $name M4 [expr {$die_lx + $pin_depth / 2}] $position [list $pin_depth 0.024] }
            east { pin_at $name M4 [expr {$die_ux - $pin_depth / 2}] $position [list $pin_depth 0.024] }
            south { pin_at $name M5 $position [expr {$die_ly + $pin_depth / 2}] [list 0.024 $pin_depth] }
        }
        incr index
    }
}

# SYNTAX (west)
# Each port of engine k stands at the height of the pin of the pair that its skid feeds:
# the same bit of engine k mod 2, on the low pair for engines 0 and 1 and on the high pair
# for engines 2 and 3.
proc pair_pin_y {pair name} {
    set iterm [[[ord::get_db_block] findInst $pair] findITerm $name]
    if {$iterm eq "NULL"} {
        utl::error FLW 930 "$pair has no pin $name"
    }
    lassign [$iterm getAvgXY] found x y
    ord::dbu_to_microns $y
}

foreach name [ports_matching {syn_valid* syn_ready* syn_data*}] {
    regexp {^(\w+)\[(\d+)\]$} $name -> port bit
    set width [expr {$port eq "syn_data" ? 64 : 1}]
    set engine [expr {$bit / $width}]
    set pair [expr {$engine < 2 ? "u_pair_low" : "u_pair_high"}]
    set pair_bit [expr {$bit % (2 * $width)}]
    pin_at $name M4 [expr {$die_lx + $pin_depth / 2}] [pair_pin_y $pair "$port\[$pair_bit\]"] [list $pin_depth 0.024]
}

# RECORDS AND AXI (east)
# The record banks hold the middle of the east edge, so the record port takes the part
# below them and the AXI read port the part above.
set lower_bank [[$block findInst u_packer.u_bank_lower.u_macro] getBBox]
set upper_bank [[$block findInst u_packer.u_bank_upper.u_macro] getBBox]
set banks_ly [ord::dbu_to_microns [$lower_bank yMin]]
set banks_uy [ord::dbu_to_microns [$upper_bank yMax]]
spread [ports_matching {rec_*}] east [expr {$core_ly + 4.0}] [expr {$banks_ly - 4.0}]
spread [ports_matching {axi_ar* axi_r*}] east [expr {$banks_uy + 4.0}] [expr {$core_uy - 4.0}]

# SOUTH EDGE
# Under the shared column, from west to east: the clock and reset next to the low pair's
# clock pin, power control, scan, and the ring with its clock and reset.
set south_ports [concat [ports_matching {clk rst_n pwr_sw_off_req pwr_sw_off_ack scan_en}] \
    [ports_matching {scan_in* scan_out*}] [ports_matching {ring_clk ring_rst_n ring_in_* ring_out_*}]]
spread $south_ports south [expr {$column_x + 1.0}] [expr {$core_ux - 1.0}]

set total [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] { $bterm getSigType }] {POWER|GROUND}]]
utl::info FLW 935 "placed $placed of $total pins"
if {$placed != $total} {
    utl::error FLW 936 "[expr {$total - $placed}] ports have no place"
}
