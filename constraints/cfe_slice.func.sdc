# ===========================================================================
# cfe_slice.func.sdc : slice, functional mode
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

set clk_period        [expr {[info exists ::env(CLK_PERIOD_PS)] ? $::env(CLK_PERIOD_PS) : 1017.25}]
set setup_uncertainty 30.0
set hold_uncertainty  8.0

create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks clk]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views exist at the typical corner only, so their delays get
# twice the ordinary derate.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ---------------------------------------------------------------------------
# Test mode
# ---------------------------------------------------------------------------

# scan_en is held low in this mode, so the shift paths and scan_en's own
# are timed in the shift mode only. The flow sets SCAN_EN_FREE to leave
# scan_en free instead, so that its repairs mend hold on the shift paths
# as well. scan_en then gets ten cycles for setup and its hold check on
# the launching edge, and the shift mode judges it against its budget.
if {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)} {
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    set_multicycle_path -hold  9  -from [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports scan_en]
}

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Every slice port runs flop to flop across the boundary, with 60% of the
# period outside the slice.

source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set outside     [expr {0.60 * $clk_period}]

set slice_inputs  [all_inputs -no_clocks]
set slice_outputs [all_outputs]

set_input_delay  {*}$clk_arrival -max $outside $slice_inputs
set_input_delay  {*}$clk_arrival -min 0.0      $slice_inputs
set_output_delay {*}$clk_arrival -max $outside $slice_outputs
set_output_delay {*}$clk_arrival -min 0.0      $slice_outputs
