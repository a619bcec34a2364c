// ============================================================================
// tb_cfe_slice.sv : unit testbench of the slice against the reference model
// ============================================================================

module tb_cfe_slice #(
  parameter int GRAM_COLUMNS = 2
);

  localparam int MAXIMUM_BEATS   = 8192;
  localparam int MAXIMUM_RECORDS = 2048;
  localparam int CREDITS         = 32;
  localparam int TIMEOUT         = 400000;

  // --------------------------------------------------------------------------
  // Clock, reset and the slice
  // --------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst_n;
  logic         col_valid;
  logic         col_first;
  logic [255:0] col_data;
  logic [15:0]  col_tag;
  logic [31:0]  col_noise;
  logic         col_credit;
  logic         fac_ready;
  logic         fac_valid;
  logic [63:0]  fac_data;
  logic [11:0]  scan_out;

  always #5 clk = ~clk;

  cfe_slice #(
    .GRAM_COLUMNS (GRAM_COLUMNS)
  ) dut (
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

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  logic [311:0] beats   [MAXIMUM_BEATS];
  logic [351:0] records [MAXIMUM_RECORDS];
  logic [31:0]  counts  [2];
  int           beat_count;
  int           record_count;
  string        folder;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER given");
    end
    $readmemh({folder, "/counts.hex"}, counts);
    beat_count   = int'(counts[0]);
    record_count = int'(counts[1]);
    if (beat_count == 0 || record_count == 0 || beat_count > MAXIMUM_BEATS
        || record_count > MAXIMUM_RECORDS) begin
      $fatal(1, "vector counts %0d beats, %0d records unusable", beat_count, record_count);
    end
    $readmemh({folder, "/beats.hex"}, beats, 0, beat_count - 1);
    $readmemh({folder, "/records.hex"}, records, 0, record_count - 1);
  end

  // --------------------------------------------------------------------------
  // Cycle count and credits
  // --------------------------------------------------------------------------

  localparam int ROWS = (GRAM_COLUMNS == 3) ? 27 : 40;

  longint cycle = 0;
  int     credits_returned = 0;
  int     credits_spent = 0;
  longint credit_last = 0;
  longint credit_interval = 0;
  int     full_rate_intervals = 0;

  int     most_reserved = 0;
  int     fewest_credits = CREDITS;

  function automatic int credits();
    return CREDITS - credits_spent + credits_returned;
  endfunction

  // Consecutive Gram subcarriers release their entries exactly ROWS cycles
  // apart when entries are waiting, and never closer.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n === 1'b1) begin
      if ($isunknown(col_credit) || $isunknown(fac_valid)) begin
        $error("control output unknown at cycle %0d", cycle);
      end
      if (scan_out !== 12'd0) begin
        $error("scan_out is not driven low");
      end
      if (dut.u_factor_banks.reserved > most_reserved) begin
        most_reserved = int'(dut.u_factor_banks.reserved);
      end
      if (credits() < fewest_credits) begin
        fewest_credits = credits();
      end
      if (col_credit === 1'b1) begin
        if (credits_returned > 0) begin
          credit_interval = cycle - credit_last;
          if (credit_interval < ROWS) begin
            $error("entries released %0d cycles apart", credit_interval);
          end
          if (credit_interval == ROWS) begin
            full_rate_intervals++;
          end
        end
        credit_last = cycle;
        credits_returned++;
        if (credits() > CREDITS) begin
          $error("more than %0d credits returned", CREDITS);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Column source
  // --------------------------------------------------------------------------

  int     beats_sent = 0;
  longint commit_cycle = -1;

  task automatic idle_column();
    col_valid <= 1'b0;
    col_first <= 1'bx;
    col_data  <= 'x;
    col_tag   <= 'x;
    col_noise <= 'x;
    @(posedge clk);
  endtask

  // Beat 0 goes out only with a credit in hand, and beat 3 spends it.
  task automatic send_beats();
    int beat_number = 0;

    for (int index = 0; index < beat_count; index++) begin
      logic [311:0] line;
      bit           first;

      line        = beats[index];
      first       = line[304];
      beat_number = first ? 0 : beat_number + 1;
      while (first && credits() == 0) begin
        idle_column();
      end
      while ($urandom_range(0, 9) == 0) begin
        idle_column();
      end
      col_valid <= 1'b1;
      col_first <= first;
      col_tag   <= line[303:288];
      col_noise <= line[287:256];
      col_data  <= line[255:0];
      @(posedge clk);
      beats_sent++;
      if (beat_number == 3) begin
        credits_spent++;
        if (commit_cycle < 0) begin
          commit_cycle = cycle;
        end
      end
      col_valid <= 1'b0;
      col_first <= 1'bx;
      col_data  <= 'x;
      col_tag   <= 'x;
      col_noise <= 'x;
    end
  endtask

  // --------------------------------------------------------------------------
  // Record sink
  // --------------------------------------------------------------------------

  int     records_checked = 0;
  int     records_failed = 0;
  int     hold_requests = 0;
  longint first_word_cycle = 0;

  task automatic take_records();
    for (int index = 0; index < record_count; index++) begin
      logic [383:0] received;
      int           word;

      while (hold_requests > 0) begin
        @(posedge clk);
      end
      repeat ($urandom_range(0, 3)) @(posedge clk);
      fac_ready <= 1'b1;
      @(posedge clk);
      fac_ready <= 1'b0;
      word = 0;
      while (word < 6) begin
        @(posedge clk);
        if (fac_valid === 1'b1) begin
          if (index == 0 && word == 0) begin
            first_word_cycle = cycle;
          end
          received[64*word +: 64] = fac_data;
          word++;
        end
      end
      if (received[383:352] !== 32'd0) begin
        $error("record %0d: word 5 high half %h is not zero", index, received[383:352]);
        records_failed++;
      end else if (received[351:0] !== records[index]) begin
        $error("record %0d: got %h, expected %h", index, received[351:0], records[index]);
        records_failed++;
      end
      records_checked++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    int unsigned seed;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    rst_n     = 1'b0;
    col_valid = 1'b0;
    col_first = 1'b0;
    col_data  = '0;
    col_tag   = '0;
    col_noise = '0;
    fac_ready = 1'b0;
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    fork
      send_beats();
      take_records();
      begin
        // Hold the requests back twice so that the factor buffer and the input
        // entries fill and the slice must stop on its own limits.
        repeat (300) @(posedge clk);
        hold_requests = 1;
        repeat (6000) @(posedge clk);
        hold_requests = 0;
        repeat (2000) @(posedge clk);
        hold_requests = 1;
        repeat (4000) @(posedge clk);
        hold_requests = 0;
      end
      begin
        repeat (TIMEOUT) @(posedge clk);
        $display("credits %0d reserved %0d ready %0d pending %0d delivering %0d matrices %0d entry_valid %0d running %0d",
                 credits(), dut.u_factor_banks.reserved, dut.u_factor_port.ready_count,
                 dut.u_factor_port.pending, dut.u_factor_port.delivering,
                 dut.u_gram.u_block_scale.matrix_count, dut.entry_valid, dut.u_gram.running);
        $fatal(1, "time-out: %0d of %0d records after %0d beats", records_checked,
               record_count, beats_sent);
      end
    join_any
    wait (records_checked == record_count && beats_sent == beat_count);
    repeat (200) @(posedge clk);

    if (fac_valid !== 1'b0) begin
      $error("factor word after the last record");
      records_failed++;
    end
    if (credits() != CREDITS) begin
      $error("%0d credits held at the end, expected %0d", credits(), CREDITS);
      records_failed++;
    end
    if (most_reserved != 42 || fewest_credits != 0) begin
      $error("limits not reached: %0d records reserved, %0d credits left", most_reserved,
             fewest_credits);
      records_failed++;
    end
    if (full_rate_intervals == 0) begin
      $error("the Gram array never ran at one subcarrier per %0d cycles", ROWS);
      records_failed++;
    end
    $display("slice GRAM_COLUMNS=%0d: %0d records, %0d credits returned", GRAM_COLUMNS,
             records_checked, credits_returned);
    $display("subcarriers %0d cycles apart at full rate, %0d times", ROWS, full_rate_intervals);
    $display("first factor word %0d cycles after the first beat 3 at the port",
             first_word_cycle - commit_cycle);
    $display("%0d passed, %0d failed", records_checked - records_failed, records_failed);
    if (records_failed != 0) begin
      $fatal(1, "slice bench failed");
    end
    $finish;
  end

endmodule
