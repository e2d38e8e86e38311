GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
THREADS ?= 8

# SYNTHESIS
# $(1): output folder
define synthesize
	mkdir -p $(1)
	SDC_MODE=synthesis SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(abspath $(RTL_SOURCES))" SYNTH_PARAMETERS="$(RTL_PARAMETERS)" \
	SYNTH_SDC=$(abspath $(SDC)) SYNTH_OUT=$(abspath $(1)) SYNTH_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(GATESYN) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-042' $(1)/synth.log
endef

# LAYOUT
ORFS_TOOLS = OPENROAD_EXE=$(LAYPNR)
LAYOUT_SHELL = $(LAYPNR) -no_splash -threads $(THREADS) -exit
