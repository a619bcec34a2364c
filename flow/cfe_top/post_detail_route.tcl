# ===========================================================================
# post_detail_route.tcl : timing repair on extracted parasitics
# ===========================================================================

# The routed clock wires differ from the global routes' estimate by a few
# picoseconds at the registers of the west column and the north margin,
# so the last hold repair works on extracted parasitics and routes again.
# It also mends the slew and capacitance limits that routing broke, which
# the step after global routing leaves (post_global_route.tcl).
#
# The functional constraints hold scan_en by case analysis, which hides
# its tree from the repair, while sign-off holds all 5,300 test enables
# to the slew limit in both modes. This session takes scan_en as free.
unset_case_analysis [get_ports scan_en]
repair_routed_timing -setup_margin 0 -hold_margin $::env(CFE_TOP_HOLD_MARGIN_PS) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
