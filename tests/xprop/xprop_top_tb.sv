// ============================================================================
// xprop_top_tb.sv : control outputs of the top known after reset
// ============================================================================

`timescale 1ps/1fs

module xprop_top_tb;

  localparam realtime CLK_HALF         = 508.625;
  localparam int      RESET_CYCLES     = 16;
  localparam int      AXI_RESET_CYCLES = 2;
  localparam int      FIRST_CHECKED    = 3;
  localparam int      IDLE_CYCLES      = 400;
  localparam int      TAIL_CYCLES      = 20;
  localparam int      AXI_TIMEOUT      = 64;
  localparam int      REPORTED_ERRORS  = 10;

  localparam logic [11:0] STATUS_ADDRESS       = 12'h400;
  localparam logic [11:0] CANCEL_COUNT_ADDRESS = 12'h404;

  logic         clk       = 1'b0;
  logic         axi_clk   = 1'b0;
  logic         rst_n     = 1'b0;
  logic         axi_rst_n = 1'b0;

  logic         est_ready;
  logic         det_valid;
  logic [11:0]  s_axi_awaddr  = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata   = '0;
  logic [3:0]   s_axi_wstrb   = '0;
  logic         s_axi_wvalid  = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic [11:0]  s_axi_araddr  = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;

  int axi_phase;
  int clk_edges  = 0;
  int axi_edges  = 0;
  int checked    = 0;
  int errors     = 0;
  int responses  = 0;
  bit checking   = 1'b0;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // axi_clk rises on every other rising edge of clk. Phase 0 puts an axi_clk
  // edge on the first clk edge of the reset, phase 1 on the second.
  initial begin
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("axi_phase=%d", axi_phase)) begin
      axi_phase = 0;
    end
    forever begin
      #(CLK_HALF);
      clk_edges++;
      clk = 1'b1;
      axi_clk = ((clk_edges + axi_phase) % 2 == 1);
      if (axi_clk) begin
        axi_edges++;
      end
      #(CLK_HALF);
      clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  // Inputs are held at known values, the estimator valid low and every
  // ready high.
  cfe_top dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .est_valid     (1'b0),
    .est_ready     (est_ready),
    .est_data      ('0),
    .est_tag       ('0),
    .det_valid     (det_valid),
    .det_ready     (1'b1),
    .det_data      (),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // ---------------------------------------------------------------------------
  // Output check
  // ---------------------------------------------------------------------------

  function automatic void report_unknown(string name, string value);
    errors++;
    if (errors <= REPORTED_ERRORS) begin
      $display("%t clk edge %0d: %s is %s", $realtime, clk_edges, name, value);
    end
  endfunction

  function automatic void check_known(string name, logic value);
    if ($isunknown(value)) begin
      report_unknown(name, $sformatf("%b", value));
    end
  endfunction

  function automatic void check_response(string name, logic [1:0] value);
    if ($isunknown(value)) begin
      report_unknown(name, $sformatf("%b", value));
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      checked++;
      check_known("est_ready", est_ready);
      check_known("det_valid", det_valid);
      check_known("s_axi_awready", s_axi_awready);
      check_known("s_axi_wready", s_axi_wready);
      check_known("s_axi_bvalid", s_axi_bvalid);
      check_known("s_axi_arready", s_axi_arready);
      check_known("s_axi_rvalid", s_axi_rvalid);
      if (s_axi_bvalid === 1'b1) begin
        check_response("s_axi_bresp", s_axi_bresp);
        responses++;
      end
      if (s_axi_rvalid === 1'b1) begin
        check_response("s_axi_rresp", s_axi_rresp);
        responses++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite accesses
  // ---------------------------------------------------------------------------

  // Waits for the falling clk edge before the next axi_clk edge; what is
  // seen there holds on that edge.
  task automatic axi_sample();
    do begin
      @(negedge clk);
    end while (axi_clk !== 1'b0);
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    int waited;
    axi_sample();
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    waited = 0;
    while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1)) begin
      axi_sample();
      if (++waited > AXI_TIMEOUT) begin
        $fatal(1, "XPROP FAIL: write to %h not accepted", address);
      end
    end
    axi_sample();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    waited = 0;
    while (s_axi_bvalid !== 1'b1) begin
      axi_sample();
      if (++waited > AXI_TIMEOUT) begin
        $fatal(1, "XPROP FAIL: no response to the write to %h", address);
      end
    end
  endtask

  task automatic axi_read(logic [11:0] address);
    int waited;
    axi_sample();
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    while (s_axi_arready !== 1'b1) begin
      axi_sample();
      if (++waited > AXI_TIMEOUT) begin
        $fatal(1, "XPROP FAIL: read of %h not accepted", address);
      end
    end
    axi_sample();
    s_axi_arvalid = 1'b0;
    waited = 0;
    while (s_axi_rvalid !== 1'b1) begin
      axi_sample();
      if (++waited > AXI_TIMEOUT) begin
        $fatal(1, "XPROP FAIL: no response to the read of %h", address);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // Both resets are low from the start and are released on the falling
  // edge after their last sampled low edge, so each is exactly its minimum.
  // Every control output is a flop that the reset clears by its second clk
  // edge at either axi_clk phase; checks start after the third.
  initial begin
    while (!(rst_n && axi_rst_n)) begin
      @(negedge clk);
      if (clk_edges >= FIRST_CHECKED) begin
        checking = 1'b1;
      end
      if (axi_edges >= AXI_RESET_CYCLES) begin
        axi_rst_n = 1'b1;
      end
      if (clk_edges >= RESET_CYCLES) begin
        rst_n = 1'b1;
      end
    end

    repeat (IDLE_CYCLES) @(negedge clk);
    axi_write(CANCEL_COUNT_ADDRESS, 32'h0);
    axi_read(STATUS_ADDRESS);
    repeat (TAIL_CYCLES) @(negedge clk);

    if (errors != 0) begin
      $error("XPROP FAIL: %0d unknown control outputs in %0d checked cycles", errors, checked);
    end else begin
      $display("XPROP PASS: control outputs known in %0d cycles after %0d clk edges of the reset, %0d with a response, axi_clk phase %0d",
               checked, FIRST_CHECKED, responses, axi_phase);
    end
    $finish;
  end

  initial begin
    #(2 * CLK_HALF * (RESET_CYCLES + IDLE_CYCLES + TAIL_CYCLES + 8 * AXI_TIMEOUT));
    $fatal(1, "XPROP FAIL: watchdog");
  end

endmodule
