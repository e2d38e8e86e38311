source $::env(DESIGN_DIR)/outline_release_1_3.tcl

set block [ord::get_db_block]

# PORTS AGAINST THE OUTLINE
# The port list of the netlist and the outline's pins must be the same set, or a port
# would be left to the pin placer and land wherever it likes.
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend ports [$bterm getName]
    }
}
set outline_names [lmap pin $outline_pins { lindex $pin 0 }]
set missing {}
foreach name $ports {
    if {$name ni $outline_names} {
        lappend missing $name
    }
}
set extra {}
foreach name $outline_names {
    if {$name ni $ports} {
        lappend extra $name
    }
}
if {[llength $missing] || [llength $extra]} {
    utl::error FLW 933 "release $outline_release's outline lacks [llength $missing] ports ([join [lrange $missing 0 4] {, }])\
        and names [llength $extra] pins that are not ports ([join [lrange $extra 0 4] {, }])"
}

# RELEASE PIN PLACES
# The outline gives each shape about the pin's location, and place_pin takes the centre
# of the shape in microns.
foreach pin $outline_pins {
    lassign $pin name direction layer lx ly ux uy x y orientation
    if {$orientation ne "N"} {
        utl::error FLW 934 "pin $name is placed $orientation in the outline, only N is supported"
    }
    set centre [list [expr {($x + ($lx + $ux) / 2.0) / $outline_dbu}] [expr {($y + ($ly + $uy) / 2.0) / $outline_dbu}]]
    set size [list [expr {($ux - $lx) / double($outline_dbu)}] [expr {($uy - $ly) / double($outline_dbu)}]]
    place_pin -pin_name $name -layer $layer -location $centre -pin_size $size
}
utl::info FLW 935 "placed [llength $outline_pins] pins at release $outline_release's places"
