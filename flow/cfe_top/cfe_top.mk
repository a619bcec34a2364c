# ===========================================================================
# cfe_top.mk : top-level targets, included by the Makefile
# ===========================================================================

TOP_THREADS := 6
TOP_PERIOD  := 1017.25
TOP_SRAMS   := fakeregfile_64x64 fakeram7_256x32

TOP_SDC       := constraints/cfe_top.func.sdc
TOP_SDC_SHIFT := constraints/cfe_top.shift.sdc
TOP_CONFIG    := flow/cfe_top/config.mk
TOP_SOURCES   := signoff/cfe_top.sources.toml

# The slices are hardened, so their RTL stays out of the top's synthesis.
TOP_RTL_FILES ?= $(filter-out rtl/slice/%,$(if $(wildcard designs/cfe_top.json), \
  $(shell $(PYTHON) flow/common/design_files.py designs/cfe_top.json), \
  $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv))))

TOP_WORK    := $(BUILD_DIR)/cfe_top
TOP_BUILD   := $(TOP_WORK)/base
TOP_RESULTS := $(TOP_WORK)/results/asap7/cfe_top/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/cfe_top/base
TOP_LOGS    := $(TOP_WORK)/logs/asap7/cfe_top/base

# ---------------------------------------------------------------------------
# Slice views
# ---------------------------------------------------------------------------

# The routed slice's views are copied into the top's build folder once the
# slice flow has written them, so that a rebuild of the slice never changes
# them under a running top flow or sign-off run. Before that, the top
# writes interim views of its own from the slice's placed database.
SLICE_ROUTED_VIEWS := $(SLICE_WORK)/views
TOP_ROUTED_VIEWS   := $(TOP_WORK)/slice_routed
TOP_OWN_VIEWS      := $(TOP_WORK)/slice_views
TOP_SLICE_VIEWS    ?= $(if $(wildcard $(SLICE_ROUTED_VIEWS)/views.done),$(TOP_ROUTED_VIEWS),$(TOP_OWN_VIEWS))

TOP_SLICE_LEF      := $(TOP_SLICE_VIEWS)/cfe_slice.lef
TOP_SLICE_GDS      := $(TOP_SLICE_VIEWS)/cfe_slice.gds
TOP_SLICE_SLOW_LIB := $(TOP_SLICE_VIEWS)/cfe_slice_slow.lib
TOP_SLICE_FAST_LIB := $(TOP_SLICE_VIEWS)/cfe_slice_fast.lib
TOP_SLICE_TYP_LIB  := $(TOP_SLICE_VIEWS)/cfe_slice_typical.lib
TOP_SLICE_READY    := $(if $(filter $(TOP_OWN_VIEWS) $(TOP_ROUTED_VIEWS),$(TOP_SLICE_VIEWS)),$(TOP_SLICE_VIEWS)/views.done)

TOP_ROUTED_FILES := cfe_slice.lef cfe_slice.gds cfe_slice.v cfe_slice_slow.lib cfe_slice_typical.lib \
  cfe_slice_fast.lib

# The copy depends on the view files, which no rule makes, so that it
# never starts the slice flow.
$(TOP_ROUTED_VIEWS)/views.done: $(wildcard $(addprefix $(SLICE_ROUTED_VIEWS)/,$(TOP_ROUTED_FILES)))
	rm -rf $(TOP_ROUTED_VIEWS) && mkdir -p $(TOP_ROUTED_VIEWS)
	cp $(addprefix $(SLICE_ROUTED_VIEWS)/,$(TOP_ROUTED_FILES)) $(TOP_ROUTED_VIEWS)/
	cd $(TOP_ROUTED_VIEWS) && sha256sum $(TOP_ROUTED_FILES) >views.sha256
	touch $@

.PHONY: top-slice-routed
top-slice-routed: $(TOP_ROUTED_VIEWS)/views.done

# Interim views, each corner's written in a session of its own
SLICE_MACRO_LIBS = $(call macro_libs,fakeregfile_128x64 fakeram7_128x64)

