# ===========================================================================
# drc.mk : the flow's DRC deck on every window of a level
# ===========================================================================

# A sign-off run draws 38 of the slice's 187 windows and 207 of the top's
# 1,034. This check runs the same deck on all of them, on the slice's base
# and on each of the top's three layouts, and fails on a marker of any
# rule that no passing sign-off run of the level showed, since sign-off
# counts no marker of a rule that stock blocks break. The
# lists of those rules were written from the sign-off runs of release
# 1.2's bases (make drc-stock-rules), and the rules of the sign-off run
# that judged the layout are added at each check.

DRC_FULL      := flow/common/drc_full.py
DRC_DECK      := $(ASAP7_DIR)/drc/asap7.lydrc
DRC_FULL_OUT  := $(BUILD_DIR)/drc_full
DRC_FULL_JOBS := 8

# Release 1.2's base slice, and release 1.3's raised top, the last layout
# of the project, with the sign-off runs that judged them
DRC_SLICE_GDS     := $(SLICE_WORK)/base/final.gds
DRC_SLICE_SIGNOFF := $(BUILD_DIR)/signoff/cfe_slice
DRC_TOP_GDS       := $(BUILD_DIR)/r13/cfe_top_eco/final.gds
DRC_TOP_SIGNOFF   := $(BUILD_DIR)/signoff/cfe_top-r13-eco

# The top's other layouts: release 1.2's (its raise changed nothing) and
# release 1.3's base
DRC_TOP_R12_GDS          := $(TOP_WORK)/base/final.gds
DRC_TOP_R12_SIGNOFF      := $(BUILD_DIR)/signoff/cfe_top
DRC_TOP_R13_BASE_GDS     := $(BUILD_DIR)/r13/cfe_top/final.gds
DRC_TOP_R13_BASE_SIGNOFF := $(BUILD_DIR)/signoff/cfe_top-r13

# Window 0,5 lies over a landing bank, where no sign-off seed has drawn.
DRC_BAD_WINDOW := 0,5

.PHONY: drc-full-slice drc-full-top drc-full-top-r12 drc-full-top-r13-base drc-full-tops drc-raised-same \
        drc-raised-same-bad drc-full-slice-bad drc-stock-rules

# $(call drc_full,LEVEL,GDS,SIGNOFF RUN[,NAME])
drc_full = mkdir -p $(DRC_FULL_OUT) && \
  $(PYTHON) $(DRC_FULL) --gds $(2) --deck $(DRC_DECK) --stock flow/common/drc_stock_$(1).txt \
    --signoff-run $(3) --out $(DRC_FULL_OUT)/$(or $(4),$(1)) --jobs $(DRC_FULL_JOBS) \
    | tee $(DRC_FULL_OUT)/$(or $(4),$(1)).txt

drc-full-slice:
	$(call drc_full,cfe_slice,$(DRC_SLICE_GDS),$(DRC_SLICE_SIGNOFF))

drc-full-top:
	$(call drc_full,cfe_top,$(DRC_TOP_GDS),$(DRC_TOP_SIGNOFF))

drc-full-top-r12:
	$(call drc_full,cfe_top,$(DRC_TOP_R12_GDS),$(DRC_TOP_R12_SIGNOFF),cfe_top-r12)

drc-full-top-r13-base:
	$(call drc_full,cfe_top,$(DRC_TOP_R13_BASE_GDS),$(DRC_TOP_R13_BASE_SIGNOFF),cfe_top-r13-base)

# The three layouts of the top side by side, each on a third of
# DRC_TOPS_JOBS windows at a time (some 0.45 GB each); each prints into
# its own file under $(DRC_FULL_OUT).
DRC_TOPS_JOBS := 15

