// ============================================================================
// cfe_slice_tb.sv : slice port testbench for beats the top never sends
// ============================================================================

module cfe_slice_tb;

  timeunit 1ns;
  timeprecision 1fs;

  import cfe_tb_pkg::*;

  localparam int CREDITS        = 32;
  localparam int WORDS          = 6;
  localparam int RECORD_LATENCY = 400;
  localparam int WATCHDOG       = 40000;

  // ==========================================================================
  // Clock and slice
  // ==========================================================================
  real     period_ns;
  realtime half_period;
  logic    clk   = 1'b0;
  int      cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.01725;
    end
    half_period = period_ns / 2.0;
    forever begin
      #(half_period);
      clk   = 1'b1;
      cycle = cycle + 1;
      #(half_period);
      clk   = 1'b0;
    end
  end

  logic                 rst_n     = 1'b0;
  logic                 col_valid = 1'b0;
  logic                 col_first = 1'b0;
  logic [BEAT_BITS-1:0] col_data  = '0;
  logic [TAG_BITS-1:0]  col_tag   = '0;
  logic [31:0]          col_noise = '0;
  logic                 col_credit;
  logic                 fac_ready = 1'b0;
  logic                 fac_valid;
  logic [63:0]          fac_data;
  logic [11:0]          scan_out;

  cfe_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .col_valid  (col_valid),
    .col_first  (col_first),
    .col_data   (col_data),
    .col_tag    (col_tag),
    .col_noise  (col_noise),
    .col_credit (col_credit),
    .fac_ready  (fac_ready),
    .fac_valid  (fac_valid),
    .fac_data   (fac_data),
    .scan_en    (1'b0),
    .scan_in    (12'd0),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Errors
  // ==========================================================================
  int error_count = 0;

  function automatic void stop_failed(input string text);
    $display("BENCH FAIL: %s", text);
    $fatal(1, "BENCH FAIL: %s", text);
  endfunction

  function automatic void error(input string text);
    error_count++;
    $display("ERROR: cycle %0d: %s", cycle, text);
    if (error_count >= 20) begin
      stop_failed($sformatf("%0d errors, stopped", error_count));
    end
  endfunction

  // ==========================================================================
  // Cases
  // ==========================================================================
  // Whole subcarriers of the model's sustained stream, four beats each
  logic [VECTOR_BEAT_BITS-1:0] pool_beats   [0:4*POOL_CASES-1];
  logic [RECORD_BITS-1:0]      pool_records [0:POOL_CASES-1];
  logic [31:0]                 pool_noise   [0:NOISE_WORDS-1];

  function automatic logic [TAG_BITS-1:0] case_tag(input int source);
    return pool_beats[4 * source][BEAT_BITS +: TAG_BITS];
  endfunction

  // ==========================================================================
  // Column driver
  // ==========================================================================
  // Every beat is presented for one cycle. col_noise carries s2 with every
  // beat, which covers the rule that it is valid with beat 3.
  int commits_since_reset = 0;

  task automatic send_beat(input int source, input int column, input bit first);
    @(posedge clk);
    col_valid <= 1'b1;
    col_first <= first;
    col_data  <= pool_beats[4 * source + column][0 +: BEAT_BITS];
    col_tag   <= case_tag(source);
    col_noise <= pool_noise[case_tag(source)[15:8]];
    @(posedge clk);
    col_valid <= 1'b0;
    col_first <= 1'b0;
  endtask

  // Beats back to back, with no idle cycle between them
  logic [VECTOR_BEAT_BITS-1:0] line;

  task automatic send_cases(input int first_source, input int count);
    for (int index = 0; index < 4 * count; index++) begin
      int source = first_source + index / 4;
      @(posedge clk);
      line      = pool_beats[4 * source + index % 4];
      col_valid <= 1'b1;
      col_first <= (index % 4 == 0);
      col_data  <= line[0 +: BEAT_BITS];
      col_tag   <= case_tag(source);
      col_noise <= pool_noise[case_tag(source)[15:8]];
    end
    @(posedge clk);
    col_valid <= 1'b0;
    col_first <= 1'b0;
    commits_since_reset += count;
  endtask

  task automatic idle(input int count);
    repeat (count) @(posedge clk);
  endtask

  // ==========================================================================
  // Record requests and scoreboard
  // ==========================================================================
  // At most one request is outstanding. A record must equal the next
  // expected one, and words outside a request are errors.
  int                    expected_queue[$];
  int                    requests_wanted = 0;
  bit                    outstanding     = 1'b0;
  int                    word_count      = 0;
  logic [64*WORDS-1:0]   assembly;
  int                    records_checked = 0;
  int                    credits_seen    = 0;

  always @(posedge clk) begin
    fac_ready <= 1'b0;
    if (rst_n !== 1'b1) begin
      outstanding     = 1'b0;
      word_count      = 0;
    end else begin
      if ($isunknown(fac_valid) || $isunknown(col_credit)) begin
        error("control output unknown after reset");
      end
      if (col_credit === 1'b1) begin
        credits_seen++;
      end
      if (fac_valid === 1'b1) begin
        if (!outstanding) begin
          error($sformatf("factor word %016h without a request", fac_data));
        end else begin
          assembly[64 * word_count +: 64] = fac_data;
          word_count++;
        end
      end
      if (outstanding && word_count == WORDS) begin
        check_record();
        outstanding = 1'b0;
        word_count  = 0;
      end else if (!outstanding && requests_wanted > 0) begin
        fac_ready <= 1'b1;
        outstanding = 1'b1;
        requests_wanted--;
      end
    end
  end

  function automatic void check_record();
    int source;
    records_checked++;
    if (assembly[64*WORDS-1:RECORD_BITS] !== '0) begin
      error("word 5 carries bits above the record");
    end
    if (expected_queue.size() == 0) begin
      error($sformatf("record not expected: %s", record_text(assembly[RECORD_BITS-1:0])));
      return;
    end
    source = expected_queue.pop_front();
    if (assembly[RECORD_BITS-1:0] !== pool_records[source]) begin
      error($sformatf("record of case %0d differs\n  expected %s\n  seen     %s", source,
                      record_text(pool_records[source]), record_text(assembly[RECORD_BITS-1:0])));
    end
  endfunction

  // Request every expected record and wait for all of them
  task automatic drain(input string what);
    int start = cycle;
    requests_wanted += expected_queue.size();
    while ((expected_queue.size() > 0 || outstanding) && cycle - start < 8 * RECORD_LATENCY) begin
      @(posedge clk);
    end
    if (expected_queue.size() > 0 || outstanding) begin
      error($sformatf("%s: %0d records still expected", what, expected_queue.size()));
      expected_queue.delete();
    end
  endtask

  // One more request must stay unanswered, so the slice holds no record.
  task automatic expect_empty(input string what);
    int start = records_checked;
    requests_wanted = 1;
    idle(RECORD_LATENCY);
    if (records_checked != start || word_count != 0) begin
      error($sformatf("%s: the slice answered a request with no record stored", what));
    end
    if (credits_seen != commits_since_reset) begin
      error($sformatf("%s: %0d credits returned for %0d committed subcarriers", what,
                      credits_seen, commits_since_reset));
    end
  endtask

  task automatic reset_slice(input int length);
    @(posedge clk);
    rst_n <= 1'b0;
    idle(length);
    rst_n <= 1'b1;
    requests_wanted     = 0;
    credits_seen        = 0;
    commits_since_reset = 0;
    idle(4);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int next_case = 0;

  function automatic int take_cases(input int count);
    int first = next_case;
    next_case += count;
    return first;
  endfunction

  task automatic expect_cases(input int first, input int count);
    for (int source = first; source < first + count; source++) begin
      expected_queue.push_back(source);
    end
  endtask

  initial begin
    string test_name;
    int    first;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "landing";
    end
    if (test_name != "landing") begin
      stop_failed($sformatf("unknown test %s", test_name));
    end
    $readmemh("tests/cases/sustained.beats.hex", pool_beats);
    $readmemh("tests/cases/sustained.records.hex", pool_records);
    $readmemh("tests/cases/sustained.noise.hex", pool_noise);
    if ($isunknown(pool_records[POOL_CASES - 1]) || $isunknown(pool_noise[NOISE_WORDS - 1])) begin
      stop_failed("sustained vectors missing");
    end

    reset_slice(16);

    // Subcarriers back to back, each beat 0 in the cycle after the last
    // commit
    first = take_cases(8);
    send_cases(first, 8);
    expect_cases(first, 8);
    drain("back-to-back subcarriers");

    // Beats 1 to 3 with no subcarrier in assembly, after a commit and after
    // a core reset that met an assembly, are ignored. Six of them would
    // make up a subcarrier if they were taken.
    for (int round = 0; round < 3; round++) begin
      if (round > 0) begin
        first = take_cases(1);
        for (int column = 0; column < 4 - round; column++) begin
          send_beat(first, column, column == 0);
        end
        reset_slice(16);
      end
      first = take_cases(2);
      for (int column = 1; column < 8; column++) begin
        if (column != 4) begin
          send_beat(first + column / 4, column % 4, 1'b0);
        end
      end
      first = take_cases(1);
      send_cases(first, 1);
      expect_cases(first, 1);
      drain($sformatf("beats without beat 0, round %0d", round));
      expect_empty($sformatf("beats without beat 0, round %0d", round));
    end

    $display("NOTE: %0d records checked over %0d cycles", records_checked, cycle);
    if (error_count != 0) begin
      stop_failed($sformatf("%0d errors", error_count));
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    wait (cycle > WATCHDOG);
    stop_failed("watchdog");
  end

endmodule
