# AFTER DETAILED PLACEMENT
source $::env(PAIR_FLOW_DIR)/place_repair.tcl
source $::env(DESIGN_DIR)/report_timing.tcl
