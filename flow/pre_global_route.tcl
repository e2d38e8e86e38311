source $::env(DESIGN_DIR)/domain_legalize.tcl

# LAYER ADJUSTMENT
# M2 to M4 carry the cells' and the SRAMs' pin access, so they keep the platform's
# quarter in reserve. M5 to M7 hold no pins, and over the SRAM walls M6 is the only
# horizontal layer: with the quarter kept there too, the router reported 2,535 tracks
# over capacity, every one on an edge with free tracks. Those layers keep a tenth.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10
