# ===========================================================================
# eco.mk : raised revision by timing ECO on the routed base
# ===========================================================================

ECO_PERIOD    := 986.43
ECO_THREADS   := 6
ECO_MAX_SHARE := 4
ECO_WORK      := $(BUILD_DIR)/eco

include tools/eco.mk

.PHONY: slice-eco slice-eco-share top-eco top-eco-share eco-signoff

# $(call eco_timing,SCRIPT,DB,SPEF,SDC,SLOW_LIBS,FAST_LIBS,DIR) reports
# slack at the raised period, one corner to a session.
eco_timing = for corner in slow fast; do \
    libs='$(5)'; [[ $$corner == fast ]] && libs='$(6)'; \
    REPORT_DB=$(2) REPORT_PARASITICS=$(3) REPORT_SDC=$(4) REPORT_CLOCKS=propagated \
    CLK_PERIOD_PS=$(ECO_PERIOD) REPORT_LIBS="$$libs" REPORT_RC=$(PLATFORM_RC) REPORT_DIR=$(7)_$$corner \
    $(call layout_script,$(1),$(7)_$$corner.log); \
    echo "$(notdir $(7)) at the $$corner corner"; cat $(7)_$$corner/summary.txt; done

# ===========================================================================
# Slice
# ===========================================================================

ECO_SLICE_BASE         := $(SLICE_WORK)/base
ECO_SLICE_BASE_RESULTS := $(SLICE_WORK)/results/asap7/cfe_slice/base
ECO_SLICE              := $(ECO_WORK)/cfe_slice
ECO_SLICE_RESULTS      := $(ECO_SLICE)/results/asap7/cfe_slice/eco
ECO_SLICE_RTL          := $(addprefix $(ECO_SLICE_BASE)/rtl/,$(SLICE_RTL_FILES))

ECO_SLICE_BASE_DB   := $(ECO_SLICE_BASE_RESULTS)/6_final.odb
ECO_SLICE_BASE_SPEF := $(abspath $(ECO_SLICE_BASE_RESULTS)/6_final.spef)
ECO_SLICE_DB        := $(ECO_SLICE_RESULTS)/6_final.odb
ECO_SLICE_SPEF      := $(abspath $(ECO_SLICE_RESULTS)/6_final.spef)

# $(call eco_slice_timing,DB,SPEF,NAME)
eco_slice_timing = $(call eco_timing,flow/common/timing_report.tcl,$(1),$(2),$(SLICE_SDC),$(SLICE_LIBS),$(SLICE_FAST_LIBS),$(ECO_SLICE)/timing_$(3))

slice-eco: $(ECO_SLICE)/share.done $(ECO_SLICE)/equivalence.done $(ECO_SLICE)/views/views.done
slice-eco-share: $(ECO_SLICE)/share.done

$(ECO_SLICE)/%.done: PNR_THREADS := $(ECO_THREADS)
$(ECO_SLICE)/%.done: EQUIV_THREADS := $(ECO_THREADS)

# ---------------------------------------------------------------------------
# Round 1 on the routed base
# ---------------------------------------------------------------------------

