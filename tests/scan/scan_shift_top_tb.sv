// ============================================================================
// scan_shift_top_tb.sv : scan shift of the top netlist with its slices
// ============================================================================

`timescale 1ns/1ps

module scan_shift_top_tb;

  localparam int  CHAINS      = 56;
  localparam real SHIFT_CYCLE = 10.0;

  // Both clock ports run at the shift rate in phase.
  logic              clk     = 1'b0;
  logic              axi_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  always #(SHIFT_CYCLE / 2) {clk, axi_clk} = ~{clk, axi_clk};

  cfe_top dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (1'b1),
    .axi_rst_n     (1'b1),
    .est_valid     (1'b0),
    .est_ready     (),
    .est_data      ('0),
    .est_tag       ('0),
    .det_valid     (),
    .det_ready     (1'b0),
    .det_data      (),
    .s_axi_awaddr  ('0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  ('0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_shift_check #(
    .CHAINS (CHAINS)
  ) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
