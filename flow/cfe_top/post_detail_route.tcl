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
# its tree and the scan inputs' hold from the repair, while sign-off holds
# all 5,300 test enables to the slew limit in both modes and times shift.
# The first session takes scan_en as free, for the limits and hold. Its
# setup slack is that of scan_en's own paths against the functional input
# budget (about -2,100 ps), which does not apply: scan_en is static in the
# functional mode and the shift mode times it against 4,000 ps of its
# 10 ns. The session is therefore told not to chase setup. The hold buffers that it adds can lengthen
# functional paths: the first top layout on the rebuilt slice (record 019)
# missed setup by 17.3 ps on a noise RAM address that way. A second
# session in functional mode therefore repairs setup toward the raised
# period, and hold again.
unset_case_analysis [get_ports scan_en]
repair_routed_timing -setup_margin -10000 -hold_margin $::env(CFE_TOP_HOLD_MARGIN_PS) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]

set_case_analysis 0 [get_ports scan_en]
repair_routed_timing -setup_margin $::env(CFE_TOP_SETUP_MARGIN_PS) \
    -hold_margin $::env(CFE_TOP_HOLD_MARGIN_PS) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
