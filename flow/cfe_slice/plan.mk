# ===========================================================================
# plan.mk : slice floorplan and scan targets
# ===========================================================================

# Outline
SLICE_UTILIZATION  := 53
SLICE_ASPECT       := 1.605
SLICE_CORE_MARGIN  := 1.08

# Macro arrangement, in um
SLICE_SOUTH_STRIP  := 6.48
SLICE_BANK_CHANNEL := 18.36
SLICE_KEEPOUT      := 2.0

# Layers and thresholds
SLICE_TOP_LAYER    := M6
SLICE_SLVT_MAX_PCT := 35

# Scan
SLICE_SCAN_CHAINS    := 12
SLICE_SCAN_CHAIN_MAX := 1000
