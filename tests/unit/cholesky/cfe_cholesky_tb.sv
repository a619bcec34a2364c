// ============================================================================
// cfe_cholesky_tb.sv : unit testbench of the Cholesky engine
// ============================================================================

module cfe_cholesky_tb;

  localparam int LATENCY      = 120;
  localparam int MAX_VECTORS  = 2048;
  localparam int RESET_CYCLES = 16;
  localparam int DRAIN_CYCLES = 400;
  localparam int HALF_PERIOD  = 5;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         load_valid;
  logic         load_ready;
  logic [351:0] load_matrix;
  logic [15:0]  load_tag;
  logic [4:0]   load_exponent;
  logic         record_valid;
  logic [351:0] record_data;

  cfe_cholesky u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .load_valid    (load_valid),
    .load_ready    (load_ready),
    .load_matrix   (load_matrix),
    .load_tag      (load_tag),
    .load_exponent (load_exponent),
    .record_valid  (record_valid),
    .record_data   (record_data)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #HALF_PERIOD clk = ~clk;
    end
  end

  // ==========================================================================
  // Vectors
  // ==========================================================================

  // {mark, exponent, tag, load matrix, record}, mark 1 for a vector
  logic [727:0] vectors [MAX_VECTORS];
  int           vector_count;
  int           reset_vector;
  string        vector_file;

  initial begin
    for (int i = 0; i < MAX_VECTORS; i++) begin
      vectors[i] = '0;
    end
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "cholesky_vectors.hex";
    end
    $readmemh(vector_file, vectors);
    vector_count = 0;
    while (vector_count < MAX_VECTORS && vectors[vector_count][727:725] == 3'd1) begin
      vector_count++;
    end
    if (vector_count == 0) begin
      $fatal(1, "no vectors in %s", vector_file);
    end
    reset_vector = vector_count / 2;
  end

  // ==========================================================================
  // Checker
  // ==========================================================================

  int cycle;
  int current_vector;
  int errors;
  int checked;
  int flushed;
  int accepted;
  int expected_index [$];
  int expected_cycle [$];
  logic reset_seen;

  initial begin
    cycle      = 0;
    errors     = 0;
    checked    = 0;
    flushed    = 0;
    accepted   = 0;
    reset_seen = 1'b0;
  end

  task automatic fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) begin
    cycle++;

    if ($isunknown(rst_n)) begin
      fail("reset unknown");
    end
    else if (reset_seen && ($isunknown(load_ready) || $isunknown(record_valid))) begin
      fail("control output unknown after reset");
    end

    if (!rst_n) begin
      reset_seen = 1'b1;
      if (load_ready === 1'b1) begin
        fail("load_ready high in reset");
      end
      if (record_valid === 1'b1) begin
        fail("record_valid high in reset");
      end
      flushed += expected_index.size();
      expected_index.delete();
      expected_cycle.delete();
    end
    else begin
      if (record_valid === 1'b1) begin
        if (expected_index.size() == 0) begin
          fail("record with none outstanding");
        end
        else begin
          int index;
          int loaded_at;
          index     = expected_index.pop_front();
          loaded_at = expected_cycle.pop_front();
          if (record_data !== vectors[index][351:0]) begin
            fail($sformatf("vector %0d record\n  got      %088h\n  expected %088h", index, record_data, vectors[index][351:0]));
          end
          if (cycle - loaded_at != LATENCY) begin
            fail($sformatf("vector %0d record after %0d cycles, not %0d", index, cycle - loaded_at, LATENCY));
          end
          checked++;
        end
      end
      if (load_valid === 1'b1 && load_ready === 1'b1) begin
        expected_index.push_back(current_vector);
        expected_cycle.push_back(cycle);
        accepted++;
      end
    end
  end

  // ==========================================================================
  // Driver
  // ==========================================================================

  task automatic offer(input int index);
    current_vector = index;
    load_valid     = 1'b1;
    load_matrix    = vectors[index][703:352];
    load_tag       = vectors[index][719:704];
    load_exponent  = vectors[index][724:720];
    do begin
      @(posedge clk);
    end while (!(load_ready === 1'b1 && rst_n === 1'b1));
    @(negedge clk);
    load_valid    = 1'b0;
    load_matrix   = 'x;
    load_tag      = 'x;
    load_exponent = 'x;
  endtask

  // Gaps: mostly none, so that all ten slots fill, with some long idle
  // periods in which the engine drains.
  function automatic int gap();
    int draw;
    draw = $urandom_range(99);
    if (draw < 60) begin
      return 0;
    end
    else if (draw < 97) begin
      return $urandom_range(12, 1);
    end
    return $urandom_range(180, 100);
  endfunction

  task automatic pulse_reset();
    rst_n = 1'b0;
    repeat (RESET_CYCLES) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
  endtask

  initial begin
    rst_n         = 1'b0;
    load_valid    = 1'b0;
    load_matrix   = 'x;
    load_tag      = 'x;
    load_exponent = 'x;
    @(negedge clk);
    pulse_reset();

    // Traffic, with a reset in mid-traffic while slots are busy
    fork
      begin
        for (int index = 0; index < vector_count; index++) begin
          repeat (gap()) begin
            @(negedge clk);
          end
          offer(index);
        end
      end
      begin
        wait (accepted == reset_vector);
        repeat ($urandom_range(60, 20)) begin
          @(negedge clk);
        end
        pulse_reset();
      end
    join

    repeat (DRAIN_CYCLES) begin
      @(negedge clk);
    end

    if (expected_index.size() != 0) begin
      fail($sformatf("%0d records missing", expected_index.size()));
    end
    if (flushed == 0) begin
      fail("the reset in mid-traffic found no record in flight");
    end
    if (checked + flushed != accepted || checked < vector_count - 10) begin
      fail($sformatf("%0d accepted, %0d checked, %0d flushed by reset", accepted, checked, flushed));
    end

    if (errors == 0) begin
      $display("PASS %0d records bit-exact, %0d flushed by the reset in mid-traffic", checked, flushed);
      $finish;
    end
    else begin
      $fatal(1, "FAIL %0d errors", errors);
    end
  end

endmodule
