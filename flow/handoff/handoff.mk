# ===========================================================================
# handoff.mk : views for chip integration, included by the Makefile
# ===========================================================================

# Release 1.3 is handed off by default. Release 1.2, whose slices it
# shares, is handed off with HANDOFF_RELEASE=1.2 into a folder of its own.
HANDOFF_RELEASE ?= 1.3
ifeq ($(HANDOFF_RELEASE),1.3)
HANDOFF_DIR := $(BUILD_DIR)/handoff
else ifeq ($(HANDOFF_RELEASE),1.2)
HANDOFF_DIR := $(BUILD_DIR)/handoff_1.2
else
$(error HANDOFF_RELEASE is 1.2 or 1.3)
endif
HANDOFF_WORK    := $(HANDOFF_DIR)/work
HANDOFF_CHECK   := $(HANDOFF_DIR)/check
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift
HANDOFF_SCRIPTS := flow/handoff/clock_arrivals.tcl flow/handoff/handoff_sdc.py flow/handoff/check_gds.py \
                   flow/handoff/manifest.py flow/common/write_views.tcl

# Sign-off runs whose port slack the check compares with, one a revision
ifeq ($(HANDOFF_RELEASE),1.3)
HANDOFF_SIGNOFF_BASE   ?= $(BUILD_DIR)/signoff/cfe_top-r13
HANDOFF_SIGNOFF_RAISED ?= $(BUILD_DIR)/signoff/cfe_top-r13-eco
else
HANDOFF_SIGNOFF_BASE   ?= $(BUILD_DIR)/signoff/cfe_top
HANDOFF_SIGNOFF_RAISED ?= $(BUILD_DIR)/signoff/cfe_top-eco
endif

# Port slack from the hand-off views may differ from sign-off's by the
# tolerance either way. An output may read worse by up to the band as
# well, because sign-off credits the clock tree that the launching and
# the reference register share, and a number in the SDC can't.
HANDOFF_TOLERANCE_PS ?= 15
HANDOFF_CRPR_BAND_PS ?= 100

# ---------------------------------------------------------------------------
# Sources of each revision and level
# ---------------------------------------------------------------------------

# A level's variables are HANDOFF_<revision>_<level>_<name>.
HANDOFF_base_cfe_slice_DONE         := $(SLICE_WORK)/views/views.done
HANDOFF_base_cfe_slice_PERIOD       := 1017.25
HANDOFF_base_cfe_slice_DB           := $(ECO_SLICE_BASE_DB)
HANDOFF_base_cfe_slice_SPEF         := $(ECO_SLICE_BASE_SPEF)
HANDOFF_base_cfe_slice_GDS          := $(ECO_SLICE_BASE)/final.gds
HANDOFF_base_cfe_slice_NETLIST      := $(ECO_SLICE_BASE)/final.v
HANDOFF_base_cfe_slice_VIEWS        := $(SLICE_WORK)/views
HANDOFF_base_cfe_slice_SLOW_LIBS    := $(SLICE_LIBS)
HANDOFF_base_cfe_slice_TYPICAL_LIBS := $(SLICE_TYPICAL_LIBS)
HANDOFF_base_cfe_slice_FAST_LIBS    := $(SLICE_FAST_LIBS)
HANDOFF_base_cfe_slice_BLACK_BOXES  := $(SLICE_MACROS)
HANDOFF_base_cfe_slice_BLOCKS       :=

HANDOFF_raised_cfe_slice_DONE         := $(ECO_SLICE_VIEWS)/views.done
HANDOFF_raised_cfe_slice_PERIOD       := $(ECO_PERIOD)
HANDOFF_raised_cfe_slice_DB           := $(ECO_SLICE_DB)
HANDOFF_raised_cfe_slice_SPEF         := $(ECO_SLICE_SPEF)
HANDOFF_raised_cfe_slice_GDS          := $(ECO_SLICE)/final.gds
HANDOFF_raised_cfe_slice_NETLIST      := $(ECO_SLICE)/final.v
HANDOFF_raised_cfe_slice_VIEWS        := $(ECO_SLICE_VIEWS)
HANDOFF_raised_cfe_slice_SLOW_LIBS    := $(SLICE_LIBS)
HANDOFF_raised_cfe_slice_TYPICAL_LIBS := $(SLICE_TYPICAL_LIBS)
HANDOFF_raised_cfe_slice_FAST_LIBS    := $(SLICE_FAST_LIBS)
HANDOFF_raised_cfe_slice_BLACK_BOXES  := $(SLICE_MACROS)
HANDOFF_raised_cfe_slice_BLOCKS       :=

