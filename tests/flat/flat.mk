# ===========================================================================
# flat.mk : flat timing of the top and its four slices
# ===========================================================================

FLAT_ROOT   := $(or $(BUILD_DIR),build)
FLAT_PYTHON := $(or $(PYTHON),python3)

# ---------------------------------------------------------------------------
# Inputs, each replaceable on the command line
# ---------------------------------------------------------------------------

# The slice's netlist and parasitics are the pair that its views were
# written from, which the top's flow integrates. ASAP7 has one set of
# extraction rules, so one SPEF a level serves both corners.
FLAT_SLICE_NETLIST  ?= $(FLAT_ROOT)/cfe_slice/views/cfe_slice.v
FLAT_SLICE_SPEF_SS  ?= $(FLAT_ROOT)/cfe_slice/views/cfe_slice.spef
FLAT_SLICE_SPEF_FF  ?= $(FLAT_SLICE_SPEF_SS)
FLAT_TOP_NETLIST    ?= $(FLAT_ROOT)/cfe_top/base/final.v
FLAT_TOP_SPEF_SS    ?= $(FLAT_ROOT)/cfe_top/results/asap7/cfe_top/base/6_final.spef
FLAT_TOP_SPEF_FF    ?= $(FLAT_TOP_SPEF_SS)
FLAT_SDC_FUNC       ?= constraints/cfe_top.func.sdc
FLAT_SDC_SHIFT      ?= constraints/cfe_top.shift.sdc
FLAT_PERIOD_PS      ?= 1017.25
FLAT_OUT            ?= $(FLAT_ROOT)/flat
FLAT_STA            ?= sta
FLAT_THREADS        ?= 4
FLAT_JUDGE_PORTS    ?= 0
FLAT_SIGNOFF_TIMING ?=

FLAT_SRAMS := fakeregfile_128x64 fakeram7_128x64 fakeregfile_64x64 fakeram7_256x32

# $(call flat_libs,SS|FF): the kit's cells of both levels' thresholds, then
# the SRAMs' typical views, as flow/common/asap7.mk names them
flat_libs = $(if $(value std_libs),,$(error flat.mk needs flow/common/asap7.mk)) \
  $(call std_libs,$(1)) $(call macro_libs,$(FLAT_SRAMS))

# ---------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------

.PHONY: flat-timing

flat-timing:
	@$(FLAT_PYTHON) tests/flat/flat_timing.py \
	  --top-netlist '$(FLAT_TOP_NETLIST)' --slice-netlist '$(FLAT_SLICE_NETLIST)' \
	  --top-spef-ss '$(FLAT_TOP_SPEF_SS)' --top-spef-ff '$(FLAT_TOP_SPEF_FF)' \
	  --slice-spef-ss '$(FLAT_SLICE_SPEF_SS)' --slice-spef-ff '$(FLAT_SLICE_SPEF_FF)' \
	  --libs-ss $(call flat_libs,SS) --libs-ff $(call flat_libs,FF) \
	  --sdc-func '$(FLAT_SDC_FUNC)' --sdc-shift '$(FLAT_SDC_SHIFT)' --period '$(FLAT_PERIOD_PS)' \
	  --out '$(FLAT_OUT)' --sta '$(FLAT_STA)' --threads '$(FLAT_THREADS)' \
	  $(if $(filter 1,$(FLAT_JUDGE_PORTS)),--judge-ports) \
	  $(if $(FLAT_SIGNOFF_TIMING),--signoff-timing '$(FLAT_SIGNOFF_TIMING)')
