# ===========================================================================
# slice_view.tcl : one corner's timing view of the placed slice
# ===========================================================================

foreach library $::env(VIEW_LIBS) { read_liberty $library }
read_db $::env(VIEW_DB)
read_sdc $::env(VIEW_SDC)
source $::env(VIEW_RC)
estimate_parasitics -placement

# The view carries the slice's own clock latency, none of the source's.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name cfe_slice_$::env(VIEW_CORNER) $::env(VIEW_LIB)

if {$::env(VIEW_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
