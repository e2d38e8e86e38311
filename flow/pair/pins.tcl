source $::env(PAIR_FLOW_DIR)/geometry.tcl

set die [$block getDieArea]
set die_ux [ord::dbu_to_microns [$die xMax]]
set die_uy [ord::dbu_to_microns [$die yMax]]

# PORT GROUPS
# Bits of a bus keep their index order. A port name matches a pattern of the group and
# every port must fall in exactly one group.
global ports placed_ports pin_sizes
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend ports [$bterm getName]
    }
}

proc port_key {name} {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        return [list $base $index]
    }
    list $name -1
}

proc group_ports {patterns} {
    global ports placed_ports
    set group {}
    foreach pattern $patterns {
        set matched {}
        foreach name $ports {
            lassign [port_key $name] base index
            if {$base eq $pattern} {
                lappend matched [list $index $name]
            }
        }
        if {![llength $matched]} {
            utl::error FLW 1140 "no port $pattern"
        }
        foreach item [lsort -integer -index 0 $matched] {
            set name [lindex $item 1]
            if {[dict exists $placed_ports $name]} {
                utl::error FLW 1141 "port $name falls in two groups"
            }
            dict set placed_ports $name 1
            lappend group $name
        }
    }
    return $group
}
set placed_ports [dict create]

set pin_sizes {M4 {0.084 0.024} M5 {0.024 0.084}}
proc put_pin {name layer x y} {
    global pin_sizes
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [dict get $pin_sizes $layer] \
        -force_to_die_boundary
}

proc on_track {value offset pitch} {
    expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

# Whether x falls on an M5 strap pair of the grid, with a track to spare.
proc under_m5_strap {x} {
    global core_lx m5_offset m7_period
    set phase [expr {fmod($x - $core_lx - $m5_offset + $m7_period, $m7_period)}]
    expr {$phase > $m7_period - 0.06 || $phase < 0.312 + 0.06}
}

# SYNTAX (west)
# Both engines' syntax pins on M4 at every eighth track, centred on the edge. The
# top's skids stand in its west strip beside them.
set syntax [group_ports {syn_valid syn_ready syn_data}]
set pitch 0.384
set y [expr {$die_uy / 2 - $pitch * ([llength $syntax] - 1) / 2}]
foreach name $syntax {
    put_pin $name M4 0 [on_track $y 0.012 0.048]
    set y [expr {$y + $pitch}]
}

# HAND-OVER (north, at the engine boundary)
# Out bit k stands beside in bit k on neighbouring M5 tracks, two tracks apart, so that in
# the copy mirrored about the x axis each out pin faces the in pin of the other copy. A
# pair of pins never straddles an M5 strap column.
set handover_out [group_ports {handover_out_valid handover_out_ready handover_out_addr handover_out_mv handover_out_ref handover_out_mark}]
set handover_in [group_ports {handover_in_valid handover_in_ready handover_in_addr handover_in_mv handover_in_ref handover_in_mark}]
if {[llength $handover_out] != [llength $handover_in]} {
    utl::error FLW 1142 "hand-over out has [llength $handover_out] pins and in [llength $handover_in]"
}
set pitch 0.096
set columns {}
set x [on_track [expr {$core_mx - 0.6 * $pitch * [llength $handover_out]}] 0.012 0.048]
while {[llength $columns] < [llength $handover_out]} {
    if {![under_m5_strap $x] && ![under_m5_strap [expr {$x + $pitch}]]} {
        lappend columns $x
        set x [expr {$x + 2 * $pitch}]
    } else {
        set x [expr {$x + 0.048}]
    }
}
set shift [on_track [expr {$core_mx - ([lindex $columns 0] + [lindex $columns end] + $pitch) / 2}] 0 5.376]
foreach out_name $handover_out in_name $handover_in x $columns {
    put_pin $out_name M5 [expr {$x + $shift}] $die_uy
    put_pin $in_name M5 [expr {$x + $shift + $pitch}] $die_uy
}
utl::info FLW 1143 [format "hand-over pins on M5 from x %.3f to %.3f um" [expr {[lindex $columns 0] + $shift}] \
    [expr {[lindex $columns end] + $shift + $pitch}]]

# CLOCK, RESET AND TEST (east, south end)
set test [group_ports {clk rst scan_en pair_id scan_in scan_out}]
set pitch 0.192
set y [expr {$core_ly + 1.0}]
foreach name $test {
    put_pin $name M4 $die_ux [on_track $y 0.012 0.048]
    set y [expr {$y + $pitch}]
}
set east_start [expr {$y + 1.0}]

# RECORDS, FETCH, REGISTER ACCESS AND STATUS (east)
# Spread over the rest of the edge on M4 alone. M4 and M6 tracks start at different
# offsets, so in the copy mirrored about the x axis no origin would keep pins of both
# layers on the top's tracks.
set east [group_ports {reg_valid reg_write reg_addr reg_wdata reg_done reg_rdata idle handover_busy route_loop pair_alone link_restart link_open link_open_in
    col_req_valid col_req_ready col_req_addr col_req_len col_rsp_valid col_rsp_ready col_rsp_data col_rsp_last
    rec_valid rec_ready rec_data}]
set east_end [expr {$core_uy - 1.0}]
set pitch [expr {($east_end - $east_start) / [llength $east]}]
set y $east_start
set last -1
foreach name $east {
    set track [on_track $y 0.012 0.048]
    if {$track <= $last} {
        set track [expr {$last + 0.048}]
    }
    put_pin $name M4 $die_ux $track
    set last $track
    set y [expr {$y + $pitch}]
}

set unplaced [lmap name $ports { expr {[dict exists $placed_ports $name] ? [continue] : $name} }]
if {[llength $unplaced]} {
    utl::error FLW 1144 "ports in no group: [lrange $unplaced 0 9]"
}
utl::info FLW 1145 "placed [dict size $placed_ports] pins: [llength $syntax] west, [expr {2 * [llength $handover_out]}] north,\
    [expr {[llength $test] + [llength $east]}] east"
