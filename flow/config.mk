export DESIGN_NAME = paisley_mvr
export DESIGN_NICKNAME = paisley_mvr
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)

# SYNTHESIS
# The netlist comes from the project's own synthesis step (see the top Makefile).
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/flow/synth/paisley_mvr.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/paisley_mvr.sdc
export PROJECT_SDC = $(SDC_FILE)

# LIBRARIES
# LVT is the main flavour. RVT serves leakage recovery and SLVT late paths.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
SRAM_NAMES = fakeram_256x128 fakeram_256x64 fakeram7_64x256
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# The platform assigns its own list after this file, so ours is an override. DFFHQx4
# and DFFLQx4 have no scan twin. Scan flops and clock gates come only from our scripts.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

# FLOORPLAN
# The die and the core are release 1.3's, so that the block drops into the chip's
# floorplan in its place. Both come from the outline file, which is generated from
# release 1.3's final DEF. The core is its rows' extent, 163.6 um tall, which leaves the
# engines' logic a band of about 80 um below the 84 um macro row.
OUTLINE_FILE = $(PROJECT_ROOT)/flow/outline_release_1_3.tcl
outline_box = $(shell awk '$$2 == "outline_dbu" {dbu = $$3} $$2 == "outline_$(1)" {gsub(/[{}]/, ""); \
	printf "%.3f %.3f %.3f %.3f", $$3 / dbu, $$4 / dbu, $$5 / dbu, $$6 / dbu}' $(OUTLINE_FILE))
export DIE_AREA := $(call outline_box,die)
export CORE_AREA := $(call outline_box,core)
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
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
# The neighbor stores pack their entries tightly once no hold multiplexer stands between
# them, and at 0.66 the global route ran 29 tracks over capacity above them. At 0.60 the
# placer spreads them, and placed setup slack stays above 25 ps.
export PLACE_DENSITY = 0.60
export PRE_IO_PLACEMENT_TCL = $(DESIGN_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(DESIGN_DIR)/domain_buffers.tcl
export PRE_RESIZE_TCL = $(DESIGN_DIR)/domain_buffers.tcl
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
export CONSTRAINTS_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(DESIGN_DIR)/pre_cts.tcl
# The tree starts with placed trunk buffers from the clock pin to a tap in each engine
# slab and in the shared column, and the tree builder grows the rest below the taps.
export CLOCK_TRUNK ?= 1
export CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
# Lead of the SRAMs' clock over their domain's mean register arrival at SS, in ps: the
# middle of the 55 to 75 ps that release 1.2's SRAM hold rested on.
export CLOCK_SRAM_LEAD = 65
export POST_CTS_TCL = $(DESIGN_DIR)/post_cts.tcl

# ROUTING
# The global route's repairs legalize between hooks, so the same domain step is wrapped
# around them as after the clock tree.
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/pre_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/post_detail_route.tcl

# FINAL
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/pre_final.tcl
export POST_FINAL_REPORT_TCL = $(DESIGN_DIR)/final_timing.tcl
export PWR_NETS_VOLTAGES = VDD 0.63 VDD_SW 0.63
export GND_NETS_VOLTAGES = VSS 0