drc-full-tops:
	mkdir -p $(DRC_FULL_OUT); status=0; pids=""; \
	for target in drc-full-top drc-full-top-r12 drc-full-top-r13-base; do \
	  $(MAKE) --no-print-directory $$target DRC_FULL_JOBS=$$(( $(DRC_TOPS_JOBS) / 3 )) \
	    >$(DRC_FULL_OUT)/$$target.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for target in drc-full-top drc-full-top-r12 drc-full-top-r13-base; do \
	  echo "== $$target"; tail -n 4 $(DRC_FULL_OUT)/$$target.log; done; \
	exit $$status

# The check must fail on a copy with an M3 bar of 10 nm, on M3.W.1.
drc-full-slice-bad:
	mkdir -p $(DRC_FULL_OUT)/bad
	$(PYTHON) tests/drc/break_gds.py --gds $(DRC_SLICE_GDS) --out $(DRC_FULL_OUT)/bad/cfe_slice.gds \
	  --window $(DRC_BAD_WINDOW)
	@if $(PYTHON) $(DRC_FULL) --gds $(DRC_FULL_OUT)/bad/cfe_slice.gds --deck $(DRC_DECK) \
	  --stock flow/common/drc_stock_cfe_slice.txt --out $(DRC_FULL_OUT)/bad/run --window $(DRC_BAD_WINDOW) \
	  >$(DRC_FULL_OUT)/bad/cfe_slice.txt 2>&1; then \
	  echo "drc-full-slice-bad: the copy with a narrow M3 bar passes"; exit 1; \
	elif ! grep -q '^FAIL .*M3.W.1' $(DRC_FULL_OUT)/bad/cfe_slice.txt; then \
	  echo "drc-full-slice-bad: the copy fails, but not on M3.W.1"; cat $(DRC_FULL_OUT)/bad/cfe_slice.txt; exit 1; \
	else \
	  grep '^FAIL' $(DRC_FULL_OUT)/bad/cfe_slice.txt; echo "drc-full-slice-bad: fails on M3.W.1 as it must"; \
	fi

# Release 1.2's raise changed nothing, and its GDS files differ from the
# bases' only in their bytes. The check below shows that they hold the same
# layout, so that the bases' full-die runs cover them; it must fail on the
# copy with the narrow M3 bar.
SAME_LAYOUT := tests/drc/same_layout.py

drc-raised-same:
	$(PYTHON) $(SAME_LAYOUT) $(ECO_SLICE)/final.gds $(DRC_SLICE_GDS)
	$(PYTHON) $(SAME_LAYOUT) $(ECO_TOP)/final.gds $(DRC_TOP_R12_GDS)

drc-raised-same-bad:
	mkdir -p $(DRC_FULL_OUT)/bad
	$(PYTHON) tests/drc/break_gds.py --gds $(DRC_SLICE_GDS) --out $(DRC_FULL_OUT)/bad/same_layout.gds \
	  --window $(DRC_BAD_WINDOW)
	@if $(PYTHON) $(SAME_LAYOUT) $(DRC_FULL_OUT)/bad/same_layout.gds $(DRC_SLICE_GDS); then \
	  echo "drc-raised-same-bad: the copy with a narrow M3 bar passes"; exit 1; \
	else \
	  rm $(DRC_FULL_OUT)/bad/same_layout.gds; echo "drc-raised-same-bad: the copy fails as it must"; \
	fi

# Each list is written from the sign-off run of the level's base in the
# build and the folders of runs with other seeds of the same layout, given
# as DRC_SEED_RUNS, for example
#   make drc-stock-rules DRC_LEVEL=cfe_slice DRC_SEED_RUNS="/path/cfe_slice_s4 /path/cfe_slice_s5"
DRC_LEVEL     ?= cfe_slice
DRC_SEED_RUNS ?=

drc-stock-rules:
	$(PYTHON) $(DRC_FULL) --write-stock flow/common/drc_stock_$(DRC_LEVEL).txt \
	  --signoff-run $(BUILD_DIR)/signoff/$(DRC_LEVEL) $(DRC_SEED_RUNS)
