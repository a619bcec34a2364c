# ===========================================================================
# ir.mk : top drop check with the slices spread out
# ===========================================================================

# The sign-off analysis takes each slice's power at the slice's centre.
# This check runs the same solver in OpenROAD, with the kit's resistances
# and the same feed points, and gives each of TOP_IR_PARTS columns of a
# slice's supply straps its share of the slice's power (ir_distributed.tcl).
# It reads the slice's power and own drop from the slice's sign-off report,
# adds that drop to the drop at the slice pins, and judges the sum and the
# top's own cells against TOP_IR_LIMIT_PCT. TOP_IR_PARTS = 1 takes each
# slice whole, as the sign-off analysis does.

TOP_IR_PARTS        ?= 24
TOP_IR_LIMIT_PCT    ?= 1.90
TOP_IR_DEF          ?= $(TOP_BUILD)/final.def
TOP_IR_DEPENDS      ?= $(TOP_BUILD)/final.done
TOP_IR_SLICE_LEF    ?= $(TOP_SLICE_LEF)
TOP_IR_SLICE_REPORT ?= $(BUILD_DIR)/signoff/cfe_slice/report.json
TOP_IR_DIR          ?= $(TOP_BUILD)/ir_distributed_$(TOP_IR_PARTS)

.PHONY: top-ir-distributed top-ir-distributed-raised

top-ir-distributed: PNR_THREADS := $(TOP_THREADS)
top-ir-distributed: $(TOP_IR_DEPENDS)
	rm -rf $(TOP_IR_DIR) && mkdir -p $(TOP_IR_DIR)
	$(PYTHON) flow/cfe_top/ir_parts.py --lef $(TOP_IR_SLICE_LEF) --parts $(TOP_IR_PARTS) \
	  --out $(TOP_IR_DIR)/parts.lef --layout $(TOP_IR_DIR)/parts.tcl
	$(PYTHON) flow/cfe_top/feed_points.py --def $(TOP_IR_DEF) --out $(TOP_IR_DIR)/sources.toml \
	  --vsrc $(TOP_IR_DIR)/feed --supply 0.7
	$(PYTHON) -c "import json, sys; print(json.load(open(sys.argv[1]))['figures']['power_mw'])" \
	  $(TOP_IR_SLICE_REPORT) >$(TOP_IR_DIR)/slice_mw.txt
	IR_LEFS='$(TECH_LEF_FILE) $(STD_LEF_FILES) $(call macro_lefs,$(TOP_SRAMS)) $(TOP_IR_SLICE_LEF) $(TOP_IR_DIR)/parts.lef' \
	  IR_LIBS='$(TOP_IR_LIBS)' IR_DEF=$(TOP_IR_DEF) \
	  IR_SDC=$(TOP_SDC) IR_RC=$(PLATFORM_RC) IR_LAYOUT=$(TOP_IR_DIR)/parts.tcl \
	  IR_SLICE_MW=$$(cat $(TOP_IR_DIR)/slice_mw.txt) IR_SUPPLY=0.7 IR_VSRC=$(TOP_IR_DIR)/feed \
	  IR_OUT=$(TOP_IR_DIR)/drop $(OPENROAD) -no_splash -exit -threads $(PNR_THREADS) flow/cfe_top/ir_distributed.tcl \
	  >$(TOP_IR_DIR)/ir_distributed.log 2>&1 || { tail -n 40 $(TOP_IR_DIR)/ir_distributed.log; exit 1; }
	grep -E "^ir_distributed:|Worstcase IR drop|Percentage drop" $(TOP_IR_DIR)/ir_distributed.log
	$(PYTHON) flow/cfe_top/ir_summary.py --prefix $(TOP_IR_DIR)/drop --supply 0.7 \
	  --slice-report $(TOP_IR_SLICE_REPORT) --limit-pct $(TOP_IR_LIMIT_PCT) --parts $(TOP_IR_PARTS) \
	  >$(TOP_IR_DIR)/summary.txt; status=$$?; cat $(TOP_IR_DIR)/summary.txt; exit $$status

# The raised top at the raised workload's power, on the raised slice's
# views and sign-off report
top-ir-distributed-raised:
	$(MAKE) --no-print-directory top-ir-distributed TOP_IR_DEF=$(ECO_TOP)/final.def \
	  TOP_IR_DEPENDS=$(ECO_TOP)/final.done TOP_IR_SLICE_LEF=$(ECO_TOP_SLICE_VIEWS)/cfe_slice.lef \
	  TOP_IR_SLICE_REPORT=$(BUILD_DIR)/signoff/cfe_slice-eco/report.json \
	  TOP_IR_DIR=$(ECO_TOP)/ir_distributed_$(TOP_IR_PARTS)
