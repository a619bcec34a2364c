// ============================================================================
// xprop_slice_tb.sv : control outputs of the slice known after reset
// ============================================================================

`timescale 1ps/1fs

module xprop_slice_tb;

  localparam realtime CLK_HALF        = 508.625;
  localparam int      RESET_CYCLES    = 16;
  localparam int      FIRST_CHECKED   = 3;
  localparam int      IDLE_CYCLES     = 400;
  localparam int      REPORTED_ERRORS = 10;

  logic        clk   = 1'b0;
  logic        rst_n = 1'b0;
  logic        col_credit;
  logic        fac_valid;

  int clk_edges = 0;
  int checked   = 0;
  int errors    = 0;
  bit checking  = 1'b0;

  initial begin
    $timeformat(-9, 3, " ns", 12);
    forever begin
      #(CLK_HALF);
      clk_edges++;
      clk = 1'b1;
      #(CLK_HALF);
      clk = 1'b0;
    end
  end

  // Inputs are held at known values with every valid and request low.
  cfe_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .col_valid  (1'b0),
    .col_first  (1'b0),
    .col_data   ('0),
    .col_tag    ('0),
    .col_noise  ('0),
    .col_credit (col_credit),
    .fac_ready  (1'b0),
    .fac_valid  (fac_valid),
    .fac_data   (),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   ()
  );

  // ---------------------------------------------------------------------------
  // Output check
  // ---------------------------------------------------------------------------

  function automatic void check_known(string name, logic value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= REPORTED_ERRORS) begin
        $display("%t clk edge %0d: %s is %b", $realtime, clk_edges, name, value);
      end
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      checked++;
      check_known("col_credit", col_credit);
      check_known("fac_valid", fac_valid);
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // The slice registers its reset once, so its output flops are cleared by
  // the second clk edge of the reset; checks start after the third.
  initial begin
    while (!rst_n) begin
      @(negedge clk);
      if (clk_edges >= FIRST_CHECKED) begin
        checking = 1'b1;
      end
      if (clk_edges >= RESET_CYCLES) begin
        rst_n = 1'b1;
      end
    end

    repeat (IDLE_CYCLES) @(negedge clk);

    if (errors != 0) begin
      $error("XPROP FAIL: %0d unknown control outputs in %0d checked cycles", errors, checked);
    end else begin
      $display("XPROP PASS: control outputs known in %0d cycles after %0d clk edges of the reset",
               checked, FIRST_CHECKED);
    end
    $finish;
  end

  initial begin
    #(2 * CLK_HALF * (RESET_CYCLES + IDLE_CYCLES + 16));
    $fatal(1, "XPROP FAIL: watchdog");
  end

endmodule
