# The top Makefile sets TOP, BUILD, STAMPS, RESULTS, SDC and PLATFORM_DIR before it includes this file.

.PHONY: power_estimate power_breakdown_case power_breakdown_bad power_activity_bad power_table_bad

# WORKLOAD POWER ESTIMATE
# Standard-cell power of one layout stage (STAGE place, cts or final) at the typical corner,
# on the locked testbench's workload: over the whole run, as sign-off's power figure reads it,
# and over the busy window from the first to the last accepted PU word. POWER_RESULTS may
# name another build's results folder, and POWER_NAME the report folder under build/power.
STAGE ?= final
POWER_RESULTS ?= $(RESULTS)
POWER_NAME ?= $(STAGE)
POWER_DIR = $(BUILD)/power/$(POWER_NAME)
POWER_ODB_place = 3_place.odb
POWER_ODB_cts = 4_cts.odb
POWER_ODB_final = 6_final.odb
POWER_ODB = $(POWER_RESULTS)/$(POWER_ODB_$(STAGE))
POWER_SPEF = $(if $(filter final,$(STAGE)),$(POWER_RESULTS)/6_final.spef)
POWER_WINDOWS = run busy

# A stage of this build is made first. Another build's results are read as they are.
POWER_DONE_place = $(STAMPS)/place.done
POWER_DONE_cts = $(STAMPS)/cts.done
POWER_DONE_final = $(STAMPS)/final.done
POWER_LAYOUT_DONE = $(if $(filter $(RESULTS),$(POWER_RESULTS)),$(POWER_DONE_$(STAGE)))

# The workload run as sign-off plays it: the bench's top and files from design.json, and
# the clk period of the speed grade. The SRAM models come in with the cell models.
POWER_BENCH_TOP = $(shell python3 -c "import json; print(json.load(open('design.json'))['bench']['top'])")
POWER_BENCH_FILES = $(shell python3 -c "import json; print(' '.join(name for name in \
	json.load(open('design.json'))['bench']['files'] if not name.startswith('tb/macros/')))")
POWER_PERIOD_NS = $(shell python3 -c "import json; print([clock['period_ns'] for clock in \
	json.load(open('design.json'))['clocks'] if clock['port'] == 'clk'][0])")

ifneq ($(filter power_estimate,$(MAKECMDGOALS)),)
ifeq ($(filter $(STAGE),place cts final),)
$(error STAGE must be place, cts or final, not $(STAGE))
endif
endif

power_estimate: $(POWER_DIR)/estimate.txt
	cat $<

$(POWER_DIR)/layout.inputs: $(POWER_LAYOUT_DONE) $(POWER_ODB) $(POWER_SPEF) FORCE
	$(call content_stamp,$(STAGE))

$(POWER_DIR)/netlist.v: $(POWER_DIR)/layout.inputs
	LAYOUT_ODB=$(POWER_ODB) LAYOUT_NETLIST=$(CURDIR)/$@ $(LAYOUT_SHELL) flow/write_netlist.tcl > $(POWER_DIR)/write_netlist.log 2>&1 \
		|| { tail -5 $(POWER_DIR)/write_netlist.log; exit 1; }

# The simulation runs again only when the netlist, the bench or the period changes.
$(POWER_DIR)/simulation.inputs: $(POWER_DIR)/netlist.v $(POWER_BENCH_FILES) tests/power/power_window.sv FORCE
	$(call content_stamp,$(POWER_BENCH_TOP) $(POWER_PERIOD_NS) $(ACTIVITY_SEED))

# Fill, tap and decap cells have no function and no model, so the simulated copy leaves them out.
$(POWER_DIR)/activity.done: $(POWER_DIR)/simulation.inputs
	$(call rvt_netlist,$(POWER_DIR)/netlist.v,$(POWER_DIR)/simulation/netlist.v)
	sed -i -E '/^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$$/d' $(POWER_DIR)/simulation/netlist.v
	$(call workload_activity,$(POWER_DIR)/simulation,$(POWER_BENCH_TOP),$(abspath $(POWER_BENCH_FILES) tests/power/power_window.sv),$(POWER_PERIOD_NS))
	grep '^POWER WINDOW first' $(POWER_DIR)/simulation/run.log
	touch $@

