# LAYER ADJUSTMENT
# M2 to M4 carry the cells' and the SRAMs' pin access, so they keep the platform's
# quarter in reserve. M5 to M7 hold no pins, and over the SRAM walls M6 is the only
# horizontal layer: with the quarter kept there too, the router reported 2,535 tracks
# over capacity, every one on an edge with free tracks. Those layers keep a tenth.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10

# SLVT SHARE AFTER THE GLOBAL ROUTE'S REPAIR
# The flow repairs timing on the global route with no hook after it, so the repair is
# wrapped too, and the share step closes it as it closes every other round.
if {[info commands ::repair_timing_helper_unchecked] eq ""} {
    rename ::repair_timing_helper ::repair_timing_helper_unchecked
    proc ::repair_timing_helper {args} {
        ::repair_timing_helper_unchecked {*}$args
        set vt_share_margin 0.0
        source $::env(DESIGN_DIR)/vt_share.tcl
    }
}
