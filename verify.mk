# The top Makefile sets TOP, NETLIST, RESULTS and BUILD before it includes this file.

SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/paisley_mvr.toml
SIGNOFF_CORES ?= 8

# NETLISTS UNDER CHECK
# The top's netlist places the engine pair twice, and the pair's own netlist stands for
# both copies. The final targets take the routed views of both levels.
CHECK_NETLIST ?= $(NETLIST)
CHECK_PAIR_NETLIST ?= $(PAIR_SYNTH_NETLIST)
CHECK_DEF ?=
FINAL_TOP_NETLIST ?= $(FINAL_DIR)/$(TOP).v
FINAL_TOP_DEF ?= $(FINAL_DIR)/$(TOP).def
FINAL_PAIR_NETLIST ?= $(PAIR_VIEW_DIR)/mvr_engine_pair.v
FINAL_VIEWS = $(FINAL_TOP_NETLIST) $(FINAL_TOP_DEF) $(FINAL_PAIR_NETLIST)
FINAL_CHECK_INPUTS = CHECK_NETLIST=$(FINAL_TOP_NETLIST) CHECK_PAIR_NETLIST=$(FINAL_PAIR_NETLIST) CHECK_DEF=$(FINAL_TOP_DEF)

$(FINAL_DIR)/$(TOP).v $(FINAL_DIR)/$(TOP).def: $(STAMPS)/final.done

# FLOPS OFF THE CHAINS
# The request synchronizer and rail_off are kept off the chains, so that a shift or capture
# with VDD_SW off can't open the clamps.
RTL_RAIL_OFF := u_power.rail_off
RTL_UNSCANNED := u_power.u_req_sync.stage1 u_power.u_req_sync.stage2 $(RTL_RAIL_OFF)
FINAL_RAIL_OFF := $(RTL_RAIL_OFF)
FINAL_UNSCANNED := $(RTL_UNSCANNED)
UNSCANNED_REASON := request synchronizer and rail_off hold the clamps through shift and capture with VDD_SW off
CLAMP_RAIL_OFF ?= $(RTL_RAIL_OFF)
SCAN_RAIL_OFF ?= $(FINAL_RAIL_OFF)
SCAN_UNSCANNED ?= $(FINAL_UNSCANNED)
SCAN_CHAINS := 30
SCAN_OPTIONS = --chains $(SCAN_CHAINS) --rail-off-register $(SCAN_RAIL_OFF) --unscanned $(SCAN_UNSCANNED) \
	--unscanned-reason '$(UNSCANNED_REASON)'
# The hand-written scan cases are of the two-engine build, whose switchable domain was
# engine 1 alone, as in the clamp cases.
CASE_OPTIONS = --upf tests/cases/clamp_bad/domains.upf --unscanned $(RTL_UNSCANNED) --unscanned-reason '$(UNSCANNED_REASON)'

# SCAN VIEWS OF BOTH LEVELS
SCAN_NETLIST ?= $(FINAL_TOP_NETLIST)
SCAN_PAIR_NETLIST ?= $(FINAL_PAIR_NETLIST)
PAIR_ENGINES := 'g_engine[0]' 'g_engine[1]'
PAIR_SCAN_OPTIONS = --single-domain --chains 14 --confine $(PAIR_ENGINES)
PAIR_CHAIN_TABLE = $(CHECKS_DIR)/scan_pair/chains.txt
SCAN_PAIR_OPTIONS = --block $(SCAN_PAIR_NETLIST) --block-table $(PAIR_CHAIN_TABLE)

.PHONY: check_flow check_route check_flow_bad check_route_bad cases check_model bench_signoff mutants_signoff early_signoff signoff \
	check_clamps check_clamps_final check_clamps_bad check_clamps_rail_bad check_clamps_copy_bad check_clamps_bypass \
	check_clamps_around check_vt_share check_vt_share_final check_vt_share_bad check_scan_chains check_scan_chains_pair \
	check_scan_chains_pair_bad check_scan_chains_around check_scan_chains_case check_scan_chains_spare_bad check_scan_chains_unscanned_bad \
	own_checks ci power_down_final reset_x_final lost_state_final lost_state_bad check_outline_lef check_outline_lef_bad \
	check_handoff_corners check_handoff_corners_bad compare_ports compare_ports_bad drop_sum_case drop_sum_bad ci_chain \
	bench_signoff_pair mutants_signoff_pair early_signoff_pair check_route_pair check_flow_pair flat_timing

