source $::env(DESIGN_DIR)/route_markers.tcl

# SECOND ROUTER CALL
# The router stops once its count of violations no longer falls. A second call goes on
# from those wires whenever the first leaves a marker.
set report $::env(REPORTS_DIR)/5_route_drc.rpt
lassign [marked_nets $report] markers nets
if {$markers > 0} {
    utl::info FLW 1200 "$markers router violations left, routing again"
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
}

# MARKED NETS
reroute_marked_nets $report