# The routed base and its extracted parasitics are read as the slice flow
# left them. The round writes the stock flow's last database of a variant
# of its own, from which the flow's final report and GDS merge go on.
$(ECO_SLICE)/round1.done: $(ECO_SLICE_BASE)/final.done eco/cfe_slice_round1.tcl $(SLICE_SDC)
	rm -rf $(ECO_SLICE) && mkdir -p $(ECO_SLICE_RESULTS)
	@$(call eco_slice_timing,$(ECO_SLICE_BASE_DB),$(ECO_SLICE_BASE_SPEF),base)
	@echo "timing ECO round 1 of cfe_slice at $(ECO_PERIOD) ps"
	@ECO_SLOW_LIBS='$(SLICE_LIBS)' ECO_FAST_LIBS='$(SLICE_FAST_LIBS)' ECO_RC=$(PLATFORM_RC) \
	  ECO_BASE_DB=$(ECO_SLICE_BASE_DB) ECO_BASE_SPEF=$(ECO_SLICE_BASE_SPEF) \
	  ECO_SDC=$(SLICE_SDC) CLK_PERIOD_PS=$(ECO_PERIOD) SCAN_EN_FREE=1 ECO_DONT_USE='$(LAYOUT_DONT_USE)' \
	  ECO_SIGNAL_LAYERS=M2-$(SLICE_TOP_LAYER) ECO_CLOCK_LAYERS=M4-$(SLICE_TOP_LAYER) \
	  ECO_CHANGES=$(ECO_SLICE)/round1_changes.txt ECO_DRC_REPORT=$(ECO_SLICE)/round1_drc.rpt \
	  ECO_OUT_DB=$(ECO_SLICE_RESULTS)/6_1_fill.odb ECO_OUT_SDC=$(ECO_SLICE_RESULTS)/6_1_fill.sdc \
	  $(call layout_script,eco/cfe_slice_round1.tcl,$(ECO_SLICE)/round1.log)
	head -n 6 $(ECO_SLICE)/round1_changes.txt
	touch $@

# ---------------------------------------------------------------------------
# Final report, GDS and slack
# ---------------------------------------------------------------------------

ECO_SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(SLICE_CONFIG)) WORK_HOME=$(abspath $(ECO_SLICE)) \
  FLOW_VARIANT=eco CLK_PERIOD_PS=$(ECO_PERIOD) \
  SLICE_NETLIST=$(abspath $(ECO_SLICE_BASE)/synth/netlist.v) \
  SLICE_FLOORPLAN_MK=$(abspath $(ECO_SLICE_BASE)/floorplan.mk) \
  NUM_CORES=$(ECO_THREADS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' $(ORFS_TOOL_VARIABLES)

$(ECO_SLICE)/final.done: $(ECO_SLICE)/round1.done $(PICTURE_SCRIPT)
	cp $(ECO_SLICE_RESULTS)/6_1_fill.sdc $(ECO_SLICE_RESULTS)/6_final.sdc
	$(ECO_SLICE_ORFS) do-6_report do-gds >$(ECO_SLICE)/final.log 2>&1 || { tail -n 40 $(ECO_SLICE)/final.log; exit 1; }
	cp $(ECO_SLICE_RESULTS)/6_final.def $(ECO_SLICE)/final.def
	cp $(ECO_SLICE_RESULTS)/6_final.gds $(ECO_SLICE)/final.gds
	cp $(ECO_SLICE_RESULTS)/6_final.v $(ECO_SLICE)/final.v
	@$(call eco_slice_timing,$(ECO_SLICE_DB),$(ECO_SLICE_SPEF),final)
	@PICTURE_LEFS='$(SLICE_LEFS)' PICTURE_DEF=$(ECO_SLICE)/final.def PICTURE_PNG=$(ECO_SLICE)/final.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit $(PICTURE_SCRIPT) >$(ECO_SLICE)/picture.log 2>&1
	touch $@

# ---------------------------------------------------------------------------
# Changed-cell share and equivalence
# ---------------------------------------------------------------------------

$(ECO_SLICE)/share.done: $(ECO_SLICE)/final.done eco/changed_cells.py
	$(PYTHON) eco/changed_cells.py --level cfe_slice --base $(ECO_SLICE_BASE)/final.def \
	  --eco $(ECO_SLICE)/final.def --max $(ECO_MAX_SHARE) | tee $(ECO_SLICE)/share.txt
	touch $@

$(ECO_SLICE)/equivalence.done: $(ECO_SLICE)/final.done tools/equivalence.sh tools/remove_ports.py
	@echo "equivalence of the raised slice's netlist with the RTL"
	@$(call equivalence,cfe_slice,$(abspath $(ECO_SLICE_RTL)),$(abspath $(ECO_SLICE)/final.v),$(ECO_SLICE)/equivalence,$(SLICE_LIBS),$(ECO_SLICE_BASE)/synth/stages,clk)
	touch $@

# ---------------------------------------------------------------------------
# Views for the raised top
# ---------------------------------------------------------------------------

# The raised top is timed against the raised slice, so its views come from
# the ECO database, one corner to a session and from the shift mode's
# constraints as for the base. Pins and outline are frozen, so the abstract
# must equal the base's.
ECO_SLICE_VIEWS := $(ECO_SLICE)/views

$(ECO_SLICE_VIEWS)/views.done: $(ECO_SLICE)/final.done $(SLICE_WORK)/views/views.done flow/common/write_views.tcl \
  $(SLICE_SDC_SHIFT)
	rm -rf $(ECO_SLICE_VIEWS) && mkdir -p $(ECO_SLICE_VIEWS)
	@for corner in slow typical fast; do \
	  case $$corner in slow) libs='$(SLICE_LIBS)';; typical) libs='$(SLICE_TYPICAL_LIBS)';; fast) libs='$(SLICE_FAST_LIBS)';; esac; \
	  echo "views of the raised cfe_slice at the $$corner corner"; \
	  VIEW_LIBS="$$libs" VIEW_CORNER=$$corner VIEW_LEF=$$([[ $$corner == slow ]] && echo 1 || echo 0) \
	    VIEW_DB=$(ECO_SLICE_DB) VIEW_SPEF=$(ECO_SLICE_SPEF) \
	    VIEW_SDC=$(SLICE_SDC_SHIFT) VIEW_DIR=$(ECO_SLICE_VIEWS) \
	    $(call layout_script,flow/common/write_views.tcl,$(ECO_SLICE_VIEWS)/views_$$corner.log); \
	done
	cmp $(SLICE_WORK)/views/cfe_slice.lef $(ECO_SLICE_VIEWS)/cfe_slice.lef
	cp $(ECO_SLICE)/final.gds $(ECO_SLICE_VIEWS)/cfe_slice.gds
	cp $(ECO_SLICE)/final.v $(ECO_SLICE_VIEWS)/cfe_slice.v
	cp $(ECO_SLICE_RESULTS)/6_final.spef $(ECO_SLICE_VIEWS)/cfe_slice.spef
	touch $@

