# The top Makefile sets TOP, RTL_SOURCES, PLATFORM_DIR, NUM_ENGINES, SYNTH_DIR, NETLIST and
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

.PHONY: equiv_synth equiv_final equiv_bad

# REFERENCE
# The reference takes the default parameters of the top, so it is refused for any other
# engine count. The hints name the netlist's registers as the synthesis that made it did.
# $(1): run folder, $(2): extra options, $(3): hints folder
define equiv_reference
	@test "$(NUM_ENGINES)" = 2 || { echo "the reference is built for NUM_ENGINES = 2 only"; exit 1; }
	rm -rf $(1) && mkdir -p $(1)/in
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBERTY)) $(2) --threads $(EQUIV_THREADS) \
		--findings $(1)/in/ref.findings -o $(1)/in/ref.v $(EQUIV_SOURCES) > $(1)/ref.log 2>&1 \
		|| { tail -20 $(1)/ref.log; exit 1; }
	cp -r $(if $(3),$(3),$(SYNTH_DIR)/hints) $(1)/in/hints
endef

# JOB FILE
# $(1): run folder, $(2): wall budget in seconds, $(3): extra lines, $(4): nonempty for a
# reference that is a netlist, which takes no hints
define equiv_job
	sed -e "s|@TOP@|$(TOP)|" -e "s|@LIBERTY@|$(EQUIV_LIST)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
		-e "s|@BUDGET@|$(2)|" $(if $(4),-e "/^hints:/d") tools/equiv/job.yaml > $(1)/job.yaml
	$(if $(3),printf '$(3)\n' >> $(1)/job.yaml)
endef

# $(1): run folder, $(2): exit status that passes
define equiv_run
	cd $(1) && $(EQCHECK) --config job.yaml > run.out 2>&1; status=$$?; \
	grep -E 'Verdict|Found difference|diagnosis' run.out | cut -c1-400; \
	echo "eqcheck exit $$status"; test $$status -eq $(2)
endef

# SYNTHESIZED NETLIST
equiv_synth: $(NETLIST)
	$(call equiv_reference,$(EQUIV_DIR)/synth,)
	cp $(NETLIST) $(EQUIV_DIR)/synth/in/netlist.v
	$(call equiv_job,$(EQUIV_DIR)/synth,1800,)
	$(call equiv_run,$(EQUIV_DIR)/synth,0)

# FINAL NETLIST
# The stitched chains only shift while scan_en is high, so scan_en is held low and the
# scan outputs are taken off both designs.
equiv_final:
	@test -f $(FINAL_NETLIST) || { echo "netlist $(FINAL_NETLIST) not found"; exit 1; }
	$(call equiv_reference,$(EQUIV_DIR)/final,--remove-port scan_out,$(FINAL_HINTS))
	python3 tools/equiv/remove_ports.py $(FINAL_NETLIST) $(EQUIV_DIR)/final/in/netlist.v --top $(TOP) --port scan_out
	$(call equiv_job,$(EQUIV_DIR)/final,2400,constants: {scan_en: 0})
	$(call equiv_run,$(EQUIV_DIR)/final,0)

# BROKEN NETLIST
# One clamp of the record output becomes an OR gate. The rule passes only on a proven
# difference, because exit 2 is no answer.
equiv_bad: $(NETLIST)
	$(call equiv_reference,$(EQUIV_DIR)/bad,)
	sed '/u_clamp_rec\.g_bit\[128\]\.u_and /s/AND2x2_ASAP7_75t_L/OR2x2_ASAP7_75t_L/' $(NETLIST) > $(EQUIV_DIR)/bad/in/netlist.v
	! cmp -s $(NETLIST) $(EQUIV_DIR)/bad/in/netlist.v
	$(call equiv_job,$(EQUIV_DIR)/bad,1800,)
	$(call equiv_run,$(EQUIV_DIR)/bad,1)
