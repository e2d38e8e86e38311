# PLACED REPAIR
# Setup repair on the placed netlist with ideal clocks, so that the clock tree starts from
# a placement whose long paths are already buffered and sized.
set block [ord::get_db_block]

# The scan_en gate at each chain's end is kept as it is, so that repair never folds it
# into the logic behind it.
foreach inst [$block getInsts] {
    if {[string match u_scan_out_gate_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# The detailed placement step sets no dont-use list of its own.
set_dont_use $::env(DONT_USE_CELLS)

# The weight lets repair go on to the target where the default stops to save area, as
# at the top. A few port paths across the pair (the idle and hand-over busy flags) miss
# by more than the rest, and repair that goes by the worst end alone gave up on the
# hundreds of register paths within reach, so it closes those too.
estimate_parasitics -placement
set_opt_config -area_per_period 20 -close_reachable 1
repair_timing -setup -repair_tns 100 -setup_margin 0
set vt_share_margin 0.0
source $::env(DESIGN_DIR)/vt_share.tcl
detailed_placement
check_placement -verbose