# ===========================================================================
# Top level
# ===========================================================================

ECO_TOP_BASE         := $(TOP_WORK)/base
ECO_TOP_BASE_RESULTS := $(TOP_WORK)/results/asap7/cfe_top/base
ECO_TOP              := $(ECO_WORK)/cfe_top
ECO_TOP_RESULTS      := $(ECO_TOP)/results/asap7/cfe_top/eco
ECO_TOP_RTL          := $(addprefix $(ECO_TOP_BASE)/rtl/,$(TOP_RTL_FILES))

ECO_TOP_BASE_DB   := $(ECO_TOP_BASE_RESULTS)/6_final.odb
ECO_TOP_BASE_SPEF := $(abspath $(ECO_TOP_BASE_RESULTS)/6_final.spef)
ECO_TOP_DB        := $(ECO_TOP_RESULTS)/6_final.odb
ECO_TOP_SPEF      := $(abspath $(ECO_TOP_RESULTS)/6_final.spef)

top-eco: $(ECO_TOP)/share.done $(ECO_TOP)/equivalence.done
top-eco-share: $(ECO_TOP)/share.done

$(ECO_TOP)/%.done: PNR_THREADS := $(ECO_THREADS)
$(ECO_TOP)/%.done: EQUIV_THREADS := $(ECO_THREADS)

# ---------------------------------------------------------------------------
# Raised slice views
# ---------------------------------------------------------------------------

