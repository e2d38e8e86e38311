# The top Makefile sets TOP, RTL_SOURCES, FLOW_HOME and RESULTS before it includes this file.

POPPY ?= poppy
CHECKS ?= build/checks
CHECKS_DIR = $(CURDIR)/$(CHECKS)
SIM_RTL = $(abspath $(RTL_SOURCES) tb/cells/asap7_cells.sv tb/cells/asap7_cells_lvt.sv $(wildcard tb/macros/*.sv))
# The simulator takes every core unless told. At that count one lost-state variant of
# release 2.0's final netlist ran for over 28 minutes and another for 15, where four
# threads in one steady order finish it in under 5; so the count is pinned.
SIM_THREADS ?= 4
SIM_OPTIONS = --timescale 1ns/1ps --threads $(SIM_THREADS) --repeat

# GATE-LEVEL MODELS
# The kit ships models of the RVT cells only. The other flavours share their function,
# so a copy of the netlist is mapped to the RVT names and the kit files are read in place.
KIT_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
GATE_OPTIONS = $(SIM_OPTIONS) -nospecify $(addprefix -v ,$(KIT_MODELS)) $(addprefix -v ,$(abspath $(wildcard tb/macros/*.sv)))

# The top's netlist and the pair's go into one copy, so that both of the top's pair
# instances take the one pair module.
# $(1): netlists, $(2): copy with RVT cell names
define rvt_netlist
	@test -n "$(KIT_MODELS)" || { echo "no cell models under $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	@for netlist in $(1); do test -f $$netlist || { echo "netlist $$netlist not found"; exit 1; }; done
	mkdir -p $(dir $(2))
	sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $(1) > $(2)
endef

# $(1): run folder, $(2): poppy arguments, $(3): pass line, $(4): log name
define poppy_run
	mkdir -p $(1)
	cd $(1) && $(POPPY) sim $(2) > $(4) 2>&1; status=$$?; grep -v ': warning: ' $(4) | tail -20; \
	test $$status -eq 0 && grep -q '^$(3)' $(4)
endef

# $(1): run folder, $(2): poppy arguments, $(3): fail line, $(4): log name
define poppy_run_fails
	mkdir -p $(1)
	cd $(1) && $(POPPY) sim $(2) > $(4) 2>&1; status=$$?; grep -v ': warning: ' $(4) | tail -6; \
	test $$status -ne 0 && grep -q '$(3)' $(4) && echo "failed as expected"
endef

.PHONY: power_down power_down_open_clamps power_down_netlist power_down_netlist_open_clamps \
	lost_state lost_state_unlisted lost_state_netlist lost_state_netlist_fails \
	reset_x reset_x_short reset_x_netlist scan_shift scan_shift_case scan_shift_broken scan_rail_off scan_rail_off_base

# POWER-DOWN RUN
POWER_DOWN_RTL = --top power_down_tb $(SIM_OPTIONS) $(SIM_RTL) $(abspath tb/mvr_tb_axi_slave.sv tests/power_down/power_down_tb.sv) \
	+cases=$(CURDIR)/tests/cases

power_down:
	$(call poppy_run,$(CHECKS_DIR)/power_down,$(POWER_DOWN_RTL),POWER DOWN PASS,run.log)

power_down_open_clamps:
	$(call poppy_run_fails,$(CHECKS_DIR)/power_down,$(POWER_DOWN_RTL) +open_clamps,POWER DOWN FAIL,open_clamps.log)

# The gate-level runs take the top's netlist (CHECK_NETLIST) with the pair's netlist
# (CHECK_PAIR_NETLIST) for both of its pair instances. With the top's DEF (CHECK_DEF), the
# cells that its VDD_SW group adds are forced too.
POWER_RAIL_OFF ?= $(RTL_RAIL_OFF)
CHECK_GATES = $(CHECK_NETLIST) $(CHECK_PAIR_NETLIST)
CLAMP_FORCES = python3 scripts/check_clamps.py $(CHECK_NETLIST) --block $(CHECK_PAIR_NETLIST) $(if $(CHECK_DEF),--def $(CHECK_DEF)) \
	--rail-off-register $(POWER_RAIL_OFF) --force-file
POWER_NETLIST_DIR = $(CHECKS_DIR)/power_down_netlist
POWER_DOWN_GATES = --top power_down_tb $(GATE_OPTIONS) -DGATE_LEVEL +incdir+$(POWER_NETLIST_DIR) netlist.v \
	$(abspath tb/mvr_tb_axi_slave.sv tests/power_down/power_down_tb.sv) +cases=$(CURDIR)/tests/cases

$(POWER_NETLIST_DIR)/netlist.v: FORCE
	$(call rvt_netlist,$(CHECK_GATES),$@)
	$(CLAMP_FORCES) $(POWER_NETLIST_DIR)/switched_outputs.svh

power_down_netlist: $(POWER_NETLIST_DIR)/netlist.v
	$(call poppy_run,$(POWER_NETLIST_DIR),$(POWER_DOWN_GATES),POWER DOWN PASS,run.log)

power_down_netlist_open_clamps: $(POWER_NETLIST_DIR)/netlist.v
	$(call poppy_run_fails,$(POWER_NETLIST_DIR),$(POWER_DOWN_GATES) +open_clamps,POWER DOWN FAIL,open_clamps.log)

# LOST STATE OVER A POWER-DOWN
# The power-down run with every register, latch and SRAM word of VDD_SW unknown (x) or
# random (randomN, seed N) from the rail's drop, and drawn again at its return. The
# _reset variants pulse rst_n while the rail is off. The elements come from the RTL's
# elaboration, or from the netlist with the layout's VDD_SW group where a DEF is given.
LOST_VARIANTS ?= x random1 random2 random3 random4 x_reset random1_reset
LOST_ALLOWED = $(CURDIR)/tests/cases/lost_state/unknown_allowed.txt
LOST_RTL_DIR = $(CHECKS_DIR)/lost_state

# $(1): variant
define lost_plusargs
$(if $(filter x%,$(1)),+lost_state=x,+lost_state=random +lost_seed=$(patsubst random%,%,$(firstword $(subst _, ,$(1))))) $(if $(filter %_reset,$(1)),+reset_while_off) +unknown_allowed=$(LOST_ALLOWED)
endef

$(LOST_RTL_DIR)/lost_state.svh: FORCE
	python3 scripts/lost_state.py --rtl $(SIM_RTL) --upf upf/$(TOP).upf --out $@

lost_state_rtl_%: $(LOST_RTL_DIR)/lost_state.svh
	$(call poppy_run,$(LOST_RTL_DIR),$(POWER_DOWN_RTL) -DLOST_STATE +incdir+$(LOST_RTL_DIR) $(call lost_plusargs,$*),POWER DOWN PASS,$*.log)

lost_state: $(addprefix lost_state_rtl_,$(LOST_VARIANTS))

# With no always-on register allowed to turn unknown, the four-state variant must fail.
lost_state_unlisted: $(LOST_RTL_DIR)/lost_state.svh
	$(call poppy_run_fails,$(LOST_RTL_DIR),$(POWER_DOWN_RTL) -DLOST_STATE +incdir+$(LOST_RTL_DIR) \
		$(subst $(LOST_ALLOWED),$(CURDIR)/tests/cases/lost_state/none_allowed.txt,$(call lost_plusargs,x)),POWER DOWN FAIL,unlisted.log)

LOST_NETLIST_DIR = $(CHECKS_DIR)/lost_state_netlist
LOST_GATES = --top power_down_tb $(GATE_OPTIONS) -DGATE_LEVEL -DLOST_STATE +incdir+$(LOST_NETLIST_DIR) netlist.v \
	$(abspath tb/mvr_tb_axi_slave.sv tests/power_down/power_down_tb.sv) +cases=$(CURDIR)/tests/cases

$(LOST_NETLIST_DIR)/lost_state.svh: FORCE
	$(call rvt_netlist,$(CHECK_GATES),$(LOST_NETLIST_DIR)/netlist.v)
	$(CLAMP_FORCES) $(LOST_NETLIST_DIR)/switched_outputs.svh
	python3 scripts/lost_state.py --netlist $(CHECK_NETLIST) --block $(CHECK_PAIR_NETLIST) $(if $(CHECK_DEF),--def $(CHECK_DEF)) \
		--upf upf/$(TOP).upf --models $(KIT_MODELS) --out $@

lost_state_netlist_%: $(LOST_NETLIST_DIR)/lost_state.svh
	$(call poppy_run,$(LOST_NETLIST_DIR),$(LOST_GATES) $(call lost_plusargs,$*),POWER DOWN PASS,$*.log)

lost_state_netlist: $(addprefix lost_state_netlist_,$(LOST_VARIANTS))

# A netlist that must fail the four-state variant
lost_state_netlist_fails: $(LOST_NETLIST_DIR)/lost_state.svh
	$(call poppy_run_fails,$(LOST_NETLIST_DIR),$(LOST_GATES) $(call lost_plusargs,x),POWER DOWN FAIL,x_fails.log)

# CONTROL OUTPUTS AFTER RESET
RESET_X_RTL = --top reset_x_tb $(SIM_OPTIONS) $(SIM_RTL) $(abspath tests/reset_x/reset_x_tb.sv)

reset_x:
	$(call poppy_run,$(CHECKS_DIR)/reset_x,$(RESET_X_RTL),RESET X PASS,run.log)

reset_x_short:
	$(call poppy_run_fails,$(CHECKS_DIR)/reset_x,$(RESET_X_RTL) +rst_cycles=1,RESET X FAIL,short_core.log)
	$(call poppy_run_fails,$(CHECKS_DIR)/reset_x,$(RESET_X_RTL) +ring_rst_cycles=1,RESET X FAIL,short_ring.log)

reset_x_netlist: FORCE
	$(call rvt_netlist,$(CHECK_GATES),$(CHECKS_DIR)/reset_x_netlist/netlist.v)
	$(call poppy_run,$(CHECKS_DIR)/reset_x_netlist,--top reset_x_tb $(GATE_OPTIONS) netlist.v $(abspath tests/reset_x/reset_x_tb.sv),RESET X PASS,run.log)

# SCAN SHIFT
# The chain table comes from the netlist checks of both levels, which must pass first. The
# shift runs through all 30 chains of the top's netlist with the pair's netlist in both
# pair instances.
SCAN_DEF ?=

# The hand-written cases are of the two-engine build.
CASE_DEFINES = -DSCAN_ENGINES=2 -DSCAN_CHAINS=16

# $(1): netlists, $(2): run folder, $(3): chain table, $(4): defines
define scan_shift_run
	$(call rvt_netlist,$(1),$(2)/netlist.v)
	$(call poppy_run,$(2),--top scan_shift_tb $(GATE_OPTIONS) $(4) -initreg random:7 netlist.v $(abspath tests/scan_shift/scan_shift_tb.sv) +chains=$(3),SCAN SHIFT PASS,run.log)
endef

scan_shift: check_scan_chains_pair FORCE
	python3 scripts/check_scan_chains.py $(SCAN_NETLIST) $(if $(SCAN_DEF),--def $(SCAN_DEF)) $(SCAN_OPTIONS) \
		$(SCAN_PAIR_OPTIONS) --table $(CHECKS_DIR)/scan_shift/chains.txt
	$(call scan_shift_run,$(SCAN_NETLIST) $(SCAN_PAIR_NETLIST),$(CHECKS_DIR)/scan_shift,$(CHECKS_DIR)/scan_shift/chains.txt)

scan_shift_case: FORCE
	python3 scripts/check_scan_chains.py tests/cases/scan_small/netlist.v $(CASE_OPTIONS) \
		--table $(CHECKS_DIR)/scan_shift_case/chains.txt
	$(call scan_shift_run,tests/cases/scan_small/netlist.v,$(CHECKS_DIR)/scan_shift_case,$(CHECKS_DIR)/scan_shift_case/chains.txt,$(CASE_DEFINES))

# The broken case has a flop whose SE is tied low. It shifts with the good case's table.
scan_shift_broken: scan_shift_case
	$(call rvt_netlist,tests/cases/scan_bad/netlist.v,$(CHECKS_DIR)/scan_shift_broken/netlist.v)
	$(call poppy_run_fails,$(CHECKS_DIR)/scan_shift_broken,--top scan_shift_tb $(GATE_OPTIONS) $(CASE_DEFINES) -initreg random:7 netlist.v \
		$(abspath tests/scan_shift/scan_shift_tb.sv) +chains=$(CHECKS_DIR)/scan_shift_case/chains.txt,SCAN SHIFT FAIL,run.log)

# SCAN WITH THE RAIL OFF
# Reset with the off request high, every net leaving VDD_SW forced unknown, then a shift,
# one capture and a second shift through the always-on chains. The forces and clamp
# outputs come from the clamp check, the chain table from the scan check, each with the
# layout's VDD_SW group.
RAIL_OFF_DEF ?= $(FINAL_TOP_DEF)
RAIL_OFF_DIR = $(CHECKS_DIR)/scan_rail_off
RAIL_OFF_BASE_DIR = $(CHECKS_DIR)/scan_rail_off_base

# $(1): run folder
define rail_off_gates
--top scan_rail_off_tb $(GATE_OPTIONS) +incdir+$(1) netlist.v $(abspath tests/scan_rail_off/scan_rail_off_tb.sv) +chains=$(1)/chains.txt
endef

scan_rail_off: check_scan_chains_pair FORCE
	$(call rvt_netlist,$(SCAN_NETLIST) $(SCAN_PAIR_NETLIST),$(RAIL_OFF_DIR)/netlist.v)
	python3 scripts/check_clamps.py $(SCAN_NETLIST) --block $(SCAN_PAIR_NETLIST) --def $(RAIL_OFF_DEF) \
		--rail-off-register $(SCAN_RAIL_OFF) --force-file $(RAIL_OFF_DIR)/switched_outputs.svh
	python3 scripts/check_scan_chains.py $(SCAN_NETLIST) --def $(RAIL_OFF_DEF) $(SCAN_OPTIONS) $(SCAN_PAIR_OPTIONS) \
		--table $(RAIL_OFF_DIR)/chains.txt
	$(call poppy_run,$(RAIL_OFF_DIR),$(call rail_off_gates,$(RAIL_OFF_DIR)),SCAN RAIL OFF PASS,run.log)

# Release 1.2 opens every clamp while scan_en is high. Both checks reject its clamp enable,
# and still write the forces and the chain table for the run, which must fail.
scan_rail_off_base: $(BASE)/base.done
	$(call rvt_netlist,$(BASE_FINAL)/$(TOP).v,$(RAIL_OFF_BASE_DIR)/netlist.v)
	python3 scripts/check_clamps.py $(BASE_FINAL)/$(TOP).v --def $(BASE_FINAL)/$(TOP).def --show 4 \
		--force-file $(RAIL_OFF_BASE_DIR)/switched_outputs.svh; test $$? -eq 1
	python3 scripts/check_scan_chains.py $(BASE_FINAL)/$(TOP).v --def $(BASE_FINAL)/$(TOP).def \
		--table $(RAIL_OFF_BASE_DIR)/chains.txt; test $$? -eq 1
	$(call poppy_run_fails,$(RAIL_OFF_BASE_DIR),$(call rail_off_gates,$(RAIL_OFF_BASE_DIR)),SCAN RAIL OFF FAIL,run.log)

# PORT COMPARISON
# The comparison runs its cases side by side. A run with one simulation and build thread
# still kept about 1.3 cores busy, so two at a time stay within SIM_THREADS.
COMPARE_SIM = $(POPPY) sim --timescale 1ns/1ps --threads 1 --build-threads 1 --repeat
COMPARE_JOBS ?= 2

# WORKLOAD ACTIVITY
# The locked testbench's workload on a netlist, twice: once from the start to the end
# with the activity of every net of the design, and once over the busy window that the
# first run's power_window monitor prints, from the first to the last accepted PU word.
# Registers start from a random state, as in silicon. From an unknown start, each register
# that no reset clears stays unknown until it is loaded, and unknown time counts no transitions. That took 4.5% of the
# transitions and 2.2% of the standard cells' power off release 2.0's final netlist.
ACTIVITY_SEED ?= 1
# $(1): run folder with the netlist copy, $(2): testbench top, $(3): testbench files,
# $(4): clk period in ns
define workload_activity
	mkdir -p $(1)
	ln -sfn $(CURDIR)/tests $(1)/tests
	cd $(1) && $(POPPY) sim --top $(2) --top power_window $(GATE_OPTIONS) -initreg random:$(ACTIVITY_SEED) \
		netlist.v $(3) +test=workload +period_ns=$(4) --activity run.saif --activity-scope $(2).dut > run.log 2>&1; \
		status=$$?; grep -v ': warning: ' run.log | tail -4; test $$status -eq 0 && grep -q '^BENCH PASS' run.log
	cd $(1) && set -- $$(sed -n 's/^POWER WINDOW first_ps \([0-9]*\) last_ps \([0-9]*\) .*/\1 \2/p' run.log) \
		&& test $$# -eq 2 && test $$1 -lt $$2 || { echo "no busy window in $(1)/run.log"; exit 1; }; \
		$(POPPY) sim --top $(2) --top power_window $(GATE_OPTIONS) -initreg random:$(ACTIVITY_SEED) \
		netlist.v $(3) +test=workload +period_ns=$(4) +window_end_ps=$$2 --activity busy.saif --activity-scope $(2).dut \
		--activity-from $$1 > busy.log 2>&1; \
		status=$$?; grep -v ': warning: ' busy.log | tail -2; test $$status -eq 0 && grep -q "^POWER WINDOW END $$2 ps" busy.log \
		&& test "$$(sed -n 's/^(DURATION \([0-9]*\))$$/\1/p' busy.saif)" = "$$(($$2 - $$1))" \
		|| { echo "the busy window's run or activity in $(1) is not the window $$1 to $$2 ps"; exit 1; }
endef