# MODEL AND CASES
cases:
	python3 model/gen_cases.py

check_model:
	python3 model/check_model.py

# SIGN-OFF RUNS
bench_signoff:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_bench

mutants_signoff:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(CI_SIGNOFF_CORES) --out build/signoff_mutants

early_signoff: $(EARLY_DONE)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(EARLY_DEF) --out build/signoff_early

# WHOLE SIGN-OFF
# Both levels are built first, and nothing else can run without them. The parts after
# that run in order whatever failed before them, so that one run shows every miss: the
# own checks and flat timing in a make of their own with -k, then the pair's sign-off run,
# the top's and the drop sum over both. The recipe notes each part that fails and fails
# at the end if any did. Only one whole sign-off run goes at a time, and the pair's comes
# first, because the top's levels and LVS checks look for the pair's report beside their
# own under build/. Earlier reports are removed first, so that the drop sum never reads a
# report of an earlier run.
SIGNOFF_CHECKS = check_flow equiv_final check_clamps check_clamps_final check_vt_share_final \
	check_scan_chains check_scan_chains_spare_bad check_scan_chains_around scan_shift scan_rail_off scan_rail_off_base power_down_final reset_x_final \
	lost_state_final lost_state_bad check_handoff_corners check_handoff_corners_bad flat_timing
PAIR_SIGNOFF_OUT = build/signoff_pair
TOP_SIGNOFF_OUT = build/signoff_full

