# LAYER ADJUSTMENT
# M2 to M4 carry the cells' and the SRAMs' pin access and keep the platform's quarter in
# reserve. M5 to M7 hold no pins, and over the SRAMs M6 is the only horizontal layer, so
# they keep a tenth, as at the top. With a sixth on M4 the global route passed but the
# detailed router needed 24 minutes and the repairs pushed SLVT to 28%.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10

# REPAIR SETTINGS
# As after placement and the tree, repair closes every end within reach.
set_opt_config -area_per_period 20 -close_reachable 1

# SLVT SHARE AFTER THE GLOBAL ROUTE'S REPAIR
# The flow repairs timing on the global route with no hook after it, so the repair is
# wrapped, and the share step closes it as it closes every other round.
if {[info commands ::repair_timing_helper_unchecked] eq ""} {
    rename ::repair_timing_helper ::repair_timing_helper_unchecked
    proc ::repair_timing_helper {args} {
        ::repair_timing_helper_unchecked {*}$args
        set vt_share_margin 0.0
        source $::env(DESIGN_DIR)/vt_share.tcl
    }
}
source $::env(DESIGN_DIR)/route_markers.tcl