# The top's views are written here. Its GDS is the flow's merge, with the
# slices of the same revision in it.
HANDOFF_base_cfe_top_DONE         := $(TOP_BUILD)/final.done
HANDOFF_base_cfe_top_PERIOD       := $(TOP_PERIOD)
HANDOFF_base_cfe_top_DB           := $(ECO_TOP_BASE_DB)
HANDOFF_base_cfe_top_SPEF         := $(ECO_TOP_BASE_SPEF)
HANDOFF_base_cfe_top_GDS          := $(TOP_BUILD)/final.gds
HANDOFF_base_cfe_top_NETLIST      := $(TOP_BUILD)/final.v
HANDOFF_base_cfe_top_VIEWS        :=
HANDOFF_base_cfe_top_SLOW_LIBS    := $(TOP_LIBS)
HANDOFF_base_cfe_top_TYPICAL_LIBS := $(TYPICAL_STD_LIBS) $(call macro_libs,$(TOP_SRAMS)) $(TOP_SLICE_TYP_LIB)
HANDOFF_base_cfe_top_FAST_LIBS    := $(TOP_FAST_LIBS)
HANDOFF_base_cfe_top_BLACK_BOXES  := $(TOP_SRAMS) $(SLICE_MACROS)
HANDOFF_base_cfe_top_BLOCKS       := cfe_slice=$(HANDOFF_DIR)/base/cfe_slice/cfe_slice.gds

HANDOFF_raised_cfe_top_DONE         := $(ECO_TOP)/final.done
HANDOFF_raised_cfe_top_PERIOD       := $(ECO_PERIOD)
HANDOFF_raised_cfe_top_DB           := $(ECO_TOP_DB)
HANDOFF_raised_cfe_top_SPEF         := $(ECO_TOP_SPEF)
HANDOFF_raised_cfe_top_GDS          := $(ECO_TOP)/final.gds
HANDOFF_raised_cfe_top_NETLIST      := $(ECO_TOP)/final.v
HANDOFF_raised_cfe_top_VIEWS        :=
HANDOFF_raised_cfe_top_SLOW_LIBS    := $(ECO_TOP_SLOW_LIBS)
HANDOFF_raised_cfe_top_TYPICAL_LIBS := $(TYPICAL_STD_LIBS) $(call macro_libs,$(TOP_SRAMS)) \
                                       $(ECO_TOP_SLICE_VIEWS)/cfe_slice_typical.lib
HANDOFF_raised_cfe_top_FAST_LIBS    := $(ECO_TOP_FAST_LIBS)
HANDOFF_raised_cfe_top_BLACK_BOXES  := $(TOP_SRAMS) $(SLICE_MACROS)
HANDOFF_raised_cfe_top_BLOCKS       := cfe_slice=$(HANDOFF_DIR)/raised/cfe_slice/cfe_slice.gds

