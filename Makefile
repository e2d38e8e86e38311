TOP := paisley_mvr
# Two engines: the first synthesis gave 104,753 cells with two and 204,540 with four
# (runs/first_synthesis.rst), and the count nearest the planned size is taken.
NUM_ENGINES ?= 2
RTL_PARAMETERS = NUM_ENGINES=$(NUM_ENGINES)
RTL_SOURCES ?= $(sort $(wildcard rtl/*.sv))
SDC := constraints/paisley_mvr.sdc
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

include tools/tools.mk
include tools/sim.mk
include verify.mk

BUILD := build/flow
STAMPS := $(BUILD)/stamps
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v
ORFS_WORK := $(CURDIR)/$(BUILD)/orfs
RESULTS := $(ORFS_WORK)/results/asap7/$(TOP)/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) $(ORFS_TOOLS)

.PHONY: synth floorplan place check_floorplan bump_plan cts route final FORCE

# CONTENT STAMPS
# A stamp is rewritten only when the content of its inputs or settings changes, so a
# stage reruns only then, whatever the files' times say.
# $(1): settings that count as inputs
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# SYNTHESIS
synth: $(NETLIST)

$(STAMPS)/synth.inputs: $(RTL_SOURCES) tools/synth.tcl $(SDC) FORCE
	$(call content_stamp,$(RTL_PARAMETERS) $(RTL_SOURCES))

$(NETLIST): $(STAMPS)/synth.inputs
	$(call synthesize,$(SYNTH_DIR))

# FLOORPLAN
floorplan: $(STAMPS)/floorplan.done

FLOORPLAN_INPUTS = $(NETLIST) $(SDC) flow/config.mk flow/floorplan_geometry.tcl flow/post_floorplan.tcl \
	flow/macros.tcl flow/regions.tcl flow/pdn.tcl flow/post_pdn.tcl

$(STAMPS)/floorplan.inputs: $(FLOORPLAN_INPUTS) FORCE
	$(call content_stamp,)

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.inputs
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	LAYOUT_ODB=$(RESULTS)/2_floorplan.odb LAYOUT_DEF=$(RESULTS)/2_floorplan.def $(LAYOUT_SHELL) flow/write_def.tcl
	touch $@

# PLACEMENT
place: $(STAMPS)/place.done

PLACE_INPUTS = flow/pins.tcl flow/scan_stitch.tcl flow/domain_buffers.tcl flow/report_timing.tcl

$(STAMPS)/place.inputs: $(PLACE_INPUTS) FORCE
	$(call content_stamp,)

$(STAMPS)/place.done: $(STAMPS)/floorplan.done $(STAMPS)/place.inputs
	$(ORFS) do-place
	LAYOUT_ODB=$(RESULTS)/3_place.odb LAYOUT_DEF=$(RESULTS)/3_place.def $(LAYOUT_SHELL) flow/write_def.tcl
	head -4 $(ORFS_WORK)/reports/asap7/$(TOP)/base/3_place_timing.rpt
	touch $@

# FLOORPLAN CHECK
check_floorplan: $(STAMPS)/place.done
	LAYOUT_ODB=$(RESULTS)/3_place.odb $(LAYOUT_SHELL) scripts/check_floorplan.tcl

# BUMP PLAN
# Feed points on the top straps under each bump, for sign-off's power sources.
bump_plan: $(STAMPS)/floorplan.done
	LAYOUT_ODB=$(RESULTS)/2_floorplan.odb $(LAYOUT_SHELL) flow/bump_plan.tcl > $(BUILD)/bump_plan.log
	grep -E '^(#|sources)' $(BUILD)/bump_plan.log > $(BUILD)/bump_plan.toml
	grep '^# site' $(BUILD)/bump_plan.toml

# CLOCK TREE
cts: $(STAMPS)/cts.done

CTS_INPUTS = flow/pre_cts.tcl flow/post_cts.tcl flow/domain_legalize.tcl flow/domain_buffers.tcl

$(STAMPS)/cts.inputs: $(CTS_INPUTS) FORCE
	$(call content_stamp,)

$(STAMPS)/cts.done: $(STAMPS)/place.done $(STAMPS)/cts.inputs
	$(ORFS) do-cts
	touch $@

# ROUTING
route: $(STAMPS)/route.done

ROUTE_INPUTS = flow/pre_global_route.tcl flow/post_detail_route.tcl

$(STAMPS)/route.inputs: $(ROUTE_INPUTS) FORCE
	$(call content_stamp,)

$(STAMPS)/route.done: $(STAMPS)/cts.done $(STAMPS)/route.inputs
	$(ORFS) do-route
	touch $@

# FINAL LAYOUT
# Fill, the final netlist, DEF and GDS, copied under the design's name for sign-off.
final: $(STAMPS)/final.done

FINAL_DIR := $(BUILD)/final
FINAL_INPUTS = flow/pre_final.tcl flow/final_timing.tcl

$(STAMPS)/final.inputs: $(FINAL_INPUTS) FORCE
	$(call content_stamp,)

$(STAMPS)/final.done: $(STAMPS)/route.done $(STAMPS)/final.inputs
	$(ORFS) do-final do-gds
	mkdir -p $(FINAL_DIR)
	for view in def gds v sdc spef; do cp $(RESULTS)/6_final.$$view $(FINAL_DIR)/$(TOP).$$view; done
	head -8 $(ORFS_WORK)/reports/asap7/$(TOP)/base/6_final_timing.rpt
	touch $@
