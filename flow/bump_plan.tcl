set project [file normalize [file dirname [info script]]/..]
read_db $::env(LAYOUT_ODB)
set ::env(DESIGN_DIR) $project/flow
source $project/flow/floorplan_geometry.tcl

# BUMP SITES
# The array is centred on the core in x, and its rows stand half a pitch either side of
# the centre line, which falls in the band between the pairs. Power and ground alternate
# as on a chessboard. A power site over the fence carries VDD_SW, and no pad may reach
# over the domain gap.
set pad_size 16.0                 ;# bump pad, the strap area that it feeds
set feed_spacing 6.0              ;# between feed points along a strap
lassign [fence_box] fence_lx fence_ly fence_ux fence_uy
set core_cx [expr {($core_lx + $core_ux) / 2}]
set columns [expr {int(floor(($core_ux - $core_lx) / $bump_pitch))}]
set half_rows [expr {int(floor(($core_cy - $core_ly - $bump_pitch / 2) / $bump_pitch)) + 1}]

set sites {}
set failures 0
for {set row [expr {-$half_rows}]} {$row < $half_rows} {incr row} {
    set y [expr {$core_cy + ($row + 0.5) * $bump_pitch}]
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$core_cx + ($column - ($columns - 1) / 2.0) * $bump_pitch}]
        foreach gap [gap_boxes] {
            lassign $gap gap_lx gap_ly gap_ux gap_uy
            if {$x + $pad_size / 2 > $gap_lx && $x - $pad_size / 2 < $gap_ux
                    && $y + $pad_size / 2 > $gap_ly && $y - $pad_size / 2 < $gap_uy} {
                puts "# FAIL the bump at $x $y reaches over the domain gap"
                incr failures
            }
        }
        if {($row + $column) % 2} {
            set net VSS
        } elseif {$x > $fence_lx && $x < $fence_ux && $y > $fence_ly && $y < $fence_uy} {
            set net VDD_SW
        } else {
            set net VDD
        }
        lappend sites [list $net $x $y]
    }
}

# FEED POINTS
# Each site feeds the M9 straps of its net under its pad, at several points a strap.
set m9 [[ord::get_db_tech] findLayer M9]
set points [dict create VDD {} VDD_SW {} VSS {}]
foreach site $sites {
    lassign $site net x y
    set pad_lx [ord::microns_to_dbu [expr {$x - $pad_size / 2}]]
    set pad_ux [ord::microns_to_dbu [expr {$x + $pad_size / 2}]]
    set pad_ly [ord::microns_to_dbu [expr {$y - $pad_size / 2}]]
    set pad_uy [ord::microns_to_dbu [expr {$y + $pad_size / 2}]]
    set found 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getTechLayer] ne $m9} {
                continue
            }
            if {[$sbox xMax] <= $pad_lx || [$sbox xMin] >= $pad_ux || [$sbox yMax] <= $pad_ly || [$sbox yMin] >= $pad_uy} {
                continue
            }
            set strap_x [ord::dbu_to_microns [expr {([$sbox xMin] + [$sbox xMax]) / 2}]]
            set low [ord::dbu_to_microns [expr {max([$sbox yMin], $pad_ly)}]]
            set high [ord::dbu_to_microns [expr {min([$sbox yMax], $pad_uy)}]]
            for {set offset [expr {-$feed_spacing}]} {$offset <= $feed_spacing} {set offset [expr {$offset + $feed_spacing}]} {
                set feed_y [expr {$y + $offset}]
                if {$feed_y >= $low && $feed_y <= $high} {
                    dict lappend points $net [format {["M9", %.3f, %.3f]} $strap_x $feed_y]
                    incr found
                }
            }
        }
    }
    puts [format "# site %-6s x %7.2f y %7.2f: %d feed points" $net $x $y $found]
    if {!$found} {
        puts "# FAIL no $net strap under the bump at $x $y"
        incr failures
    }
}

# SOURCES
dict for {net feeds} $points {
    if {![llength $feeds]} {
        puts "# FAIL no bump feeds $net"
        incr failures
        continue
    }
    puts "sources.$net = \[[join $feeds {, }]\]"
}
if {$failures} {
    exit 1
}