# The raised top is timed and merged with the raised slice: its slice
# views are copied from the slice's ECO, as the base top copies the base
# slice's, so that a new slice round never changes them under a running
# top round or sign-off run.
ECO_TOP_SLICE_VIEWS := $(ECO_WORK)/cfe_top_slice_views
ECO_TOP_SLICE_FILES := cfe_slice.lef cfe_slice.gds cfe_slice.v cfe_slice_slow.lib cfe_slice_typical.lib \
  cfe_slice_fast.lib

$(ECO_TOP_SLICE_VIEWS)/views.done: $(ECO_SLICE_VIEWS)/views.done
	rm -rf $(ECO_TOP_SLICE_VIEWS) && mkdir -p $(ECO_TOP_SLICE_VIEWS)
	cp $(addprefix $(ECO_SLICE_VIEWS)/,$(ECO_TOP_SLICE_FILES)) $(ECO_TOP_SLICE_VIEWS)/
	cd $(ECO_TOP_SLICE_VIEWS) && sha256sum $(ECO_TOP_SLICE_FILES) >views.sha256
	touch $@

ECO_TOP_SLOW_LIBS := $(SLOW_STD_LIBS) $(call macro_libs,$(TOP_SRAMS)) $(ECO_TOP_SLICE_VIEWS)/cfe_slice_slow.lib
ECO_TOP_FAST_LIBS := $(FAST_STD_LIBS) $(call macro_libs,$(TOP_SRAMS)) $(ECO_TOP_SLICE_VIEWS)/cfe_slice_fast.lib

# $(call eco_top_timing,DB,SPEF,NAME)
eco_top_timing = $(call eco_timing,flow/cfe_top/timing_corner.tcl,$(1),$(2),$(TOP_SDC),$(ECO_TOP_SLOW_LIBS),$(ECO_TOP_FAST_LIBS),$(ECO_TOP)/timing_$(3))

# ---------------------------------------------------------------------------
# Round 1 on the routed base
# ---------------------------------------------------------------------------

$(ECO_TOP)/round1.done: $(ECO_TOP_BASE)/final.done $(ECO_TOP_SLICE_VIEWS)/views.done eco/cfe_top_round1.tcl $(TOP_SDC)
	rm -rf $(ECO_TOP) && mkdir -p $(ECO_TOP_RESULTS)
	@$(call eco_top_timing,$(ECO_TOP_BASE_DB),$(ECO_TOP_BASE_SPEF),base)
	@echo "timing ECO round 1 of cfe_top at $(ECO_PERIOD) ps"
	@ECO_SLOW_LIBS='$(ECO_TOP_SLOW_LIBS)' ECO_FAST_LIBS='$(ECO_TOP_FAST_LIBS)' ECO_RC=$(PLATFORM_RC) \
	  ECO_BASE_DB=$(ECO_TOP_BASE_DB) ECO_BASE_SPEF=$(ECO_TOP_BASE_SPEF) \
	  ECO_SDC=$(TOP_SDC) CLK_PERIOD_PS=$(ECO_PERIOD) ECO_DONT_USE='$(LAYOUT_DONT_USE)' \
	  ECO_SIGNAL_LAYERS=M2-M7 ECO_CLOCK_LAYERS=M4-M7 \
	  ECO_CHANGES=$(ECO_TOP)/round1_changes.txt ECO_DRC_REPORT=$(ECO_TOP)/round1_drc.rpt \
	  ECO_OUT_DB=$(ECO_TOP_RESULTS)/6_1_fill.odb ECO_OUT_SDC=$(ECO_TOP_RESULTS)/6_1_fill.sdc \
	  $(call layout_script,eco/cfe_top_round1.tcl,$(ECO_TOP)/round1.log)
	head -n 6 $(ECO_TOP)/round1_changes.txt
	touch $@

# ---------------------------------------------------------------------------
# Final report, GDS merged with the raised slice's, and slack
# ---------------------------------------------------------------------------

