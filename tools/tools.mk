GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
THREADS ?= 6
# Synthesis gives a different netlist at another thread count (84,338 and 81,518 cells
# for the same pair RTL at 8 and 6 threads), so its count is fixed.
SYNTH_THREAD_COUNT := 4

# SYNTHESIS
# $(1): output folder. A hardened level names its own $(2) top, $(3) constraints and
# $(4) parameters; the chip's top takes TOP, SDC and RTL_PARAMETERS.
define synthesize
	mkdir -p $(1)
	SDC_MODE=synthesis SYNTH_TOP=$(or $(2),$(TOP)) SYNTH_SOURCES="$(abspath $(RTL_SOURCES))" \
	SYNTH_PARAMETERS="$(if $(2),$(4),$(RTL_PARAMETERS))" SYNTH_SDC=$(abspath $(or $(3),$(SDC))) \
	SYNTH_OUT=$(abspath $(1)) SYNTH_THREADS=$(SYNTH_THREAD_COUNT) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(GATESYN) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-042' $(1)/synth.log
endef

# LAYOUT
ORFS_TOOLS = OPENROAD_EXE=$(LAYPNR)
LAYOUT_SHELL = $(LAYPNR) -no_splash -threads $(THREADS) -exit

# The engine pair's layout runs at eight threads.
PAIR_THREADS ?= 8
PAIR_SHELL = $(LAYPNR) -no_splash -threads $(PAIR_THREADS) -exit
