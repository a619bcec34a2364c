# ===========================================================================
# changed_paths.tcl : one corner's slack at the metal change's endpoints
# ===========================================================================

foreach lib $::env(REPORT_LIBS) { read_liberty $lib }
read_db $::env(REPORT_DB)
source $::env(REPORT_RC)
read_spef $::env(REPORT_PARASITICS)

set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# Setup at the slow corner, hold at the fast one
set kind [expr {$::env(REPORT_CORNER) eq "slow" ? "max" : "min"}]

set handle [open $::env(REPORT_OUT) w]
set source [open $::env(REPORT_ENDPOINTS)]
foreach name [split [string trim [read $source]] \n] {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} { error "changed_paths: no single pin $name" }
    set slack [get_property $pin slack_$kind]
    if {![string is double -strict $slack]} { error "changed_paths: no $kind slack at $name" }
    puts $handle [format "%-44s %s %8.1f" $name $kind $slack]
}
close $source
close $handle
