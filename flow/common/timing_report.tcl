# ===========================================================================
# timing_report.tcl : slack summary and worst paths per unit
# ===========================================================================

foreach lib $::env(REPORT_LIBS) { read_liberty $lib }
read_db $::env(REPORT_DB)
source $::env(REPORT_RC)

# Placement estimates until the design is routed, then the extracted
# SPEF. Both come ahead of the SDC, whose port budgets count from the
# clock arrivals that they give.
set parasitics [expr {[info exists ::env(REPORT_PARASITICS)] ? $::env(REPORT_PARASITICS) : "placement"}]
switch -glob -- $parasitics {
    placement { estimate_parasitics -placement }
    *.spef    { read_spef $parasitics }
    default   { error "timing_report: parasitics $parasitics" }
}

# Behind the tree the clocks are propagated, and the project's SDC is read
# as sign-off reads it.
if {[info exists ::env(REPORT_CLOCKS)] && $::env(REPORT_CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
}
read_sdc $::env(REPORT_SDC)
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}

set out_dir $::env(REPORT_DIR)
file mkdir $out_dir

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

set handle [open $out_dir/summary.txt w]
puts $handle [format "%-22s %s" setup_wns_ps [format %.1f [worst_slack -max]]]
puts $handle [format "%-22s %s" setup_tns_ps [format %.1f [total_negative_slack -max]]]
puts $handle [format "%-22s %s" hold_wns_ps  [format %.1f [worst_slack -min]]]
puts $handle [format "%-22s %s" hold_tns_ps  [format %.1f [total_negative_slack -min]]]
close $handle

report_checks -path_delay max -group_path_count 20 -format end > $out_dir/setup_endpoints.txt
report_checks -path_delay min -group_path_count 20 -format end > $out_dir/hold_endpoints.txt

# ---------------------------------------------------------------------------
# Worst path into each unit
# ---------------------------------------------------------------------------

# A unit is the first level of the instance names, which the flat netlist
# keeps from the RTL hierarchy.

set endpoints [dict create]
foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(top)"}]
    dict lappend endpoints $unit $pin
}
foreach inst [get_cells -quiet *] {
    if {![get_property $inst is_macro]} continue
    set name [get_full_name $inst]
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(top)"}]
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
        dict lappend endpoints $unit $pin
    }
}

# scan_en is timed as a functional input, and its paths into the test
# enables are reported apart from the logic's own.
set starts [all_registers -clock_pins]
foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ne "scan_en"} { lappend starts $port }
}

set handle [open $out_dir/units.txt w]
dict for {unit pins} $endpoints {
    with_output_to_variable text {
        report_checks -path_delay max -from $starts -to $pins -format full -fields {fanout cap slew} -digits 1
    }
    puts $handle "=== $unit"
    puts $handle $text
}
close $handle

report_checks -path_delay max -from [get_ports scan_en] -format full -digits 1 > $out_dir/scan_enable.txt
