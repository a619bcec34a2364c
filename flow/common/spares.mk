# ===========================================================================
# spares.mk : spare group checks of both levels
# ===========================================================================

SPARE_CHECK   := flow/common/spare_check.py
BREAK_SPARES  := $(PYTHON) tests/spares/break_spares.py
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

.PHONY: spare-check spare-check-bad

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

# ---------------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------------

# Broken copies of the routed slice, each of which must fail on its own
# item. It reads the routed layout, so continuous integration, which stops
# after global placement, does not run it.
SPARE_BAD        := $(SPARE_REPORTS)/bad
SPARE_BAD_SOURCE := $(SPARE_SLICE_BASE)
SPARE_SITE_DBU   := 54

# $(call spare_bad,NAME,BREAK_OPTIONS,CHECK_OPTIONS,ITEM)
spare_bad = $(BREAK_SPARES) --def $(SPARE_BAD_SOURCE) --out $(SPARE_BAD)/$(1).def $(2) >$(SPARE_BAD)/$(1).change \
  || { echo "spare-check-bad: $(1) could not be made"; exit 1; }; \
  if $(call spare_check_quiet,$(1),$(3)); then \
    echo "spare-check-bad: $(1) ($$(cat $(SPARE_BAD)/$(1).change)) passes"; status=1; \
  elif ! grep -q '^FAIL  $(4) ' $(SPARE_BAD)/$(1).txt; then \
    echo "spare-check-bad: $(1) ($$(cat $(SPARE_BAD)/$(1).change)) fails, but not on $(4)"; status=1; \
  else \
    echo "$(1): $$(cat $(SPARE_BAD)/$(1).change), fails on $(4)"; \
  fi

# $(call spare_check_quiet,NAME,OPTIONS) checks NAME.def into NAME.txt
spare_check_quiet = $(OPENROAD) -python -exit $(SPARE_CHECK) --level $(1) --lef $(SLICE_LEFS) \
  --def $(SPARE_BAD)/$(1).def --groups $(SPARE_SLICE_GROUPS) $(2) >$(SPARE_BAD)/$(1).txt 2>&1

# The last copy is the one with an output on a net, whose cell is named as
# used, and must pass.
spare-check-bad:
	rm -rf $(SPARE_BAD) && mkdir -p $(SPARE_BAD)
	@status=0; \
	  $(call spare_bad,removed,--cell spare_0_0_xor2_0 --remove,,group contents); \
	  $(call spare_bad,input_moved,--cell spare_0_0_and2_0 --move-pin A,,tie nets); \
	  $(call spare_bad,output_used,--cell spare_0_0_inv_0 --add-pin Y,,open outputs); \
	  $(call spare_bad,moved,--cell spare_0_0_buf_0 --shift $(SPARE_SITE_DBU),--base $(SPARE_BAD_SOURCE),base); \
	  $(call spare_bad,resized,--cell spare_0_0_and2_1 --master AND2x4_ASAP7_75t_R,,group contents); \
	  $(call spare_bad,flop_on_scan,--cell spare_0_0_dff_0 --move-pin D --net 'scan_in[0]',,scan); \
	  ln -s output_used.def $(SPARE_BAD)/output_used_named.def; \
	  if $(call spare_check_quiet,output_used_named,--used spare_0_0_inv_0); then \
	    echo "output_used_named: the same copy passes with spare_0_0_inv_0 named as used"; \
	  else \
	    echo "spare-check-bad: output_used_named fails with spare_0_0_inv_0 named as used"; status=1; \
	  fi; \
	  exit $$status

# ---------------------------------------------------------------------------
# Release 1.3: the spares that the metal change used
# ---------------------------------------------------------------------------

# Each revision is held to its release 1.2 database. The spares that the
# metal change names in its record are exempt from the tie and open-output
# rules and must keep their places; every other spare stays as it was.
spare_used = $$(awk '$$2 ~ /^spare_/ {print $$2}' $(1) | sort -u)

.PHONY: spare-check-r13
spare-check-r13:
	mkdir -p $(SPARE_REPORTS)
	@status=0; \
	  echo "spares of release 1.3's top against release 1.2's"; \
	  $(call spare_check,cfe_top_r13,$(TOP_LEFS),$(R13_TOP)/final.def,$(SPARE_TOP_GROUPS), \
	    --base $(SPARE_TOP_BASE) --used $(call spare_used,$(R13_TOP)/metal.txt)) || status=1; \
	  echo "spares of release 1.3's raised top against release 1.2's"; \
	  $(call spare_check,cfe_top_r13_eco,$(SPARE_TOP_RAISED_LEFS),$(R13_TOP_ECO)/final.def,$(SPARE_TOP_GROUPS), \
	    --base $(SPARE_TOP_RAISED) --used $(call spare_used,$(R13_TOP_ECO)/metal.txt)) || status=1; \
	  exit $$status
