# ===========================================================================
# Makefile : Irbid-CFE implementation and checks
# ===========================================================================

# Variables common to this file and flow/cfe_top/cfe_top.mk, which it includes
# for the top level's targets (tools/README.rst gives the full list):
#
#   BUILD_DIR       build root, a link into the cache, never committed
#   FLOW_HOME       stock flow (OpenROAD-flow-scripts)
#   PNR_THREADS     threads of place and route (8)
#   SYNTH_THREADS   threads of synthesis (8)
#   STAMP           $(STAMP) OUT FILE.. [--value TEXT]..  content stamp
#   synthesize, layout_script, equivalence, ORFS_TOOL_VARIABLES
#                   from tools/tools.mk
#   SLOW_STD_LIBS, FAST_STD_LIBS, macro_libs, macro_lefs, LAYOUT_DONT_USE
#                   from flow/common/asap7.mk
#   FLOW_CHECKS, CHECK_FLOORPLAN, PICTURE_SCRIPT, EXPORT_SCRIPT
#                   scripts of flow/common that both levels run
#
# Every stage is redone when the content of one of its inputs or settings
# changes: its stamp holds their hash, and only a new hash moves its date.

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# Plain make builds the released design. The included makefiles name file
# targets of their own, the first of which would otherwise be the goal.
.DEFAULT_GOAL := all

export FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR        := build
PNR_THREADS      := 8
SYNTH_THREADS    := 8
EQUIV_THREADS    := 8
SIGNOFF_SDC_DIR  := /opt/signoff
PYTHON           := python3
OPENROAD         := openroad

include tools/tools.mk
include flow/common/asap7.mk
include tests/checks.mk

STAMP           := $(PYTHON) flow/common/stamp.py
FLOW_CHECKS     := flow/common/flow_checks.tcl
CHECK_FLOORPLAN := flow/common/check_floorplan.py
PICTURE_SCRIPT  := flow/common/picture.tcl
EXPORT_SCRIPT   := flow/common/export.tcl

# The released design. Release 1.2 is both revisions of both levels to GDS
# from rtl/ and the scripts, and release 1.3 is its top changed in metal
# on each revision (eco/metal.mk). The top takes the routed slice's views
# only if they stand when make reads the makefiles (TOP_SLICE_VIEWS), so
# the slice is built by a make of its own.
.PHONY: all FORCE
all:
	$(MAKE) --no-print-directory slice-final slice-views
	$(MAKE) --no-print-directory top-final slice-eco top-eco
	$(MAKE) --no-print-directory release-1.2-check r13-synth r13-equivalence top-metal top-metal-raised \
	  metal-equivalence

FORCE:

# ===========================================================================
# Slice
# ===========================================================================

include flow/cfe_slice/plan.mk

SLICE_VARIANT ?= base
ifeq ($(SLICE_VARIANT),base)
SLICE_PERIOD := 1017.25
else ifeq ($(SLICE_VARIANT),raised)
SLICE_PERIOD := 986.43
else
$(error SLICE_VARIANT is base or raised)
endif

