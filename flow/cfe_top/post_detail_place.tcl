# ===========================================================================
# post_detail_place.tcl : setup repair, placed DEF and timing
# ===========================================================================

set placed_def $::env(CFE_TOP_PLACED_DEF)
set timing     [file rootname $placed_def]_timing.rpt

# ---------------------------------------------------------------------------
# Setup repair
# ---------------------------------------------------------------------------

# Hold waits for the clock tree. Setup is repaired with the raise's 31 ps in
# hand, because the timing ECO takes that from every path later.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(CFE_TOP_SETUP_MARGIN_PS) -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Placed DEF and timing, ideal clocks
# ---------------------------------------------------------------------------

write_def $placed_def

file delete $timing
report_checks -path_delay max -corner slow -group_path_count 10 -format end >> $timing
report_checks -path_delay min -corner fast -group_path_count 10 -format end >> $timing
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} >> $timing
report_wns -digits 2 >> $timing
report_tns -digits 2 >> $timing
report_worst_slack -min -digits 2 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
puts "post_detail_place: [file tail $placed_def] and [file tail $timing]"
