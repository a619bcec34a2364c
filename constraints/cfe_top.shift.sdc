# ===========================================================================
# cfe_top.shift.sdc : top level, scan shift mode
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

set shift_period      10000.0
set setup_uncertainty 30.0
set hold_uncertainty  8.0

# The SoC drives clk and axi_clk through separate pins, so paths between
# the two clocks carry the pin skew that the integration notes allow.
set CLOCK_PIN_SKEW_PS 10.0

create_clock -name clk     -period $shift_period [get_ports clk]
create_clock -name axi_clk -period $shift_period [get_ports axi_clk]

set_clock_uncertainty -setup $setup_uncertainty [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks {clk axi_clk}]

foreach {from to} {clk axi_clk axi_clk clk} {
    set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] \
        -setup [expr {$setup_uncertainty + $CLOCK_PIN_SKEW_PS}]
    set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] \
        -hold  [expr {$hold_uncertainty + $CLOCK_PIN_SKEW_PS}]
}

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views exist at the typical corner only, so their delays get
# twice the ordinary derate.
set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x32}]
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
set axi_arrival [at_mean_arrival axi_clk]
set budget      [expr {0.40 * $shift_period}]

# The last chain holds the axi_clk flops.
set axi_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set axi_scan  [list "scan_in\[$axi_chain\]" "scan_out\[$axi_chain\]"]

set axi_ports {}
foreach port [get_ports [concat s_axi_* axi_rst_n $axi_scan]] {
    lappend axi_ports [get_name $port]
}
set clk_inputs  {}
set clk_outputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ni $axi_ports} { lappend clk_inputs $port }
}
foreach port [all_outputs] {
    if {[get_name $port] ni $axi_ports} { lappend clk_outputs $port }
}
set axi_inputs  [get_ports -filter "direction == input"  [concat s_axi_* axi_rst_n $axi_scan]]
set axi_outputs [get_ports -filter "direction == output" [concat s_axi_* $axi_scan]]

# Core clock ports
set_input_delay  {*}$clk_arrival -max $budget $clk_inputs
set_input_delay  {*}$clk_arrival -min 0.0     $clk_inputs
set_output_delay {*}$clk_arrival -max $budget $clk_outputs
set_output_delay {*}$clk_arrival -min 0.0     $clk_outputs

# AXI4-Lite clock ports
set_input_delay  {*}$axi_arrival -max $budget $axi_inputs
set_input_delay  {*}$axi_arrival -min 0.0     $axi_inputs
set_output_delay {*}$axi_arrival -max $budget $axi_outputs
set_output_delay {*}$axi_arrival -min 0.0     $axi_outputs
