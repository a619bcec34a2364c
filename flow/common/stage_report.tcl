# ===========================================================================
# stage_report.tcl : slack at the end of a flow step
# ===========================================================================

# Sourced as a step's last hook, while the step's own parasitics are still
# loaded.

puts [format "stage_report setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
report_clock_skew