# $(call top_slice_view,CORNER,STD_LIBS,LEF)
top_slice_view = VIEW_CORNER=$(1) VIEW_LIBS='$(2) $(SLICE_MACRO_LIBS)' VIEW_DB=$(SLICE_RESULTS)/3_place.odb \
  VIEW_SDC=$(TOP_OWN_VIEWS)/cfe_slice.view.sdc VIEW_RC=$(PLATFORM_RC) \
  VIEW_LIB=$(TOP_OWN_VIEWS)/cfe_slice_$(1).lib VIEW_LEF=$(3) \
  $(call layout_script,flow/cfe_top/slice_view.tcl,$(TOP_OWN_VIEWS)/view_$(1).log)

# The slice's database is taken as it stands: this never starts the slice
# flow, which its own targets run, and views already written stand while
# that flow is rebuilding its database. Like the routed slice's, they come
# from the shift mode's constraints, which time every path of the slice.
$(TOP_OWN_VIEWS)/views.done: PNR_THREADS := $(TOP_THREADS)
$(TOP_OWN_VIEWS)/views.done: $(wildcard $(SLICE_RESULTS)/3_place.odb) flow/cfe_top/slice_view.tcl $(SLICE_SDC_SHIFT)
	mkdir -p $(TOP_OWN_VIEWS)
	grep -v set_driving_cell $(SLICE_SDC_SHIFT) >$(TOP_OWN_VIEWS)/cfe_slice.view.sdc
	$(call top_slice_view,slow,$(SLOW_STD_LIBS),$(TOP_OWN_VIEWS)/cfe_slice.lef)
	$(call top_slice_view,typical,$(call std_libs,TT),)
	$(call top_slice_view,fast,$(FAST_STD_LIBS),)
	touch $@

.PHONY: top-slice-views
top-slice-views: $(TOP_OWN_VIEWS)/views.done

TOP_LIBS      := $(SLOW_STD_LIBS) $(call macro_libs,$(TOP_SRAMS)) $(TOP_SLICE_SLOW_LIB)
TOP_FAST_LIBS := $(FAST_STD_LIBS) $(call macro_libs,$(TOP_SRAMS)) $(TOP_SLICE_FAST_LIB)
TOP_MACRO_LEF := $(call macro_lefs,$(TOP_SRAMS)) $(TOP_SLICE_LEF)
TOP_LEFS      := $(TECH_LEF_FILE) $(STD_LEF_FILES) $(TOP_MACRO_LEF)
TOP_NETLIST   := $(TOP_BUILD)/synth/netlist.v

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(abspath $(TOP_WORK)) \
  CFE_ROOT=$(CURDIR) CFE_TOP_BUILD=$(abspath $(TOP_BUILD)) CFE_TOP_NETLIST=$(abspath $(TOP_NETLIST)) \
  CFE_SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) CFE_SLICE_SLOW_LIB=$(abspath $(TOP_SLICE_SLOW_LIB)) \
  CFE_SLICE_FAST_LIB=$(abspath $(TOP_SLICE_FAST_LIB)) CFE_SLICE_GDS=$(abspath $(TOP_SLICE_GDS)) \
  CLK_PERIOD_PS=$(TOP_PERIOD) NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' $(ORFS_TOOL_VARIABLES)

TOP_FLOW_FILES := $(TOP_CONFIG) flow/cfe_top/cfe_top.mk tools/tools.mk flow/common/asap7.mk

.PHONY: top-synth top-floorplan top-global-place top-checks top-equivalence top-place top-congestion
.PHONY: top-early top-ir-estimate top-cts top-global-route top-route top-final

top-synth:        $(TOP_BUILD)/synth.done
top-floorplan:    $(TOP_BUILD)/floorplan.done
top-global-place: $(TOP_BUILD)/global_place.done
top-checks:       $(TOP_BUILD)/checks.done
top-equivalence:  $(TOP_BUILD)/equivalence.done
top-place:        $(TOP_BUILD)/place.done
top-congestion:   $(TOP_BUILD)/congestion.done
top-cts:          $(TOP_BUILD)/cts.done
top-global-route: $(TOP_BUILD)/global_route.done
top-route:        $(TOP_BUILD)/route.done
top-final:        $(TOP_BUILD)/final.done

$(TOP_BUILD)/%.done: PNR_THREADS := $(TOP_THREADS)
$(TOP_BUILD)/%.done: SYNTH_THREADS := $(TOP_THREADS)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

