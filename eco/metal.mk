# ===========================================================================
# metal.mk : release 1.3, the head-tag reset made in metal on spares
# ===========================================================================

# Release 1.2's four databases are rebuilt from rtl/ and the scripts as
# they stand and must match the hashes that release 1.2 recorded before
# the metal script touches them. The metal script then changes each
# revision of the top on its release 1.2 database: only connections of
# spare cells and the wiring of the changed nets differ.
R13_WORK      := $(BUILD_DIR)/r13
R12_HASHES    := eco/release_1_2.sha256
R12_FILES     := $(SLICE_WORK)/base/final $(ECO_SLICE)/final $(TOP_BUILD)/final $(ECO_TOP)/final

.PHONY: release-1.2-hashes release-1.2-check top-metal top-metal-raised

# ---------------------------------------------------------------------------
# Release 1.2's databases, checked against their record
# ---------------------------------------------------------------------------

# $(call r12_hash_lines) prints one line a file: its SHA-256 (the GDS
# without its dates) and its path under the build folder.
r12_hash_lines = for stem in $(R12_FILES); do \
    for kind in v def; do \
      printf '%s  %s\n' $$(sha256sum $$stem.$$kind | cut -d' ' -f1) $${stem\#$(BUILD_DIR)/}.$$kind; done; \
    printf '%s  %s\n' $$($(PYTHON) flow/common/gds_hash.py $$stem.gds | cut -d' ' -f1) $${stem\#$(BUILD_DIR)/}.gds; done

# Writes the record from a build of release 1.2; its output is committed.
release-1.2-hashes: $(SLICE_WORK)/base/final.done $(ECO_SLICE)/final.done $(TOP_BUILD)/final.done $(ECO_TOP)/final.done
	{ echo "# release 1.2 databases, written by make release-1.2-hashes"; $(r12_hash_lines); } >$(R12_HASHES)
	cat $(R12_HASHES)

release-1.2-check: $(R13_WORK)/r12_check.done

$(R13_WORK)/r12_check.done: $(SLICE_WORK)/base/final.done $(ECO_SLICE)/final.done $(TOP_BUILD)/final.done \
  $(ECO_TOP)/final.done $(R12_HASHES)
	mkdir -p $(R13_WORK)
	$(r12_hash_lines) >$(R13_WORK)/r12_rebuilt.sha256
	grep -v '^#' $(R12_HASHES) | diff - $(R13_WORK)/r12_rebuilt.sha256 \
	  || { echo "release 1.2 rebuilt differs from its record"; exit 1; }
	echo "release 1.2 rebuilt identical to its record: $$(grep -vc '^#' $(R12_HASHES)) files"
	touch $@

# ---------------------------------------------------------------------------
# Metal change on each revision
# ---------------------------------------------------------------------------

# $(call metal_timing,DB,SPEF,SLOW_LIBS,FAST_LIBS,PERIOD,ENDPOINTS,OUT)
# reports the slack at the changed endpoints, one corner to a session.
metal_timing = for corner in slow fast; do \
    libs='$(3)'; [[ $$corner == fast ]] && libs='$(4)'; \
    REPORT_DB=$(1) REPORT_PARASITICS=$(2) REPORT_SDC=$(TOP_SDC) REPORT_CORNER=$$corner \
    CLK_PERIOD_PS=$(5) REPORT_LIBS="$$libs" REPORT_RC=$(PLATFORM_RC) REPORT_ENDPOINTS=$(6) \
    REPORT_OUT=$(7)_$$corner.txt $(call layout_script,eco/changed_paths.tcl,$(7)_$$corner.log); done

# $(call metal_orfs,WORK,VARIANT,BASE_BUILD,SLICE_VIEWS,PERIOD)
metal_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(abspath $(1)) FLOW_VARIANT=$(2) \
  CFE_ROOT=$(CURDIR) CFE_TOP_BUILD=$(abspath $(3)) CFE_TOP_NETLIST=$(abspath $(TOP_BUILD)/synth/netlist.v) \
  CFE_SLICE_LEF=$(abspath $(4)/cfe_slice.lef) CFE_SLICE_SLOW_LIB=$(abspath $(4)/cfe_slice_slow.lib) \
  CFE_SLICE_FAST_LIB=$(abspath $(4)/cfe_slice_fast.lib) CFE_SLICE_GDS=$(abspath $(4)/cfe_slice.gds) \
  CLK_PERIOD_PS=$(5) NUM_CORES=$(ECO_THREADS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' $(ORFS_TOOL_VARIABLES)

# $(call metal_change,OUT,START_BUILD,START_DB,START_SPEF,SLOW_LIBS,FAST_LIBS,SLICE_VIEWS,PERIOD)
define metal_change
	rm -rf $(1) && mkdir -p $(1)/results/asap7/cfe_top/r13
	@echo "metal change of the head-tag register on $(3) at $(8) ps"
	METAL_SLOW_LIBS='$(5)' METAL_FAST_LIBS='$(6)' METAL_RC=$(PLATFORM_RC) \
	  METAL_BASE_DB=$(3) METAL_BASE_SPEF=$(4) METAL_SDC=$(TOP_SDC) CLK_PERIOD_PS=$(8) \
	  METAL_SIGNAL_LAYERS=M2-M7 METAL_DRC_REPORT=$(1)/metal_drc.rpt METAL_REPORT=$(1)/metal.txt \
	  METAL_NETS=$(1)/metal_nets.txt METAL_ENDPOINTS=$(1)/endpoints.txt \
	  METAL_OUT_DB=$(1)/results/asap7/cfe_top/r13/6_1_fill.odb METAL_OUT_SDC=$(1)/results/asap7/cfe_top/r13/6_1_fill.sdc \
	  $(call layout_script,eco/head_tag_metal.tcl,$(1)/metal.log)
	test ! -s $(1)/metal_drc.rpt || { echo "the router left violations"; head $(1)/metal_drc.rpt; exit 1; }
	cat $(1)/metal.txt
	cp $(1)/results/asap7/cfe_top/r13/6_1_fill.sdc $(1)/results/asap7/cfe_top/r13/6_final.sdc
	$(call metal_orfs,$(1),r13,$(TOP_BUILD),$(7),$(8)) do-6_report do-gds >$(1)/final.log 2>&1 \
	  || { tail -n 40 $(1)/final.log; exit 1; }
	cp $(1)/results/asap7/cfe_top/r13/6_final.def $(1)/final.def
	cp $(1)/results/asap7/cfe_top/r13/6_final.gds $(1)/final.gds
	cp $(1)/results/asap7/cfe_top/r13/6_final.v $(1)/final.v
	$(PYTHON) eco/held_wires.py --start $(2)/final.def --changed $(1)/metal_nets.txt --def $(1)/final.def \
	  | tee $(1)/held.txt
	$(call metal_timing,$(3),$(4),$(5),$(6),$(8),$(1)/endpoints.txt,$(1)/paths_before)
	$(call metal_timing,$(1)/results/asap7/cfe_top/r13/6_final.odb,$(abspath $(1)/results/asap7/cfe_top/r13/6_final.spef),$(5),$(6),$(8),$(1)/endpoints.txt,$(1)/paths_after)
	paste $(1)/paths_before_slow.txt $(1)/paths_after_slow.txt | awk '{printf "%-44s setup %8.1f -> %8.1f ps\n", $$1, $$3, $$6}' >$(1)/paths.txt
	paste $(1)/paths_before_fast.txt $(1)/paths_after_fast.txt | awk '{printf "%-44s hold  %8.1f -> %8.1f ps\n", $$1, $$3, $$6}' >>$(1)/paths.txt
	cat $(1)/paths.txt
endef

R13_TOP     := $(R13_WORK)/cfe_top
R13_TOP_ECO := $(R13_WORK)/cfe_top_eco

top-metal:        $(R13_TOP)/metal.done
top-metal-raised: $(R13_TOP_ECO)/metal.done

$(R13_TOP)/metal.done: $(R13_WORK)/r12_check.done eco/head_tag_metal.tcl eco/changed_paths.tcl eco/held_wires.py
	$(call metal_change,$(R13_TOP),$(TOP_BUILD),$(ECO_TOP_BASE_DB),$(ECO_TOP_BASE_SPEF),$(TOP_LIBS),$(TOP_FAST_LIBS),$(TOP_SLICE_VIEWS),$(TOP_PERIOD))
	touch $@

$(R13_TOP_ECO)/metal.done: $(R13_WORK)/r12_check.done eco/head_tag_metal.tcl eco/changed_paths.tcl eco/held_wires.py
	$(call metal_change,$(R13_TOP_ECO),$(ECO_TOP),$(ECO_TOP_DB),$(ECO_TOP_SPEF),$(ECO_TOP_SLOW_LIBS),$(ECO_TOP_FAST_LIBS),$(ECO_TOP_SLICE_VIEWS),$(ECO_PERIOD))
	touch $@

# ---------------------------------------------------------------------------
# Equivalence of each revision with the patched RTL
# ---------------------------------------------------------------------------

.PHONY: metal-equivalence
metal-equivalence: $(R13_TOP)/equivalence.done $(R13_TOP_ECO)/equivalence.done

$(R13_TOP)/equivalence.done: $(R13_TOP)/metal.done $(R13_WORK)/synth.done tools/equivalence.sh tools/remove_ports.py
	$(call equivalence_two_clocks,cfe_top,$(abspath $(R13_RTL_FILES)),$(abspath $(R13_TOP)/final.v),$(R13_TOP)/equivalence,$(TOP_LIBS),$(R13_WORK)/synth/stages,clk axi_clk)
	touch $@

$(R13_TOP_ECO)/equivalence.done: $(R13_TOP_ECO)/metal.done $(R13_WORK)/synth.done tools/equivalence.sh tools/remove_ports.py
	$(call equivalence_two_clocks,cfe_top,$(abspath $(R13_RTL_FILES)),$(abspath $(R13_TOP_ECO)/final.v),$(R13_TOP_ECO)/equivalence,$(ECO_TOP_SLOW_LIBS),$(R13_WORK)/synth/stages,clk axi_clk)
	touch $@
