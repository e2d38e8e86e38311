TOP := paisley_mvr
RTL_PARAMETERS =
RTL_SOURCES ?= $(sort $(wildcard rtl/*.sv))
SDC := constraints/paisley_mvr.sdc
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# ENGINE PAIR VIEWS
# The top places two copies of the hardened engine pair and is timed by the pair's own
# routed views. The pair's outline file sizes the top's core.
PAIR_VIEW_DIR ?= build/pair/views/final
PAIR_LEF ?= $(PAIR_VIEW_DIR)/mvr_engine_pair.lef
PAIR_LIB_SLOW ?= $(PAIR_VIEW_DIR)/mvr_engine_pair_slow.lib
PAIR_LIB_FAST ?= $(PAIR_VIEW_DIR)/mvr_engine_pair_fast.lib
PAIR_GDS ?= $(PAIR_VIEW_DIR)/mvr_engine_pair.gds
PAIR_MERGE_GDS ?= $(PAIR_VIEW_DIR)/mvr_engine_pair_merge.gds
# A Python with the klayout module, for the GDS scripts.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PAIR_SYNTH_NETLIST ?= build/pair/synth/mvr_engine_pair.v
PAIR_OUTLINE ?= flow/pair/outline.tcl
PAIR_FILES = $(PAIR_LEF) $(PAIR_LIB_SLOW) $(PAIR_LIB_FAST) $(PAIR_OUTLINE)
PAIR_SETTINGS = PAIR_LEF=$(abspath $(PAIR_LEF)) PAIR_LIB_SLOW=$(abspath $(PAIR_LIB_SLOW)) \
	PAIR_LIB_FAST=$(abspath $(PAIR_LIB_FAST)) PAIR_GDS=$(abspath $(PAIR_GDS)) PAIR_OUTLINE=$(abspath $(PAIR_OUTLINE))

include tools/tools.mk

BUILD := build/flow
STAMPS := $(BUILD)/stamps
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v
ORFS_WORK := $(CURDIR)/$(BUILD)/orfs
RESULTS := $(ORFS_WORK)/results/asap7/$(TOP)/base

# RELEASE 1.2 BASE
# Release 1.2's routed layout, rebuilt from the files of its own commit at a fixed thread
# count so that it repeats exactly. Only the rail-off scan run reads it, as the layout
# whose chains must fail that run.
BASE_COMMIT := 289559221c80c5d265622b98d941728d5e2b060d
BASE_THREADS := 8
# Checksum of release 1.2's final DEF, written by its release run, which gave 107,892 placed
# cells, 1,298,576 um of wire, 1,377,580 vias and +20.0 ps of setup slack (runs/release_1_2.rst).
BASE_DEF_SHA256 := 6720e5f60cda5d74d51c7317ae3de5b9732864e9761aa38f1bfe3f3553c6cff1
BASE := build/base
BASE_FINAL := $(BASE)/src/build/flow/final
BASE_RESULTS := $(BASE)/src/build/flow/orfs/results/asap7/$(TOP)/base

# LAYOUT
# Release 2.0 lays the RTL out from the start. Release 1.3, a change in metal on release
# 1.2's layout, is built by make in a checkout of its own commit (README).
LAYOUT_VARIANT := base
LAYOUT_DONE = $(STAMPS)/eco.done
ROUTED_DONE = $(STAMPS)/route.done
PLACED_DONE = $(STAMPS)/place.done
PLACED_RESULTS = $(RESULTS)
EARLY_DONE = $(STAMPS)/place.done
EARLY_DEF = $(RESULTS)/3_place.def
FINAL_HINTS = $(SYNTH_DIR)/hints
FINAL_RESULTS := $(RESULTS)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) $(ORFS_TOOLS) $(PAIR_SETTINGS)
ORFS_FINAL = $(ORFS) FLOW_VARIANT=$(LAYOUT_VARIANT)

.PHONY: all base clamp_enable_timing synth floorplan place check_floorplan bump_plan cts route eco final ir_drop clock_report handoff picture FORCE

# CONTENT STAMPS
# A stamp is rewritten only when the content of its inputs or settings changes, so a
# stage reruns only then, whatever the files' times say.
# $(1): settings that count as inputs
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# EVERYTHING
# A plain make rebuilds every result from the committed files: both levels' final
# layouts, their own checks, flat timing, the hand-off views and the pictures. Both
# levels' whole sign-off runs are make signoff. Release 2.x's outline comparison and port comparison
# with release 2.0 no longer apply: the outline is new and the ports are four engines'.
all: final check_floorplan check_flow check_flow_pair check_clamps_final check_vt_share_final scan_shift scan_rail_off \
	power_down_final lost_state_final lost_state_bad reset_x_final flat_timing clock_report handoff \
	check_handoff_corners check_handoff_corners_bad picture pair_picture clamp_enable_timing

# SYNTHESIS
synth: $(NETLIST)

$(STAMPS)/synth.inputs: $(RTL_SOURCES) tools/synth.tcl $(SDC) $(PAIR_LIB_SLOW) FORCE
	$(call content_stamp,$(RTL_PARAMETERS) $(RTL_SOURCES))

# The pair stays an instance of its slow view. Cells are counted by level: the top's
# own, then the pair's synthesized netlist, which stands twice in the design.
$(NETLIST): private export SYNTH_BLACKBOXES = mvr_engine_pair
$(NETLIST): private export SYNTH_BOX_LIBERTY = $(abspath $(PAIR_LIB_SLOW))
$(NETLIST): $(STAMPS)/synth.inputs
	$(call synthesize,$(SYNTH_DIR))
	@echo "cells by level: top $$(grep -c '^ *[A-Za-z0-9_]*_ASAP7_75t_[LRS]* ' $@)," \
		"pair $$(test -f $(PAIR_SYNTH_NETLIST) && grep -c '^ *[A-Za-z0-9_]*_ASAP7_75t_[LRS]* ' $(PAIR_SYNTH_NETLIST) || echo unknown) (twice)"

# FLOORPLAN
floorplan: $(STAMPS)/floorplan.done

FLOORPLAN_INPUTS = $(NETLIST) $(SDC) flow/config.mk flow/floorplan_geometry.tcl flow/post_floorplan.tcl \
	flow/macros.tcl flow/regions.tcl flow/pdn.tcl flow/post_pdn.tcl $(PAIR_FILES)

$(STAMPS)/floorplan.inputs: $(FLOORPLAN_INPUTS) FORCE
	$(call content_stamp,$(PAIR_SETTINGS))

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.inputs
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	LAYOUT_ODB=$(RESULTS)/2_floorplan.odb LAYOUT_DEF=$(RESULTS)/2_floorplan.def $(LAYOUT_SHELL) flow/write_def.tcl
	touch $@

# PLACEMENT
place: $(STAMPS)/place.done

PLACE_INPUTS = flow/vt_share.tcl flow/recovery_batches.tcl flow/pins.tcl flow/post_global_place.tcl flow/west_clamps.tcl flow/scan_stitch.tcl flow/report_timing.tcl \
	flow/place_repair.tcl flow/post_detail_place.tcl

$(STAMPS)/place.inputs: $(PLACE_INPUTS) FORCE
	$(call content_stamp,)

$(STAMPS)/place.done: $(STAMPS)/floorplan.done $(STAMPS)/place.inputs
	$(ORFS) do-place
	LAYOUT_ODB=$(RESULTS)/3_place.odb LAYOUT_DEF=$(RESULTS)/3_place.def $(LAYOUT_SHELL) flow/write_def.tcl
	head -4 $(ORFS_WORK)/reports/asap7/$(TOP)/base/3_place_timing.rpt
	touch $@

# PLACED TIMING BY MODE
# Each functional mode of the sign-off constraints on the placed database, held to 5% of
# the period by flow/placed_modes.tcl.
# $(1): placed database, $(2): report folder
define placed_modes
	mkdir -p $(2)
	for mode in func func_sw_off; do \
		SDC_MODE=$$mode LAYOUT_ODB=$(1) PLATFORM_DIR=$(PLATFORM_DIR) CONSTRAINTS_SDC=$(CURDIR)/$(SDC) PAIR_LIB_SLOW=$(abspath $(PAIR_LIB_SLOW)) \
		REPORT=$(2)/placed_$$mode.rpt $(LAYOUT_SHELL) flow/placed_modes.tcl > $(2)/placed_$$mode.log 2>&1 \
			|| { tail -3 $(2)/placed_$$mode.log; exit 1; }; \
		grep '^placed' $(2)/placed_$$mode.log || exit 1; \
	done
endef

# FLOORPLAN CHECK
# The geometry script reads the floorplan's sizes from the flow's settings.
GEOMETRY_SETTINGS = $(foreach name,WEST_STRIP DOMAIN_GAP CLAMP_BAND COLUMN_WIDTH PAIR_WIDTH PAIR_HEIGHT PAIR_CORE_MARGIN PAIR_GRID,\
	$(name)=$(shell $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
		$(PAIR_SETTINGS) print-$(name) 2>/dev/null | sed -n 's/^$(name): //p'))

check_floorplan: $(PLACED_DONE)
	CHECK_STAGE=floorplan LAYOUT_ODB=$(PLACED_RESULTS)/2_floorplan.odb SYNTH_NETLIST=$(PLACED_RESULTS)/1_2_yosys.v \
		PAIR_NETLIST=$(PAIR_SYNTH_NETLIST) PLATFORM_DIR=$(PLATFORM_DIR) $(GEOMETRY_SETTINGS) $(LAYOUT_SHELL) scripts/check_floorplan.tcl
	CHECK_STAGE=placed LAYOUT_ODB=$(PLACED_RESULTS)/3_place.odb PLATFORM_DIR=$(PLATFORM_DIR) $(GEOMETRY_SETTINGS) \
		$(LAYOUT_SHELL) scripts/check_floorplan.tcl
	$(call placed_modes,$(PLACED_RESULTS)/3_place.odb,$(BUILD)/reports)

# BUMP PLAN
# Feed points on the top straps under each bump, for sign-off's power sources.
bump_plan: $(STAMPS)/floorplan.done
	LAYOUT_ODB=$(RESULTS)/2_floorplan.odb $(GEOMETRY_SETTINGS) $(LAYOUT_SHELL) flow/bump_plan.tcl > $(BUILD)/bump_plan.log
	{ echo '# Generated by make bump_plan (flow/bump_plan.tcl) from the floorplan: the feed points of each'; \
	  echo '# supply net on the M9 straps under its bumps, on the 50 um bump array.'; \
	  echo '[power]'; grep '^sources' $(BUILD)/bump_plan.log; } > $(BUILD)/bump_plan.toml
	grep '^# site' $(BUILD)/bump_plan.log
	cmp -s $(BUILD)/bump_plan.toml signoff/paisley_mvr.bumps.toml || \
		{ echo 'the bump plan differs from signoff/paisley_mvr.bumps.toml: copy it there and commit it'; exit 1; }

# CLOCK TREE
cts: $(STAMPS)/cts.done

CTS_INPUTS = flow/vt_share.tcl flow/recovery_batches.tcl flow/pre_cts.tcl flow/post_cts.tcl flow/scan_reorder.tcl \
	flow/port_skew.tcl flow/sram_lead.tcl

$(STAMPS)/cts.inputs: $(CTS_INPUTS) FORCE
	$(call content_stamp,)

$(STAMPS)/cts.done: $(STAMPS)/place.done $(STAMPS)/cts.inputs
	$(ORFS) do-cts
	touch $@

# ROUTING
route: $(STAMPS)/route.done

ROUTE_INPUTS = flow/vt_share.tcl flow/recovery_batches.tcl flow/pre_global_route.tcl flow/post_detail_route.tcl flow/route_markers.tcl

$(STAMPS)/route.inputs: $(ROUTE_INPUTS) FORCE
	$(call content_stamp,)

$(STAMPS)/route.done: $(STAMPS)/cts.done $(STAMPS)/route.inputs
	$(ORFS) do-route
	touch $@

# ECO ON THE ROUTED LAYOUT
# Repair of slew, capacitance and hold with the extracted parasitics, then the touched
# nets are routed again. The result replaces the routed database that the final step
# reads.
eco: $(STAMPS)/eco.done

$(STAMPS)/eco.inputs: flow/eco.tcl flow/pre_final.tcl flow/route_markers.tcl flow/port_skew.tcl flow/vt_share.tcl \
		flow/recovery_batches.tcl FORCE
	$(call content_stamp,)

$(STAMPS)/eco.done: $(STAMPS)/route.done $(STAMPS)/eco.inputs
	rm -f $(RESULTS)/5_4_eco.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb
	head -8 $(ORFS_WORK)/reports/asap7/$(TOP)/base/5_4_eco.rpt
	touch $@

# FINAL LAYOUT
# Fill, the final netlist, DEF and GDS, copied under the design's name for sign-off. The
# flow's own DEF has lost the M7 blockages, so the DEF is written again from the final
# database, which keeps them.
final: $(STAMPS)/final.done

FINAL_DIR := $(BUILD)/final
FINAL_INPUTS = flow/pre_final.tcl flow/final_timing.tcl

$(STAMPS)/final.inputs: $(FINAL_INPUTS) FORCE
	$(call content_stamp,)

$(STAMPS)/final.done: $(LAYOUT_DONE) $(STAMPS)/final.inputs $(NETLIST) $(PAIR_MERGE_GDS)
	$(ORFS) FLOW_VARIANT=$(LAYOUT_VARIANT) do-final do-gds
	mkdir -p $(FINAL_DIR)
	for view in gds v sdc spef; do cp $(FINAL_RESULTS)/6_final.$$view $(FINAL_DIR)/$(TOP).$$view; done
	LAYOUT_ODB=$(FINAL_RESULTS)/6_final.odb LAYOUT_DEF=$(FINAL_DIR)/$(TOP).def $(LAYOUT_SHELL) flow/write_def.tcl
	cp $(NETLIST) $(FINAL_DIR)/$(TOP)_synth.v
	head -8 $(ORFS_WORK)/reports/asap7/$(TOP)/$(LAYOUT_VARIANT)/6_final_timing.rpt
	touch $@

# STATIC DROP
# The final layout's drop with each supply fed at its bumps' points of the committed
# bump plan, as sign-off feeds it.
ir_drop: $(STAMPS)/final.done
	BUMP_PLAN=$(CURDIR)/signoff/$(TOP).bumps.toml $(ORFS_FINAL) run RUN_SCRIPT=$(CURDIR)/flow/ir_drop.tcl RUN_LOG_NAME_STEM=6_ir_drop
	grep -E '^(Net|Worstcase IR drop|Percentage drop)' $(ORFS_WORK)/logs/asap7/$(TOP)/$(LAYOUT_VARIANT)/6_ir_drop.log

# CLOCK TREE BY DOMAIN
# Latency and skew of the final layout's clock sinks, by clock, supply domain and kind of
# sink, with the buffers and clock gates on each path, and the SRAMs' lead over the
# registers. Each corner is read in a session of its own. CLOCK_STAGE=4_cts reads the
# tree as built instead, in the layout from scratch.
CLOCK_STAGE ?= final
ifeq ($(CLOCK_STAGE),final)
CLOCK_DONE = $(STAMPS)/final.done
CLOCK_ORFS = $(ORFS_FINAL)
CLOCK_REPORTS = $(ORFS_WORK)/reports/asap7/$(TOP)/$(LAYOUT_VARIANT)
else
CLOCK_DONE = $(STAMPS)/cts.done
CLOCK_ORFS = $(ORFS)
CLOCK_REPORTS = $(ORFS_WORK)/reports/asap7/$(TOP)/base
endif

clock_report: $(CLOCK_DONE)
	for corner in slow fast; do \
		CLOCK_STAGE=$(CLOCK_STAGE) $(CLOCK_ORFS) run CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl \
			RUN_LOG_NAME_STEM=clock_report_$(CLOCK_STAGE)_$$corner || exit 1; \
	done
	cat $(CLOCK_REPORTS)/clock_tree_$(CLOCK_STAGE).rpt
	grep -A2 '^SRAM lead' $(CLOCK_REPORTS)/clock_tree_$(CLOCK_STAGE)_fast.rpt

# HAND-OFF VIEWS
# Liberty views are written one corner a session, since a session with both corners
# gives the fast view the slow clock-to-output. The spare cells' table gives the place,
# supply, clock and pins of each spare for a change in metal.
HANDOFF := build/handoff
MODES := func func_sw_off scan_shift

handoff: $(STAMPS)/final.done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(FINAL_DIR)/$(TOP).gds $(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).v $(FINAL_DIR)/$(TOP).spef $(HANDOFF)/
	cp upf/*.upf signoff/$(TOP).bumps.toml $(HANDOFF)/
	HANDOFF_DIR=$(CURDIR)/$(HANDOFF) $(ORFS_FINAL) run RUN_SCRIPT=$(CURDIR)/flow/handoff_abstract.tcl RUN_LOG_NAME_STEM=7_handoff_abstract
	for mode in $(MODES); do \
		SDC_MODE=$$mode HANDOFF_DIR=$(CURDIR)/$(HANDOFF) $(ORFS_FINAL) run CORNERS=slow \
			RUN_SCRIPT=$(CURDIR)/flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=7_handoff_sdc_$$mode || exit 1; \
	done
	for corner in slow fast; do \
		HANDOFF_DIR=$(CURDIR)/$(HANDOFF) $(ORFS_FINAL) run CORNERS=$$corner \
			RUN_SCRIPT=$(CURDIR)/flow/handoff_liberty.tcl RUN_LOG_NAME_STEM=7_handoff_liberty_$$corner || exit 1; \
	done
	LAYOUT_ODB=$(FINAL_RESULTS)/6_final.odb SPARE_CSV=$(CURDIR)/$(HANDOFF)/$(TOP)_spares.csv $(LAYOUT_SHELL) flow/handoff_spares.tcl
	ls -l $(HANDOFF)
	for view in gds def .v spef lef func.sdc func_sw_off.sdc scan_shift.sdc slow.lib fast.lib spares.csv; do \
		test -s $(HANDOFF)/$(TOP)*$$view || { echo "hand-off view $$view missing"; exit 1; }; \
	done

# LAYOUT PICTURE
# Cells, macros and the fence, without the supply grid, which would hide everything
# under the M8 and M9 mesh. The viewer draws no cell below a few pixels, so the picture
# is taken at 0.2 um a pixel and scaled down for the README.
PICTURE := build/layout.png
PICTURE_SHELL ?= openroad -no_splash -exit

picture: $(STAMPS)/final.done
	PICTURE_DEF=$(CURDIR)/$(FINAL_DIR)/$(TOP).def PICTURE_PNG=$(CURDIR)/$(BUILD)/layout_full.png \
		PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen $(PAIR_SETTINGS) $(PICTURE_SHELL) flow/picture.tcl
	convert $(BUILD)/layout_full.png -resize 720x -colors 64 $(PICTURE)
	test $$(stat -c %s $(PICTURE)) -lt 300000

# RELEASE 1.2 BASE
base: $(BASE)/base.done

$(BASE)/base.inputs: FORCE
	$(call content_stamp,$(BASE_COMMIT) $(BASE_THREADS))

$(BASE)/base.done: $(BASE)/base.inputs
	git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null || git fetch --quiet --unshallow 2>/dev/null \
		|| git fetch --quiet origin $(BASE_COMMIT) || true
	git cat-file -e $(BASE_COMMIT)^{commit} || { echo "commit $(BASE_COMMIT) is not in this clone"; exit 1; }
	rm -rf $(BASE)/src
	mkdir -p $(BASE)/src
	git archive $(BASE_COMMIT) | tar -x -C $(BASE)/src
	$(MAKE) -C $(BASE)/src final THREADS=$(BASE_THREADS) > $(BASE)/make.log 2>&1 || { tail -30 $(BASE)/make.log; exit 1; }
	echo "$(BASE_DEF_SHA256)  $(BASE_FINAL)/$(TOP).def" | sha256sum -c - \
		|| { echo "the rebuilt base differs from release 1.2's layout"; exit 1; }
	touch $@

# CLAMP ENABLES
# Slack through the clamp enables on the final layout, extracted, in each mode and corner.
CLAMP_MODES := func func_sw_off scan_shift
CLAMP_REPORTS := $(BUILD)/reports/clamp_enables

clamp_enable_timing: $(STAMPS)/final.done
	mkdir -p $(CLAMP_REPORTS)
	rm -f $(CLAMP_REPORTS)/clamp_enables*
	for mode in $(CLAMP_MODES); do for corner in slow fast; do \
		SDC_MODE=$$mode CORNER=$$corner LAYOUT_ODB=$(FINAL_RESULTS)/6_final.odb LAYOUT_SPEF=$(FINAL_RESULTS)/6_final.spef \
		PLATFORM_DIR=$(PLATFORM_DIR) CONSTRAINTS_SDC=$(CURDIR)/$(SDC) REPORT=$(CLAMP_REPORTS)/clamp_enables_$$mode.rpt \
		$(LAYOUT_SHELL) flow/clamp_enable_timing.tcl > $(CLAMP_REPORTS)/clamp_enables_$${mode}_$${corner}.log 2>&1 \
			|| { tail -5 $(CLAMP_REPORTS)/clamp_enables_$${mode}_$${corner}.log; exit 1; }; \
		grep '^clamp enables' $(CLAMP_REPORTS)/clamp_enables_$${mode}_$${corner}.log | tee -a $(CLAMP_REPORTS)/clamp_enables.log \
			|| exit 1; \
	done; done

# CHECKS, SIMULATION AND EQUIVALENCE
# Included last, since their prerequisites name the netlists and stamps set above.
include pair.mk
include tools/sim.mk
include verify.mk
include tools/equiv.mk
include power.mk

# PAIR VIEWS AT THE TOP
# The top reads the pair's routed views, which the pair's own steps write together.
$(PAIR_LEF) $(PAIR_LIB_SLOW) $(PAIR_LIB_FAST) $(PAIR_GDS): $(PAIR_STAMPS)/views.done
	@test -s $@ || { echo "pair view $@ missing"; exit 1; }