$(TOP_BUILD)/synth.stamp: $(TOP_SLICE_READY) FORCE
	$(STAMP) $@ $(TOP_RTL_FILES) $(TOP_SDC) tools/synth.tcl $(TOP_FLOW_FILES) $(TOP_SLICE_SLOW_LIB) \
	  --value "$(TOP_PERIOD) $(TOP_LIBS)"

# The RTL is copied first, so that equivalence later compares the netlist
# with exactly the text that was synthesized.
TOP_RTL_COPY = $(addprefix $(TOP_BUILD)/rtl/,$(TOP_RTL_FILES))

$(TOP_BUILD)/synth.done: $(TOP_BUILD)/synth.stamp
	rm -rf $(TOP_BUILD)/synth $(TOP_BUILD)/rtl
	mkdir -p $(TOP_BUILD)/rtl && cp --parents $(TOP_RTL_FILES) $(TOP_BUILD)/rtl/
	CLK_PERIOD_PS=$(TOP_PERIOD) \
	  $(call synthesize,cfe_top,$(abspath $(TOP_BUILD)/synth),$(abspath $(TOP_RTL_COPY)),none,$(abspath $(TOP_SDC)),$(TOP_LIBS),$(TOP_LEFS))
	$(PYTHON) flow/common/unit_cells.py $(TOP_NETLIST) $(TOP_LEFS) >$(TOP_BUILD)/synth/units.txt
	cat $(TOP_BUILD)/synth/units.txt
	touch $@

# ---------------------------------------------------------------------------
# Floorplan: outline from the slice abstract, pins, macros, scan swap, grid
# ---------------------------------------------------------------------------

$(TOP_BUILD)/floorplan.stamp: $(TOP_BUILD)/synth.done FORCE
	$(STAMP) $@ $(TOP_NETLIST) $(TOP_SDC) $(TOP_FLOW_FILES) $(TOP_SLICE_LEF) $(TOP_SLICE_FAST_LIB) \
	  flow/cfe_top/floorplan.py flow/cfe_top/place_pins.tcl flow/cfe_top/place_macros.tcl \
	  flow/cfe_top/pdn.tcl flow/cfe_top/feed_points.py flow/cfe_top/post_floorplan.tcl flow/common/scan_swap.tcl \
	  --value "$(TOP_PERIOD) $(LAYOUT_DONT_USE)"

# The flow's results are emptied here, so every later stage must run again
# even where its inputs come out the same: their stamps go with them.
TOP_LATER_STAGES := global_place place cts global_route route final

$(TOP_BUILD)/floorplan.done: $(TOP_BUILD)/floorplan.stamp
	$(PYTHON) flow/cfe_top/floorplan.py --slice-lef $(TOP_SLICE_LEF) \
	  --make $(TOP_BUILD)/floorplan.mk --tcl $(TOP_BUILD)/floorplan_slots.tcl | tee $(TOP_BUILD)/floorplan.txt
	rm -rf $(TOP_RESULTS) $(TOP_REPORTS) $(TOP_LOGS)
	rm -f $(addprefix $(TOP_BUILD)/,$(addsuffix .stamp,$(TOP_LATER_STAGES)))
	$(TOP_ORFS) do-yosys do-1_synth do-floorplan
	EXPORT_DB=$(TOP_RESULTS)/2_floorplan.odb EXPORT_DEF=$(TOP_BUILD)/floorplan.def \
	  EXPORT_NETLIST=$(TOP_BUILD)/floorplan.v \
	  $(call layout_script,$(EXPORT_SCRIPT),$(TOP_BUILD)/export_floorplan.log)
	$(PYTHON) flow/cfe_top/feed_points.py --def $(TOP_BUILD)/floorplan.def --out $(TOP_BUILD)/cfe_top.sources.toml
	touch $@

# ---------------------------------------------------------------------------
# Global placement and scan stitch
# ---------------------------------------------------------------------------

$(TOP_BUILD)/global_place.stamp: $(TOP_BUILD)/floorplan.done FORCE
	$(STAMP) $@ $(TOP_RESULTS)/2_floorplan.odb $(TOP_FLOW_FILES) flow/common/scan_stitch.tcl \
	  flow/cfe_top/post_global_place.tcl flow/common/spare_cells.tcl

