# ===========================================================================
# post_global_place.tcl : slice scan chains, then spare groups
# ===========================================================================

source $::env(COMMON_FLOW_DIR)/scan_stitch.tcl

# Spares follow the stitch, so that no chain takes a spare flop.
set ::spare_pitch   $::env(SPARE_PITCH_UM)
set ::spare_exclude {}
source $::env(COMMON_FLOW_DIR)/spare_cells.tcl
