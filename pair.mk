PAIR := mvr_engine_pair
PAIR_SDC := constraints/mvr_engine_pair.sdc
PAIR_BUILD := build/pair
PAIR_STAMPS := $(PAIR_BUILD)/stamps
PAIR_SYNTH_DIR := $(PAIR_BUILD)/synth
PAIR_NETLIST := $(PAIR_SYNTH_DIR)/$(PAIR).v
PAIR_WORK := $(CURDIR)/$(PAIR_BUILD)/orfs
PAIR_RESULTS := $(PAIR_WORK)/results/asap7/$(PAIR)/base
PAIR_REPORTS := $(PAIR_WORK)/reports/asap7/$(PAIR)/base
PAIR_LOGS := $(PAIR_WORK)/logs/asap7/$(PAIR)/base
PAIR_VIEWS := $(PAIR_BUILD)/views
PAIR_FLOW := flow/pair

# The pair's hooks live in flow/pair, and the flow's design folder stays flow, where
# the threshold, marker and scan order steps that both levels use are found.
PAIR_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(PAIR_FLOW)/config.mk \
	DESIGN_DIR=$(CURDIR)/flow WORK_HOME=$(PAIR_WORK) NUM_CORES=$(PAIR_THREADS) $(ORFS_TOOLS)

.PHONY: pair_synth pair_floorplan pair_place pair_cts pair_route pair_eco pair_final pair_views pair_picture

# SYNTHESIS
# The pair is built without parameter overrides, as sign-off links it.
pair_synth: $(PAIR_NETLIST)

$(PAIR_STAMPS)/synth.inputs: $(RTL_SOURCES) tools/synth.tcl $(PAIR_SDC) FORCE
	$(call content_stamp,$(RTL_SOURCES))

$(PAIR_NETLIST): $(PAIR_STAMPS)/synth.inputs
	$(call synthesize,$(PAIR_SYNTH_DIR),$(PAIR),$(PAIR_SDC),)
	grep -m1 -E ' cells$$' $(PAIR_SYNTH_DIR)/cells.rpt
	grep -E 'fakeram' $(PAIR_SYNTH_DIR)/cells.rpt

# FLOORPLAN
pair_floorplan: $(PAIR_STAMPS)/floorplan.done

PAIR_FLOORPLAN_INPUTS = $(PAIR_NETLIST) $(PAIR_SDC) $(PAIR_FLOW)/config.mk $(PAIR_FLOW)/outline.tcl $(PAIR_FLOW)/geometry.tcl \
	$(PAIR_FLOW)/post_floorplan.tcl $(PAIR_FLOW)/macros.tcl $(PAIR_FLOW)/pdn.tcl $(PAIR_FLOW)/post_pdn.tcl

$(PAIR_STAMPS)/floorplan.inputs: $(PAIR_FLOORPLAN_INPUTS) FORCE
	$(call content_stamp,)

$(PAIR_STAMPS)/floorplan.done: $(PAIR_STAMPS)/floorplan.inputs
	mkdir -p $(PAIR_RESULTS)
	cp $(PAIR_NETLIST) $(PAIR_RESULTS)/1_2_yosys.v
	cp $(PAIR_SDC) $(PAIR_RESULTS)/1_2_yosys.sdc
	$(PAIR_ORFS) do-1_synth do-floorplan
	touch $@

# PLACEMENT
# The placed abstract lets the top's floorplan start before the pair is routed. Its
# pins and outline are final, its clock latency is not.
pair_place: $(PAIR_STAMPS)/place.done

PAIR_PLACE_INPUTS = $(PAIR_FLOW)/pins.tcl $(PAIR_FLOW)/scan_stitch.tcl $(PAIR_FLOW)/port_registers.tcl \
	$(PAIR_FLOW)/post_global_place.tcl $(PAIR_FLOW)/place_repair.tcl $(PAIR_FLOW)/post_detail_place.tcl flow/vt_share.tcl \
	flow/recovery_batches.tcl flow/report_timing.tcl

$(PAIR_STAMPS)/place.inputs: $(PAIR_PLACE_INPUTS) FORCE
	$(call content_stamp,)

$(PAIR_STAMPS)/place.done: $(PAIR_STAMPS)/floorplan.done $(PAIR_STAMPS)/place.inputs
	$(PAIR_ORFS) do-place
	LAYOUT_ODB=$(PAIR_RESULTS)/3_place.odb LAYOUT_DEF=$(PAIR_RESULTS)/3_place.def $(PAIR_SHELL) flow/write_def.tcl
	mkdir -p $(PAIR_VIEWS)/early
	LAYOUT_ODB=$(PAIR_RESULTS)/3_place.odb ABSTRACT_LEF=$(CURDIR)/$(PAIR_VIEWS)/early/$(PAIR).lef \
		$(PAIR_SHELL) $(PAIR_FLOW)/abstract.tcl
	head -4 $(PAIR_REPORTS)/3_place_timing.rpt
	touch $@

