# ===========================================================================
# spares.mk : spare group checks of both levels
# ===========================================================================

SPARE_CHECK   := flow/common/spare_check.py
SPARE_REPORTS := $(BUILD_DIR)/checks/spares

# Groups that the 15 um grid gives in the slice and the 20 um grid over the
# top's strip, west column and north margin
SPARE_SLICE_GROUPS := 71
SPARE_TOP_GROUPS   := 77

SPARE_SLICE_BASE   := $(SLICE_WORK)/base/final.def
SPARE_SLICE_RAISED := $(ECO_SLICE)/final.def
SPARE_TOP_BASE     := $(TOP_BUILD)/final.def
SPARE_TOP_RAISED   := $(ECO_TOP)/final.def

SPARE_TOP_RAISED_LEFS := $(TECH_LEF_FILE) $(STD_LEF_FILES) $(call macro_lefs,$(TOP_SRAMS)) \
  $(ECO_TOP_SLICE_VIEWS)/cfe_slice.lef

.PHONY: spare-check

# ---------------------------------------------------------------------------
# Both revisions of both levels
# ---------------------------------------------------------------------------

# $(call spare_check,NAME,LEFS,DEF,GROUPS,OPTIONS) writes NAME.txt. The
# layouts are read, never rebuilt, so a missing one fails the check.
spare_check = $(OPENROAD) -python -exit $(SPARE_CHECK) --level $(1) --lef $(2) --def $(3) \
  --groups $(4) $(5) 2>&1 | sed '/^\[INFO ODB-/d' | tee $(SPARE_REPORTS)/$(1).txt

# The raised revisions are held to their base: the timing ECO may take no
# spare cell and move none.
spare-check:
	mkdir -p $(SPARE_REPORTS)
	@status=0; \
	  echo "spares of the slice"; \
	  $(call spare_check,cfe_slice,$(SLICE_LEFS),$(SPARE_SLICE_BASE),$(SPARE_SLICE_GROUPS)) || status=1; \
	  echo "spares of the raised slice against its base"; \
	  $(call spare_check,cfe_slice_eco,$(SLICE_LEFS),$(SPARE_SLICE_RAISED),$(SPARE_SLICE_GROUPS),--base $(SPARE_SLICE_BASE)) \
	    || status=1; \
	  echo "spares of the top"; \
	  $(call spare_check,cfe_top,$(TOP_LEFS),$(SPARE_TOP_BASE),$(SPARE_TOP_GROUPS)) || status=1; \
	  echo "spares of the raised top against its base"; \
	  $(call spare_check,cfe_top_eco,$(SPARE_TOP_RAISED_LEFS),$(SPARE_TOP_RAISED),$(SPARE_TOP_GROUPS),--base $(SPARE_TOP_BASE)) \
	    || status=1; \
	  exit $$status
