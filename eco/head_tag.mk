# ===========================================================================
# head_tag.mk : release 1.3 head-tag reset on a patched copy
# ===========================================================================

R13_WORK   := $(BUILD_DIR)/r13
R13_SRC    := $(R13_WORK)/src
R13_CHECK  := $(R13_WORK)/head_tag_check
R13_PATCH  := eco/head_tag_reset.patch

# Sources of the copy: the RTL, the memory models, the testbench and its data
R13_COPIED := $(sort $(shell find rtl sram tb tests/cases -type f ! -name '*.pyc'))

.PHONY: r13-source r13-synth r13-equivalence r13-head-tag ci-r13

r13-source:      $(R13_WORK)/source.done
r13-synth:       $(R13_WORK)/synth.done
r13-equivalence: $(R13_WORK)/equivalence.done

$(R13_WORK)/%.done: SYNTH_THREADS := $(TOP_THREADS)
$(R13_WORK)/%.done: EQUIV_THREADS := $(TOP_THREADS)

# ---------------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------------

$(R13_WORK)/source.stamp: FORCE
	@$(STAMP) $@ $(R13_COPIED) $(R13_PATCH)

# Every hunk must match its context exactly. A change of release 1.2's
# files under the patch then stops the build instead of being fuzzed over.
$(R13_WORK)/source.done: $(R13_WORK)/source.stamp
	rm -rf $(R13_SRC) && mkdir -p $(R13_SRC)
	@echo "copy of rtl, sram, tb and tests/cases into $(R13_SRC)"
	@cp --parents $(R13_COPIED) $(R13_SRC)/
	patch -d $(R13_SRC) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch <$(R13_PATCH)
	touch $@

# ---------------------------------------------------------------------------
# Synthesis of the patched top
# ---------------------------------------------------------------------------

# The top's own synthesis call, settings, slice views and constraints, so
# that the registers keep the names of release 1.2's top netlist.
R13_RTL_FILES := $(addprefix $(R13_SRC)/,$(TOP_RTL_FILES))
R13_NETLIST   := $(R13_WORK)/synth/netlist.v

$(R13_WORK)/synth.stamp: $(R13_WORK)/source.done $(TOP_SLICE_READY) FORCE
	$(STAMP) $@ $(R13_RTL_FILES) $(TOP_SDC) tools/synth.tcl $(TOP_FLOW_FILES) $(TOP_SLICE_SLOW_LIB) \
	  --value "$(TOP_PERIOD) $(TOP_LIBS)"

$(R13_WORK)/synth.done: $(R13_WORK)/synth.stamp
	rm -rf $(R13_WORK)/synth
	CLK_PERIOD_PS=$(TOP_PERIOD) \
	  $(call synthesize,cfe_top,$(abspath $(R13_WORK)/synth),$(abspath $(R13_RTL_FILES)),none,$(abspath $(TOP_SDC)),$(TOP_LIBS),$(TOP_LEFS))
	$(PYTHON) flow/common/unit_cells.py $(R13_NETLIST) $(TOP_LEFS) >$(R13_WORK)/synth/units.txt
	cat $(R13_WORK)/synth/units.txt
	touch $@

# The synthesized netlist against the patched RTL, the slices compared at
# their pins, as the raised top is proved (tools/eco.mk)
$(R13_WORK)/equivalence.done: $(R13_WORK)/synth.done tools/equivalence.sh tools/remove_ports.py tools/eco.mk
	$(call equivalence_two_clocks,cfe_top,$(abspath $(R13_RTL_FILES)),$(abspath $(R13_NETLIST)),$(R13_WORK)/equivalence,$(TOP_LIBS),$(R13_WORK)/synth/stages,clk axi_clk)
	touch $@

# ---------------------------------------------------------------------------
# Head tag after core resets, on release 1.2's RTL and on the patched copy
# ---------------------------------------------------------------------------

