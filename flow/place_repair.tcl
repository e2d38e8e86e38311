# PLACED REPAIR
# Setup repair on the placed netlist with ideal clocks, so that the clock tree starts from
# a placement whose long paths are already buffered and sized. The tree's own repair then
# only answers the clock's skew and the port budgets taken from it.
source $::env(DESIGN_DIR)/floorplan_geometry.tcl

# CLAMPS KEPT
# A clamp is the isolation cell that the UPF names. Timing repair rebuilds cones of logic,
# and it folded the AND2 of two one-bit clamps into the gates behind them: the function
# stayed, but those outputs of VDD_SW lost their isolation. From here on, every clamp cell
# is kept as it is, the scan-out clamps that the stitching added among them, and so is
# the scan_en gate at each chain's end; repairs may buffer their nets but not resize,
# merge or remove them.
# Marked before global placement, the cells cost the placer's timing mode its estimate
# (a worst slack of -0.9 ns against -0.25 ns, on the same floorplan), so the mark is set
# here, ahead of the first timing repair.
set kept 0
foreach inst [$block getInsts] {
    if {[regexp {(^|\.)u_clamp_|^u_scan_out_gate_} [plain_name $inst]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
utl::info FLW 922 "$kept clamp cells kept as synthesized"

# The detailed placement step sets no dont-use list of its own, and without one the
# repair drove the 112 um scan-in wire of a fence chain from an INVxp33 (399 ps, -180 ps
# of placed slack).
set_dont_use $::env(DONT_USE_CELLS)

# The repair weighs area against slack. At this utilization the default stops about
# 45 ps short on the engines' resolver paths, saying that 1% of the period is worth 2%
# of area; the weight set here lets it go on to the target of the placed netlist.
estimate_parasitics -placement
set_opt_config -area_per_period 20
repair_timing -setup -repair_tns 100 -setup_margin 0
set vt_share_margin 0.0
source $::env(DESIGN_DIR)/vt_share.tcl
detailed_placement
check_placement -verbose
