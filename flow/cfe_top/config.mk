# ===========================================================================
# config.mk : stock-flow settings of the top level
# ===========================================================================

export CFE_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
CFE_TOP_BUILD   ?= $(CFE_ROOT)/build/cfe_top

include $(CFE_ROOT)/flow/common/asap7.mk
include $(CFE_TOP_BUILD)/floorplan.mk

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

export DESIGN_NAME         = cfe_top
export DESIGN_NICKNAME     = cfe_top
export PLATFORM            = asap7
export SYNTH_NETLIST_FILES = $(CFE_TOP_NETLIST)
export SDC_FILE            = $(CFE_ROOT)/constraints/cfe_top.func.sdc
export CLK_PERIOD_PS      ?= 1017.25
export SKIP_REPORT_METRICS = 1

# ---------------------------------------------------------------------------
# Libraries and views
# ---------------------------------------------------------------------------

CFE_TOP_SRAMS := fakeregfile_64x64 fakeram7_256x32

export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(SLOW_STD_LIBS) $(call macro_libs,$(CFE_TOP_SRAMS)) $(CFE_SLICE_SLOW_LIB)
export FAST_LIB_FILES  = $(FAST_STD_LIBS) $(call macro_libs,$(CFE_TOP_SRAMS)) $(CFE_SLICE_FAST_LIB)
export ADDITIONAL_LIBS = $(call macro_libs,$(CFE_TOP_SRAMS)) $(CFE_SLICE_SLOW_LIB)
export ADDITIONAL_LEFS = $(call macro_lefs,$(CFE_TOP_SRAMS)) $(CFE_SLICE_LEF)

# The kit's SRAMs have no layout of their own.
export GDS_ALLOW_EMPTY = fake.*

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

export CFE_TOP_SLOTS       = $(CFE_TOP_BUILD)/floorplan_slots.tcl
export FOOTPRINT_TCL       = $(CFE_ROOT)/flow/cfe_top/place_pins.tcl
export MACRO_PLACEMENT_TCL = $(CFE_ROOT)/flow/cfe_top/place_macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(CFE_ROOT)/flow/cfe_top/pdn.tcl

# Flops become scan flops once the floorplan stands, and the slices'
# clock pins take their insertion delay off for placement.
export POST_FLOORPLAN_TCL  = $(CFE_ROOT)/flow/cfe_top/post_floorplan.tcl
export CFE_SLICE_SLOW_LIB

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# The top's own chains are stitched by location after global placement,
# and the spare groups follow on their grid.
export POST_GLOBAL_PLACE_TCL  = $(CFE_ROOT)/flow/cfe_top/post_global_place.tcl
export SPARE_PITCH_UM         = 20
export SPARE_KEEPOUT_UM       = 2
export SCAN_CHAIN_MAX         = 1000

# Setup repair once the cells are legal, before the tree
export TNS_END_PERCENT          = 100
export CFE_TOP_SETUP_MARGIN_PS  = 31
export POST_DETAIL_PLACE_TCL    = $(CFE_ROOT)/flow/cfe_top/post_detail_place.tcl
export CFE_TOP_PLACED_DEF      ?= $(CFE_TOP_BUILD)/place.def

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The SRAMs leave the clock net before the tree is built and join the
# register tree after it (pre_cts.tcl, post_cts.tcl). The slices stay on
# it, and the tree builder balances them by the insertion delay that
# their timing views state.
export PRE_CTS_TCL  = $(CFE_ROOT)/flow/cfe_top/pre_cts.tcl
export POST_CTS_TCL = $(CFE_ROOT)/flow/cfe_top/post_cts.tcl
export CFE_TOP_SDC  = $(CFE_ROOT)/constraints/cfe_top.func.sdc

# The SRAMs' clock leads the registers' mean arrival at the slow corner
# by this much (about 45 ps at the fast corner), because their inputs
# need 50 ps of hold at every corner.
export CFE_TOP_SRAM_LEAD_PS = 80

# Repair runs in POST_CTS_TCL, after the SDC is read again behind the
# tree, so that the port budgets count from the registers' mean arrival.
export SKIP_CTS_REPAIR_TIMING = 1

# Sign-off holds the port registers within 30 ps of their mean arrival,
# so the tree's skew is bounded rather than spent on timing.
export CTS_ARGS = -repair_clock_nets -max_skew 25

# Setup keeps the raise's 31 ps in hand. Hold keeps 10 ps, because the
# slices' fast views read a few picoseconds better than flat timing.
export SETUP_SLACK_MARGIN = 31
export HOLD_SLACK_MARGIN  = 10

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(CFE_ROOT)/flow/cfe_top/pre_global_route.tcl

# Timing is repaired on the global routes by the hook, without the
# step's own slew repair (post_global_route.tcl).
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(CFE_ROOT)/flow/cfe_top/post_global_route.tcl
export POST_DETAIL_ROUTE_TCL   = $(CFE_ROOT)/flow/cfe_top/post_detail_route.tcl
export CFE_TOP_HOLD_MARGIN_PS  = $(HOLD_SLACK_MARGIN)

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

export ADDITIONAL_GDS = $(CFE_SLICE_GDS)