# CLOCK TREE
pair_cts: $(PAIR_STAMPS)/cts.done

PAIR_CTS_INPUTS = $(PAIR_FLOW)/pre_cts.tcl $(PAIR_FLOW)/clock_trunk.tcl $(PAIR_FLOW)/post_cts.tcl $(PAIR_FLOW)/sram_lead.tcl \
	flow/scan_reorder.tcl flow/port_skew.tcl flow/vt_share.tcl flow/recovery_batches.tcl

$(PAIR_STAMPS)/cts.inputs: $(PAIR_CTS_INPUTS) FORCE
	$(call content_stamp,)

$(PAIR_STAMPS)/cts.done: $(PAIR_STAMPS)/place.done $(PAIR_STAMPS)/cts.inputs
	$(PAIR_ORFS) do-cts
	touch $@

# ROUTING
pair_route: $(PAIR_STAMPS)/route.done

PAIR_ROUTE_INPUTS = $(PAIR_FLOW)/pre_global_route.tcl $(PAIR_FLOW)/post_detail_route.tcl flow/route_markers.tcl \
	flow/vt_share.tcl flow/recovery_batches.tcl

$(PAIR_STAMPS)/route.inputs: $(PAIR_ROUTE_INPUTS) FORCE
	$(call content_stamp,)

$(PAIR_STAMPS)/route.done: $(PAIR_STAMPS)/cts.done $(PAIR_STAMPS)/route.inputs
	$(PAIR_ORFS) do-route
	touch $@

# ECO ON THE ROUTED LAYOUT
# Up to three rounds run, each on the layout of the one before, until one meets its goal.
# A later round can end worse than the one before it, since its routing moves wires
# that the repair did not touch, so the round with the best setup slack among those with
# no router marker, slew or capacitance miss and no failing hold is taken. Where no round
# leaves such a layout, the routed layout goes on unchanged, so that the top still gets
# the pair's views. The flow check and sign-off judge the timing that is left.
pair_eco: $(PAIR_STAMPS)/eco.done

$(PAIR_STAMPS)/eco.inputs: $(PAIR_FLOW)/eco.tcl $(PAIR_FLOW)/pre_final.tcl flow/route_markers.tcl flow/port_skew.tcl \
		flow/vt_share.tcl flow/recovery_batches.tcl FORCE
	$(call content_stamp,)