SLICE_MACROS    := fakeregfile_128x64 fakeram7_128x64
# The design description lists the RTL once it stands in designs/; until
# then the slice's own files and its two memory wrappers are taken.
SLICE_RTL_FILES ?= $(if $(wildcard designs/cfe_slice.json), \
  $(shell $(PYTHON) flow/common/design_files.py designs/cfe_slice.json), \
  $(sort $(wildcard rtl/slice/*.sv)) rtl/common/cfe_regfile_128x64.sv rtl/common/cfe_ram_128x64.sv)
SLICE_PARAMS    ?=
SLICE_SDC       := constraints/cfe_slice.func.sdc
SLICE_SDC_SHIFT := constraints/cfe_slice.shift.sdc
SLICE_CONFIG    := flow/cfe_slice/config.mk

SLICE_WORK    := $(BUILD_DIR)/cfe_slice
SLICE_BUILD   := $(SLICE_WORK)/$(SLICE_VARIANT)
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/cfe_slice/$(SLICE_VARIANT)
SLICE_REPORTS := $(SLICE_WORK)/reports/asap7/cfe_slice/$(SLICE_VARIANT)
SLICE_LOGS    := $(SLICE_WORK)/logs/asap7/cfe_slice/$(SLICE_VARIANT)

SLICE_LIBS      := $(SLOW_STD_LIBS) $(call macro_libs,$(SLICE_MACROS))
SLICE_LEFS      := $(TECH_LEF_FILE) $(STD_LEF_FILES) $(call macro_lefs,$(SLICE_MACROS))
SLICE_NETLIST   := $(SLICE_BUILD)/synth/netlist.v
SLICE_FLOORPLAN := $(SLICE_BUILD)/floorplan.mk

SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(SLICE_CONFIG)) WORK_HOME=$(abspath $(SLICE_WORK)) \
  FLOW_VARIANT=$(SLICE_VARIANT) CLK_PERIOD_PS=$(SLICE_PERIOD) \
  SLICE_NETLIST=$(abspath $(SLICE_NETLIST)) SLICE_FLOORPLAN_MK=$(abspath $(SLICE_FLOORPLAN)) \
  NUM_CORES=$(PNR_THREADS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' $(ORFS_TOOL_VARIABLES)

# $(call slice_orfs_steps,STEPS,LOG)
slice_orfs_steps = echo "flow steps $(1)"; $(SLICE_ORFS) $(1) >$(2) 2>&1 || { tail -n 40 $(2); exit 1; }

SLICE_FLOW_FILES := $(SLICE_CONFIG) flow/cfe_slice/plan.mk tools/tools.mk flow/common/asap7.mk

.PHONY: slice-synth slice-floorplan slice-global-place slice-checks slice-place slice-place-checks
.PHONY: slice-equivalence
.PHONY: slice-synth-raised slice-floorplan-raised slice-global-place-raised slice-place-raised
.PHONY: slice-cts-raised slice-global-route-raised slice-route-raised slice-final-raised

slice-synth:        $(SLICE_BUILD)/synth.done
slice-floorplan:    $(SLICE_BUILD)/floorplan.done
slice-global-place: $(SLICE_BUILD)/global_place.done
slice-checks:       $(SLICE_BUILD)/checks.done
slice-equivalence:  $(SLICE_BUILD)/equivalence.done
slice-place:        $(SLICE_BUILD)/place.done
slice-place-checks: $(SLICE_BUILD)/place_checks.done

slice-synth-raised slice-floorplan-raised slice-global-place-raised slice-place-raised \
slice-cts-raised slice-global-route-raised slice-route-raised slice-final-raised:
	$(MAKE) --no-print-directory $(@:-raised=) SLICE_VARIANT=raised

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

$(SLICE_BUILD)/synth.stamp: FORCE
	@test -n "$(SLICE_RTL_FILES)" || { echo "no RTL files for cfe_slice"; exit 1; }
	@$(STAMP) $@ $(SLICE_RTL_FILES) $(SLICE_SDC) tools/synth.tcl $(SLICE_FLOW_FILES) \
	  --value "$(SLICE_PERIOD) $(SLICE_PARAMS) $(SLICE_LIBS)"

# The RTL is copied first, so that equivalence later compares the netlist
# with exactly the text that was synthesized.
SLICE_RTL_COPY = $(addprefix $(SLICE_BUILD)/rtl/,$(SLICE_RTL_FILES))

$(SLICE_BUILD)/synth.done: $(SLICE_BUILD)/synth.stamp
	rm -rf $(SLICE_BUILD)/synth $(SLICE_BUILD)/rtl
	mkdir -p $(SLICE_BUILD)/rtl && cp --parents $(SLICE_RTL_FILES) $(SLICE_BUILD)/rtl/
	@echo "synthesis of cfe_slice at $(SLICE_PERIOD) ps"
	@export CLK_PERIOD_PS=$(SLICE_PERIOD); \
	  $(call synthesize,cfe_slice,$(abspath $(SLICE_BUILD)/synth),$(abspath $(SLICE_RTL_COPY)),$(SLICE_PARAMS),$(abspath $(SLICE_SDC)),$(SLICE_LIBS),$(SLICE_LEFS))
	@$(PYTHON) flow/common/unit_cells.py $(SLICE_NETLIST) $(SLICE_LEFS) >$(SLICE_BUILD)/synth/units.txt
	cat $(SLICE_BUILD)/synth/units.txt
	touch $@

# ---------------------------------------------------------------------------
# Floorplan, scan swap and power grid
# ---------------------------------------------------------------------------

$(SLICE_BUILD)/floorplan.stamp: $(SLICE_BUILD)/synth.done FORCE
	@$(STAMP) $@ $(SLICE_NETLIST) $(SLICE_SDC) $(SLICE_FLOW_FILES) flow/cfe_slice/floorplan.py \
	  flow/cfe_slice/pins.tcl flow/cfe_slice/macro_place.tcl flow/cfe_slice/pdn.tcl \
	  flow/cfe_slice/pdn_vias.tcl flow/common/scan_swap.tcl --value "$(SLICE_PERIOD) $(LAYOUT_DONT_USE)"

# The flow's results are emptied here, so every later stage must run again
# even where its inputs come out the same: their stamps go with them.
SLICE_LATER_STAGES := global_place place cts global_route route final

$(SLICE_BUILD)/floorplan.done: $(SLICE_BUILD)/floorplan.stamp
	@$(PYTHON) flow/cfe_slice/floorplan.py --netlist $(SLICE_NETLIST) --lef $(SLICE_LEFS) \
	  --utilization $(SLICE_UTILIZATION) --aspect $(SLICE_ASPECT) --margin $(SLICE_CORE_MARGIN) \
	  --strip $(SLICE_SOUTH_STRIP) --channel $(SLICE_BANK_CHANNEL) --keepout $(SLICE_KEEPOUT) \
	  --out $(SLICE_FLOORPLAN) --report $(SLICE_BUILD)/floorplan.txt
	cat $(SLICE_BUILD)/floorplan.txt
	rm -rf $(SLICE_RESULTS) $(SLICE_REPORTS) $(SLICE_LOGS)
	rm -f $(addprefix $(SLICE_BUILD)/,$(addsuffix .stamp,$(SLICE_LATER_STAGES)))
	@$(call slice_orfs_steps,do-yosys do-1_synth do-floorplan,$(SLICE_BUILD)/floorplan.log)
	touch $@

# ---------------------------------------------------------------------------
# Global placement and scan stitch
# ---------------------------------------------------------------------------

$(SLICE_BUILD)/global_place.stamp: $(SLICE_BUILD)/floorplan.done FORCE
	@$(STAMP) $@ $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_FLOW_FILES) flow/common/scan_stitch.tcl \
	  flow/cfe_slice/post_global_place.tcl flow/common/spare_cells.tcl

$(SLICE_BUILD)/global_place.done: $(SLICE_BUILD)/global_place.stamp
	@$(call slice_orfs_steps,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(SLICE_BUILD)/global_place.log)
	@EXPORT_DB=$(SLICE_RESULTS)/3_3_place_gp.odb EXPORT_DEF=$(SLICE_BUILD)/global_place.def \
	  EXPORT_NETLIST=$(SLICE_BUILD)/global_place.v \
	  $(call layout_script,$(EXPORT_SCRIPT),$(SLICE_BUILD)/export_global_place.log)
	touch $@

# ---------------------------------------------------------------------------
# Checks after global placement
# ---------------------------------------------------------------------------

# $(call slice_flow_check,SDC,NAME)
slice_flow_check = CHECK_DB=$(SLICE_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(1) CHECK_LEGAL=0 \
  CHECK_LIBS='$(SLICE_LIBS)' CHECK_RC=$(PLATFORM_RC) CHECK_REPORT=$(SLICE_BUILD)/checks_$(2).txt \
  CLK_PERIOD_PS=$(SLICE_PERIOD) $(call layout_script,$(FLOW_CHECKS),$(SLICE_BUILD)/checks_$(2).log)

# $(call slice_floorplan_check,DEF,OPTIONS)
slice_floorplan_check = $(OPENROAD) -python -exit $(CHECK_FLOORPLAN) --lef $(SLICE_LEFS) $(2) \
  --def $(1) --floorplan $(SLICE_BUILD)/floorplan.txt --utilization $(SLICE_UTILIZATION) \
  --keepout $(SLICE_KEEPOUT) --top-layer $(SLICE_TOP_LAYER) --flow-top-layer $(SLICE_TOP_LAYER) \
  --slvt-max $(SLICE_SLVT_MAX_PCT) --chains $(SLICE_SCAN_CHAINS) --chain-max $(SLICE_SCAN_CHAIN_MAX) \
  --south 'col_*' 'fac_*' clk rst_n --north 'scan_*' \
  --macro 'u_landing.g_bank?[01]?.*:sw:east' 'u_landing.g_bank?[23]?.*:sw:west' fakeram7_128x64:se:west \
  --level cfe_slice --pending signoff/pending

$(SLICE_BUILD)/checks.done: $(SLICE_BUILD)/global_place.done $(FLOW_CHECKS) $(CHECK_FLOORPLAN) $(SLICE_SDC) $(SLICE_SDC_SHIFT)
	@echo "flow checks of the functional constraints"
	@$(call slice_flow_check,$(SLICE_SDC),func)
	@echo "flow checks of the shift constraints"
	@$(call slice_flow_check,$(SLICE_SDC_SHIFT),shift)
	@echo "floorplan and scan targets after global placement"
	@$(call slice_floorplan_check,$(SLICE_BUILD)/global_place.def) 2>&1 | tee $(SLICE_BUILD)/floorplan_check.txt
	touch $@

$(SLICE_BUILD)/equivalence.done: $(SLICE_BUILD)/global_place.done tools/equivalence.sh tools/remove_ports.py
	@echo "equivalence of the placed netlist with the RTL"
	@$(call equivalence,cfe_slice,$(abspath $(SLICE_RTL_COPY)),$(abspath $(SLICE_BUILD)/global_place.v),$(SLICE_BUILD)/equivalence,$(SLICE_LIBS),$(SLICE_BUILD)/synth/stages,clk)
	touch $@

# ---------------------------------------------------------------------------
# Placement with timing repair
# ---------------------------------------------------------------------------

$(SLICE_BUILD)/place.stamp: $(SLICE_BUILD)/global_place.done FORCE
	@$(STAMP) $@ $(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_FLOW_FILES) $(EXPORT_SCRIPT) \
	  flow/common/timing_report.tcl

$(SLICE_BUILD)/place.done: $(SLICE_BUILD)/place.stamp
	@$(call slice_orfs_steps,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing,$(SLICE_BUILD)/place.log)
	@EXPORT_DB=$(SLICE_RESULTS)/3_6_place_repair_timing.odb EXPORT_DEF=$(SLICE_BUILD)/place.def \
	  EXPORT_NETLIST=$(SLICE_BUILD)/place.v \
	  $(call layout_script,$(EXPORT_SCRIPT),$(SLICE_BUILD)/export_place.log)
	@REPORT_DB=$(SLICE_RESULTS)/3_6_place_repair_timing.odb REPORT_SDC=$(SLICE_RESULTS)/3_place.sdc \
	  REPORT_LIBS='$(SLICE_LIBS)' REPORT_RC=$(PLATFORM_RC) REPORT_DIR=$(SLICE_BUILD)/timing \
	  $(call layout_script,flow/common/timing_report.tcl,$(SLICE_BUILD)/timing_report.log)
	cat $(SLICE_BUILD)/timing/summary.txt
	@PICTURE_LEFS='$(SLICE_LEFS)' PICTURE_DEF=$(SLICE_BUILD)/place.def PICTURE_PNG=$(SLICE_BUILD)/place.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit $(PICTURE_SCRIPT) >$(SLICE_BUILD)/picture.log 2>&1
	convert $(SLICE_BUILD)/place.png -colors 8 PNG8:$(SLICE_BUILD)/place.png
	touch $@

$(SLICE_BUILD)/place_checks.done: $(SLICE_BUILD)/place.done $(CHECK_FLOORPLAN)
	@echo "floorplan and scan targets after placement"
	@$(call slice_floorplan_check,$(SLICE_BUILD)/place.def,--legal) 2>&1 | tee $(SLICE_BUILD)/floorplan_check_place.txt
	touch $@

# ---------------------------------------------------------------------------
# Clock tree and repair behind it
# ---------------------------------------------------------------------------

# $(call slice_timing,DB,PARASITICS,NAME) reports slack at the slow and fast
# corners, one corner to a session, with the functional constraints.
slice_timing = for corner in slow fast; do \
    libs='$(SLICE_LIBS)'; [[ $$corner == fast ]] && libs='$(SLICE_FAST_LIBS)'; \
    REPORT_DB=$(1) REPORT_SDC=$(SLICE_SDC) REPORT_PARASITICS=$(2) REPORT_CLOCKS=propagated \
    CLK_PERIOD_PS=$(SLICE_PERIOD) \
    REPORT_LIBS="$$libs" REPORT_RC=$(PLATFORM_RC) REPORT_DIR=$(SLICE_BUILD)/timing_$(3)_$$corner \
    $(call layout_script,flow/common/timing_report.tcl,$(SLICE_BUILD)/timing_$(3)_$$corner.log); \
    echo "$(3) at the $$corner corner"; cat $(SLICE_BUILD)/timing_$(3)_$$corner/summary.txt; done

SLICE_FAST_LIBS := $(FAST_STD_LIBS) $(call macro_libs,$(SLICE_MACROS))

.PHONY: slice-cts slice-global-route slice-route slice-final slice-views

slice-cts:          $(SLICE_BUILD)/cts.done
slice-global-route: $(SLICE_BUILD)/global_route.done
slice-route:        $(SLICE_BUILD)/route.done
slice-final:        $(SLICE_BUILD)/final.done
slice-views:        $(SLICE_WORK)/views/views.done

$(SLICE_BUILD)/cts.stamp: $(SLICE_BUILD)/place.done FORCE
	@$(STAMP) $@ $(SLICE_RESULTS)/3_6_place_repair_timing.odb $(SLICE_FLOW_FILES) \
	  flow/common/pre_cts.tcl flow/common/post_cts.tcl flow/common/repair_settings.tcl

# The clock tree starts from the repaired placement.
$(SLICE_BUILD)/cts.done: $(SLICE_BUILD)/cts.stamp
	cp $(SLICE_RESULTS)/3_6_place_repair_timing.odb $(SLICE_RESULTS)/3_place.odb
	@$(call slice_orfs_steps,do-4_1_cts do-4_cts,$(SLICE_BUILD)/cts.log)
	@$(call slice_timing,$(SLICE_RESULTS)/4_cts.odb,placement,cts)
	touch $@

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# Routing is judged here: global routing stops on any overflow that it
# cannot remove, and the report keeps each layer's usage.
$(SLICE_BUILD)/global_route.stamp: $(SLICE_BUILD)/cts.done FORCE
	@$(STAMP) $@ $(SLICE_RESULTS)/4_cts.odb $(SLICE_FLOW_FILES) flow/common/stage_report.tcl

$(SLICE_BUILD)/global_route.done: $(SLICE_BUILD)/global_route.stamp
	@$(call slice_orfs_steps,do-5_1_grt,$(SLICE_BUILD)/global_route.log)
	@sed -n '/Final congestion report/,/^Total/p' $(SLICE_LOGS)/5_1_grt.log | tail -n 12 >$(SLICE_BUILD)/global_route.txt
	@grep -h '^stage_report' $(SLICE_LOGS)/5_1_grt.log >>$(SLICE_BUILD)/global_route.txt
	cat $(SLICE_BUILD)/global_route.txt
	touch $@

# ---------------------------------------------------------------------------
# Detailed route and fill cells
# ---------------------------------------------------------------------------

$(SLICE_BUILD)/route.stamp: $(SLICE_BUILD)/global_route.done FORCE
	@$(STAMP) $@ $(SLICE_RESULTS)/5_1_grt.odb $(SLICE_FLOW_FILES)

$(SLICE_BUILD)/route.done: $(SLICE_BUILD)/route.stamp
	@$(call slice_orfs_steps,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(SLICE_BUILD)/route.log)
	@grep -h 'Number of violations\|violations are left' $(SLICE_LOGS)/5_2_route.log | tail -n 2 >$(SLICE_BUILD)/route.txt
	cat $(SLICE_BUILD)/route.txt
	touch $@

# ---------------------------------------------------------------------------
# Final report, GDS and the files for sign-off
# ---------------------------------------------------------------------------

$(SLICE_BUILD)/final.stamp: $(SLICE_BUILD)/route.done FORCE
	@$(STAMP) $@ $(SLICE_RESULTS)/5_route.odb $(SLICE_FLOW_FILES) $(PICTURE_SCRIPT)

$(SLICE_BUILD)/final.done: $(SLICE_BUILD)/final.stamp
	@$(call slice_orfs_steps,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,$(SLICE_BUILD)/final.log)
	cp $(SLICE_RESULTS)/6_final.def $(SLICE_BUILD)/final.def
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_BUILD)/final.gds
	cp $(SLICE_RESULTS)/6_final.v $(SLICE_BUILD)/final.v
	@$(call slice_timing,$(SLICE_RESULTS)/6_final.odb,$(abspath $(SLICE_RESULTS)/6_final.spef),final)
	@PICTURE_LEFS='$(SLICE_LEFS)' PICTURE_DEF=$(SLICE_BUILD)/final.def PICTURE_PNG=$(SLICE_BUILD)/final.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit $(PICTURE_SCRIPT) >$(SLICE_BUILD)/picture_final.log 2>&1
	convert $(SLICE_BUILD)/final.png -colors 8 PNG8:$(SLICE_BUILD)/final.png
	touch $@

# ---------------------------------------------------------------------------
# Views for the top level
# ---------------------------------------------------------------------------

# The top level reads the base revision's views from build/cfe_slice/views.
ifeq ($(SLICE_VARIANT),base)
SLICE_VIEWS := $(SLICE_WORK)/views
else
SLICE_VIEWS := $(SLICE_BUILD)/views
endif

SLICE_TYPICAL_LIBS := $(TYPICAL_STD_LIBS) $(call macro_libs,$(SLICE_MACROS))

# Each corner's Liberty is written in a session with that corner alone,
# from the shift mode's constraints as sign-off applies them. They leave
# scan_en free, so every path of the slice is timed there, the scan ports'
# and scan_en's own as well as the functional ones, and one view serves
# both of the top level's modes. A model's arcs do not depend on the
# period. The views are written beside the folder and then replace it,
# since the top level's runs may be reading it.
$(SLICE_VIEWS)/views.done: $(SLICE_BUILD)/final.done flow/common/write_views.tcl $(SLICE_SDC_SHIFT)
	rm -rf $(SLICE_VIEWS).new && mkdir -p $(SLICE_VIEWS).new
	@for corner in slow typical fast; do \
	  case $$corner in slow) libs='$(SLICE_LIBS)';; typical) libs='$(SLICE_TYPICAL_LIBS)';; fast) libs='$(SLICE_FAST_LIBS)';; esac; \
	  echo "views of cfe_slice at the $$corner corner"; \
	  VIEW_LIBS="$$libs" VIEW_CORNER=$$corner VIEW_LEF=$$([[ $$corner == slow ]] && echo 1 || echo 0) \
	    VIEW_DB=$(SLICE_RESULTS)/6_final.odb VIEW_SPEF=$(abspath $(SLICE_RESULTS)/6_final.spef) \
	    VIEW_SDC=$(SLICE_SDC_SHIFT) VIEW_DIR=$(SLICE_VIEWS).new \
	    $(call layout_script,flow/common/write_views.tcl,$(SLICE_VIEWS).new/views_$$corner.log); \
	done
	cp $(SLICE_BUILD)/final.gds $(SLICE_VIEWS).new/cfe_slice.gds
	cp $(SLICE_BUILD)/final.v $(SLICE_VIEWS).new/cfe_slice.v
	cp $(SLICE_RESULTS)/6_final.spef $(SLICE_VIEWS).new/cfe_slice.spef
	cp $(SLICE_SDC) $(SLICE_SDC_SHIFT) $(SLICE_VIEWS).new/
	rm -rf $(SLICE_VIEWS) && mv $(SLICE_VIEWS).new $(SLICE_VIEWS)
	ls -l $(SLICE_VIEWS)
	touch $@

# ===========================================================================
# Top level
# ===========================================================================

-include flow/cfe_top/cfe_top.mk

# ===========================================================================
# Raised revision, release 1.3 and flat timing
# ===========================================================================

include eco/eco.mk
include eco/head_tag.mk
include eco/metal.mk
# Flat timing reads the SDC that the top's sign-off run applied, so that
# the port budgets count from the reference registers that sign-off took,
# and then judges the paths at the ports too.
FLAT_SIGNOFF_TIMING ?= $(BUILD_DIR)/signoff/cfe_top/timing
include tests/flat/flat.mk
include flow/cfe_top/ir.mk
include flow/common/spares.mk
include flow/common/drc.mk

# ===========================================================================
# Hand-off to chip integration
# ===========================================================================

# make handoff builds every level and writes the views of both revisions
# into build/handoff, then runs make handoff-check on them.
include flow/handoff/handoff.mk

# ===========================================================================
# Sign-off of every level
# ===========================================================================

# Both releases are rebuilt to GDS, then the sign-off command judges each
# configuration and the project's own checks follow on the final netlists.
# The slices' runs come first, since every top run reads their verdicts.
# The runs go in waves of whole runs side by side, each on SIGNOFF_JOBS
# cores and with its output in its own log: a top run takes up to about
# 15 GB, and more than three big runs at once have run out of memory.
# Every item runs even after another has failed, and the target fails if
# any did.
SIGNOFF_SLICES  := cfe_slice cfe_slice_eco
SIGNOFF_TOPS_1  := cfe_top cfe_top_eco cfe_top_r13
SIGNOFF_TOPS_2  := cfe_top_r13_eco cfe_top_r13_eco_share
SIGNOFF_CONFIGS := $(SIGNOFF_SLICES) $(SIGNOFF_TOPS_1) $(SIGNOFF_TOPS_2)
SIGNOFF_JOBS    := 5
SIGNOFF_LOGS    := $(BUILD_DIR)/signoff_logs

# $(call signoff_wave,CONFIGS,OPTIONS) runs the configurations side by side
# and sets status to 1 if any fails.
signoff_wave = mkdir -p $(SIGNOFF_LOGS); pids=""; \
  for config in $(1); do \
    $(SIGNOFF) run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(2) >$(SIGNOFF_LOGS)/$$config.log 2>&1 & \
    pids="$$pids $$!"; \
  done; \
  for pid in $$pids; do wait $$pid || status=1; done; \
  for config in $(1); do echo "== $$config"; grep -E '^(SIGNOFF|FAIL|ERROR)' $(SIGNOFF_LOGS)/$$config.log; done
SIGNOFF_CHECKS  := slice-place-checks top-checks slice-eco-share top-eco-share \
                   flat-timing flat-timing-raised top-ir-distributed top-ir-distributed-raised \
                   scan-shift-slice scan-shift-top xprop-rtl xprop-slice xprop-top \
                   invariants invariants-bad spare-check spare-check-bad \
                   r13-head-tag spare-check-r13 flat-timing-r13 flat-timing-r13-raised \
                   scan-shift-top-r13 xprop-top-r13 drc-full-slice drc-full-slice-bad drc-full-tops \
                   drc-raised-same drc-raised-same-bad

# Flat timing of the raised revision reads both levels' ECO netlists and
# parasitics.
flat-timing-raised:
	$(MAKE) --no-print-directory flat-timing FLAT_PERIOD_PS=$(ECO_PERIOD) FLAT_OUT=$(BUILD_DIR)/flat_raised \
	  FLAT_SIGNOFF_TIMING=$(BUILD_DIR)/signoff/cfe_top-eco/timing \
	  FLAT_SLICE_NETLIST=$(ECO_SLICE_VIEWS)/cfe_slice.v FLAT_SLICE_SPEF_SS=$(ECO_SLICE_VIEWS)/cfe_slice.spef \
	  FLAT_TOP_NETLIST=$(ECO_TOP)/final.v FLAT_TOP_SPEF_SS=$(ECO_TOP_SPEF)

# Release 1.3's top in flat timing, scan shift and the four-state reset
# simulation, with the slices of its revision
flat-timing-r13:
	$(MAKE) --no-print-directory flat-timing FLAT_OUT=$(BUILD_DIR)/flat_r13 \
	  FLAT_SIGNOFF_TIMING=$(BUILD_DIR)/signoff/cfe_top-r13/timing \
	  FLAT_TOP_NETLIST=$(R13_TOP)/final.v FLAT_TOP_SPEF_SS=$(abspath $(R13_TOP)/results/asap7/cfe_top/r13/6_final.spef)

flat-timing-r13-raised:
	$(MAKE) --no-print-directory flat-timing FLAT_PERIOD_PS=$(ECO_PERIOD) FLAT_OUT=$(BUILD_DIR)/flat_r13_raised \
	  FLAT_SIGNOFF_TIMING=$(BUILD_DIR)/signoff/cfe_top-r13-eco/timing \
	  FLAT_SLICE_NETLIST=$(ECO_SLICE_VIEWS)/cfe_slice.v FLAT_SLICE_SPEF_SS=$(ECO_SLICE_VIEWS)/cfe_slice.spef \
	  FLAT_TOP_NETLIST=$(R13_TOP_ECO)/final.v \
	  FLAT_TOP_SPEF_SS=$(abspath $(R13_TOP_ECO)/results/asap7/cfe_top/r13/6_final.spef)

scan-shift-top-r13:
	$(MAKE) --no-print-directory scan-shift-top SCAN_TOP_NETLIST=$(R13_TOP)/final.v

xprop-top-r13:
	$(MAKE) --no-print-directory xprop-top XPROP_TOP_NETLIST=$(R13_TOP)/final.v

.PHONY: flat-timing-r13 flat-timing-r13-raised scan-shift-top-r13 xprop-top-r13

# make signoff builds the released design (all) and judges it. A release
# applies the release bars to every configuration, which leave out the
# extra benches and fail on any open item. It judges what make signoff
# built, the slice before the top.
.PHONY: signoff release flat-timing-raised
release:
	status=0; \
	$(call signoff_wave,$(SIGNOFF_SLICES),--release); \
	$(call signoff_wave,$(SIGNOFF_TOPS_1),--release); \
	$(call signoff_wave,$(SIGNOFF_TOPS_2),--release); \
	exit $$status

signoff: all
	status=0; \
	$(call signoff_wave,$(SIGNOFF_SLICES)); \
	$(call signoff_wave,$(SIGNOFF_TOPS_1)); \
	$(call signoff_wave,$(SIGNOFF_TOPS_2)); \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check \
	    SCAN_SLICE_NETLIST=$(SLICE_WORK)/base/final.v SCAN_TOP_NETLIST=$(BUILD_DIR)/cfe_top/base/final.v \
	    XPROP_SLICE_NETLIST=$(SLICE_WORK)/base/final.v XPROP_TOP_NETLIST=$(BUILD_DIR)/cfe_top/base/final.v \
	    || status=1; \
	done; \
	exit $$status

# ===========================================================================
# Pictures
# ===========================================================================

# Floorplan pictures of both routed bases, with each region labelled and
# the spare groups in red, and the top's south strip with the gcells that
# overflowed at global route
PICTURE_DIR := $(BUILD_DIR)/pictures

.PHONY: pictures
pictures: $(TOP_BUILD)/final.done $(SLICE_WORK)/base/final.done flow/common/floorplan_picture.py
	mkdir -p $(PICTURE_DIR)
	$(PYTHON) flow/common/floorplan_picture.py --def $(TOP_BUILD)/final.def --lef $(TOP_LEFS) \
	  --blocks cfe_slice --srams $(TOP_SRAMS) --block-labels --width 1000 \
	  --label "south strip@60,28" --label "west column@11,60@90" --label "noise RAM@11,170@90" \
	  --label "channel@127,95@90" --label "channel@240.5,95@90" --label "channel@354,95@90" \
	  --label "output banks@380,31" --spares --out $(PICTURE_DIR)/cfe_top.png
	$(PYTHON) flow/common/floorplan_picture.py --def $(SLICE_WORK)/base/final.def --lef $(SLICE_LEFS) \
	  --srams $(SLICE_MACROS) --width 480 --label "landing banks@2,80" --label "factor banks@80,54" \
	  --spares --out $(PICTURE_DIR)/cfe_slice.png
	$(PYTHON) flow/common/floorplan_picture.py --def $(TOP_BUILD)/final.def --lef $(TOP_LEFS) \
	  --blocks cfe_slice --srams $(TOP_SRAMS) --spares --overflow $(TOP_LAST_CONGESTION) \
	  --window 0,0,465.264,60 --width 1400 --out $(PICTURE_DIR)/cfe_top_congestion.png

# ===========================================================================
# Continuous integration
# ===========================================================================

# The top level's part comes from flow/cfe_top/cfe_top.mk: its flow
# checks and its early sign-off run on the DEF that it placed.

SIGNOFF    := signoff
CI_SIGNOFF := $(BUILD_DIR)/signoff/ci

.PHONY: ci ci-signoff ci-model ci-mutants ci-slice ci-top ci-invariants ci-spares slice-early versions

ci: ci-signoff ci-model ci-slice ci-top ci-mutants ci-invariants ci-r13 ci-spares

# The top level's checks read the slice's views, which need the routed
# slice, built by a make of its own as under signoff.
ci-top:
	$(MAKE) --no-print-directory slice-views
	$(MAKE) --no-print-directory top-checks top-early

# Each group gets a folder of its own, so that CI never empties the folder
# of a whole sign-off run.
ci-signoff:
	$(SIGNOFF) run signoff/cfe_slice.toml --only lock,design,bench,coverage --out $(CI_SIGNOFF)/cfe_slice
	$(SIGNOFF) run signoff/cfe_top.toml --only lock,design,bench,coverage --out $(CI_SIGNOFF)/cfe_top

ci-model:
	$(PYTHON) -m pytest -q tests/model

# The invariants behind the mutant survivors, and each checker seen to
# fail on a broken copy of the RTL (tests/invariants).
ci-invariants: invariants invariants-bad

ci-mutants: ci-signoff
	$(SIGNOFF) run signoff/cfe_slice.toml --only mutants --out $(CI_SIGNOFF)/cfe_slice_mutants
	$(SIGNOFF) run signoff/cfe_top.toml --only mutants --out $(CI_SIGNOFF)/cfe_top_mutants

ci-slice: slice-checks slice-equivalence slice-early

# The spare check on broken copies of the slice's global placement, which
# already holds the groups
ci-spares: $(SLICE_BUILD)/global_place.done
	$(MAKE) --no-print-directory spare-check-bad SPARE_BAD_SOURCE=$(SLICE_BUILD)/global_place.def

slice-early: $(SLICE_BUILD)/early.done

$(SLICE_BUILD)/early.done: $(SLICE_BUILD)/global_place.done $(SLICE_SDC) $(SLICE_SDC_SHIFT) signoff/cfe_slice.toml
	$(SIGNOFF) run signoff/cfe_slice.toml --early $(SLICE_BUILD)/global_place.def
	touch $@

versions:
	$(tool_versions)
