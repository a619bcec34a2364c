# ===========================================================================
# config.mk : flow settings of the slice
# ===========================================================================

SLICE_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
COMMON_FLOW_DIR := $(abspath $(SLICE_FLOW_DIR)/../common)
PROJECT_DIR := $(abspath $(SLICE_FLOW_DIR)/../..)

include $(SLICE_FLOW_DIR)/plan.mk

export PLATFORM        = asap7
export DESIGN_NAME     = cfe_slice
export DESIGN_NICKNAME = cfe_slice

# ---------------------------------------------------------------------------
# Netlist, constraints and corners
# ---------------------------------------------------------------------------

# Synthesis runs ahead of the flow, which takes its netlist as it stands.
export SYNTH_NETLIST_FILES = $(SLICE_NETLIST)
export SDC_FILE            = $(PROJECT_DIR)/constraints/cfe_slice.func.sdc
export CLK_PERIOD_PS      ?= 1017.25
export SCAN_EN_FREE        = 1

export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

SLICE_MACROS = fakeregfile_128x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach name,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SLICE_MACROS),$(LIB_DIR)/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*

# The macros have a typical view only, which serves both corners.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

include $(SLICE_FLOORPLAN_MK)

export SLICE_SOUTH_STRIP SLICE_BANK_CHANNEL
export SCAN_CHAIN_MAX = $(SLICE_SCAN_CHAIN_MAX)

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = $(SLICE_TOP_LAYER)
export MIN_CLK_ROUTING_LAYER = M4

export FOOTPRINT_TCL       = $(SLICE_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO    = $(SLICE_KEEPOUT) $(SLICE_KEEPOUT)
export MACRO_ROWS_HALO_X   = $(SLICE_KEEPOUT)
export MACRO_ROWS_HALO_Y   = $(SLICE_KEEPOUT)
export PDN_TCL             = $(SLICE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(SLICE_FLOW_DIR)/pdn_vias.tcl

export PRE_FLOORPLAN_TCL  = $(COMMON_FLOW_DIR)/repair_settings.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW_DIR)/scan_swap.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export PLACE_DENSITY         = 0.60
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Chains are stitched by location once the first global placement has
# put every flop in its region, and the spare groups follow on their grid.
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW_DIR)/post_global_place.tcl
export SPARE_PITCH_UM        = 15
export SCAN_PORT_BUFFER      = BUFx2_ASAP7_75t_L

export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(COMMON_FLOW_DIR)/repair_settings.tcl
export SKIP_VT_SWAP      = 1
export TNS_END_PERCENT   = 100
export SKIP_REPORT_METRICS = 1

# The base is repaired toward the raised period, 1,017.25 - 986.43 =
# 30.82 ps, so that the raise needs as few ECO cells as possible.
ifeq ($(FLOW_VARIANT),base)
export SETUP_SLACK_MARGIN = 31
else
export SETUP_SLACK_MARGIN = 0
endif

# Hold at the fast corner is judged one level up with the slice's views,
# where flat timing reads a few picoseconds worse than the block alone.
export HOLD_SLACK_MARGIN = 10

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# Repair runs after the SDC is read again behind the tree, so that the
# port budgets count from the registers' mean clock arrival.
export COMMON_FLOW_DIR
export FLOW_SDC_FILE          = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(COMMON_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(COMMON_FLOW_DIR)/post_cts.tcl

# Sign-off holds the port registers near the mean clock arrival, so the
# tree's skew is bounded rather than spent on timing.
export CTS_ARGS = -repair_clock_nets -max_skew 25

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(COMMON_FLOW_DIR)/repair_settings.tcl
export POST_GLOBAL_ROUTE_TCL = $(COMMON_FLOW_DIR)/stage_report.tcl
