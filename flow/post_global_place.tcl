source $::env(DESIGN_DIR)/west_clamps.tcl
source $::env(DESIGN_DIR)/scan_stitch.tcl
