source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The constraints of one mode with the port delays taken from the built tree.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$::env(SDC_MODE).sdc
