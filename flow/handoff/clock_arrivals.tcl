# ===========================================================================
# clock_arrivals.tcl : port-budget clock arrivals of a routed block
# ===========================================================================

# One session a corner, with only that corner's libraries read, as sign-off
# times each corner.

foreach lib $::env(ARRIVAL_LIBS) { read_liberty $lib }
read_db $::env(ARRIVAL_DB)
read_spef $::env(ARRIVAL_SPEF)

set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Reference registers
# ---------------------------------------------------------------------------

# The SDC keeps each at_mean_arrival result in a variable of its own, as
# '-clock CLOCK -reference_pin PIN'. The timer takes the late arrival at
# PIN for an input's -max delay and an output's -min delay, and the early
# one for the other two, so both are written. The helper's mean arrival
# over every register goes beside them, for comparison with sign-off's.
set source [open $::env(ARRIVAL_SDC)]
set text [read $source]
close $source

set table [open $::env(ARRIVAL_TABLE) w]
puts $table [join {variable clock corner pin early_ps late_ps mean_ps} \t]

foreach {line variable clock} [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $text] {
    set words [set ::$variable]
    set index [lsearch -exact $words -reference_pin]
    if {$index < 0} { error "clock_arrivals: $variable is '$words', with no reference register" }
    set pin [get_full_name [lindex $words [expr {$index + 1}]]]

    with_output_to_variable report { report_arrival -digits 6 [get_pins $pin] }
    set head "($clock ^) r "
    set at [string first $head $report]
    if {$at < 0 || [scan [string range $report [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "clock_arrivals: no rising arrival of $clock at $pin"
    }
    puts $table [join [list $variable $clock $::env(ARRIVAL_CORNER) $pin \
        [format %.3f $early] [format %.3f $late] [format %.3f [mean_clock_arrival $clock]]] \t]
}
close $table