$(TOP_BUILD)/global_place.done: $(TOP_BUILD)/global_place.stamp
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	EXPORT_DB=$(TOP_RESULTS)/3_3_place_gp.odb EXPORT_DEF=$(TOP_BUILD)/global_place.def \
	  EXPORT_NETLIST=$(TOP_BUILD)/global_place.v \
	  $(call layout_script,$(EXPORT_SCRIPT),$(TOP_BUILD)/export_global_place.log)
	touch $@

# ---------------------------------------------------------------------------
# Checks after global placement
# ---------------------------------------------------------------------------

# $(call top_flow_check,SDC,NAME)
top_flow_check = CHECK_DB=$(TOP_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(1) CHECK_LEGAL=0 \
  CHECK_LIBS='$(TOP_LIBS)' CHECK_RC=$(PLATFORM_RC) CHECK_REPORT=$(TOP_BUILD)/checks_$(2).txt \
  CLK_PERIOD_PS=$(TOP_PERIOD) $(call layout_script,$(FLOW_CHECKS),$(TOP_BUILD)/checks_$(2).log)

# $(call top_floorplan_check,DEF)
top_floorplan_check = $(PYTHON) flow/cfe_top/check_floorplan.py --def $(1) --lef $(TOP_MACRO_LEF) \
  --sources $(TOP_BUILD)/cfe_top.sources.toml --chains

# The committed feed points must be those of the grid just built.
top_sources_check = cmp -s $(TOP_SOURCES) $(TOP_BUILD)/cfe_top.sources.toml || \
  { echo "$(TOP_SOURCES) differs from the grid: copy $(TOP_BUILD)/cfe_top.sources.toml"; exit 1; }

$(TOP_BUILD)/checks.done: $(TOP_BUILD)/global_place.done $(FLOW_CHECKS) flow/cfe_top/check_floorplan.py \
  $(TOP_SDC) $(TOP_SDC_SHIFT) $(TOP_SOURCES)
	$(call top_flow_check,$(TOP_SDC),func)
	$(call top_flow_check,$(TOP_SDC_SHIFT),shift)
	$(call top_floorplan_check,$(TOP_BUILD)/global_place.def) 2>&1 | tee $(TOP_BUILD)/floorplan_check.txt
	$(top_sources_check)
	touch $@

# The netlist after global placement and stitching against the RTL, the
# slices compared at their pins
$(TOP_BUILD)/equivalence.done: EQUIV_THREADS := $(TOP_THREADS)
$(TOP_BUILD)/equivalence.done: $(TOP_BUILD)/global_place.done tools/equivalence.sh tools/remove_ports.py
	$(call equivalence,cfe_top,$(abspath $(TOP_RTL_COPY)),$(abspath $(TOP_BUILD)/global_place.v),$(TOP_BUILD)/equivalence,$(TOP_LIBS),$(TOP_BUILD)/synth/stages,clk axi_clk)
	touch $@

# ---------------------------------------------------------------------------
# Placement with setup repair
# ---------------------------------------------------------------------------

$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/global_place.done FORCE
	$(STAMP) $@ $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_FLOW_FILES) flow/cfe_top/post_detail_place.tcl \
	  flow/common/timing_report.tcl

$(TOP_BUILD)/place.done: $(TOP_BUILD)/place.stamp
	$(TOP_ORFS) CFE_TOP_PLACED_DEF=$(abspath $(TOP_BUILD)/place.def) \
	  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	REPORT_DB=$(TOP_RESULTS)/3_place.odb REPORT_SDC=$(TOP_RESULTS)/3_place.sdc \
	  REPORT_LIBS='$(TOP_LIBS)' REPORT_RC=$(PLATFORM_RC) REPORT_DIR=$(TOP_BUILD)/timing \
	  $(call layout_script,flow/common/timing_report.tcl,$(TOP_BUILD)/timing_report.log)
	$(call top_floorplan_check,$(TOP_BUILD)/place.def) 2>&1 | tee $(TOP_BUILD)/floorplan_check_place.txt
	PICTURE_LEFS='$(TOP_LEFS)' PICTURE_DEF=$(TOP_BUILD)/place.def PICTURE_PNG=$(TOP_BUILD)/place.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit $(PICTURE_SCRIPT) >$(TOP_BUILD)/picture.log 2>&1
	touch $@

# ---------------------------------------------------------------------------
# Congestion of the north margin and the south strip
# ---------------------------------------------------------------------------

