# ===========================================================================
# checks.mk : scan shift and four-state reset checks
# ===========================================================================

include tools/checks_sim.mk

CHECKS_ROOT   := $(or $(BUILD_DIR),build)
CHECKS_BUILD  := $(abspath $(CHECKS_ROOT)/checks)
CHECKS_PYTHON := $(or $(PYTHON),python3)
SRAM_MODELS   := $(abspath $(sort $(wildcard sram/*.sv)))

# ---------------------------------------------------------------------------
# Inputs, each replaceable on the command line
# ---------------------------------------------------------------------------

SCAN_SLICE_NETLIST     ?= $(CHECKS_ROOT)/cfe_slice/base/global_place.v
SCAN_SLICE_REPORT      ?= $(CHECKS_ROOT)/cfe_slice/reports/asap7/cfe_slice/base/scan_chains.txt
SCAN_TOP_NETLIST       ?= $(CHECKS_ROOT)/cfe_top/base/global_place.v
SCAN_TOP_REPORT        ?= $(CHECKS_ROOT)/cfe_top/reports/asap7/cfe_top/base/scan_chains.txt
SCAN_TOP_SLICE_NETLIST ?= $(SCAN_SLICE_NETLIST)
SCAN_TOP_SLICE_REPORT  ?= $(SCAN_SLICE_REPORT)
SCAN_SEED              ?= 1

XPROP_RTL_FILES         ?= $(shell $(CHECKS_PYTHON) flow/common/design_files.py designs/cfe_top.json)
XPROP_SLICE_NETLIST     ?= $(CHECKS_ROOT)/cfe_slice/base/global_place.v
XPROP_TOP_NETLIST       ?= $(CHECKS_ROOT)/cfe_top/base/global_place.v
XPROP_TOP_SLICE_NETLIST ?= $(XPROP_SLICE_NETLIST)

SCAN_CHAIN_LIMIT := 1000

# Top chains 12i to 12i+11 are chains 0 to 11 of slice i.
SCAN_TOP_THROUGH := --through 0 u_slice0 12 --through 12 u_slice1 12 \
  --through 24 u_slice2 12 --through 36 u_slice3 12

# Both axi_clk phases at the first edge of the core reset
XPROP_TOP_PHASES := 0 1

.PHONY: scan-shift-slice scan-shift-top xprop-rtl xprop-slice xprop-top

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------

# The kit has behavioural models of its RVT cells only. The LVT and SLVT
# cells share their function, so run-time copies take the other suffixes.
# dff.v is left out because it repeats three flops of the sequential file.
CELL_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECKS_CELLS   := $(CHECKS_BUILD)/cells/cells.f

$(CHECKS_CELLS):
	@models="$(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v) $(wildcard $(CELL_MODEL_DIR)/empty.v)"; \
	  [[ -n "$${models// }" ]] || { echo "no cell models in $(CELL_MODEL_DIR)"; exit 1; }; \
	  rm -rf $(@D) && mkdir -p $(@D); \
	  for model in $$models; do \
	    echo $$model >>$@.list; \
	    for threshold in L SL; do \
	      copy=$(@D)/$$(basename $$model .v)_$$threshold.v; \
	      sed -E "s/(_ASAP7_75t_)R\b/\1$$threshold/g" $$model >$$copy; \
	      echo $$copy >>$@.list; \
	    done; \
	  done; \
	  mv $@.list $@

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------

# $(call scan_shift,LEVEL,TOP,NETLISTS,REPORTS,TRACE_OPTIONS) traces the
# chains, then shifts a random pattern through all of them; both must pass.
scan_shift = dir=$(CHECKS_BUILD)/scan_$(1); rm -rf $$dir; mkdir -p $$dir; status=0; \
  for file in $(3) $(4); do [[ -f $$file ]] || { echo "scan-shift-$(1): no file $$file"; exit 1; }; done; \
  $(CHECKS_PYTHON) tests/scan/scan_chains.py --top $(2) $(5) --limit $(SCAN_CHAIN_LIMIT) \
    --table $$dir/chains.hex | tee $$dir/chains.txt || status=1; \
  printf '%s\n' $(abspath tests/scan/scan_shift_check.sv tests/scan/scan_shift_$(1)_tb.sv $(3)) \
    $(SRAM_MODELS) "-f $(CHECKS_CELLS)" >$$dir/files.f; \
  echo "scan shift simulation of $(2)"; \
  $(call four_state_sim,scan_shift_$(1)_tb,$$dir/files.f,$$dir/simulation.log,+chains=$$dir/chains.hex +seed=$(SCAN_SEED)) \
    || status=1; \
  { grep -v '^chain .*bits out after' $$dir/simulation.log || true; } | tail -n 30; \
  grep -q '^SCAN SHIFT PASS' $$dir/simulation.log || status=1; \
  exit $$status

scan-shift-slice: $(CHECKS_CELLS)
	@$(call scan_shift,slice,cfe_slice,$(SCAN_SLICE_NETLIST),$(SCAN_SLICE_REPORT), \
	  --netlist $(SCAN_SLICE_NETLIST) --report $(SCAN_SLICE_REPORT))

scan-shift-top: $(CHECKS_CELLS)
	@$(call scan_shift,top,cfe_top,$(SCAN_TOP_NETLIST) $(SCAN_TOP_SLICE_NETLIST), \
	  $(SCAN_TOP_REPORT) $(SCAN_TOP_SLICE_REPORT),--netlist $(SCAN_TOP_NETLIST) --report $(SCAN_TOP_REPORT) \
	  --block cfe_slice $(SCAN_TOP_SLICE_NETLIST) $(SCAN_TOP_SLICE_REPORT) $(SCAN_TOP_THROUGH))

# ---------------------------------------------------------------------------
# Four-state reset
# ---------------------------------------------------------------------------

# $(call xprop,NAME,TESTBENCH,FILES,PHASES) runs the testbench from an
# all-X start, once for each axi_clk phase ("-" for a level without axi_clk).
xprop = dir=$(CHECKS_BUILD)/xprop_$(1); rm -rf $$dir; mkdir -p $$dir; status=0; \
  for file in $(3); do [[ -f $$file ]] || { echo "xprop-$(1): no file $$file"; exit 1; }; done; \
  printf '%s\n' $(abspath tests/xprop/$(2).sv $(3)) $(SRAM_MODELS) >$$dir/files.f; \
  [[ "$(1)" == rtl ]] || echo "-f $(CHECKS_CELLS)" >>$$dir/files.f; \
  for phase in $(4); do \
    if [[ $$phase == - ]]; then name=simulation; plusargs=; else name=phase$$phase; plusargs=+axi_phase=$$phase; fi; \
    echo "four-state reset run of $(1)$${plusargs:+, axi_clk phase $$phase}"; \
    $(call four_state_sim,$(2),$$dir/files.f,$$dir/$$name.log,$$plusargs) || status=1; \
    tail -n 12 $$dir/$$name.log; \
    grep -q '^XPROP PASS' $$dir/$$name.log || status=1; \
  done; \
  exit $$status

xprop-rtl:
	@$(call xprop,rtl,xprop_top_tb,$(XPROP_RTL_FILES),$(XPROP_TOP_PHASES))

xprop-slice: $(CHECKS_CELLS)
	@$(call xprop,slice,xprop_slice_tb,$(XPROP_SLICE_NETLIST),-)

xprop-top: $(CHECKS_CELLS)
	@$(call xprop,top,xprop_top_tb,$(XPROP_TOP_NETLIST) $(XPROP_TOP_SLICE_NETLIST),$(XPROP_TOP_PHASES))

# ---------------------------------------------------------------------------
# Invariants behind the mutant survivors
# ---------------------------------------------------------------------------

# tests/invariants/cfe_invariants.sv bound into the RTL for every run of
# the top-level testbench, at the base period. invariants-bad shows that
# each checker fails: five copies of the RTL, each with one invariant
# broken, and the slice port bench, which sends a slice the beats that
# the top level never sends.
INVARIANTS        := $(CHECKS_PYTHON) tests/invariants/run_invariants.py --period-ns 1.01725 --jobs 4
INVARIANTS_QUICK  := --plusargs +test=workload

.PHONY: invariants invariants-bad

invariants:
	$(INVARIANTS) --out $(CHECKS_BUILD)/invariants

invariants-bad:
	status=0; \
	$(INVARIANTS) --out $(CHECKS_BUILD)/invariants_bad_stage $(INVARIANTS_QUICK) --expect-fail stage_valid \
	  --patch rtl/slice/cfe_cholesky.sv "stage_valid[j] <= 1'b0;" "stage_valid[j] <= 1'b1;" || status=1; \
	$(INVARIANTS) --out $(CHECKS_BUILD)/invariants_bad_pivot $(INVARIANTS_QUICK) --expect-fail "row-0 pivot" \
	  --patch rtl/slice/cfe_cholesky.sv "pivot_word |= slot[0].word[r] &" "pivot_word |= (slot[0].word[r] | 22'h200000) &" || status=1; \
	$(INVARIANTS) --out $(CHECKS_BUILD)/invariants_bad_scaled $(INVARIANTS_QUICK) --expect-fail "scaled pivot" \
	  --patch rtl/slice/cfe_scale_update.sv "assign scaled_pivot = scaled_pivot_q9;" "assign scaled_pivot = scaled_pivot_q9 | 22'h180000;" || status=1; \
	$(INVARIANTS) --out $(CHECKS_BUILD)/invariants_bad_store $(INVARIANTS_QUICK) --expect-fail "full together" \
	  --patch rtl/slice/cfe_block_scale.sv "assign take     = load_valid && load_ready;" "assign take     = 1'b0;" || status=1; \
	$(INVARIANTS) --out $(CHECKS_BUILD)/invariants_bad_landing --design designs/cfe_slice.json --bench-top cfe_slice_tb \
	  --bench-file tb/cfe_tb_pkg.sv --bench-file tb/cfe_slice_tb.sv --plusargs +test=landing \
	  --expect-fail "beat without beat 0" --expect-fail "beat 0 in the cycle after a commit" || status=1; \
	exit $$status
