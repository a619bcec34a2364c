# ===========================================================================
# timing_corner.tcl : one corner's slack and clock arrivals
# ===========================================================================

foreach lib $::env(REPORT_LIBS) { read_liberty $lib }
read_db $::env(REPORT_DB)
source $::env(REPORT_RC)

# Parasitics come ahead of the SDC, whose port budgets count from the
# clock arrivals that they give.
set parasitics $::env(REPORT_PARASITICS)
switch -glob -- $parasitics {
    placement { estimate_parasitics -placement }
    *.spef    { read_spef $parasitics }
    default   { error "timing_corner: parasitics $parasitics" }
}

set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

set out_dir $::env(REPORT_DIR)
file mkdir $out_dir

# ---------------------------------------------------------------------------
# Clock arrivals
# ---------------------------------------------------------------------------

# Mean of the early and late rising arrival of CLOCK at PIN, in ps
proc rise_arrival {clock pin} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} { return "" }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return "" }
    return [expr {($early + $late) / 2.0}]
}

proc spread {values} {
    set count [llength $values]
    if {!$count} { return [list 0 0 0 0] }
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    return [list $count $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set register_times {}
foreach pin [all_registers -clock clk -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fake* $master] || $master eq "cfe_slice"} continue
    set time [rise_arrival clk $pin]
    if {$time ne ""} { lappend register_times $time }
}
lassign [spread $register_times] registers mean earliest latest

set sram_times {}
foreach pin [get_pins -quiet {*u_macro/clk *u_macro/rclk *u_macro/wclk}] {
    lappend sram_times [rise_arrival clk $pin]
}
lassign [spread $sram_times] srams sram_mean sram_earliest sram_latest

set handle [open $out_dir/summary.txt w]
puts $handle [format "%-28s %s" setup_wns_ps [format %.1f [worst_slack -max]]]
puts $handle [format "%-28s %s" setup_tns_ps [format %.1f [total_negative_slack -max]]]
puts $handle [format "%-28s %s" hold_wns_ps  [format %.1f [worst_slack -min]]]
puts $handle [format "%-28s %s" hold_tns_ps  [format %.1f [total_negative_slack -min]]]
puts $handle [format "%-28s %d" clk_registers $registers]
puts $handle [format "%-28s %.1f" clk_register_mean_ps $mean]
puts $handle [format "%-28s %.1f %.1f" clk_register_range_ps $earliest $latest]
puts $handle [format "%-28s %d, %.1f to %.1f" clk_sram_pins_ps $srams $sram_earliest $sram_latest]
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    set time [rise_arrival clk [get_pins $slice/clk]]
    if {$time eq ""} { error "timing_corner: no clk arrival at $slice/clk" }
    puts $handle [format "%-28s %.1f" ${slice}_clk_pin_ps $time]
}
close $handle

# ---------------------------------------------------------------------------
# Worst paths
# ---------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -format end > $out_dir/setup_endpoints.txt
report_checks -path_delay min -group_path_count 20 -format end > $out_dir/hold_endpoints.txt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $out_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 > $out_dir/hold_paths.txt

set slices [get_cells {u_slice0 u_slice1 u_slice2 u_slice3}]
set slice_inputs  [get_pins -of_objects $slices -filter "direction == input"]
set slice_outputs [get_pins -of_objects $slices -filter "direction == output"]
foreach check {max min} {
    report_checks -path_delay $check -through $slice_inputs -digits 1 > $out_dir/into_slices_$check.txt
    report_checks -path_delay $check -through $slice_outputs -digits 1 > $out_dir/from_slices_$check.txt
}
report_clock_skew -digits 1 > $out_dir/clock_skew.txt
