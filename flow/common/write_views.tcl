# ===========================================================================
# write_views.tcl : abstract and timing view of a block
# ===========================================================================

# One session writes one corner's Liberty, with only that corner's
# libraries read. With several corners loaded, every view took the slow
# corner's clock-to-output and hid hold misses one level up.

foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# ---------------------------------------------------------------------------
# Constraints without the input drivers
# ---------------------------------------------------------------------------

# The timing model would count the SDC's driving cell into every arc from
# an input, and the level above drives the pins with cells of its own.
set view_sdc [file join $::env(VIEW_DIR) [file rootname [file tail $::env(VIEW_SDC)]].views.sdc]
set source [open $::env(VIEW_SDC)]
set target [open $view_sdc w]
foreach line [split [read $source] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} { puts $target $line }
}
close $source
close $target

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# The model carries the tree's own latency; a source latency would be
# counted twice.
set_clock_latency -source 0 [all_clocks]

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) -cell_name $design \
    [file join $::env(VIEW_DIR) ${design}_$::env(VIEW_CORNER).lib]

if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF)} {
    write_abstract_lef -bloat_occupied_layers [file join $::env(VIEW_DIR) $design.lef]
}