$(TOP_BUILD)/congestion.done: $(TOP_BUILD)/place.done flow/cfe_top/congestion.tcl flow/cfe_top/congestion.py
	CONGESTION_DB=$(TOP_RESULTS)/3_place.odb CONGESTION_RC=$(PLATFORM_RC) \
	  CONGESTION_REPORT=$(TOP_BUILD)/congestion.rpt \
	  $(call layout_script,flow/cfe_top/congestion.tcl,$(TOP_BUILD)/congestion.log)
	$(PYTHON) flow/cfe_top/congestion.py --report $(TOP_BUILD)/congestion.rpt \
	  --slots $(TOP_BUILD)/floorplan_slots.tcl --slice-lef $(TOP_SLICE_LEF) | tee $(TOP_BUILD)/congestion.txt
	touch $@

# ---------------------------------------------------------------------------
# Clock tree and repair behind it
# ---------------------------------------------------------------------------

# $(call top_timing,DB,PARASITICS,NAME) reports slack, clock arrivals and
# the worst paths at the slow and the fast corner, one corner a session.
top_timing = for corner in slow fast; do \
    libs='$(TOP_LIBS)'; [[ $$corner == fast ]] && libs='$(TOP_FAST_LIBS)'; \
    REPORT_DB=$(1) REPORT_SDC=$(TOP_SDC) REPORT_PARASITICS=$(2) REPORT_LIBS="$$libs" \
    REPORT_RC=$(PLATFORM_RC) REPORT_DIR=$(TOP_BUILD)/timing_$(3)_$$corner CLK_PERIOD_PS=$(TOP_PERIOD) \
    $(call layout_script,flow/cfe_top/timing_corner.tcl,$(TOP_BUILD)/timing_$(3)_$$corner.log); \
    echo "$(3) at the $$corner corner"; cat $(TOP_BUILD)/timing_$(3)_$$corner/summary.txt; done

$(TOP_BUILD)/cts.stamp: $(TOP_BUILD)/place.done FORCE
	$(STAMP) $@ $(TOP_RESULTS)/3_place.odb $(TOP_FLOW_FILES) flow/cfe_top/pre_cts.tcl \
	  flow/cfe_top/post_cts.tcl flow/cfe_top/timing_corner.tcl

$(TOP_BUILD)/cts.done: $(TOP_BUILD)/cts.stamp
	$(TOP_ORFS) do-4_1_cts do-4_cts >$(TOP_BUILD)/cts.log 2>&1 || { tail -n 40 $(TOP_BUILD)/cts.log; exit 1; }
	grep -h '^post_cts\|^pre_cts' $(TOP_BUILD)/cts.log
	$(call top_timing,$(TOP_RESULTS)/4_cts.odb,placement,cts)
	touch $@

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# The router keeps a global route that overflows. Its overflow is summed
# by floorplan region from the report of the last route of the step
# (post_global_route.tcl), which is empty when nothing overflows, and the
# stage fails on any in the north margin, which carries every east-west
# top net above the slices.
TOP_LAST_CONGESTION := $(TOP_REPORTS)/congestion_final.rpt

$(TOP_BUILD)/global_route.stamp: $(TOP_BUILD)/cts.done FORCE
	$(STAMP) $@ $(TOP_RESULTS)/4_cts.odb $(TOP_FLOW_FILES) flow/cfe_top/post_global_route.tcl \
	  flow/cfe_top/pre_global_route.tcl flow/cfe_top/congestion.py

$(TOP_BUILD)/global_route.done: $(TOP_BUILD)/global_route.stamp
	rm -f $(TOP_REPORTS)/congestion*.rpt
	$(TOP_ORFS) do-5_1_grt >$(TOP_BUILD)/global_route.log 2>&1 || { tail -n 40 $(TOP_BUILD)/global_route.log; exit 1; }
	sed -n '/Final congestion report/,/^Total/p' $(TOP_LOGS)/5_1_grt.log | tail -n 12 >$(TOP_BUILD)/global_route.txt
	grep -h 'GRT-9011\|GRT-9010\|^stage_report' $(TOP_LOGS)/5_1_grt.log >>$(TOP_BUILD)/global_route.txt || true
	test -f $(TOP_LAST_CONGESTION)
	$(PYTHON) flow/cfe_top/congestion.py --report $(TOP_LAST_CONGESTION) \
	  --slots $(TOP_BUILD)/floorplan_slots.tcl --slice-lef $(TOP_SLICE_LEF) \
	  --clear 'north margin' >>$(TOP_BUILD)/global_route.txt || { cat $(TOP_BUILD)/global_route.txt; exit 1; }
	cat $(TOP_BUILD)/global_route.txt
	touch $@