signoff: $(STAMPS)/final.done $(PAIR_STAMPS)/views.done
	rm -rf $(PAIR_SIGNOFF_OUT) $(TOP_SIGNOFF_OUT)
	failed=""; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_CHECKS) || failed="$$failed own-checks"; \
	$(SIGNOFF) run $(PAIR_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --record --out $(PAIR_SIGNOFF_OUT) || failed="$$failed pair-signoff"; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --record --out $(TOP_SIGNOFF_OUT) || failed="$$failed top-signoff"; \
	python3 scripts/drop_sum.py $(PAIR_SIGNOFF_OUT)/report.json $(TOP_SIGNOFF_OUT)/ir || failed="$$failed drop-sum"; \
	test -z "$$failed" || { echo "make signoff failed in:$$failed"; exit 1; }

# CLAMPS
# The pair stays a block whose outputs on u_pair_high are VDD_SW's.
check_clamps: $(CHECK_NETLIST) $(CHECK_PAIR_NETLIST)
	python3 scripts/check_clamps.py $(CHECK_NETLIST) --block $(CHECK_PAIR_NETLIST) --upf upf/paisley_mvr.upf \
		$(if $(CHECK_DEF),--def $(CHECK_DEF)) --rail-off-register $(CLAMP_RAIL_OFF)

# The final netlist, with the clamps' places read from the final DEF: timing repair must
# have left every clamp in place and in the always-on region.
check_clamps_final: $(FINAL_VIEWS)
	python3 scripts/check_clamps.py $(FINAL_TOP_NETLIST) --block $(FINAL_PAIR_NETLIST) --upf upf/paisley_mvr.upf \
		--def $(FINAL_TOP_DEF) --rail-off-register $(FINAL_RAIL_OFF)

# ISOLATION AND RESET ON THE FINAL NETLIST
# The four-state runs again on the routed netlist, with the cells that the layout's VDD_SW
# group holds forced unknown too.
power_down_final: $(FINAL_VIEWS)
	$(MAKE) power_down_netlist $(FINAL_CHECK_INPUTS) POWER_RAIL_OFF=$(FINAL_RAIL_OFF) CHECKS=$(BUILD)/checks_final

# The lost-state variants on the routed netlists, with the layout's VDD_SW group, and once
# on copies in which engine 3's rec_valid (the high pair's second engine) is cleared by the
# core reset but not by the wake-up reset, which must fail. Both pairs share one module and
# the pair registers its single reset, so the high pair takes a copy of the module whose
# rec_valid is cleared from a new input driven by the top's core reset register alone.
# The domain's clock is stopped while the core reset is high, so in the copy nothing clears
# that register, and it fails from the first wake-up on.
LOST_BAD = $(BUILD)/checks_final/lost_state_bad

lost_state_final: $(FINAL_VIEWS)
	$(MAKE) lost_state_netlist $(FINAL_CHECK_INPUTS) POWER_RAIL_OFF=$(FINAL_RAIL_OFF) CHECKS=$(BUILD)/checks_final

lost_state_bad: $(FINAL_VIEWS)
	mkdir -p $(LOST_BAD)
	python3 scripts/unreset_register.py $(FINAL_PAIR_NETLIST) 'g_engine[1].u_engine.u_decode.rec_valid' \
		--reset-register 'engine_rst[1]' --reset-port core_rst_n --module mvr_engine_pair_lost_reset \
		--out $(LOST_BAD)/mvr_engine_pair_lost_reset.v --top $(FINAL_TOP_NETLIST) --instance u_pair_high \
		--top-reset u_rst_ctrl.rst_core --top-out $(LOST_BAD)/$(TOP).v
	$(MAKE) lost_state_netlist_fails CHECK_NETLIST=$(LOST_BAD)/$(TOP).v \
		CHECK_PAIR_NETLIST="$(FINAL_PAIR_NETLIST) $(LOST_BAD)/mvr_engine_pair_lost_reset.v" CHECK_DEF=$(FINAL_TOP_DEF) \
		POWER_RAIL_OFF=$(FINAL_RAIL_OFF) CHECKS=$(BUILD)/checks_final/lost_state_bad

reset_x_final: $(FINAL_VIEWS)
	$(MAKE) reset_x_netlist $(FINAL_CHECK_INPUTS) CHECKS=$(BUILD)/checks_final

check_clamps_bad:
	python3 scripts/check_clamps.py tests/cases/clamp_bad/netlist.v --upf tests/cases/clamp_bad/domains.upf \
		--def tests/cases/clamp_bad/layout.def; test $$? -eq 1
	python3 scripts/check_clamps.py tests/cases/vt_unparsed/netlist.v --upf tests/cases/clamp_bad/domains.upf; test $$? -eq 2

# One clamp with the rule's enable and five with an enable that misses it, release 1.2's among them.
check_clamps_rail_bad:
	mkdir -p $(CHECKS)/clamps_rail_bad
	python3 scripts/check_clamps.py tests/cases/clamp_rail_bad/netlist.v --upf tests/cases/clamp_rail_bad/domains.upf \
		> $(CHECKS)/clamps_rail_bad/report.txt; status=$$?; cat $(CHECKS)/clamps_rail_bad/report.txt; test $$status -eq 1
	grep -q '^clamped 1 ' $(CHECKS)/clamps_rail_bad/report.txt
	grep -q '^violations 5$$' $(CHECKS)/clamps_rail_bad/report.txt

# One clamp on iso_on, one on a copy with iso_on's next state from other gates, one on a
# copy that takes iso_on a cycle late and one on a copy with another clock. The last two fail.
check_clamps_copy_bad:
	mkdir -p $(CHECKS)/clamps_copy_bad
	python3 scripts/check_clamps.py tests/cases/clamp_copy_bad/netlist.v --upf tests/cases/clamp_copy_bad/domains.upf \
		> $(CHECKS)/clamps_copy_bad/report.txt; status=$$?; cat $(CHECKS)/clamps_copy_bad/report.txt; test $$status -eq 1
	grep -q '^clamped 2 ' $(CHECKS)/clamps_copy_bad/report.txt
	grep -q '^violations 2$$' $(CHECKS)/clamps_copy_bad/report.txt
	grep -q 'iso_on_copy\[1\].* is no copy of u_power.iso_on: next state' $(CHECKS)/clamps_copy_bad/report.txt
	grep -q 'iso_on_copy\[2\].* is no copy of u_power.iso_on: clock' $(CHECKS)/clamps_copy_bad/report.txt

check_clamps_bypass: $(CHECK_NETLIST) $(CHECK_PAIR_NETLIST)
	mkdir -p $(CHECKS)/clamps_bypass
	sed '/u_clamp_rec_first\.g_bit\[128\]\.u_and /s/AND2x2_ASAP7_75t_\([LR]\)/OR2x2_ASAP7_75t_\1/' $(CHECK_NETLIST) > $(CHECKS)/clamps_bypass/netlist.v
	! cmp -s $(CHECK_NETLIST) $(CHECKS)/clamps_bypass/netlist.v
	python3 scripts/check_clamps.py $(CHECKS)/clamps_bypass/netlist.v --block $(CHECK_PAIR_NETLIST) \
		> $(CHECKS)/clamps_bypass/report.txt; status=$$?; tail -4 $(CHECKS)/clamps_bypass/report.txt; test $$status -eq 1
	grep -q '^violations 1$$' $(CHECKS)/clamps_bypass/report.txt
	grep -q 'u_clamp_rec_first.g_bit\[128\].u_and (OR2x2' $(CHECKS)/clamps_bypass/report.txt

# Bit 7 of engine 2's record, an output of u_pair_high, reaches the packer straight, with
# its clamp left open beside it. A gate that reads the bit on two pins reports it twice.
check_clamps_around: $(CHECK_NETLIST) $(CHECK_PAIR_NETLIST)
	mkdir -p $(CHECKS)/clamps_around
	python3 scripts/wire_around_clamp.py $(CHECK_NETLIST) 'u_clamp_rec_first.g_bit[7].u_and' --block $(CHECK_PAIR_NETLIST) \
		--out $(CHECKS)/clamps_around/netlist.v
	python3 scripts/check_clamps.py $(CHECKS)/clamps_around/netlist.v --block $(CHECK_PAIR_NETLIST) \
		> $(CHECKS)/clamps_around/report.txt; status=$$?; tail -4 $(CHECKS)/clamps_around/report.txt; test $$status -eq 1
	grep -Eq '^violations [1-9][0-9]*$$' $(CHECKS)/clamps_around/report.txt
	grep -q 'from u_pair_high: read by .*, which is no clamp' $(CHECKS)/clamps_around/report.txt

# THRESHOLD-VOLTAGE SHARE
# The pair's netlist counts twice, once for each copy.
check_vt_share: $(CHECK_NETLIST) $(CHECK_PAIR_NETLIST)
	python3 scripts/check_vt_share.py $(CHECK_NETLIST) $(CHECK_PAIR_NETLIST):2

check_vt_share_final: $(STAMPS)/final.done $(PAIR_STAMPS)/views.done
	python3 scripts/check_vt_share.py $(BUILD)/final/$(TOP).v $(PAIR_VIEWS)/final/$(PAIR).v:2

check_vt_share_bad:
	python3 scripts/check_vt_share.py tests/cases/vt_bad/netlist.v; test $$? -eq 1
	python3 scripts/check_vt_share.py tests/cases/vt_unparsed/netlist.v; test $$? -eq 2

# SCAN CHAINS
# The pair's 14 chains are checked in the pair's own netlist, where each must stay in one
# engine. The top's check passes each of the 28 pair chains through the pair's instance by
# that check's table, so its 30 chains count the flops of both levels.
check_scan_chains_pair: $(SCAN_PAIR_NETLIST)
	python3 scripts/check_scan_chains.py $(SCAN_PAIR_NETLIST) $(PAIR_SCAN_OPTIONS) --table $(PAIR_CHAIN_TABLE)

check_scan_chains: $(SCAN_NETLIST) check_scan_chains_pair
	python3 scripts/check_scan_chains.py $(SCAN_NETLIST) $(SCAN_OPTIONS) $(SCAN_PAIR_OPTIONS)

# A chain that runs from one engine into the other
check_scan_chains_pair_bad:
	python3 scripts/check_scan_chains.py tests/cases/scan_pair_bad/netlist.v --single-domain --chains 2 \
		--confine $(PAIR_ENGINES); test $$? -eq 1

# Chain 3 of u_pair_high reaches the top's scan output with its clamp left open beside it.
check_scan_chains_around: $(SCAN_NETLIST) check_scan_chains_pair
	mkdir -p $(CHECKS)/scan_around
	python3 scripts/wire_around_clamp.py $(SCAN_NETLIST) 'u_clamp_scan.g_bit[3].u_and' --block $(SCAN_PAIR_NETLIST) \
		--out $(CHECKS)/scan_around/netlist.v
	python3 scripts/check_scan_chains.py $(CHECKS)/scan_around/netlist.v $(SCAN_OPTIONS) $(SCAN_PAIR_OPTIONS) \
		> $(CHECKS)/scan_around/report.txt; status=$$?; tail -3 $(CHECKS)/scan_around/report.txt; test $$status -eq 1
	grep -q '^violations 1$$' $(CHECKS)/scan_around/report.txt
	grep -q 'chain 17: leaves VDD_SW without a clamp' $(CHECKS)/scan_around/report.txt

check_scan_chains_case:
	python3 scripts/check_scan_chains.py tests/cases/scan_small/netlist.v $(CASE_OPTIONS)
	python3 scripts/check_scan_chains.py tests/cases/scan_bad/netlist.v $(CASE_OPTIONS); test $$? -eq 1

# A fourth flop off the chains, a named flop that is missing and one that is scanned.
UNSCANNED_BAD = $(CHECKS)/scan_unscanned_bad

check_scan_chains_unscanned_bad:
	mkdir -p $(UNSCANNED_BAD)
	python3 scripts/check_scan_chains.py tests/cases/scan_unscanned_bad/netlist.v $(CASE_OPTIONS) \
		> $(UNSCANNED_BAD)/fourth.txt; status=$$?; tail -3 $(UNSCANNED_BAD)/fourth.txt; test $$status -eq 1
	grep -q '1 flops have no scan input, such as u_power.ack' $(UNSCANNED_BAD)/fourth.txt
	python3 scripts/check_scan_chains.py tests/cases/scan_small/netlist.v --upf tests/cases/clamp_bad/domains.upf \
		--unscanned u_power.u_req_sync.stage1 u_power.u_req_sync.stage2 u_power.rail_hold --unscanned-reason '$(UNSCANNED_REASON)' \
		> $(UNSCANNED_BAD)/missing.txt; status=$$?; tail -4 $(UNSCANNED_BAD)/missing.txt; test $$status -eq 1
	grep -q 'unscanned flop u_power.rail_hold is missing' $(UNSCANNED_BAD)/missing.txt
	python3 scripts/check_scan_chains.py tests/cases/scan_small/netlist.v --upf tests/cases/clamp_bad/domains.upf \
		--unscanned $(RTL_UNSCANNED) u_power.iso_on \
		--unscanned-reason '$(UNSCANNED_REASON)' > $(UNSCANNED_BAD)/scanned.txt; status=$$?; tail -3 $(UNSCANNED_BAD)/scanned.txt; test $$status -eq 1
	grep -q 'unscanned flop u_power.iso_on.* is a scan flop' $(UNSCANNED_BAD)/scanned.txt

# A spare flop whose data input a change has taken is a flop without scan like any other.
check_scan_chains_spare_bad: $(SCAN_NETLIST) check_scan_chains_pair
	mkdir -p $(CHECKS)/scan_spare_bad
	sed '/ spare_x[0-9]*_y[0-9]*_dff_0 (/,/;/s/\.D([^)]*)/.D(scan_en)/' $(SCAN_NETLIST) > $(CHECKS)/scan_spare_bad/netlist.v
	! cmp -s $(SCAN_NETLIST) $(CHECKS)/scan_spare_bad/netlist.v
	python3 scripts/check_scan_chains.py $(CHECKS)/scan_spare_bad/netlist.v $(SCAN_OPTIONS) $(SCAN_PAIR_OPTIONS); test $$? -eq 1

# RELEASE OUTLINE
# The hand-off abstract has release 1.3's size, and every signal pin has its layer and
# rectangle. A copy with syn_valid[0] one M4 track (48 nm) higher must fail, and a cut
# copy must fail to parse.
RELEASE_OUTLINE := flow/outline_release_1_3.tcl
OUTLINE_BAD = $(CHECKS)/outline_bad

check_outline_lef: handoff
	python3 scripts/compare_outline.py $(HANDOFF)/$(TOP).lef $(RELEASE_OUTLINE)

check_outline_lef_bad: handoff
	mkdir -p $(OUTLINE_BAD)
	awk '$$1 == "PIN" {pin = $$2} pin == "syn_valid[0]" && $$1 == "RECT" {$$3 += 0.048; $$5 += 0.048} {print}' \
		$(HANDOFF)/$(TOP).lef > $(OUTLINE_BAD)/moved.lef
	! cmp -s $(HANDOFF)/$(TOP).lef $(OUTLINE_BAD)/moved.lef
	python3 scripts/compare_outline.py $(OUTLINE_BAD)/moved.lef $(RELEASE_OUTLINE) > $(OUTLINE_BAD)/moved.txt; \
		status=$$?; cat $(OUTLINE_BAD)/moved.txt; test $$status -eq 1
	grep -q '^PIN syn_valid\[0\]: M4 0 8.496 ' $(OUTLINE_BAD)/moved.txt
	grep -q '^1 differences' $(OUTLINE_BAD)/moved.txt
	head -c 1000000 $(HANDOFF)/$(TOP).lef > $(OUTLINE_BAD)/cut.lef
	python3 scripts/compare_outline.py $(OUTLINE_BAD)/cut.lef $(RELEASE_OUTLINE); test $$? -eq 2

# HAND-OFF TIMING VIEWS BY CORNER
# Each clock-to-output arc of the fast view must be faster than the slow view's, which
# a view written with both corners loaded would miss. The slow view given as the fast
# one must fail, and so must an empty fast view.
HANDOFF_CORNERS_BAD = $(CHECKS)/handoff_corners_bad

check_handoff_corners: handoff
	python3 scripts/check_handoff_corners.py $(HANDOFF)/$(TOP)_slow.lib $(HANDOFF)/$(TOP)_fast.lib

check_handoff_corners_bad: handoff
	mkdir -p $(HANDOFF_CORNERS_BAD)
	python3 scripts/check_handoff_corners.py $(HANDOFF)/$(TOP)_slow.lib $(HANDOFF)/$(TOP)_slow.lib \
		> $(HANDOFF_CORNERS_BAD)/slow_as_fast.txt; status=$$?; tail -3 $(HANDOFF_CORNERS_BAD)/slow_as_fast.txt; test $$status -eq 1
	grep -q '^HANDOFF CORNERS FAIL' $(HANDOFF_CORNERS_BAD)/slow_as_fast.txt
	: > $(HANDOFF_CORNERS_BAD)/empty.lib
	python3 scripts/check_handoff_corners.py $(HANDOFF)/$(TOP)_slow.lib $(HANDOFF_CORNERS_BAD)/empty.lib; test $$? -eq 1

# PORTS AGAINST RELEASE 2.0
# Every case of the locked and the second bench runs on release 2.0's RTL and on the RTL
# of the working tree, and every output bit must match at every clk and ring_clk edge.
# COMPARE_OPTIONS=--defined-only skips data outputs while their valid is low.
COMPARE_REFERENCE := 75955da
COMPARE_DIR = $(CHECKS)/compare_ports
COMPARE_BAD = $(CHECKS)/compare_ports_bad
COMPARE_OPTIONS ?=

# $(1): run folder
define compare_reference_rtl
	git cat-file -e $(COMPARE_REFERENCE)^{commit} 2>/dev/null \
		|| { echo "release 2.0 (commit $(COMPARE_REFERENCE)) is not in this clone; a shallow clone needs git fetch --unshallow"; exit 1; }
	rm -rf $(1)/release_2_0
	mkdir -p $(1)/release_2_0
	git archive $(COMPARE_REFERENCE) rtl | tar -x -C $(1)/release_2_0
endef

# $(1): run folder, $(2): RTL folder under test
compare_ports_command = python3 scripts/compare_ports.py --reference-rtl $(1)/release_2_0/rtl --rtl $(2) \
	--cells $(wildcard tb/cells/*.sv) --simulator '$(COMPARE_SIM)' --jobs $(COMPARE_JOBS) --out $(1) $(COMPARE_OPTIONS)

compare_ports:
	$(call compare_reference_rtl,$(COMPARE_DIR))
	$(call compare_ports_command,$(COMPARE_DIR),rtl)

# The bad copy takes rec_valid and rec_data from the packer through one more register.
compare_ports_bad:
	$(call compare_reference_rtl,$(COMPARE_BAD))
	rm -rf $(COMPARE_BAD)/rtl
	cp -r rtl $(COMPARE_BAD)/rtl
	sed -i -e 's/^    \.rec_valid     (rec_valid),$$/    .rec_valid     (packed_rec_valid),/' \
		-e 's/^    \.rec_data      (rec_data)$$/    .rec_data      (packed_rec_data)/' \
		-e 's/^  \/\/ RECORD PACKER$$/  logic         packed_rec_valid;\n  logic [127:0] packed_rec_data;\n\n  always_ff @(posedge clk) begin\n    rec_valid <= packed_rec_valid;\n    rec_data <= packed_rec_data;\n  end\n\n&/' \
		$(COMPARE_BAD)/rtl/paisley_mvr.sv
	test $$(grep -c 'packed_rec_' $(COMPARE_BAD)/rtl/paisley_mvr.sv) -eq 6
	$(call compare_ports_command,$(COMPARE_BAD),$(COMPARE_BAD)/rtl) > $(COMPARE_BAD)/compare.log; \
		status=$$?; grep -E '^FAIL|MISMATCH|^PORT COMPARE' $(COMPARE_BAD)/compare.log; test $$status -eq 1
	rm -f $(COMPARE_BAD)/reference/*/ports.trace $(COMPARE_BAD)/current/*/ports.trace
	grep -q 'MISMATCH .*: rec_valid reference ' $(COMPARE_BAD)/compare.log

# DROP ADDED OVER THE LEVELS
# Each copy of the pair sees its own drop plus the top's drop at its supply pins. The
# hand-written case sums to 2.17% at most, and its bad copy to 2.60% on VDD_SW.
drop_sum_case:
	python3 scripts/drop_sum.py tests/cases/drop_sum/pair_report.json tests/cases/drop_sum/ir

drop_sum_bad:
	python3 scripts/drop_sum.py tests/cases/drop_sum_bad/pair_report.json tests/cases/drop_sum_bad/ir \
		> $(CHECKS)/drop_sum_bad.txt; status=$$?; cat $(CHECKS)/drop_sum_bad.txt; test $$status -eq 1
	grep -q '^u_pair_high  VDD_SW .* OVER$$' $(CHECKS)/drop_sum_bad.txt
	python3 scripts/drop_sum.py tests/cases/drop_sum/pair_report.json tests/cases/drop_sum; test $$? -eq 2

# OWN CHECKS ON THE SYNTHESIZED NETLIST AND THE RTL
own_checks: check_model check_clamps check_clamps_bad check_clamps_rail_bad check_clamps_copy_bad check_clamps_bypass check_clamps_around check_vt_share check_vt_share_bad \
	check_scan_chains_case check_scan_chains_unscanned_bad check_scan_chains_pair_bad power_down power_down_open_clamps reset_x reset_x_short \
	scan_shift_case scan_shift_broken power_down_netlist power_down_netlist_open_clamps reset_x_netlist \
	lost_state lost_state_unlisted lost_state_netlist power_breakdown_case power_breakdown_bad \
	power_activity_bad power_table_bad drop_sum_case drop_sum_bad

# ENGINE PAIR
# The pair is tested where it stands, by the top's bench, and its own flow is judged like
# the top's, under pending keys that start with pair_.
PAIR_SIGNOFF_CONFIG = signoff/mvr_engine_pair.toml

bench_signoff_pair:
	$(SIGNOFF) run $(PAIR_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_pair_bench

mutants_signoff_pair:
	$(SIGNOFF) run $(PAIR_SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(CI_SIGNOFF_CORES) --out build/signoff_pair_mutants

early_signoff_pair: $(PAIR_STAMPS)/place.done
	$(SIGNOFF) run $(PAIR_SIGNOFF_CONFIG) --early $(PAIR_RESULTS)/3_place.def --out build/signoff_pair_early

check_route_pair: $(PAIR_STAMPS)/route.done
	python3 scripts/check_flow.py $(PAIR_LOGS) --prefix pair_ --stage route

check_flow_pair: $(PAIR_STAMPS)/final.done
	python3 scripts/check_flow.py $(PAIR_LOGS) --prefix pair_

# CONTINUOUS INTEGRATION
# The flow runs through detailed routing, and the synthesized netlist is proved equal to
# the RTL. The final step, its own checks and the final netlist's proof belong to make
# signoff, since the ECO step needs a route without markers.
# The two levels' mutant runs go beside the rest, which runs in order in a make of its
# own: several of its netlist runs share a folder and build their inputs unasked.
CI_SIGNOFF_CORES ?= 4
CI_CHAIN = own_checks check_flow_bad check_route_bad check_floorplan early_signoff early_signoff_pair check_route_pair check_route \
	equiv_pair_synth equiv_synth

ci:
	$(MAKE) --no-print-directory -j 3 mutants_signoff mutants_signoff_pair ci_chain

ci_chain:
	$(MAKE) --no-print-directory -j 1 $(CI_CHAIN)

# FLOW RESULTS
# Slack, electrical and router misses of the final layout fail unless signoff/pending lists
# them. At the route stage, in CI, the global route's setup and hold slack and the router's
# violations are judged the same way.
FLOW_LOGS ?= $(ORFS_WORK)/logs/asap7/$(TOP)/$(LAYOUT_VARIANT)

check_flow: $(STAMPS)/final.done
	python3 scripts/check_flow.py $(FLOW_LOGS)

check_route: $(ROUTED_DONE)
	python3 scripts/check_flow.py $(FLOW_LOGS) --stage route

check_flow_bad:
	python3 scripts/check_flow.py tests/cases/flow_bad --pending tests/cases/flow_bad/pending; test $$? -eq 1
	python3 scripts/check_flow.py tests/cases/flow_bad --pending tests/cases/flow_bad/pending --stage route; test $$? -eq 1

# The global route misses setup by 37.0 ps and reports no hold slack, and the router
# leaves no violation. Both slack figures fail with nothing pending, and the missing hold
# still fails once the setup miss is listed.
ROUTE_BAD = $(CHECKS)/route_slack_bad

check_route_bad:
	mkdir -p $(ROUTE_BAD)
	python3 scripts/check_flow.py tests/cases/route_slack_bad --pending tests/cases/route_slack_bad/pending --stage route \
		> $(ROUTE_BAD)/unlisted.txt; status=$$?; cat $(ROUTE_BAD)/unlisted.txt; test $$status -eq 1
	grep -q '^FAIL setup slack after the global route (ps): -37.0, not listed' $(ROUTE_BAD)/unlisted.txt
	grep -q '^FAIL hold slack after the global route (ps): globalroute__timing__hold__ws not reported' $(ROUTE_BAD)/unlisted.txt
	grep -q '^pass router violations: 0$$' $(ROUTE_BAD)/unlisted.txt
	python3 scripts/check_flow.py tests/cases/route_slack_bad --pending tests/cases/route_slack_bad/pending_listed --stage route \
		> $(ROUTE_BAD)/listed.txt; status=$$?; cat $(ROUTE_BAD)/listed.txt; test $$status -eq 1
	grep -q '^open setup slack after the global route (ps): -37.0, listed as flow_setup$$' $(ROUTE_BAD)/listed.txt
	grep -q '^FAIL hold slack after the global route (ps)' $(ROUTE_BAD)/listed.txt

# FLAT TIMING ACROSS THE LEVELS
# The top's final netlist with both copies of the pair's, each with the pair's own
# parasitics, in every mode at both corners, with every SRAM derated by 10%. Setup and
# hold must be at least 0. Every session runs, and the target fails after the last if
# any missed or stopped.
FLAT_DIR = build/flat
FLAT_MODES = func func_sw_off scan_shift
FLAT_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
FLAT_SRAM_LIBS = $(addprefix $(FLAT_LIB_DIR)/,fakeram_256x128.lib fakeram_256x64.lib fakeram7_64x256.lib)

flat_timing: $(STAMPS)/final.done $(PAIR_STAMPS)/views.done
	mkdir -p $(FLAT_DIR)
	failed=""; \
	for mode in $(FLAT_MODES); do \
		for corner in slow fast; do \
			kit=$$( [ $$corner = slow ] && echo SS || echo FF ); \
			FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORT=$(CURDIR)/$(FLAT_DIR)/$${mode}_$$corner.rpt \
			FLAT_LIBS="$$(ls $(FLAT_LIB_DIR)/asap7sc7p5t_*_$${kit}_nldm_*.lib* | grep -v FAKE) $(FLAT_SRAM_LIBS)" \
			FLAT_TOP_NETLIST=$(CURDIR)/$(FINAL_DIR)/$(TOP).v FLAT_PAIR_NETLIST=$(CURDIR)/$(PAIR_VIEWS)/final/$(PAIR).v \
			FLAT_TOP_SPEF=$(CURDIR)/$(FINAL_DIR)/$(TOP).spef FLAT_PAIR_SPEF=$(CURDIR)/$(PAIR_VIEWS)/final/$(PAIR)_$$corner.spef \
			FLAT_SDC=$(CURDIR)/$(SDC) $(LAYOUT_SHELL) flow/flat_timing.tcl > $(FLAT_DIR)/$${mode}_$$corner.log 2>&1 \
				|| failed="$$failed $${mode}_$$corner"; \
			grep -h 'FLW-098' $(FLAT_DIR)/$${mode}_$$corner.log; \
		done; \
	done; \
	test -z "$$failed" || { echo "flat timing failed in:$$failed"; exit 1; }
