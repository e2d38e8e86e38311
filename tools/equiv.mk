# The top Makefile sets TOP, RTL_SOURCES, PLATFORM_DIR, RTL_PARAMETERS, SYNTH_DIR, NETLIST and
# RESULTS before it includes this file.

EQCHECK ?= eqcheck
EQUIV_THREADS ?= 4

# eqcheck refuses a path through a symbolic link and inputs in its own working folder, so
# every run works in the real build folder and reads its inputs from in/ below it.
EQUIV_DIR = $(realpath build)/equiv
FINAL_NETLIST ?= $(FINAL_RESULTS)/6_final.v

EQUIV_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIBERTY = $(foreach vt,LVT RVT SLVT, \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x256,$(EQUIV_LIB_DIR)/$(macro).lib)
EQUIV_PACKAGES = rtl/mvr_pkg.sv rtl/mvr_engine_pkg.sv
EQUIV_SOURCES = $(abspath $(EQUIV_PACKAGES) $(filter-out $(EQUIV_PACKAGES),$(RTL_SOURCES)))
EQUIV_LIST = $(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBERTY),'$(lib)'))
comma := ,

# LEVELS
# Each level is proved against its own RTL. The top keeps the engine pair a black box on
# both sides, so that the pair's own proof covers what lies inside it. The netlists and the
# hints of the synthesis that made them are variables, so that any view of a level can be
# given.
EQUIV_PAIR := mvr_engine_pair
EQUIV_TOP_NETLIST ?= $(NETLIST)
EQUIV_TOP_HINTS ?= $(SYNTH_DIR)/hints
EQUIV_TOP_FINAL ?= $(FINAL_NETLIST)
EQUIV_TOP_FINAL_HINTS ?= $(FINAL_HINTS)
EQUIV_PAIR_NETLIST ?= $(PAIR_SYNTH_NETLIST)
EQUIV_PAIR_HINTS ?= $(dir $(PAIR_SYNTH_NETLIST))hints
EQUIV_PAIR_FINAL ?= $(PAIR_VIEW_DIR)/$(EQUIV_PAIR).v
TOP_BOX = --blackbox $(EQUIV_PAIR)

.PHONY: equiv_synth equiv_pair_synth equiv_final equiv_pair_final equiv_bad

# REFERENCE
# The reference takes the default parameters of the RTL, so it is refused for any other
# engine count. The hints name the netlist's registers as the synthesis that made it did.
# $(1): run folder, $(2): top, $(3): extra options, $(4): hints folder
define equiv_reference
	@test -z "$(RTL_PARAMETERS)" || { echo "the reference takes the RTL's default parameters only"; exit 1; }
	@test -d $(4) || { echo "hints folder $(4) not found"; exit 1; }
	rm -rf $(1) && mkdir -p $(1)/in
	$(GATESYN) ref --top $(2) $(addprefix --lib ,$(EQUIV_LIBERTY)) $(3) --threads $(EQUIV_THREADS) \
		--findings $(1)/in/ref.findings -o $(1)/in/ref.v $(EQUIV_SOURCES) > $(1)/ref.log 2>&1 \
		|| { tail -20 $(1)/ref.log; exit 1; }
	cp -r $(4) $(1)/in/hints
endef

# JOB FILE
# $(1): run folder, $(2): top, $(3): clocks, $(4): wall budget in seconds, $(5): extra lines
define equiv_job
	sed -e "s|@TOP@|$(2)|" -e "s|@CLOCKS@|$(3)|" -e "s|@LIBERTY@|$(EQUIV_LIST)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
		-e "s|@BUDGET@|$(4)|" tools/equiv/job.yaml > $(1)/job.yaml
	$(if $(5),printf '$(5)\n' >> $(1)/job.yaml)
endef

# Only exit 0 is a proof; 2 is no answer.
# $(1): run folder, $(2): exit status that passes
define equiv_run
	cd $(1) && $(EQCHECK) --config job.yaml > run.out 2>&1; status=$$?; \
	grep -E 'Verdict|Found difference|diagnosis' run.out | cut -c1-400; \
	echo "eqcheck exit $$status"; test $$status -eq $(2)
