# The change file's edits on the base, written as DEF for the routing session together
# with the list of nets that it must route. The base's flow constraints are kept, since
# their port budgets came from its tree, and take the change's one exception: rail_off's
# paths through the clamp enables, as the constraints declare them outside scan.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
source $::env(DESIGN_DIR)/eco_isolation.tcl
write_def $::env(ECO_PATCHED_DEF)

set fh [open $::env(ECO_NETS) w]
puts $fh [join $::eco_nets \n]
close $fh

set fh [open $::env(RESULTS_DIR)/change_registers.txt w]
dict for {register spare} $::eco_registers {
    puts $fh "$register $spare"
}
close $fh

# FLOW CONSTRAINTS
set clamp_cells [get_cells -hierarchical -filter "ref_name =~ AND2x*" *u_clamp_*]
set_false_path -from [get_cells [dict get $::eco_registers u_power.rail_off]] \
    -through [get_pins -of_objects $clamp_cells -filter "name == B"]
write_sdc $::env(RESULTS_DIR)/5_route.sdc