# Release 1.3's top of each revision is release 1.2's changed in metal.
ifeq ($(HANDOFF_RELEASE),1.3)
HANDOFF_base_cfe_top_DONE      := $(R13_TOP)/metal.done
HANDOFF_base_cfe_top_DB        := $(R13_TOP)/results/asap7/cfe_top/r13/6_final.odb
HANDOFF_base_cfe_top_SPEF      := $(abspath $(R13_TOP)/results/asap7/cfe_top/r13/6_final.spef)
HANDOFF_base_cfe_top_GDS       := $(R13_TOP)/final.gds
HANDOFF_base_cfe_top_NETLIST   := $(R13_TOP)/final.v
HANDOFF_raised_cfe_top_DONE    := $(R13_TOP_ECO)/metal.done
HANDOFF_raised_cfe_top_DB      := $(R13_TOP_ECO)/results/asap7/cfe_top/r13/6_final.odb
HANDOFF_raised_cfe_top_SPEF    := $(abspath $(R13_TOP_ECO)/results/asap7/cfe_top/r13/6_final.spef)
HANDOFF_raised_cfe_top_GDS     := $(R13_TOP_ECO)/final.gds
HANDOFF_raised_cfe_top_NETLIST := $(R13_TOP_ECO)/final.v
endif

HANDOFF_LEVELS := base/cfe_slice raised/cfe_slice base/cfe_top raised/cfe_top

# ---------------------------------------------------------------------------
# Views of one revision and level
# ---------------------------------------------------------------------------

# $(call handoff_views,REVISION,LEVEL)
define handoff_views
HANDOFF_$(1)_$(2)_OUT  := $(HANDOFF_DIR)/$(1)/$(2)
HANDOFF_$(1)_$(2)_WORK := $(HANDOFF_WORK)/$(1)/$(2)

$(HANDOFF_DIR)/$(1)/$(2).done: $(HANDOFF_$(1)_$(2)_DONE) $(HANDOFF_SCRIPTS) \
  constraints/$(2).func.sdc constraints/$(2).shift.sdc
	rm -rf $$(HANDOFF_$(1)_$(2)_OUT) $$(HANDOFF_$(1)_$(2)_WORK)
	mkdir -p $$(HANDOFF_$(1)_$(2)_OUT) $$(HANDOFF_$(1)_$(2)_WORK)
	@echo "hand-off views of the $(1) $(2) at $$(HANDOFF_$(1)_$(2)_PERIOD) ps"
	@$$(call handoff_timing_views,$(1),$(2))
	@$$(call handoff_arrivals,$(1),$(2))
	cp $$(HANDOFF_$(1)_$(2)_GDS) $$(HANDOFF_$(1)_$(2)_OUT)/$(2).gds
	cp $$(HANDOFF_$(1)_$(2)_NETLIST) $$(HANDOFF_$(1)_$(2)_OUT)/$(2).v
	cp $$(HANDOFF_$(1)_$(2)_SPEF) $$(HANDOFF_$(1)_$(2)_OUT)/$(2).spef
	$(PYTHON) flow/handoff/check_gds.py --gds $$(HANDOFF_$(1)_$(2)_OUT)/$(2).gds --top $(2) \
	  --black-box $$(HANDOFF_$(1)_$(2)_BLACK_BOXES) $$(if $$(HANDOFF_$(1)_$(2)_BLOCKS),--block $$(HANDOFF_$(1)_$(2)_BLOCKS)) \
	  | tee $$(HANDOFF_$(1)_$(2)_WORK)/check_gds.txt
	$(PYTHON) flow/handoff/manifest.py --dir $$(HANDOFF_$(1)_$(2)_OUT) --design $(2) --revision $(1) \
	  --period $$(HANDOFF_$(1)_$(2)_PERIOD) --target handoff \
	  --source database=$$(HANDOFF_$(1)_$(2)_DB) --source parasitics=$$(patsubst $(CURDIR)/%,%,$$(HANDOFF_$(1)_$(2)_SPEF))
	touch $$@
endef

# $(call handoff_corner_libs,REVISION,LEVEL,CORNER)
handoff_corner_libs = $(HANDOFF_$(1)_$(2)_$(if $(filter slow,$(3)),SLOW,$(if $(filter fast,$(3)),FAST,TYPICAL))_LIBS)