# ---------------------------------------------------------------------------
# Detailed route, antennas and fill cells
# ---------------------------------------------------------------------------

$(TOP_BUILD)/route.stamp: $(TOP_BUILD)/global_route.done FORCE
	$(STAMP) $@ $(TOP_RESULTS)/5_1_grt.odb $(TOP_FLOW_FILES) flow/cfe_top/post_detail_route.tcl

$(TOP_BUILD)/route.done: $(TOP_BUILD)/route.stamp
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	  >$(TOP_BUILD)/route.log 2>&1 || { tail -n 40 $(TOP_BUILD)/route.log; exit 1; }
	grep -h 'violations\|Number of violations\|ANT-\|antenna' $(TOP_LOGS)/5_2_route.log | tail -n 6
	touch $@

# ---------------------------------------------------------------------------
# Final report, GDS merged with the slices', and the files for sign-off
# ---------------------------------------------------------------------------

$(TOP_BUILD)/final.stamp: $(TOP_BUILD)/route.done FORCE
	$(STAMP) $@ $(TOP_RESULTS)/5_route.odb $(TOP_FLOW_FILES) $(TOP_SLICE_GDS) $(PICTURE_SCRIPT)

$(TOP_BUILD)/final.done: $(TOP_BUILD)/final.stamp
	$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds \
	  >$(TOP_BUILD)/final.log 2>&1 || { tail -n 40 $(TOP_BUILD)/final.log; exit 1; }
	cp $(TOP_RESULTS)/6_final.def $(TOP_BUILD)/final.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/final.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_BUILD)/final.v
	$(call top_timing,$(TOP_RESULTS)/6_final.odb,$(abspath $(TOP_RESULTS)/6_final.spef),final)
	PICTURE_LEFS='$(TOP_LEFS)' PICTURE_DEF=$(TOP_BUILD)/final.def PICTURE_PNG=$(TOP_BUILD)/final.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit $(PICTURE_SCRIPT) >$(TOP_BUILD)/picture_final.log 2>&1
	convert $(TOP_BUILD)/final.png -colors 8 PNG8:$(TOP_BUILD)/final.png
	touch $@

# ---------------------------------------------------------------------------
# Static drop of the placed top, an estimate at typical before routing
# ---------------------------------------------------------------------------

TOP_SLICE_MW ?= 50
TOP_IR_LIBS   = $(call std_libs,TT) $(call macro_libs,$(TOP_SRAMS)) $(TOP_SLICE_TYP_LIB)

top-ir-estimate: PNR_THREADS := $(TOP_THREADS)
top-ir-estimate: $(TOP_BUILD)/place.done
	mkdir -p $(TOP_BUILD)/ir
	$(PYTHON) flow/cfe_top/feed_points.py --def $(TOP_BUILD)/place.def --out $(TOP_BUILD)/ir/sources.toml \
	  --vsrc $(TOP_BUILD)/ir/feed --supply 0.7
	IR_LEFS='$(TOP_LEFS)' IR_LIBS='$(TOP_IR_LIBS)' IR_DEF=$(TOP_BUILD)/place.def IR_SDC=$(TOP_SDC) \
	  IR_RC=$(PLATFORM_RC) IR_SLICE_MW=$(TOP_SLICE_MW) IR_SUPPLY=0.7 IR_VSRC=$(TOP_BUILD)/ir/feed \
	  $(call layout_script,flow/cfe_top/ir_estimate.tcl,$(TOP_BUILD)/ir/ir_estimate.log)
	grep -E "^Net|Total power|Worstcase IR drop|Percentage drop" $(TOP_BUILD)/ir/ir_estimate.log | tee $(TOP_BUILD)/ir/summary.txt

# ---------------------------------------------------------------------------
# Sign-off constraints and taps on the placed top
# ---------------------------------------------------------------------------

top-early: $(TOP_BUILD)/place.done
	signoff run signoff/cfe_top.toml --early $(TOP_BUILD)/place.def -D slice_views=$(TOP_SLICE_VIEWS)