# The layout tool's SAIF reader takes the activity of cell pins, not of the nets that the
# simulator records, so each net's activity is written for every pin on it.
$(POWER_DIR)/pins.done: $(POWER_DIR)/activity.done scripts/power_activity.py
	python3 scripts/power_activity.py $(POWER_DIR)/netlist.v --scope $(POWER_BENCH_TOP)/dut \
		$(foreach window,$(POWER_WINDOWS),--saif $(POWER_DIR)/simulation/$(window).saif $(POWER_DIR)/pins_$(window).saif)
	touch $@

$(POWER_DIR)/reports.done: $(POWER_DIR)/layout.inputs $(POWER_DIR)/pins.done flow/power_estimate.tcl scripts/power_table.py $(SDC)
	SDC_MODE=func POWER_STAGE=$(STAGE) POWER_WINDOWS="$(POWER_WINDOWS)" POWER_SCOPE=$(POWER_BENCH_TOP)/dut \
		POWER_REPORTS=$(CURDIR)/$(POWER_DIR) LAYOUT_ODB=$(POWER_ODB) LAYOUT_SPEF=$(POWER_SPEF) PLATFORM_DIR=$(PLATFORM_DIR) \
		CONSTRAINTS_SDC=$(CURDIR)/$(SDC) $(LAYOUT_SHELL) flow/power_estimate.tcl > $(POWER_DIR)/power.log 2>&1 \
		|| { tail -20 $(POWER_DIR)/power.log; exit 1; }
	for window in $(POWER_WINDOWS); do \
		python3 scripts/power_table.py --cells $(POWER_DIR)/cells.tsv --instances $(POWER_DIR)/instances_$$window.json \
			--totals $(POWER_DIR)/totals_$$window.json --annotation $(POWER_DIR)/annotation_$$window.txt \
			--table $(POWER_DIR)/instances_$$window.tsv --figures $(POWER_DIR)/figures_$$window.json || exit 1; \
	done
	touch $@

# Both windows are broken down side by side, one thread each.
$(POWER_DIR)/estimate.txt: $(POWER_DIR)/reports.done scripts/power_breakdown.py scripts/netlist_reader.py
	jobs=""; for window in $(POWER_WINDOWS); do \
		python3 scripts/power_breakdown.py $(POWER_DIR)/instances_$$window.tsv $(POWER_DIR)/netlist.v \
			--figures $(POWER_DIR)/figures_$$window.json --csv $(POWER_DIR)/breakdown_$$window.csv \
			--title "$(POWER_NAME) $$window" > $(POWER_DIR)/breakdown_$$window.txt 2>&1 & jobs="$$jobs $$!"; \
	done; \
	status=0; for job in $$jobs; do wait $$job || status=1; done; \
	for window in $(POWER_WINDOWS); do tail -6 $(POWER_DIR)/breakdown_$$window.txt; done; exit $$status
	{ echo "stage $(STAGE) of $(POWER_RESULTS)"; \
	  sed -n 's/^POWER WINDOW first_ps \([0-9]*\) last_ps \([0-9]*\) pu_words \([0-9]*\) end_ps \([0-9]*\)/run 0 to \4 ps, busy window \1 to \2 ps, \3 PU words/p' \
		$(POWER_DIR)/simulation/run.log; \
	  for window in $(POWER_WINDOWS); do echo "$$window: $$(grep -m1 '^standard cells' $(POWER_DIR)/breakdown_$$window.txt)"; done; \
	} > $@

# CHECKS OF THE POWER SCRIPTS
# A hand-written netlist with one cell of each class, a table whose groups sum to its
# figures, a simulated activity of every net and the layout tool's reports of the table.
# A table that misses an instance, figures that the classes do not sum to, a cut table,
# an activity that misses a net, pins left without activity and a report that misses an
# instance must each fail.
POWER_CASE = tests/cases/power_small
POWER_BAD = $(BUILD)/power/checks

power_breakdown_case:
	mkdir -p $(POWER_BAD)
	python3 scripts/power_breakdown.py $(POWER_CASE)/table.tsv $(POWER_CASE)/netlist.v --figures $(POWER_CASE)/figures.json \
		> $(POWER_BAD)/case.txt; status=$$?; cat $(POWER_BAD)/case.txt; test $$status -eq 0
	grep -q '^gated registers  *1 ' $(POWER_BAD)/case.txt
	grep -q '^ungated registers behind the domain gate only  *1 ' $(POWER_BAD)/case.txt
	grep -q '^hold buffers to scan inputs  *2 ' $(POWER_BAD)/case.txt
	grep -q '^u_packer.held .*holds (enable without a gate)' $(POWER_BAD)/case.txt
	grep -q '^u_fetch.addr .*loads every cycle' $(POWER_BAD)/case.txt