ECO_TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(abspath $(ECO_TOP)) FLOW_VARIANT=eco \
  CFE_ROOT=$(CURDIR) CFE_TOP_BUILD=$(abspath $(ECO_TOP_BASE)) \
  CFE_TOP_NETLIST=$(abspath $(ECO_TOP_BASE)/synth/netlist.v) \
  CFE_SLICE_LEF=$(abspath $(ECO_TOP_SLICE_VIEWS)/cfe_slice.lef) \
  CFE_SLICE_SLOW_LIB=$(abspath $(ECO_TOP_SLICE_VIEWS)/cfe_slice_slow.lib) \
  CFE_SLICE_FAST_LIB=$(abspath $(ECO_TOP_SLICE_VIEWS)/cfe_slice_fast.lib) \
  CFE_SLICE_GDS=$(abspath $(ECO_TOP_SLICE_VIEWS)/cfe_slice.gds) \
  CLK_PERIOD_PS=$(ECO_PERIOD) NUM_CORES=$(ECO_THREADS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' $(ORFS_TOOL_VARIABLES)

$(ECO_TOP)/final.done: $(ECO_TOP)/round1.done $(PICTURE_SCRIPT)
	cp $(ECO_TOP_RESULTS)/6_1_fill.sdc $(ECO_TOP_RESULTS)/6_final.sdc
	$(ECO_TOP_ORFS) do-6_report do-gds >$(ECO_TOP)/final.log 2>&1 || { tail -n 40 $(ECO_TOP)/final.log; exit 1; }
	cp $(ECO_TOP_RESULTS)/6_final.def $(ECO_TOP)/final.def
	cp $(ECO_TOP_RESULTS)/6_final.gds $(ECO_TOP)/final.gds
	cp $(ECO_TOP_RESULTS)/6_final.v $(ECO_TOP)/final.v
	@$(call eco_top_timing,$(ECO_TOP_DB),$(ECO_TOP_SPEF),final)
	@PICTURE_LEFS='$(TECH_LEF_FILE) $(STD_LEF_FILES) $(call macro_lefs,$(TOP_SRAMS)) $(ECO_TOP_SLICE_VIEWS)/cfe_slice.lef' \
	  PICTURE_DEF=$(ECO_TOP)/final.def PICTURE_PNG=$(ECO_TOP)/final.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit $(PICTURE_SCRIPT) >$(ECO_TOP)/picture.log 2>&1
	touch $@

# ---------------------------------------------------------------------------
# Changed-cell share and equivalence
# ---------------------------------------------------------------------------

# The share counts the top's own cells; the slices are macros here.
$(ECO_TOP)/share.done: $(ECO_TOP)/final.done eco/changed_cells.py
	$(PYTHON) eco/changed_cells.py --level cfe_top --base $(ECO_TOP_BASE)/final.def \
	  --eco $(ECO_TOP)/final.def --max $(ECO_MAX_SHARE) | tee $(ECO_TOP)/share.txt
	touch $@

$(ECO_TOP)/equivalence.done: $(ECO_TOP)/final.done tools/equivalence.sh tools/remove_ports.py
	@echo "equivalence of the raised top's netlist with the RTL, the slices compared at their pins"
	@$(call equivalence_two_clocks,cfe_top,$(abspath $(ECO_TOP_RTL)),$(abspath $(ECO_TOP)/final.v),$(ECO_TOP)/equivalence,$(ECO_TOP_SLOW_LIBS),$(ECO_TOP_BASE)/synth/stages,clk axi_clk)
	touch $@

# ===========================================================================
# Sign-off of both levels
# ===========================================================================

# One whole run at a time, the slice first, since the top's check of its
# levels reads the slice's verdict.
eco-signoff: slice-eco top-eco
	status=0; \
	  $(SIGNOFF) run signoff/cfe_slice_eco.toml || status=1; \
	  $(SIGNOFF) run signoff/cfe_top_eco.toml || status=1; \
	  exit $$status
