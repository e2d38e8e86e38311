# AFTER DETAILED PLACEMENT
# Repair first, then the placed timing report that the floorplan stage is judged by.
source $::env(DESIGN_DIR)/place_repair.tcl
source $::env(DESIGN_DIR)/report_timing.tcl