power_breakdown_bad:
	mkdir -p $(POWER_BAD)
	grep -v '^hold3	' $(POWER_CASE)/table.tsv > $(POWER_BAD)/missing.tsv
	python3 scripts/power_breakdown.py $(POWER_BAD)/missing.tsv $(POWER_CASE)/netlist.v > $(POWER_BAD)/missing.txt; \
		status=$$?; tail -2 $(POWER_BAD)/missing.txt; test $$status -eq 1
	grep -q 'instance hold3 (BUFx2_ASAP7_75t_R) has no row in the table' $(POWER_BAD)/missing.txt
	sed 's/"clock_power_mw": [0-9.]*/"clock_power_mw": 0.030/' $(POWER_CASE)/figures.json > $(POWER_BAD)/figures.json
	python3 scripts/power_breakdown.py $(POWER_CASE)/table.tsv $(POWER_CASE)/netlist.v --figures $(POWER_BAD)/figures.json \
		> $(POWER_BAD)/figures.txt; status=$$?; tail -6 $(POWER_BAD)/figures.txt; test $$status -eq 1
	grep -q '^clock (clock_power_mw) .* DIFFERS' $(POWER_BAD)/figures.txt
	head -c 600 $(POWER_CASE)/table.tsv > $(POWER_BAD)/cut.tsv
	python3 scripts/power_breakdown.py $(POWER_BAD)/cut.tsv $(POWER_CASE)/netlist.v; test $$? -eq 2

power_activity_bad:
	mkdir -p $(POWER_BAD)
	python3 scripts/power_activity.py $(POWER_CASE)/netlist.v --scope power_small_tb/dut \
		--saif $(POWER_CASE)/activity.saif $(POWER_BAD)/pins.saif
	grep -q '^(INSTANCE hold2$$' $(POWER_BAD)/pins.saif
	grep -v '^(scan_hop ' $(POWER_CASE)/activity.saif > $(POWER_BAD)/activity_missing.saif
	python3 scripts/power_activity.py $(POWER_CASE)/netlist.v --scope power_small_tb/dut \
		--saif $(POWER_BAD)/activity_missing.saif $(POWER_BAD)/pins_missing.saif > $(POWER_BAD)/activity_missing.txt; \
		status=$$?; cat $(POWER_BAD)/activity_missing.txt; test $$status -eq 1
	grep -q 'hold2/A on net scan_hop' $(POWER_BAD)/activity_missing.txt

POWER_TABLE_CASE = --cells $(POWER_CASE)/cells.tsv --totals $(POWER_CASE)/totals.json --table $(POWER_BAD)/table.tsv \
	--figures $(POWER_BAD)/figures_table.json

power_table_bad:
	mkdir -p $(POWER_BAD)
	python3 scripts/power_table.py $(POWER_TABLE_CASE) --instances $(POWER_CASE)/instances.json \
		--annotation $(POWER_CASE)/annotation.txt
	cut -f1,2 $(POWER_BAD)/table.tsv > $(POWER_BAD)/table_cells.tsv
	cut -f1,2 $(POWER_CASE)/table.tsv | cmp - $(POWER_BAD)/table_cells.tsv
	sed 's/^unannotated .*/unannotated     3/' $(POWER_CASE)/annotation.txt > $(POWER_BAD)/annotation.txt
	python3 scripts/power_table.py $(POWER_TABLE_CASE) --instances $(POWER_CASE)/instances.json \
		--annotation $(POWER_BAD)/annotation.txt; test $$? -eq 1
	python3 -c "import json, sys; items = json.load(open(sys.argv[1])); \
		json.dump([item for item in items if item['name'] != 'hold3'], open(sys.argv[2], 'w'))" \
		$(POWER_CASE)/instances.json $(POWER_BAD)/instances.json
	python3 scripts/power_table.py $(POWER_TABLE_CASE) --instances $(POWER_BAD)/instances.json \
		--annotation $(POWER_CASE)/annotation.txt; test $$? -eq 1
