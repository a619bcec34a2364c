# ===========================================================================
# synth.tcl : gatesyn synthesis of one level
# ===========================================================================

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return [string trim $::env($name)]
    }
    if {$default eq ""} { error "synth.tcl: $name is not set" }
    return $default
}

set top     [setting SYNTH_TOP]
set out_dir [setting SYNTH_OUT]
file mkdir $out_dir

set_thread_count [setting SYNTH_THREADS 8]

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# The first library sets the time unit, so the standard cells (ps) come
# ahead of the macros (ns).
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS]
read_lef {*}[setting SYNTH_LEFS]
flow_source [setting SYNTH_RC]

set_tie_cells -per_port -high [setting SYNTH_TIE_HIGH] -low [setting SYNTH_TIE_LOW]

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

set rtl_options [list -top $top -ignore_assertions]
foreach parameter [setting SYNTH_PARAMETERS none] {
    if {$parameter ne "none"} { lappend rtl_options -parameter $parameter }
}
read_rtl {*}$rtl_options {*}[setting SYNTH_FILES]

# ---------------------------------------------------------------------------
# Registers and clock gates
# ---------------------------------------------------------------------------

# Registers keep the names and polarity of the RTL, so that equivalence
# and the RTL comparison of sign-off pair them one to one, and scan
# flops swap in without inverters.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

set_clock_gating -cells [setting SYNTH_CLOCK_GATE]

# Units stay modules across which logic is still optimized, so that cells
# can be counted and timed per unit in the flat netlist.
set_keep_hierarchy -all -across

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------

read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

synthesize -stages $out_dir/stages
write_hints $out_dir/stages

write_netlist -flat -paths $out_dir/netlist.v
write_register_record -flat $out_dir/registers.tsv

report_results                > $out_dir/results.txt
report_cell_usage             > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
