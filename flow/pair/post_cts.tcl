source $::env(PAIR_FLOW_DIR)/geometry.tcl
source $::env(DESIGN_DIR)/scan_reorder.tcl

# PORT BUDGETS ON THE TREE
# The constraints set the port delays at the mean clock arrival, which exists only now
# that the tree is built. The pre-tree delays are removed first, or a port would keep both.
foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
}
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
source $::env(PAIR_FLOW_DIR)/sram_lead.tcl
estimate_parasitics -placement
source $::env(DESIGN_DIR)/port_skew.tcl

# REPAIR
set_opt_config -area_per_period 20 -close_reachable 1
repair_timing_helper
set vt_share_margin 0.0
source $::env(DESIGN_DIR)/vt_share.tcl
detailed_placement
check_placement -verbose
