// ============================================================================
// tb_cfe_top_smoke.sv : top-level smoke test of ports, resets and AXI4-Lite
// ============================================================================

`timescale 1ns/1ps

module tb_cfe_top_smoke;

  localparam int    RESET_CYCLES = 16;
  localparam int    WATCHDOG     = 400000;
  localparam string DEFAULT_CASE = "tests/cases/framing";

  // --------------------------------------------------------------------------
  // Clocks and DUT
  // --------------------------------------------------------------------------

  logic         clk       = 1'b0;
  logic         axi_clk   = 1'b0;
  logic         rst_n     = 1'b0;
  logic         axi_rst_n = 1'b0;

  logic         est_valid = 1'b0;
  logic         est_ready;
  logic [255:0] est_data  = '0;
  logic [15:0]  est_tag   = '0;
  logic         det_valid;
  logic         det_ready = 1'b0;
  logic [351:0] det_data;

  logic [11:0]  awaddr  = '0;
  logic         awvalid = 1'b0;
  logic         awready;
  logic [31:0]  wdata   = '0;
  logic [3:0]   wstrb   = '0;
  logic         wvalid  = 1'b0;
  logic         wready;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         bready  = 1'b0;
  logic [11:0]  araddr  = '0;
  logic         arvalid = 1'b0;
  logic         arready;
  logic [31:0]  rdata;
  logic [1:0]   rresp;
  logic         rvalid;
  logic         rready  = 1'b0;
  logic [55:0]  scan_out;

  // Every other clk edge is an axi_clk edge, the even ones by the count below
  always #0.5 clk = !clk;

  initial begin
    #0.5;
    forever begin
      axi_clk = 1'b1;
      #1.0;
      axi_clk = 1'b0;
      #1.0;
    end
  end

  cfe_top dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .est_valid     (est_valid),
    .est_ready     (est_ready),
    .est_data      (est_data),
    .est_tag       (est_tag),
    .det_valid     (det_valid),
    .det_ready     (det_ready),
    .det_data      (det_data),
    .s_axi_awaddr  (awaddr),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_bresp   (bresp),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_araddr  (araddr),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .scan_en       (1'b0),
    .scan_in       (56'd0),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Edge log
  // --------------------------------------------------------------------------

  // Values sampled by each clk edge, indexed by the edge number
  int   edge_number = 0;
  bit   est_transfer [int];
  bit   est_ready_at [int];
  bit   axi_handshake [int];
  bit   bvalid_at [int];
  bit   rvalid_at [int];
  int   errors = 0;

  always @(posedge clk) begin
    est_transfer[edge_number]  = est_valid && est_ready;
    est_ready_at[edge_number]  = est_ready;
    axi_handshake[edge_number] = (edge_number % 2 == 0)
                              && ((awvalid && awready && wvalid && wready) || (arvalid && arready));
    bvalid_at[edge_number]     = bvalid;
    rvalid_at[edge_number]     = rvalid;
    edge_number <= edge_number + 1;
  end

  task automatic fail(string text);
    $error("%s", text);
    errors++;
  endtask

  task automatic expect_equal(string what, longint got, longint want);
    if (got != want) begin
      fail($sformatf("%s: got %0d (0x%0h), expected %0d", what, got, got, want));
    end
  endtask

  // Waits to just after clk edge n, when inputs for edge n + 1 may change
  task automatic after_edge(int n);
    while (edge_number <= n) begin
      @(posedge clk);
      #0.1;
    end
  endtask

  // A new tag on every beat keeps the slices from committing anything
  bit vary_tags = 1'b0;

  always @(posedge clk) begin
    if (vary_tags && est_valid && est_ready) begin
      #0.1;
      est_tag = est_tag + 16'd1;
    end
  end

  function automatic int first_at_or_after(ref bit log [int], input int from, input int to);
    for (int n = from; n <= to; n++) begin
      if (log.exists(n) && log[n]) begin
        return n;
      end
    end
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // AXI4-Lite master
  // --------------------------------------------------------------------------

  int accept_edge;

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                           output logic [1:0] response);
    after_edge(edge_number | 1);
    awaddr  = address;
    wdata   = data;
    wstrb   = strobe;
    awvalid = 1'b1;
    wvalid  = 1'b1;
    bready  = 1'b1;
    do @(posedge axi_clk); while (!(awready && wready));
    accept_edge = edge_number;
    #0.1;
    awvalid = 1'b0;
    wvalid  = 1'b0;
    do @(posedge axi_clk); while (!bvalid);
    response = bresp;
    expect_equal("write response latency", edge_number - accept_edge, 4);
    #0.1;
    bready = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    after_edge(edge_number | 1);
    araddr  = address;
    arvalid = 1'b1;
    rready  = 1'b1;
    do @(posedge axi_clk); while (!arready);
    accept_edge = edge_number;
    #0.1;
    arvalid = 1'b0;
    do @(posedge axi_clk); while (!rvalid);
    data     = rdata;
    response = rresp;
    expect_equal("read response latency", edge_number - accept_edge, 6);
    #0.1;
    rready = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Core reset edges
  // --------------------------------------------------------------------------

  // Holds est_valid and both AXI4-Lite request channels high across a core
  // reset whose first low edge is `low_edge`, and checks the port edges of
  // the reset tables in the interface description.
  task automatic check_core_reset(int low_edge);
    int phase;
    int release_edge;
    int first;
    logic [1:0] response;

    phase        = low_edge % 2;
    release_edge = low_edge + RESET_CYCLES;
    est_tag      = 16'h0100;
    vary_tags    = 1'b1;
    est_valid    = 1'b1;
    awaddr       = 12'h000;
    wdata        = 32'h0;
    wstrb        = 4'hF;
    awvalid      = 1'b1;
    wvalid       = 1'b1;
    bready       = 1'b1;
    araddr       = 12'h400;
    arvalid      = 1'b1;
    rready       = 1'b1;

    after_edge(low_edge - 1);
    rst_n = 1'b0;
    after_edge(release_edge - 1);
    rst_n = 1'b1;
    after_edge(release_edge + phase + 14);

    expect_equal("estimator transfer on the first low edge", est_transfer[low_edge], 1);
    expect_equal("est_ready after the first low edge", est_ready_at[low_edge + 1], 0);
    first = first_at_or_after(est_transfer, low_edge + 1, release_edge + phase + 14);
    expect_equal($sformatf("first estimator transfer after release (p = %0d)", phase),
                 first - release_edge, phase + 9);
    first = first_at_or_after(axi_handshake, low_edge + phase + 1, release_edge + phase + 14);
    expect_equal($sformatf("first AXI4-Lite handshake after release (p = %0d)", phase),
                 first - release_edge, phase + 10);

    est_valid = 1'b0;
    vary_tags = 1'b0;
    awvalid   = 1'b0;
    wvalid    = 1'b0;
    arvalid   = 1'b0;
    do @(posedge axi_clk); while (bvalid || rvalid);
    #0.1;
  endtask

  // --------------------------------------------------------------------------
  // AXI4-Lite reset
  // --------------------------------------------------------------------------

  // A write whose handshake falls on the first edge that samples axi_rst_n
  // low must land without a response.
  task automatic check_axi_reset();
    logic [31:0] data;
    logic [1:0]  response;
    int          valid_edge;
    int          release_edge;
    int          first;

    after_edge(edge_number | 1);
    awaddr  = 12'h3FC;
    wdata   = 32'h600D_F00D;
    wstrb   = 4'hF;
    awvalid = 1'b1;
    wvalid  = 1'b1;
    bready  = 1'b1;
    @(posedge axi_clk);
    valid_edge = edge_number;
    #0.1;
    axi_rst_n = 1'b0;
    after_edge(valid_edge + 2);
    awvalid = 1'b0;
    wvalid  = 1'b0;
    expect_equal("handshake on the first axi_rst_n edge", axi_handshake[valid_edge + 2], 1);
    after_edge(valid_edge + 5);
    axi_rst_n = 1'b1;
    release_edge = valid_edge + 6;
    araddr  = 12'h3FC;
    arvalid = 1'b1;
    rready  = 1'b1;
    after_edge(release_edge + 20);
    expect_equal("bvalid after axi_rst_n", first_at_or_after(bvalid_at, valid_edge + 3, release_edge + 20), -1);
    first = first_at_or_after(axi_handshake, release_edge, release_edge + 20);
    expect_equal("first handshake after axi_rst_n release, axi_clk cycles", (first - release_edge) / 2, 2);
    arvalid = 1'b0;
    do @(posedge axi_clk); while (rvalid);
    axi_read(12'h3FC, data, response);
    expect_equal("write on the reset edge landed", data, 32'h600D_F00D);
  endtask

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  task automatic check_register_map();
    logic [31:0] data;
    logic [1:0]  response;

    axi_write(12'h010, 32'h1111_2222, 4'hF, response);
    expect_equal("NOISE write response", response, 2'b00);
    axi_write(12'h010, 32'h3333_4444, 4'h7, response);
    expect_equal("partial NOISE write response", response, 2'b10);
    axi_read(12'h010, data, response);
    expect_equal("partial NOISE write not performed", data, 32'h1111_2222);
    axi_write(12'h414, 32'h1, 4'hF, response);
    expect_equal("unmapped write response", response, 2'b10);
    axi_read(12'h414, data, response);
    expect_equal("unmapped read data", data, 0);
    expect_equal("unmapped read response", response, 2'b10);
    axi_read(12'hC00, data, response);
    expect_equal("unmapped high read response", response, 2'b10);
    axi_read(12'h404, data, response);
    expect_equal("counter read response", response, 2'b00);
  endtask

  // --------------------------------------------------------------------------
  // Vector case
  // --------------------------------------------------------------------------

  logic [303:0] beats     [$];
  logic [31:0]  noise     [256];
  logic [351:0] records   [$];
  logic [31:0]  summary   [7];
  int           received = 0;
  int           ready_percent = 60;

  always @(posedge clk) begin
    if (det_valid && det_ready) begin
      if (received >= records.size()) begin
        fail("record beyond the expected ones");
      end else if (det_data !== records[received]) begin
        fail($sformatf("record %0d: tag %h, expected tag %h", received,
                       det_data[335:320], records[received][335:320]));
      end
      received++;
    end
    #0.1;
    det_ready = ($urandom_range(1, 100) <= ready_percent);
  end

  task automatic load_case(string name);
    logic [303:0] beat_lines [0:8191];
    logic [351:0] record_lines [0:8191];
    for (int n = 0; n < 8192; n++) begin
      beat_lines[n]   = 'x;
      record_lines[n] = 'x;
    end
    $readmemh({name, ".beats.hex"}, beat_lines);
    $readmemh({name, ".noise.hex"}, noise);
    $readmemh({name, ".records.hex"}, record_lines);
    $readmemh({name, ".summary.hex"}, summary);
    if ($isunknown(summary[0])) begin
      $fatal(1, "cannot read the case %s", name);
    end
    for (int n = 0; n < summary[0]; n++) begin
      beats.push_back(beat_lines[n]);
    end
    for (int n = 0; n < summary[1]; n++) begin
      records.push_back(record_lines[n]);
    end
  endtask

  task automatic run_case();
    logic [1:0]  response;
    logic [31:0] data;

    for (int pair = 0; pair < 256; pair++) begin
      axi_write(12'(pair * 4), noise[pair], 4'hF, response);
    end

    foreach (beats[index]) begin
      if (beats[index][280]) begin
        while (received < beats[index][303:288]) begin
          @(posedge clk);
        end
        after_edge(edge_number);
        rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk);
        #0.1;
        rst_n = 1'b1;
        do @(posedge clk); while (!est_ready);
        #0.1;
      end
      repeat (beats[index][279:272]) @(posedge clk);
      #0.1;
      est_valid = 1'b1;
      est_tag   = beats[index][271:256];
      est_data  = beats[index][255:0];
      do @(posedge clk); while (!est_ready);
      #0.1;
      est_valid = 1'b0;
    end

    while (received < records.size()) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    axi_read(12'h404, data, response);
    expect_equal("CANCEL_COUNT", data, summary[2]);
    axi_read(12'h408, data, response);
    expect_equal("DROP_COUNT", data, summary[3]);
    axi_read(12'h40C, data, response);
    expect_equal("RECORD_COUNT", data, summary[4]);
    axi_read(12'h410, data, response);
    expect_equal("CLAMP_COUNT", data, summary[5]);
    axi_read(12'h400, data, response);
    expect_equal("STATUS", data, summary[6]);

    axi_write(12'h400, 32'h7, 4'h1, response);
    axi_read(12'h400, data, response);
    expect_equal("STATUS after W1C", data, 0);
    axi_write(12'h40C, 32'h0, 4'h0, response);
    axi_read(12'h40C, data, response);
    expect_equal("RECORD_COUNT after a write without strobes", data, summary[4]);
    axi_write(12'h40C, 32'h0, 4'h1, response);
    axi_read(12'h40C, data, response);
    expect_equal("RECORD_COUNT after clear", data, 0);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  string case_name;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = DEFAULT_CASE;
    end
    void'($value$plusargs("ready=%d", ready_percent));
    load_case(case_name);

    after_edge(RESET_CYCLES + 4);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    after_edge(edge_number + 30);

    check_core_reset(edge_number + 10);
    check_core_reset(edge_number + 11);
    check_axi_reset();
    check_register_map();

    // Clear what the reset checks left in the counters
    after_edge(edge_number | 1);
    rst_n = 1'b0;
    after_edge(edge_number + RESET_CYCLES);
    rst_n = 1'b1;
    after_edge(edge_number + 12);

    run_case();

    $display("%0d records of %s checked", received, case_name);
    if (errors == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG * 1.0);
    $display("SMOKE FAIL (watchdog, %0d of %0d records)", received, records.size());
    $finish;
  end

endmodule
