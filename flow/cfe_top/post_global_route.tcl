# ===========================================================================
# post_global_route.tcl : timing repair on global routes, reports
# ===========================================================================

# Sourced last in the step, on its own global routes. The step's own
# repair (SKIP_INCREMENTAL_REPAIR) is left out: its slew repair gave about
# 6,400 buffers to nets in the south strip that break no limit, and
# overflowed the strip by over 1,200 tracks. Only timing is repaired here,
# hold above all, since the routed clock wires of the west column are
# slower than the tree's estimate.
set report_dir $::env(REPORTS_DIR)

estimate_parasitics -global_routing
repair_timing_helper
detailed_placement

# The repaired design is routed again whole, since incremental routing
# resolves congestion only near the nets that changed, in a few passes.
global_route -congestion_iterations 100 -critical_nets_percentage 0 -congestion_report_file $report_dir/congestion_final.rpt -verbose

# ---------------------------------------------------------------------------
# Slack and skew
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
puts [format "stage_report setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
report_clock_skew
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/grt_setup_endpoints.rpt
report_checks -path_delay min -group_path_count 50 -format end > $report_dir/grt_hold_endpoints.rpt
report_checks -path_delay min -group_path_count 2 -digits 1 > $report_dir/grt_hold_paths.rpt
