// ============================================================================
// scan_shift_slice_tb.sv : scan shift of the slice netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_slice_tb;

  localparam int  CHAINS      = 12;
  localparam real SHIFT_CYCLE = 10.0;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  always #(SHIFT_CYCLE / 2) clk = ~clk;

  cfe_slice dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .col_valid  (1'b0),
    .col_first  (1'b0),
    .col_data   ('0),
    .col_tag    ('0),
    .col_noise  ('0),
    .col_credit (),
    .fac_ready  (1'b0),
    .fac_valid  (),
    .fac_data   (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_shift_check #(
    .CHAINS (CHAINS)
  ) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
