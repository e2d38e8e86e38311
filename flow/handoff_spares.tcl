read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]

proc csv_field {text} {
    if {[regexp {[",]} $text]} {
        return "\"[string map {\" \"\"} $text]\""
    }
    return $text
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# SPARE CELLS
# One line per spare: its place, supply, clock and the state of each signal pin. A pin
# is tied (from the island's tie cell), open (an output without a net), clock, drives
# (a tie's output, with its loads) or used (on a net that a change has made).
set lines {}
set counts [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    set supply [[$inst findITerm VDD] getNet]
    set domain [expr {$supply ne "NULL" && [$supply getName] eq "VDD_SW" ? "VDD_SW" : "VDD"}]
    set clock ""
    set tie ""
    set pins {}
    set idle 1
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$mterm getName]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend pins "$pin=open"
        } elseif {[$mterm getSigType] eq "CLOCK"} {
            set clock [$net getName]
            lappend pins "$pin=clock"
        } elseif {[$iterm isOutputSignal]} {
            set loads {}
            foreach load [$net getITerms] {
                if {$load ne $iterm} {
                    lappend loads [[$load getInst] getName]/[[$load getMTerm] getName]
                }
            }
            if {[string match TIE* $master]} {
                lappend pins "$pin=drives [join $loads { }]"
            } else {
                lappend pins "$pin=used"
                set idle 0
            }
        } else {
            set driver [driver_of $net]
            if {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
                set tie [$driver getName]
                lappend pins "$pin=tied"
            } else {
                lappend pins "$pin=used"
                set idle 0
            }
        }
    }
    lappend lines [join [lmap field [list $name $master [format %.3f [ord::dbu_to_microns $x]] \
        [format %.3f [ord::dbu_to_microns $y]] [$inst getOrient] $domain $clock $tie \
        [expr {$idle ? "idle" : "in use"}] [join $pins { }]] { csv_field $field }] ,]
    dict incr counts "$domain $master"
}
if {![llength $lines]} {
    utl::error FLW 1010 "the layout holds no spare cell"
}

set channel [open $::env(SPARE_CSV) w]
puts $channel "name,cell,x_um,y_um,orientation,domain,clock_net,tie,state,pins"
foreach line [lsort $lines] {
    puts $channel $line
}
close $channel
dict for {key count} $counts {
    puts "spares $key: $count"
}
puts "[llength $lines] spare cells written to $::env(SPARE_CSV)"
