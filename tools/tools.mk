# ===========================================================================
# tools.mk : commands of the synthesis, layout and check tools
# ===========================================================================

TOOLS_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

GATESYN := gatesyn
LAYPNR  := /usr/local/bin/laypnr
POPPY   := poppy
EQCHECK := eqcheck

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# $(call synthesize,TOP,OUT_DIR,FILES,PARAMETERS,SDC,LIBS,LEFS)
# writes OUT_DIR/netlist.v, cells.txt, results.txt, estimate.txt,
# registers.tsv, stages/ and synth.log.
synthesize = mkdir -p $(2) && \
  SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_FILES='$(3)' SYNTH_PARAMETERS='$(4)' \
  SYNTH_SDC='$(5)' SYNTH_SDC_DIR='$(SIGNOFF_SDC_DIR)' SYNTH_LIBS='$(6)' SYNTH_LEFS='$(7)' \
  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_CLOCK_GATE='$(CLOCK_GATE_CELL)' \
  SYNTH_TIE_HIGH='$(TIE_HIGH_CELL)' SYNTH_TIE_LOW='$(TIE_LOW_CELL)' \
  SYNTH_RC='$(PLATFORM_RC)' SYNTH_THREADS='$(SYNTH_THREADS)' \
  $(GATESYN) $(TOOLS_DIR)/synth.tcl >$(2)/synth.log 2>&1 || \
  { tail -n 40 $(2)/synth.log; exit 1; }

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# The stock flow runs with the layout tool in place of openroad.
ORFS_TOOL_VARIABLES := OPENROAD_EXE=$(LAYPNR)

# $(call layout_script,SCRIPT,LOG) runs a script of OpenROAD commands.
layout_script = $(LAYPNR) -no_splash -exit -threads $(PNR_THREADS) $(1) >$(2) 2>&1 || \
  { tail -n 40 $(2); exit 1; }

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

# $(call equivalence,TOP,RTL_FILES,NETLIST,WORK_DIR,LIBS,HINTS_DIR,CLOCKS)
# proves NETLIST equal to the RTL in functional mode (scan_en low, scan
# outputs left out); only a proof passes.
equivalence = $(TOOLS_DIR)/equivalence.sh '$(1)' '$(2)' '$(3)' '$(4)' '$(5)' '$(6)' '$(7)' '$(EQUIV_THREADS)'

# ---------------------------------------------------------------------------
# Versions
# ---------------------------------------------------------------------------

tool_versions = $(GATESYN) --version; $(LAYPNR) -version; $(POPPY) --version; $(EQCHECK) --version
