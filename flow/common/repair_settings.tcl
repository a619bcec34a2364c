# ===========================================================================
# repair_settings.tcl : cells and thresholds that timing repair may use
# ===========================================================================

# The stock floorplan and post-placement repair steps set no barred cells
# of their own, so each of them sources this first.
set_dont_use $::env(DONT_USE_CELLS)

# Synthesis spends the SLVT share. Sizing keeps each cell's threshold and
# new buffers are never SLVT, so the share can only fall in the layout.
set_opt_config -keep_sizing_vt 1
