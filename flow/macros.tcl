source $::env(DESIGN_DIR)/floorplan_geometry.tcl

proc find_macro {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        utl::error FLW 910 "macro $name not found"
    }
    return $inst
}

# Horizontal pins lie on M4 and M6, on tracks that start 12 and 16 nm above a multiple of
# their pitch (48 and 64 nm), as they do in each macro's own frame. A macro mirrored about
# the x axis turns its pins about its middle, so its height shifts them too. No mirrored
# place puts both layers on track, because the two offsets differ, so a macro that is
# mirrored must keep its horizontal pins on one of them. A macro's y is searched in 2 nm
# steps from its aim, upward or downward, for the place whose pins lie on the tracks of
# the layers that its pins use.
proc pin_tracks {master} {
    set tracks {}
    foreach {layer pitch offset} {M4 0.048 0.012 M6 0.064 0.016} {
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ne "SIGNAL"} {
                continue
            }
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[[$box getTechLayer] getName] eq $layer} {
                        dict set tracks $pitch $offset
                    }
                }
            }
        }
    }
    return $tracks
}

proc track_error {y height orientation tracks} {
    set worst 0.0
    dict for {pitch offset} $tracks {
        set shift [expr {$orientation eq "MX" ? $height - 2 * $offset : 0.0}]
        set error [expr {fmod($y + $shift + 1000 * $pitch, $pitch)}]
        set error [expr {min($error, $pitch - $error)}]
        set worst [expr {max($worst, $error)}]
    }
    return $worst
}

proc on_tracks {inst y orientation direction} {
    set master [$inst getMaster]
    set height [ord::dbu_to_microns [$master getHeight]]
    set tracks [pin_tracks $master]
    set best $y
    set best_error 1.0
    for {set step 0} {$step < 200} {incr step} {
        set candidate [expr {round(($y + $direction * 0.002 * $step) * 1000) / 1000.0}]
        set error [track_error $candidate $height $orientation $tracks]
        if {$error < $best_error - 1e-9} {
            set best $candidate
            set best_error $error
        }
    }
    if {$best_error > 0.001} {
        utl::error FLW 912 [format "%s: no %s place puts its pins on %s on their tracks" [$inst getName] $orientation \
            [lmap {pitch offset} $tracks { expr {$pitch == 0.048 ? "M4" : "M6"} }]]
    }
    return $best
}

proc place_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# ENGINE PAIRS
# The low pair stands upright on the south edge, its hand-over pins on its north edge.
# The high pair is mirrored about the x axis, so its hand-over pins face south across the
# clamp band and each out pin stands over the low pair's in pin of the same bit. Mirroring
# keeps x, so both origins lie on the reserved M7 pattern.
set low [find_macro u_pair_low]
set high [find_macro u_pair_high]
lassign [pair_box low] low_lx low_ly
place_at $low $low_lx [on_tracks $low $low_ly R0 1] R0
lassign [pair_box high] high_lx high_ly
place_at $high $high_lx [on_tracks $high $high_ly MX -1] MX
foreach inst [list $low $high] {
    set box [$inst getBBox]
    utl::info FLW 911 [format "%s at %.3f %.3f to %.3f %.3f um, %s" [$inst getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] [$inst getOrient]]
}

# RECORD BUFFER BANKS
# The two banks stand against the east edge of the core in the middle of the shared
# column, one above the other with a row between them, pins facing west toward the
# packer's logic.
set bank_y [snap_y $core_cy]
foreach bank {upper lower} {
    set inst [find_macro u_packer.u_bank_$bank.u_macro]
    set master [$inst getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    if {$bank eq "lower"} {
        set bank_y [expr {$bank_y - $row_height - ceil($height / $row_height) * $row_height}]
    }
    place_at $inst [snap_x [expr {$core_ux - $width}]] [on_tracks $inst $bank_y R0 -1] R0
}
