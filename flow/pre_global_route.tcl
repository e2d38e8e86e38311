source $::env(DESIGN_DIR)/domain_legalize.tcl