# No port shows the head tag while the input buffer is empty, so the check
# is bound into the RTL's input port and runs on RTL only, in the
# four-state simulator. Both RTLs run the patched testbench from the project
# root. Release 1.2's RTL must fail the check with the bench's own checks
# passing, and the patched copy must pass it in every reset test, with the
# check applied at least once.
R13_PLAIN_RTL   := $(shell $(PYTHON) flow/common/design_files.py designs/cfe_top.json)
R13_PATCHED_RTL := $(addprefix $(R13_SRC)/,$(R13_PLAIN_RTL))
R13_PLAIN_SRAM  := $(abspath $(sort $(wildcard sram/*.sv)))
R13_SRAM        := $(addprefix $(R13_SRC)/,$(sort $(wildcard sram/*.sv)))
R13_BENCH       := $(addprefix $(R13_SRC)/tb/,cfe_tb_pkg.sv cfe_stream_check.sv cfe_axi_check.sv \
                     cfe_head_tag_check.sv cfe_tb.sv)

# The plan review's failing case, head_tag_q cleared by rst_n a cycle ahead
# of the rest of the input port, must fail the check too.
R13_PORT       := $(R13_SRC)/rtl/top/cfe_input_port.sv
R13_EARLY_PORT := $(R13_CHECK)/rst_n_clear/cfe_input_port.sv
R13_EARLY_RTL  := $(subst $(R13_PORT),$(R13_EARLY_PORT),$(R13_PATCHED_RTL))

# $(call r13_check_run,NAME,RTL_AND_MODELS,PLUSARGS,EXPECT) with EXPECT
# pass or fail sets status to 1 on the wrong outcome.
r13_check_run = printf '%s\n' $(abspath $(2) $(R13_BENCH)) >$(R13_CHECK)/$(1).f; \
  code=0; $(call four_state_sim,cfe_tb,$(R13_CHECK)/$(1).f,$(R13_CHECK)/$(1).log,$(3) +period_ns=1.01725) || code=$$?; \
  bench=$$(grep -c '^BENCH PASS' $(R13_CHECK)/$(1).log || true); \
  failures=$$(grep -c '^HEAD TAG FAIL' $(R13_CHECK)/$(1).log || true); \
  summary=$$(grep -m 1 '^HEAD TAG COUNT' $(R13_CHECK)/$(1).log || true); \
  echo "$(1) ($(3)): exit $$code, $${summary:-no HEAD TAG COUNT line}"; \
  grep -m 3 '^HEAD TAG FAIL' $(R13_CHECK)/$(1).log || true; \
  if [[ $(4) == pass ]]; then \
    [[ $$code == 0 && $$bench == 1 && $$failures == 0 && $$summary =~ checks\ [1-9] ]] || \
      { echo "$(1): must pass and does not"; status=1; }; \
  else \
    [[ $$code != 0 && $$bench == 1 && $$failures != 0 ]] || \
      { echo "$(1): must fail on the head tag check alone and does not"; status=1; }; \
  fi

r13-head-tag: $(R13_WORK)/source.done
	@rm -rf $(R13_CHECK) && mkdir -p $(R13_CHECK); status=0; \
	$(call r13_check_run,release_1.2,$(R13_PLAIN_RTL) $(R13_PLAIN_SRAM),+test=head_tag +seed=10,fail); \
	mkdir -p $(dir $(R13_EARLY_PORT)); \
	perl -0pe 's/if \(core_reset\) begin(\s+head_tag_q <=)/if (!rst_n) begin$$1/' $(R13_PORT) >$(R13_EARLY_PORT); \
	grep -q 'if (!rst_n) begin' $(R13_EARLY_PORT) || { echo "rst_n_clear: the copy was not changed"; status=1; }; \
	$(call r13_check_run,rst_n_clear,$(R13_EARLY_RTL) $(R13_SRAM),+test=head_tag +seed=10,fail); \
	$(call r13_check_run,head_tag,$(R13_PATCHED_RTL) $(R13_SRAM),+test=head_tag +seed=10,pass); \
	$(call r13_check_run,resets,$(R13_PATCHED_RTL) $(R13_SRAM),+test=resets +seed=2,pass); \
	$(call r13_check_run,reset_phase,$(R13_PATCHED_RTL) $(R13_SRAM),+test=reset_phase +seed=4,pass); \
	$(call r13_check_run,reset_min,$(R13_PATCHED_RTL) $(R13_SRAM),+test=reset_min +seed=5,pass); \
	if [[ $$status == 0 ]]; then \
	  echo "HEAD TAG CHECK PASS: fails on release 1.2's RTL and with the rst_n clear, passes on the patched copy"; \
	else \
	  echo "HEAD TAG CHECK FAIL"; \
	fi; \
	exit $$status

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

# The patched copy's testbench runs in a sign-off folder of its own.
ci-r13: $(R13_WORK)/source.done
	$(SIGNOFF) run signoff/cfe_top_r13.toml --only lock,design,bench --out $(CI_SIGNOFF)/cfe_top_r13
	$(MAKE) --no-print-directory r13-head-tag
