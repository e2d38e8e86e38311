export DESIGN_NAME = paisley_mvr
export DESIGN_NICKNAME = paisley_mvr
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)

# SYNTHESIS
# The netlist comes from the project's own synthesis step (see the top Makefile), with
# the engine pair as an instance of its hardened view.
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/flow/synth/paisley_mvr.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/paisley_mvr.sdc
export PROJECT_SDC = $(SDC_FILE)

# ENGINE PAIR VIEWS
# Written by the pair's own layout. The Makefile passes their paths.
PAIR_LEF ?= $(PROJECT_ROOT)/build/pair/views/final/mvr_engine_pair.lef
PAIR_LIB_SLOW ?= $(PROJECT_ROOT)/build/pair/views/final/mvr_engine_pair_slow.lib
PAIR_LIB_FAST ?= $(PROJECT_ROOT)/build/pair/views/final/mvr_engine_pair_fast.lib
PAIR_GDS ?= $(PROJECT_ROOT)/build/pair/views/final/mvr_engine_pair.gds
export PAIR_LEF PAIR_LIB_SLOW PAIR_LIB_FAST PAIR_GDS

# LIBRARIES
# LVT is the main flavour. RVT serves leakage recovery and SLVT late paths.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PAIR_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(PAIR_LIB_SLOW)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PAIR_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PAIR_LIB_FAST)
# The merge reads the pair's GDS with its standard cells left to the library (pair.mk).
export ADDITIONAL_GDS = $(patsubst %.gds,%_merge.gds,$(PAIR_GDS))

# The platform assigns its own list after this file, so ours is an override. DFFHQx4
# and DFFLQx4 have no scan twin. Scan flops and clock gates come only from our scripts.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

# FLOORPLAN
# The pair's outline comes from the pair's own outline file. The die follows from it
# (flow/floorplan_geometry.tcl places the same parts): across, the west strip, the domain
# gap, the pair on its placement grid, the domain gap and the shared column; up, two
# pairs with the clamp band and the domain gap between them. All sit inside a margin of
# two rows. The column takes what the die's area limit leaves.
PAIR_OUTLINE ?= $(PROJECT_ROOT)/flow/pair/outline.tcl
pair_setting = $(shell awk '$$1 == "set" && $$2 == "$(1)" {print $$3}' $(PAIR_OUTLINE))
PAIR_WIDTH := $(call pair_setting,pair_width)
PAIR_HEIGHT := $(call pair_setting,pair_height)
PAIR_CORE_MARGIN := $(call pair_setting,pair_core_margin)
CORE_MARGIN = 0.54
WEST_STRIP = 3.78
DOMAIN_GAP = 1.62
CLAMP_BAND = 2.70
COLUMN_WIDTH = 44.01
PAIR_GRID = 0.192
export PAIR_WIDTH PAIR_HEIGHT PAIR_CORE_MARGIN WEST_STRIP DOMAIN_GAP CLAMP_BAND COLUMN_WIDTH PAIR_GRID
core_sizes := $(shell awk -v m=$(CORE_MARGIN) -v s=$(WEST_STRIP) -v g=$(DOMAIN_GAP) -v b=$(CLAMP_BAND) \
	-v c=$(COLUMN_WIDTH) -v grid=$(PAIR_GRID) -v w=$(PAIR_WIDTH) -v h=$(PAIR_HEIGHT) 'BEGIN { \
	x = int((m + s + g) / grid); if (x * grid < m + s + g - 1e-6) x++; \
	printf "%.3f %.3f", x * grid - m + w + g + c, 2 * h + b + g }')
export CORE_AREA := $(CORE_MARGIN) $(CORE_MARGIN) $(shell echo "$(CORE_MARGIN) + $(word 1,$(core_sizes))" | bc) \
	$(shell echo "$(CORE_MARGIN) + $(word 2,$(core_sizes))" | bc)
export DIE_AREA := 0 0 $(shell echo "2 * $(CORE_MARGIN) + $(word 1,$(core_sizes))" | bc) \
	$(shell echo "2 * $(CORE_MARGIN) + $(word 2,$(core_sizes))" | bc)
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
# No halo: with one, the macro step puts soft blockages over every channel narrower than
# it likes, the whole west strip among them.
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/post_floorplan.tcl
export POST_MACRO_PLACE_TCL = $(DESIGN_DIR)/regions.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/post_pdn.tcl

# ROUTING LAYERS
# M7 is shared with the chip's buses and M8/M9 carry power.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.60
# The placer stops at 10% overflow by default, which left about 200 cells over the pairs,
# and legalizing moved them into the band between the pairs, whose horizontal tracks
# then ran over capacity. At 3% the cells stay in the column and the strips.
export GLOBAL_PLACEMENT_ARGS = -overflow 0.03
export PRE_IO_PLACEMENT_TCL = $(DESIGN_DIR)/pins.tcl
# Chains are stitched by location after the placement with the pins, not after the first
# one without them: a port register with no other load had landed in the west strip by
# then, and its chain held it there, 310 um from its AXI pin.
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/post_detail_place.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# CLOCK TREE
# Repair runs in the post-tree hook, after the port budgets are taken from the tree. The
# hook reads the constraints again under a name of its own, as the flow drops SDC_FILE.
export SKIP_CTS_REPAIR_TIMING = 1
# The tree builder took RVT buffers (3,900, half of them BUFx2 and BUFx3) when left to
# choose, for 371 to 418 ps of insertion at the slow corner. LVT is the flops' flavour.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
# The west strip hangs off a 400 um branch through the band between the pairs. At the
# builder's default skew limit (10% of the period) its port registers came 50 to 95 ps
# after the column's, past the 5% that the port budgets allow.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 -buf_list {$(CTS_BUF_LIST)}
export CONSTRAINTS_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(DESIGN_DIR)/pre_cts.tcl
# Lead of the record banks' clock over the shared column's registers at SS, in ps.
export CLOCK_SRAM_LEAD = 65
export POST_CTS_TCL = $(DESIGN_DIR)/post_cts.tcl

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/pre_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/post_detail_route.tcl

# FINAL
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/pre_final.tcl
export POST_FINAL_REPORT_TCL = $(DESIGN_DIR)/final_timing.tcl
export PWR_NETS_VOLTAGES = VDD 0.63 VDD_SW 0.63
export GND_NETS_VOLTAGES = VSS 0
