# ===========================================================================
# integration_check.tcl : port slack of a block from its hand-off views
# ===========================================================================

# The block is read as chip integration reads it, from its abstract and
# one corner's timing view, under a wrapper that instantiates it. The
# hand-off SDC names the wrapper's ports, which carry the block's names.

foreach lef $::env(CHECK_LEFS) { read_lef $lef }
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_WRAPPER)

set ::env(CFE_CORNER) $::env(CHECK_CORNER)
read_sdc $::env(CHECK_SDC)

# The block's timing view holds its clock tree, which the timer takes off
# again for an ideal clock, so the clocks are propagated as at sign-off.
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Slack at each pin of the block
# ---------------------------------------------------------------------------

# Clock pins carry no data and are left out.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

set table [open $::env(CHECK_TABLE) w]
puts $table [join {pin direction setup_ps hold_ps} \t]
foreach pin [get_pins -of_objects [get_cells u_block]] {
    set name [get_property $pin lib_pin_name]
    if {$name in $clock_ports} continue
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    puts $table [join [list $name [get_property $pin direction] $setup $hold] \t]
}
close $table

report_checks -path_delay max -group_path_count 3 -digits 2 > $::env(CHECK_TABLE).setup.txt
report_checks -path_delay min -group_path_count 3 -digits 2 > $::env(CHECK_TABLE).hold.txt
