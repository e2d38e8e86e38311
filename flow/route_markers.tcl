# Count of markers in a router report and the nets that they name.
proc marked_nets {report} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    set nets [dict create]
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        dict set nets $name 1
    }
    list [regexp -all {violation type} $text] [dict keys $nets]
}

# Nets named by markers lose their wires and are routed again from their guides, since
# the router would otherwise keep repairing the same crowded wires. Each round names
# other nets, so up to three rounds are run.
proc reroute_marked_nets {report} {
    for {set round 0} {$round < 3} {incr round} {
        lassign [marked_nets $report] markers nets
        if {$markers == 0} {
            break
        }
        reroute_nets $report $markers $nets
    }
    lindex [marked_nets $report] 0
}

proc reroute_nets {report markers nets} {
    set block [ord::get_db_block]
    set cleared 0
    foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    utl::info FLW 986 "$markers router violations left, $cleared nets routed again"
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
    lassign [marked_nets $report] markers nets
    utl::info FLW 987 "$markers router violations after routing the marked nets again"
}
