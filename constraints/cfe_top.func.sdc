# ===========================================================================
# cfe_top.func.sdc : top level, functional mode
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

set clk_period        [expr {[info exists ::env(CLK_PERIOD_PS)] ? $::env(CLK_PERIOD_PS) : 1017.25}]
set axi_period        [expr {2.0 * $clk_period}]
set setup_uncertainty 30.0
set hold_uncertainty  8.0

# The SoC drives clk and axi_clk through separate pins, so paths between
# the two clocks carry the pin skew that the integration notes allow.
set CLOCK_PIN_SKEW_PS 10.0

create_clock -name clk     -period $clk_period [get_ports clk]
create_clock -name axi_clk -period $axi_period -waveform [list 0.0 $clk_period] [get_ports axi_clk]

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

# scan_en is held low in this mode, so the shift paths and scan_en's own
# are timed in the shift mode only.
set_case_analysis 0 [get_ports scan_en]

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

# Estimator link
set est_inputs [get_ports {est_valid est_data[*] est_tag[*]}]
set_input_delay  {*}$clk_arrival -max [expr {0.40 * $clk_period}] $est_inputs
set_input_delay  {*}$clk_arrival -min 0.0                         $est_inputs
set_output_delay {*}$clk_arrival -max [expr {0.45 * $clk_period}] [get_ports est_ready]
set_output_delay {*}$clk_arrival -min 0.0                         [get_ports est_ready]

# Detector link
set det_outputs [get_ports {det_valid det_data[*]}]
set_output_delay {*}$clk_arrival -max [expr {0.45 * $clk_period}] $det_outputs
set_output_delay {*}$clk_arrival -min 0.0                         $det_outputs
set_input_delay  {*}$clk_arrival -max [expr {0.50 * $clk_period}] [get_ports det_ready]
set_input_delay  {*}$clk_arrival -min 0.0                         [get_ports det_ready]

# AXI4-Lite slave
set axi_inputs [get_ports {
    s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
    s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready
}]
set axi_outputs [get_ports {
    s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
    s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid
}]
set_input_delay  {*}$axi_arrival -max [expr {0.50 * $axi_period}] $axi_inputs
set_input_delay  {*}$axi_arrival -min 0.0                         $axi_inputs
set_output_delay {*}$axi_arrival -max [expr {0.50 * $axi_period}] $axi_outputs
set_output_delay {*}$axi_arrival -min 0.0                         $axi_outputs

# Resets
set_input_delay  {*}$clk_arrival -max [expr {0.50 * $clk_period}] [get_ports rst_n]
set_input_delay  {*}$clk_arrival -min 0.0                         [get_ports rst_n]
set_input_delay  {*}$axi_arrival -max [expr {0.50 * $axi_period}] [get_ports axi_rst_n]
set_input_delay  {*}$axi_arrival -min 0.0                         [get_ports axi_rst_n]

# Scan chains, the last on axi_clk
set axi_chain    [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set clk_scan_in  {}
set clk_scan_out {}
for {set chain 0} {$chain < $axi_chain} {incr chain} {
    lappend clk_scan_in  "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}
set clk_scan_in  [get_ports [concat scan_en $clk_scan_in]]
set clk_scan_out [get_ports $clk_scan_out]
set axi_scan_in  [get_ports "scan_in\[$axi_chain\]"]
set axi_scan_out [get_ports "scan_out\[$axi_chain\]"]
set_input_delay  {*}$clk_arrival -max [expr {0.50 * $clk_period}] $clk_scan_in
set_input_delay  {*}$clk_arrival -min 0.0                         $clk_scan_in
set_output_delay {*}$clk_arrival -max [expr {0.50 * $clk_period}] $clk_scan_out
set_output_delay {*}$clk_arrival -min 0.0                         $clk_scan_out
set_input_delay  {*}$axi_arrival -max [expr {0.50 * $axi_period}] $axi_scan_in
set_input_delay  {*}$axi_arrival -min 0.0                         $axi_scan_in
set_output_delay {*}$axi_arrival -max [expr {0.50 * $axi_period}] $axi_scan_out
set_output_delay {*}$axi_arrival -min 0.0                         $axi_scan_out
