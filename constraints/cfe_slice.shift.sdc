# ===========================================================================
# cfe_slice.shift.sdc : slice, scan shift mode
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

set shift_period      10000.0
set setup_uncertainty 30.0
set hold_uncertainty  8.0

create_clock -name clk -period $shift_period [get_ports clk]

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

# scan_en is left free, with the input budget below, so that its change
# before a capture edge and its hold after it are timed at every test
# enable. Both inputs of every scan mux are then timed in this mode.

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set outside     [expr {0.40 * $shift_period}]

set slice_inputs  [all_inputs -no_clocks]
set slice_outputs [all_outputs]

set_input_delay  {*}$clk_arrival -max $outside $slice_inputs
set_input_delay  {*}$clk_arrival -min 0.0      $slice_inputs
set_output_delay {*}$clk_arrival -max $outside $slice_outputs
set_output_delay {*}$clk_arrival -min 0.0      $slice_outputs
