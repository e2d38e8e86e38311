export DESIGN_NAME = mvr_engine_pair
export DESIGN_NICKNAME = mvr_engine_pair
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
PAIR_FLOW_DIR := $(PROJECT_ROOT)/flow/pair
export PAIR_FLOW_DIR

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/pair/synth/mvr_engine_pair.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/mvr_engine_pair.sdc
export PROJECT_SDC = $(SDC_FILE)

# LIBRARIES
export ASAP7_USE_VT = LVT RVT SLVT
# The SLVT limit of 25% holds over both levels, and the pair's repairs after the global
# route ask for 32%. The pair keeps 24.5% and the top its 23%, so the design stays
# under 24.5%.
export VT_SHARE_TARGET = 24.5
export CORNER = WC
export CORNERS = slow fast
SRAM_NAMES = fakeram_256x128 fakeram_256x64
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)
# The typical corner serves only the pair's views, for the top's clock slew and power.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS)

# The platform assigns its own list after this file, so ours is an override. DFFHQx4
# and DFFLQx4 have no scan twin. Scan flops and clock gates come only from our scripts.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

# FLOORPLAN
# Die and core come from the outline file, which the top reads as well.
OUTLINE_FILE = $(PAIR_FLOW_DIR)/outline.tcl
outline_box = $(shell awk '$$2 == "pair_width" {w = $$3} $$2 == "pair_height" {h = $$3} $$2 == "pair_core_margin" {m = $$3} \
	END {if ("$(1)" == "die") printf "0 0 %.3f %.3f", w, h; else printf "%.3f %.3f %.3f %.3f", m, m, w - m, h - m}' $(OUTLINE_FILE))
export DIE_AREA := $(call outline_box,die)
export CORE_AREA := $(call outline_box,core)
export MACRO_PLACEMENT_TCL = $(PAIR_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export POST_FLOORPLAN_TCL = $(PAIR_FLOW_DIR)/post_floorplan.tcl
export PDN_TCL = $(PAIR_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(PAIR_FLOW_DIR)/post_pdn.tcl

# ROUTING LAYERS
# A third of M7 is the chip's, M8 carries the pair's supply pins and M9 is the top's.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.60
export PRE_IO_PLACEMENT_TCL = $(PAIR_FLOW_DIR)/pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(PAIR_FLOW_DIR)/port_registers.tcl
# The chains are stitched after the placement with the pins (scan_stitch.tcl, sourced
# there), since each starts at the flop nearest to its scan input.
export POST_GLOBAL_PLACE_TCL = $(PAIR_FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PAIR_FLOW_DIR)/post_detail_place.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# CLOCK TREE
# Repair runs in the post-tree hook, after the port budgets are taken from the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
# The first tree left 81 to 116 ps of skew, and a resolver path in engine 1 lost 54 ps
# of it between two registers of one module. The bound keeps the gated branches level
# with the rest. CTS_ARGS replaces the flow's own arguments, so they are repeated.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -max_skew 40
export CONSTRAINTS_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(PAIR_FLOW_DIR)/pre_cts.tcl
export CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
# Lead of the SRAMs' clock over the mean register arrival at SS, in ps, as at the top.
export CLOCK_SRAM_LEAD = 65
export POST_CTS_TCL = $(PAIR_FLOW_DIR)/post_cts.tcl

# ROUTING
# The global route over the SRAM walls ends with 950 to 4,900 tracks of overflow, and
# with the same settings it stopped in two runs of seven. It goes on to detailed routing,
# which judges the route by its markers, until the walls have room (pair layout record).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export PRE_GLOBAL_ROUTE_TCL = $(PAIR_FLOW_DIR)/pre_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(PAIR_FLOW_DIR)/post_detail_route.tcl

# FINAL
export PRE_FINAL_REPORT_TCL = $(PAIR_FLOW_DIR)/pre_final.tcl
export POST_FINAL_REPORT_TCL = $(PAIR_FLOW_DIR)/final_timing.tcl
export PWR_NETS_VOLTAGES = VDD 0.63
export GND_NETS_VOLTAGES = VSS 0