# The slice's own views are the ones that the top was built and signed
# off with, so they are taken as they stand. The top's are written here
# by the same script, one corner a session, from the shift mode's
# constraints, which leave scan_en free and time every path.
handoff_timing_views = $(if $(HANDOFF_$(1)_$(2)_VIEWS), \
  cp $(addprefix $(HANDOFF_$(1)_$(2)_VIEWS)/,$(2).lef $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib)) \
    $(HANDOFF_$(1)_$(2)_OUT)/, \
  $(foreach corner,$(HANDOFF_CORNERS), \
    echo "  timing view at the $(corner) corner"; \
    VIEW_LIBS='$(call handoff_corner_libs,$(1),$(2),$(corner))' VIEW_CORNER=$(corner) \
    VIEW_LEF=$(if $(filter slow,$(corner)),1,0) VIEW_DB=$(HANDOFF_$(1)_$(2)_DB) VIEW_SPEF=$(HANDOFF_$(1)_$(2)_SPEF) \
    VIEW_SDC=constraints/$(2).shift.sdc VIEW_DIR=$(HANDOFF_$(1)_$(2)_WORK) \
    $(call layout_script,flow/common/write_views.tcl,$(HANDOFF_$(1)_$(2)_WORK)/views_$(corner).log); ) \
  cp $(addprefix $(HANDOFF_$(1)_$(2)_WORK)/,$(2).lef $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib)) \
    $(HANDOFF_$(1)_$(2)_OUT)/)

# Each mode's clock arrivals are measured at each corner in a session of
# its own, and the stand-alone SDC is written from the three.
handoff_arrivals = $(foreach mode,$(HANDOFF_MODES), \
  $(foreach corner,$(HANDOFF_CORNERS), \
    echo "  $(mode) clock arrivals at the $(corner) corner"; \
    ARRIVAL_LIBS='$(call handoff_corner_libs,$(1),$(2),$(corner))' ARRIVAL_CORNER=$(corner) \
    ARRIVAL_DB=$(HANDOFF_$(1)_$(2)_DB) ARRIVAL_SPEF=$(HANDOFF_$(1)_$(2)_SPEF) \
    ARRIVAL_SDC=constraints/$(2).$(mode).sdc ARRIVAL_TABLE=$(HANDOFF_$(1)_$(2)_WORK)/arrivals_$(mode)_$(corner).tsv \
    CLK_PERIOD_PS=$(HANDOFF_$(1)_$(2)_PERIOD) \
    $(call layout_script,flow/handoff/clock_arrivals.tcl,$(HANDOFF_$(1)_$(2)_WORK)/arrivals_$(mode)_$(corner).log); ) \
  $(PYTHON) flow/handoff/handoff_sdc.py --sdc constraints/$(2).$(mode).sdc \
    --arrivals $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_$(1)_$(2)_WORK)/arrivals_$(mode)_$(corner).tsv) \
    $(if $(filter func,$(mode)),--variable CLK_PERIOD_PS=$(HANDOFF_$(1)_$(2)_PERIOD)) \
    --database $(HANDOFF_$(1)_$(2)_DB) --parasitics $(patsubst $(CURDIR)/%,%,$(HANDOFF_$(1)_$(2)_SPEF)) \
    --out $(HANDOFF_$(1)_$(2)_OUT)/$(2).$(mode).sdc; )

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_views,$(patsubst %/,%,$(dir $(level))),$(notdir $(level)))))

# The top's GDS check compares its slices with the slice's own hand-off.
$(HANDOFF_DIR)/base/cfe_top.done: $(HANDOFF_DIR)/base/cfe_slice.done
$(HANDOFF_DIR)/raised/cfe_top.done: $(HANDOFF_DIR)/raised/cfe_slice.done

# ---------------------------------------------------------------------------
# Integrator's check
# ---------------------------------------------------------------------------

# Every level is read from its hand-off folder alone, under a wrapper that
# instantiates it, with the kit's cells of the corner for the SDC's
# driving cell. The top's port slack is then compared with its sign-off.
# $(call handoff_check_level,REVISION,LEVEL)
define handoff_check_level
HANDOFF_$(1)_$(2)_FILES := $(addprefix $(HANDOFF_DIR)/$(1)/$(2)/,$(2).v $(2).lef \
  $(foreach mode,$(HANDOFF_MODES),$(2).$(mode).sdc) $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib))