$(PAIR_STAMPS)/eco.done: $(PAIR_STAMPS)/route.done $(PAIR_STAMPS)/eco.inputs
	rm -f $(PAIR_RESULTS)/5_4_eco*.odb $(PAIR_RESULTS)/5_4_eco_*.result $(PAIR_RESULTS)/5_4_eco_*.goal
	for round in 1 2 3; do \
		ECO_STEP=$$round $(PAIR_ORFS) run RUN_SCRIPT=$(CURDIR)/$(PAIR_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$round || \
			{ grep -E 'FLW-0987|ERROR' $(PAIR_LOGS)/5_4_eco_$$round.log | tail -3; break; }; \
		test -e $(PAIR_RESULTS)/5_4_eco_$$round.goal && break; \
	done; \
	best=$$(cat $(PAIR_RESULTS)/5_4_eco_*.result 2>/dev/null | \
		awk '$$3 >= 0 && $$4 == 0 && $$5 == 0 && $$6 == 0 && (best == "" || $$2 > setup) {best = $$1; setup = $$2} END {print best}'); \
	if test -n "$$best" && ECO_STEP=power ECO_BEST=5_4_eco_$$best.odb $(PAIR_ORFS) run \
			RUN_SCRIPT=$(CURDIR)/$(PAIR_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_power; then \
		cp $(PAIR_RESULTS)/5_4_eco.odb $(PAIR_RESULTS)/5_route.odb; \
		head -12 $(PAIR_REPORTS)/5_4_eco.rpt; \
	else \
		echo "no ECO round left a clean layout: the routed layout goes on without it"; \
	fi
	touch $@

# FINAL LAYOUT
pair_final: $(PAIR_STAMPS)/final.done

PAIR_FINAL_DIR := $(PAIR_BUILD)/final

$(PAIR_STAMPS)/final.inputs: $(PAIR_FLOW)/pre_final.tcl $(PAIR_FLOW)/final_timing.tcl FORCE
	$(call content_stamp,)

$(PAIR_STAMPS)/final.done: $(PAIR_STAMPS)/eco.done $(PAIR_STAMPS)/final.inputs $(PAIR_NETLIST)
	$(PAIR_ORFS) do-final do-gds
	mkdir -p $(PAIR_FINAL_DIR)
	for view in gds v sdc spef; do cp $(PAIR_RESULTS)/6_final.$$view $(PAIR_FINAL_DIR)/$(PAIR).$$view; done
	LAYOUT_ODB=$(PAIR_RESULTS)/6_final.odb LAYOUT_DEF=$(PAIR_FINAL_DIR)/$(PAIR).def $(PAIR_SHELL) flow/write_def.tcl
	cp $(PAIR_NETLIST) $(PAIR_FINAL_DIR)/$(PAIR)_synth.v
	head -8 $(PAIR_REPORTS)/6_final_timing.rpt
	touch $@

# VIEWS
# Each corner's Liberty and parasitics come from a session with that corner alone, since
# with both loaded the fast view takes the slow clock-to-output.
PAIR_CORNERS := slow fast typical
PAIR_MODES := func scan_shift

pair_views: $(PAIR_STAMPS)/views.done

$(PAIR_STAMPS)/views.inputs: $(PAIR_FLOW)/abstract.tcl $(PAIR_FLOW)/views_liberty.tcl $(PAIR_FLOW)/views_sdc.tcl FORCE
	$(call content_stamp,)

$(PAIR_STAMPS)/views.done: $(PAIR_STAMPS)/final.done $(PAIR_STAMPS)/views.inputs
	rm -rf $(PAIR_VIEWS)/final
	mkdir -p $(PAIR_VIEWS)/final
	cp $(PAIR_FINAL_DIR)/$(PAIR).gds $(PAIR_FINAL_DIR)/$(PAIR).def $(PAIR_FINAL_DIR)/$(PAIR).v $(PAIR_VIEWS)/final/
	LAYOUT_ODB=$(PAIR_RESULTS)/6_final.odb ABSTRACT_LEF=$(CURDIR)/$(PAIR_VIEWS)/final/$(PAIR).lef \
		$(PAIR_SHELL) $(PAIR_FLOW)/abstract.tcl
	for mode in $(PAIR_MODES); do \
		SDC_MODE=$$mode VIEWS_DIR=$(CURDIR)/$(PAIR_VIEWS)/final PROJECT_SDC=$(CURDIR)/$(PAIR_SDC) $(PAIR_ORFS) run CORNERS=slow \
			RUN_SCRIPT=$(CURDIR)/$(PAIR_FLOW)/views_sdc.tcl RUN_LOG_NAME_STEM=7_views_sdc_$$mode || exit 1; \
	done
	for corner in $(PAIR_CORNERS); do \
		VIEWS_DIR=$(CURDIR)/$(PAIR_VIEWS)/final $(PAIR_ORFS) run CORNERS=$$corner \
			RUN_SCRIPT=$(CURDIR)/$(PAIR_FLOW)/views_liberty.tcl RUN_LOG_NAME_STEM=7_views_liberty_$$corner || exit 1; \
	done
	ls -l $(PAIR_VIEWS)/final
	for view in .gds .def .v .lef _func.sdc _scan_shift.sdc _slow.lib _fast.lib _typical.lib _slow.spef _fast.spef _typical.spef; do \
		test -s $(PAIR_VIEWS)/final/$(PAIR)$$view || { echo "pair view $$view missing"; exit 1; }; \
	done
	touch $@

# GDS FOR THE TOP'S MERGE
$(PAIR_MERGE_GDS): $(PAIR_STAMPS)/views.done $(PAIR_FLOW)/merge_gds.py
	$(KLAYOUT_PYTHON) $(PAIR_FLOW)/merge_gds.py $(PAIR_GDS) $@ $(PAIR)

# PICTURE
# doc/layout_pair.png is written here from the pair's final DEF.
pair_picture: $(PAIR_STAMPS)/final.done
	PICTURE_DEF=$(CURDIR)/$(PAIR_FINAL_DIR)/$(PAIR).def PICTURE_PNG=$(CURDIR)/$(PAIR_BUILD)/layout_full.png \
		PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen $(PICTURE_SHELL) $(PAIR_FLOW)/picture.tcl
	convert $(PAIR_BUILD)/layout_full.png -resize 720x -colors 64 doc/layout_pair.png
	test $$(stat -c %s doc/layout_pair.png) -lt 300000
