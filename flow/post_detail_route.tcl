source $::env(DESIGN_DIR)/route_markers.tcl

# SECOND ROUTER CALL
# The router stops once its count of violations no longer falls, which left a few dozen
# markers on M6 at the collocated windows' pins. A second call goes on from those wires
# and closed them, so it runs whenever the first call leaves a marker.
set report $::env(REPORTS_DIR)/5_route_drc.rpt
lassign [marked_nets $report] markers nets
if {$markers > 0} {
    utl::info FLW 985 "$markers router violations left, routing again"
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
}

# MARKED NETS
reroute_marked_nets $report