$$(HANDOFF_$(1)_$(2)_FILES): $(HANDOFF_DIR)/$(1)/$(2).done ;

$(HANDOFF_CHECK)/$(1)/$(2)/check.done: $$(HANDOFF_$(1)_$(2)_FILES) flow/handoff/wrapper.py \
  flow/handoff/integration_check.tcl
	rm -rf $(HANDOFF_CHECK)/$(1)/$(2) && mkdir -p $(HANDOFF_CHECK)/$(1)/$(2)
	$(PYTHON) flow/handoff/wrapper.py --netlist $(HANDOFF_DIR)/$(1)/$(2)/$(2).v --design $(2) \
	  --wrapper $(2)_wrapper --out $(HANDOFF_CHECK)/$(1)/$(2)/$(2)_wrapper.v
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	  echo "integration timing of the $(1) $(2), $(mode) mode at the $(corner) corner"; \
	  CHECK_LEFS='$(TECH_LEF_FILE) $(STD_LEF_FILES) $(HANDOFF_DIR)/$(1)/$(2)/$(2).lef' \
	  CHECK_LIBS='$(call std_libs,$(HANDOFF_STD_CORNER_$(corner))) $(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(corner).lib' \
	  CHECK_NETLIST=$(HANDOFF_CHECK)/$(1)/$(2)/$(2)_wrapper.v CHECK_WRAPPER=$(2)_wrapper \
	  CHECK_SDC=$(HANDOFF_DIR)/$(1)/$(2)/$(2).$(mode).sdc CHECK_CORNER=$(corner) \
	  CHECK_TABLE=$(HANDOFF_CHECK)/$(1)/$(2)/ports_$(mode)_$(corner).tsv \
	  $(OPENROAD) -no_splash -exit flow/handoff/integration_check.tcl \
	    >$(HANDOFF_CHECK)/$(1)/$(2)/ports_$(mode)_$(corner).log 2>&1 || \
	    { tail -n 20 $(HANDOFF_CHECK)/$(1)/$(2)/ports_$(mode)_$(corner).log; exit 1; }; ))
	touch $$@
endef

HANDOFF_STD_CORNER_slow    := SS
HANDOFF_STD_CORNER_typical := TT
HANDOFF_STD_CORNER_fast    := FF

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_check_level,$(patsubst %/,%,$(dir $(level))),$(notdir $(level)))))

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

# The top of each revision against the sign-off run of its layout
HANDOFF_base_SIGNOFF   := $(HANDOFF_SIGNOFF_BASE)
HANDOFF_base_LAYOUT    := $(HANDOFF_base_cfe_top_GDS:.gds=.def)
HANDOFF_raised_SIGNOFF := $(HANDOFF_SIGNOFF_RAISED)
HANDOFF_raised_LAYOUT  := $(HANDOFF_raised_cfe_top_GDS:.gds=.def)

# $(call handoff_compare,REVISION)
handoff_compare = echo "ports of the $(1) cfe_top against $(HANDOFF_$(1)_SIGNOFF)"; \
  $(PYTHON) flow/handoff/compare_ports.py --ports $(HANDOFF_CHECK)/$(1)/cfe_top \
    --arrivals $(HANDOFF_WORK)/$(1)/cfe_top --report $(HANDOFF_$(1)_SIGNOFF)/report.json \
    --layout $(HANDOFF_$(1)_LAYOUT) --tolerance $(HANDOFF_TOLERANCE_PS) --crpr-band $(HANDOFF_CRPR_BAND_PS) \
    --out $(HANDOFF_CHECK)/$(1)/cfe_top/comparison.txt

.PHONY: handoff handoff-views handoff-check

handoff-views: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level).done)

# Both comparisons run even when the first fails.
handoff-check: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_CHECK)/$(level)/check.done) flow/handoff/compare_ports.py
	status=0; \
	  { $(call handoff_compare,base); } || status=1; \
	  { $(call handoff_compare,raised); } || status=1; \
	  exit $$status

# Both revisions of both levels are built first (all).
handoff: all
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-check