endef

# $(1): netlist
define equiv_input
	@test -f $(1) || { echo "netlist $(1) not found"; exit 1; }
endef

# SYNTHESIZED NETLISTS
equiv_pair_synth:
	$(call equiv_input,$(EQUIV_PAIR_NETLIST))
	$(call equiv_reference,$(EQUIV_DIR)/pair_synth,$(EQUIV_PAIR),,$(EQUIV_PAIR_HINTS))
	cp $(EQUIV_PAIR_NETLIST) $(EQUIV_DIR)/pair_synth/in/netlist.v
	$(call equiv_job,$(EQUIV_DIR)/pair_synth,$(EQUIV_PAIR),[clk],1800,)
	$(call equiv_run,$(EQUIV_DIR)/pair_synth,0)

equiv_synth:
	$(call equiv_input,$(EQUIV_TOP_NETLIST))
	$(call equiv_reference,$(EQUIV_DIR)/synth,$(TOP),$(TOP_BOX),$(EQUIV_TOP_HINTS))
	cp $(EQUIV_TOP_NETLIST) $(EQUIV_DIR)/synth/in/netlist.v
	$(call equiv_job,$(EQUIV_DIR)/synth,$(TOP),[clk$(comma) ring_clk],1800,)
	$(call equiv_run,$(EQUIV_DIR)/synth,0)

# FINAL NETLISTS
# The stitched chains only shift while scan_en is high, so scan_en is held low and the
# scan outputs are taken off both designs. The pair's scan outputs stay on the top's box.
equiv_pair_final:
	$(call equiv_input,$(EQUIV_PAIR_FINAL))
	$(call equiv_reference,$(EQUIV_DIR)/pair_final,$(EQUIV_PAIR),--remove-port scan_out,$(EQUIV_PAIR_HINTS))
	python3 tools/equiv/remove_ports.py $(EQUIV_PAIR_FINAL) $(EQUIV_DIR)/pair_final/in/netlist.v --top $(EQUIV_PAIR) --port scan_out
	$(call equiv_job,$(EQUIV_DIR)/pair_final,$(EQUIV_PAIR),[clk],2400,constants: {scan_en: 0})
	$(call equiv_run,$(EQUIV_DIR)/pair_final,0)

equiv_final:
	$(call equiv_input,$(EQUIV_TOP_FINAL))
	$(call equiv_reference,$(EQUIV_DIR)/final,$(TOP),$(TOP_BOX) --remove-port scan_out,$(EQUIV_TOP_FINAL_HINTS))
	python3 tools/equiv/remove_ports.py $(EQUIV_TOP_FINAL) $(EQUIV_DIR)/final/in/netlist.v --top $(TOP) --port scan_out
	$(call equiv_job,$(EQUIV_DIR)/final,$(TOP),[clk$(comma) ring_clk],2400,constants: {scan_en: 0})
	$(call equiv_run,$(EQUIV_DIR)/final,0)

# BROKEN NETLIST
# The clamp of engine 2's record valid becomes an OR gate. The rule passes only on a
# proven difference, because exit 2 is no answer.
equiv_bad:
	$(call equiv_input,$(EQUIV_TOP_NETLIST))
	$(call equiv_reference,$(EQUIV_DIR)/bad,$(TOP),$(TOP_BOX),$(EQUIV_TOP_HINTS))
	sed '/u_clamp_rec_first\.g_bit\[128\]\.u_and /s/AND2x2_ASAP7_75t_\([LR]\)/OR2x2_ASAP7_75t_\1/' $(EQUIV_TOP_NETLIST) \
		> $(EQUIV_DIR)/bad/in/netlist.v
	! cmp -s $(EQUIV_TOP_NETLIST) $(EQUIV_DIR)/bad/in/netlist.v
	$(call equiv_job,$(EQUIV_DIR)/bad,$(TOP),[clk$(comma) ring_clk],1800,)
	$(call equiv_run,$(EQUIV_DIR)/bad,1)
