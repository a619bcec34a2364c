// ============================================================================
// cfe_tb.sv : self-checking top-level testbench of Irbid-CFE
// ============================================================================

module cfe_tb;

  timeunit 1ns;
  timeprecision 1fs;

  import cfe_tb_pkg::*;

  localparam int NEVER       = 32'h3fff_ffff;
  localparam int SCAN_CHAINS = 56;

  // ==========================================================================
  // Run settings
  // ==========================================================================
  string       test_name;
  int unsigned seed;
  real         period_ns;
  realtime     half_period;
  int          watchdog_edges;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // axi_clk rises on the odd clk edges, so an odd edge number is an axi_clk
  // edge and p of the reset tables is 0 there.
  logic clk      = 1'b0;
  logic axi_clk  = 1'b0;
  int   clk_edge = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.01725;
    end
    half_period = period_ns / 2.0;
    forever begin
      #(half_period);
      clk_edge = clk_edge + 1;
      axi_clk  = clk_edge[0];
      clk      = 1'b1;
      #(half_period);
      clk      = 1'b0;
    end
  end

  function automatic bit is_axi_edge(input int edge_number);
    return edge_number[0];
  endfunction

  function automatic int phase_of(input int edge_number);
    return edge_number[0] ? 0 : 1;
  endfunction

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic                   rst_n     = 1'b0;
  logic                   axi_rst_n = 1'b0;

  logic                   est_valid = 1'b0;
  logic                   est_ready;
  logic [BEAT_BITS-1:0]   est_data  = '0;
  logic [TAG_BITS-1:0]    est_tag   = '0;

  logic                   det_valid;
  logic                   det_ready = 1'b0;
  logic [RECORD_BITS-1:0] det_data;

  logic [11:0]            s_axi_awaddr  = '0;
  logic                   s_axi_awvalid = 1'b0;
  logic                   s_axi_awready;
  logic [31:0]            s_axi_wdata   = '0;
  logic [3:0]             s_axi_wstrb   = '0;
  logic                   s_axi_wvalid  = 1'b0;
  logic                   s_axi_wready;
  logic [1:0]             s_axi_bresp;
  logic                   s_axi_bvalid;
  logic                   s_axi_bready  = 1'b0;
  logic [11:0]            s_axi_araddr  = '0;
  logic                   s_axi_arvalid = 1'b0;
  logic                   s_axi_arready;
  logic [31:0]            s_axi_rdata;
  logic [1:0]             s_axi_rresp;
  logic                   s_axi_rvalid;
  logic                   s_axi_rready  = 1'b0;

  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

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
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Protocol checkers
  // ==========================================================================
  // Nothing is judged before the first reset has acted, because a netlist
  // may start from any state.
  logic judge = 1'b0;
  int   estimator_check_errors;
  int   detector_check_errors;
  int   axi_check_errors;

  cfe_stream_check #(
    .WIDTH (BEAT_BITS + TAG_BITS),
    .NAME  ("estimator link")
  ) u_estimator_check (
    .clk          (clk),
    .hold_enable  (judge),
    .known_enable (judge),
    .valid        (est_valid),
    .ready        (est_ready),
    .data         ({est_tag, est_data}),
    .errors       (estimator_check_errors)
  );

  cfe_stream_check #(
    .WIDTH (RECORD_BITS),
    .NAME  ("detector link")
  ) u_detector_check (
    .clk          (clk),
    .hold_enable  (judge && rst_n),
    .known_enable (judge),
    .valid        (det_valid),
    .ready        (det_ready),
    .data         (det_data),
    .errors       (detector_check_errors)
  );

  cfe_axi_check u_axi_check (
    .axi_clk      (axi_clk),
    .axi_rst_n    (axi_rst_n),
    .known_enable (judge),
    .awvalid      (s_axi_awvalid),
    .awready      (s_axi_awready),
    .wvalid       (s_axi_wvalid),
    .wready       (s_axi_wready),
    .bresp        (s_axi_bresp),
    .bvalid       (s_axi_bvalid),
    .bready       (s_axi_bready),
    .arvalid      (s_axi_arvalid),
    .arready      (s_axi_arready),
    .rdata        (s_axi_rdata),
    .rresp        (s_axi_rresp),
    .rvalid       (s_axi_rvalid),
    .rready       (s_axi_rready),
    .errors       (axi_check_errors)
  );

  // ==========================================================================
  // Errors
  // ==========================================================================
  int error_count = 0;

  // A failing run also ends in $fatal, so that a simulator's exit code
  // shows it
  function automatic void stop_failed(input string text);
    $display("BENCH FAIL: %s", text);
    $fatal(1, "BENCH FAIL: %s", text);
  endfunction

  function automatic void error(input string text);
    error_count++;
    $display("ERROR: edge %0d: %s", clk_edge, text);
    if (error_count >= 40) begin
      stop_failed($sformatf("%0d errors, stopped", error_count));
    end
  endfunction

  function automatic void note(input string text);
    $display("NOTE: edge %0d: %s", clk_edge, text);
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  logic [31:0] random_state = 32'h1234_5678;

  function automatic int random_below(input int limit);
    random_state = xorshift32(random_state);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random_state % limit);
  endfunction

  function automatic logic [31:0] random_word();
    random_state = xorshift32(random_state);
    return random_state;
  endfunction

  function automatic logic [BEAT_BITS-1:0] random_beat();
    logic [BEAT_BITS-1:0] value;
    for (int word = 0; word < BEAT_BITS / 32; word++) begin
      value[32 * word +: 32] = random_word();
    end
    return value;
  endfunction

  // ==========================================================================
  // Case data
  // ==========================================================================
  // The pool is the model's sustained stream, one case per four beats. Bench
  // cases follow it as sources POOL_CASES and up.
  logic [VECTOR_BEAT_BITS-1:0] pool_beats     [0:4*POOL_CASES-1];
  logic [RECORD_BITS-1:0]      pool_records   [0:POOL_CASES-1];
  logic [31:0]                 pool_noise     [0:NOISE_WORDS-1];
  logic [31:0]                 pool_summary   [0:6];
  logic [BENCH_CASE_BITS-1:0]  bench_cases    [0:BENCH_CASES-1];

  logic [VECTOR_BEAT_BITS-1:0] stream_beats   [0:STREAM_BEATS-1];
  logic [RECORD_BITS-1:0]      stream_records [0:STREAM_RECORDS-1];
  logic [31:0]                 stream_noise   [0:NOISE_WORDS-1];
  logic [31:0]                 stream_summary [0:6];

  localparam int CLAMP_FIRST   = POOL_CASES;
  localparam int COLLIDE_FIRST = POOL_CASES + CLAMP_CASES;

  // Tags are kept apart, so that code in the tests reads no wide vector.
  logic [TAG_BITS-1:0] case_tags [0:POOL_CASES+BENCH_CASES-1];

  function automatic logic [TAG_BITS-1:0] case_tag(input int source);
    return case_tags[source];
  endfunction

  // Bench case fields, split from their lines at load
  logic [BEAT_BITS-1:0]   bench_beats       [0:4*BENCH_CASES-1];
  logic [31:0]            bench_noise       [0:2*BENCH_CASES-1];
  logic [RECORD_BITS-1:0] bench_records     [0:2*BENCH_CASES-1];

  function automatic logic [BEAT_BITS-1:0] case_data(input int source, input int column);
    if (source < POOL_CASES) begin
      return pool_beats[4 * source + column][0 +: BEAT_BITS];
    end
    return bench_beats[4 * (source - POOL_CASES) + column];
  endfunction

  function automatic logic [31:0] case_noise(input int source, input bit alternate);
    if (source < POOL_CASES) begin
      return pool_noise[case_tag(source)[15:8]];
    end
    return bench_noise[2 * (source - POOL_CASES) + alternate];
  endfunction

  function automatic logic [RECORD_BITS-1:0] case_record(input int source, input bit alternate);
    if (source < POOL_CASES) begin
      return pool_records[source];
    end
    return bench_records[2 * (source - POOL_CASES) + alternate];
  endfunction

  function automatic bit is_collide_case(input int source);
    return source >= COLLIDE_FIRST && source < COLLIDE_FIRST + COLLIDE_CASES;
  endfunction

  function automatic void load_cases();
    int bench_count = BENCH_CASES;
    $readmemh("tests/cases/sustained.beats.hex", pool_beats);
    $readmemh("tests/cases/sustained.records.hex", pool_records);
    $readmemh("tests/cases/sustained.noise.hex", pool_noise);
    $readmemh("tests/cases/sustained.summary.hex", pool_summary);
    $readmemh("tests/cases/bench/cases.hex", bench_cases);
    for (int source = 0; source < POOL_CASES; source++) begin
      case_tags[source] = pool_beats[4 * source][BEAT_BITS +: TAG_BITS];
    end
    for (int index = 0; index < bench_count; index++) begin
      case_tags[POOL_CASES + index]     = bench_cases[index][0 +: TAG_BITS];
      bench_noise[2 * index]            = bench_cases[index][16 +: 32];
      bench_noise[2 * index + 1]        = bench_cases[index][48 +: 32];
      bench_beats[4 * index]            = bench_cases[index][80 +: BEAT_BITS];
      bench_beats[4 * index + 1]        = bench_cases[index][80 + BEAT_BITS +: BEAT_BITS];
      bench_beats[4 * index + 2]        = bench_cases[index][80 + 2 * BEAT_BITS +: BEAT_BITS];
      bench_beats[4 * index + 3]        = bench_cases[index][80 + 3 * BEAT_BITS +: BEAT_BITS];
      bench_records[2 * index]          = bench_cases[index][1104 +: RECORD_BITS];
      bench_records[2 * index + 1]      = bench_cases[index][1104 + RECORD_BITS +: RECORD_BITS];
    end

    // Vector files must match the bench's use of them
    if ($isunknown(pool_summary[1]) || pool_summary[0] != 4 * POOL_CASES
        || pool_summary[1] != POOL_CASES || pool_summary[2] != 0 || pool_summary[3] != 0) begin
      error("sustained vectors missing or not one record for every four beats");
    end
    for (int source = 0; source < POOL_CASES; source++) begin
      for (int column = 1; column < 4; column++) begin
        if (pool_beats[4 * source + column][BEAT_BITS +: TAG_BITS] !== case_tag(source)) begin
          error($sformatf("sustained case %0d has beats of two tags", source));
        end
      end
      if (pool_records[source][FIELD_TAG +: 16] !== case_tag(source)) begin
        error($sformatf("sustained record %0d carries another tag", source));
      end
      if (source > 0 && case_tag(source) == case_tag(source - 1)) begin
        error($sformatf("sustained cases %0d and %0d share a tag", source - 1, source));
      end
    end
    for (int source = POOL_CASES; source < POOL_CASES + BENCH_CASES; source++) begin
      int index = source - POOL_CASES;
      if ($isunknown(bench_cases[index]) || case_tag(source)[15:8] < RESERVED_PAIR_FIRST
          || bench_records[2 * index][FIELD_TAG +: 16] !== case_tag(source)) begin
        error($sformatf("bench case %0d missing or malformed", index));
      end
      if (index < CLAMP_CASES && bench_records[2 * index][FIELD_CLAMP +: 4] == 0) begin
        error($sformatf("bench clamp case %0d has no clamp bit", index));
      end
    end
  endfunction

  // ==========================================================================
  // Noise RAM model
  // ==========================================================================
  // Two writes are kept for each entry, enough to place a lookup between the
  // last two writes of its address.
  logic [31:0] noise_value       [0:NOISE_WORDS-1];
  int          noise_edge        [0:NOISE_WORDS-1];
  logic [31:0] noise_older_value [0:NOISE_WORDS-1];
  int          noise_older_edge  [0:NOISE_WORDS-1];

  initial begin
    for (int index = 0; index < NOISE_WORDS; index++) begin
      noise_edge[index]       = NEVER;
      noise_older_edge[index] = NEVER;
      noise_value[index]       = '0;
      noise_older_value[index] = '0;
    end
  end

  function automatic void noise_write(input int index, input logic [31:0] value, input int accept_edge);
    noise_older_value[index] = noise_value[index];
    noise_older_edge[index]  = noise_edge[index];
    noise_value[index]       = value;
    noise_edge[index]        = accept_edge;
  endfunction

  // Value seen by the lookup of a subcarrier whose beat 0 was taken on the
  // estimator link on first_edge: a write accepted on A is seen if A is at
  // most first_edge.
  function automatic bit noise_lookup(input int index, input int first_edge, output logic [31:0] value);
    if (noise_edge[index] != NEVER && noise_edge[index] <= first_edge) begin
      value = noise_value[index];
      return 1'b1;
    end
    if (noise_older_edge[index] != NEVER && noise_older_edge[index] <= first_edge) begin
      value = noise_older_value[index];
      return 1'b1;
    end
    value = '0;
    return 1'b0;
  endfunction

  // Value read by an access accepted on accept_edge
  function automatic bit noise_readback(input int index, input int accept_edge, output logic [31:0] value);
    return noise_lookup(index, accept_edge - 1, value);
  endfunction

  // ==========================================================================
  // Flag and counter model
  // ==========================================================================
  // Events are kept with the edge on which they update their register. A
  // clear on edge C loses every event up to C. A W1C on C keeps a flag set
  // by an event on C, and a core reset does not.
  typedef struct {
    int kind;
    int edge_number;
  } mark_t;

  typedef struct {
    int kind;
    int clear_edge;
    int kept_edge;
  } clear_t;

  mark_t  event_marks[$];
  clear_t counter_clears[$];
  clear_t flag_clears[$];

  function automatic void add_event(input int kind, input int update_edge);
    mark_t mark;
    mark.kind        = kind;
    mark.edge_number = update_edge;
    event_marks.push_back(mark);
  endfunction

  function automatic void add_counter_clear(input int kind, input int clear_edge);
    clear_t clear;
    clear.kind       = kind;
    clear.clear_edge = clear_edge;
    clear.kept_edge  = clear_edge + 1;
    counter_clears.push_back(clear);
  endfunction

  function automatic void add_flag_clear(input int kind, input int clear_edge, input bit keep_same_edge);
    clear_t clear;
    clear.kind       = kind;
    clear.clear_edge = clear_edge;
    clear.kept_edge  = keep_same_edge ? clear_edge : clear_edge + 1;
    flag_clears.push_back(clear);
  endfunction

  function automatic int kept_from(input bit flag, input int kind, input int after_edge);
    int     latest = -NEVER;
    int     kept   = -NEVER;
    clear_t clear;
    for (int index = 0; index < (flag ? flag_clears.size() : counter_clears.size()); index++) begin
      clear = flag ? flag_clears[index] : counter_clears[index];
      if (clear.kind == kind && clear.clear_edge <= after_edge && clear.clear_edge >= latest) begin
        latest = clear.clear_edge;
        kept   = clear.kept_edge;
      end
    end
    return kept;
  endfunction

  // Counter value as it stands after edge after_edge
  function automatic logic [31:0] counter_value(input int kind, input int after_edge);
    int kept  = kept_from(1'b0, kind, after_edge);
    int count = 0;
    foreach (event_marks[index]) begin
      if (event_marks[index].kind == kind && event_marks[index].edge_number >= kept
          && event_marks[index].edge_number <= after_edge) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit flag_value(input int kind, input int after_edge);
    int kept = kept_from(1'b1, kind, after_edge);
    foreach (event_marks[index]) begin
      if (event_marks[index].kind == kind && event_marks[index].edge_number >= kept
          && event_marks[index].edge_number <= after_edge) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [31:0] status_value(input int after_edge);
    return {29'd0, flag_value(EVENT_CLAMP, after_edge), flag_value(EVENT_DROP, after_edge),
            flag_value(EVENT_CANCEL, after_edge)};
  endfunction

  // ==========================================================================
  // Register map model
  // ==========================================================================
  function automatic bit is_noise(input logic [11:0] addr);
    return addr[11:10] == 2'b00;
  endfunction

  function automatic int counter_kind(input logic [11:0] addr);
    case ({addr[11:2], 2'b00})
      ADDR_CANCEL_COUNT: return EVENT_CANCEL;
      ADDR_DROP_COUNT:   return EVENT_DROP;
      ADDR_RECORD_COUNT: return EVENT_RECORD;
      ADDR_CLAMP_COUNT:  return EVENT_CLAMP;
      default:           return -1;
    endcase
  endfunction

  function automatic bit is_status(input logic [11:0] addr);
    return {addr[11:2], 2'b00} == ADDR_STATUS;
  endfunction

  function automatic logic [1:0] expected_resp(input access_t access);
    if (is_noise(access.addr)) begin
      return (access.write && access.strb != 4'hF) ? RESP_SLVERR : RESP_OKAY;
    end
    if (is_status(access.addr) || counter_kind(access.addr) >= 0) begin
      return RESP_OKAY;
    end
    return RESP_SLVERR;
  endfunction

  // Effects of an access accepted on accept_edge, which act on the next
  // axi_clk edge
  function automatic void access_effects(input access_t access, input int accept_edge);
    int act_edge = accept_edge + 2;
    if (!access.write) begin
      return;
    end
    if (is_noise(access.addr)) begin
      if (access.strb == 4'hF) begin
        noise_write(access.addr[9:2], access.data, accept_edge);
      end
    end else if (is_status(access.addr)) begin
      if (access.strb[0]) begin
        if (access.data[0]) add_flag_clear(EVENT_CANCEL, act_edge, 1'b1);
        if (access.data[1]) add_flag_clear(EVENT_DROP, act_edge, 1'b1);
        if (access.data[2]) add_flag_clear(EVENT_CLAMP, act_edge, 1'b1);
      end
    end else if (counter_kind(access.addr) >= 0) begin
      if (access.strb != 4'h0) begin
        add_counter_clear(counter_kind(access.addr), act_edge);
      end
    end
  endfunction

  function automatic bit expected_read(input access_t access, input int accept_edge, output logic [31:0] value);
    if (is_noise(access.addr)) begin
      return noise_readback(access.addr[9:2], accept_edge, value);
    end
    if (is_status(access.addr)) begin
      value = status_value(accept_edge + 1);
      return 1'b1;
    end
    if (counter_kind(access.addr) >= 0) begin
      value = counter_value(counter_kind(access.addr), accept_edge + 1);
      return 1'b1;
    end
    value = '0;
    return 1'b1;
  endfunction

  // ==========================================================================
  // Reset state as the ports see it
  // ==========================================================================
  int core_assert_edge    = -NEVER;
  int core_assert_phase   = 0;
  int core_release_edge   = -NEVER;
  int core_release_phase  = 0;
  bit core_low            = 1'b0;
  bit core_assert_now     = 1'b0;
  int axi_assert_edge     = -NEVER;
  int axi_release_edge    = -NEVER;
  bit axi_low             = 1'b0;
  bit axi_assert_now      = 1'b0;
  int core_resets         = 0;
  int axi_resets          = 0;
  int core_first_beats    = 0;
  int core_first_accesses = 0;
  int axi_first_accesses  = 0;

  // Reset drive: edge 0 is the first edge that samples the reset low
  bit drive_rst_n         = 1'b0;
  bit drive_axi_rst_n     = 1'b0;
  int core_reset_at       = -1;
  int core_reset_length   = 24;
  int core_length_active  = 24;
  int axi_reset_at        = -1;
  int axi_reset_length    = 4;
  int axi_length_active   = 4;

  function automatic void schedule_core_reset(input int edge_zero, input int length);
    if (edge_zero <= clk_edge) begin
      error($sformatf("bench: core reset scheduled for past edge %0d", edge_zero));
    end
    core_reset_at     = edge_zero;
    core_reset_length = length;
  endfunction

  function automatic void schedule_axi_reset(input int edge_zero, input int length);
    if (edge_zero <= clk_edge || !is_axi_edge(edge_zero)) begin
      error($sformatf("bench: AXI4-Lite reset scheduled for edge %0d", edge_zero));
    end
    axi_reset_at     = edge_zero;
    axi_reset_length = length;
  endfunction

  // First edge of the core's AXI4-Lite window after the last core reset,
  // and the last edge before it
  function automatic int core_axi_last(); return core_assert_edge + core_assert_phase; endfunction
  function automatic int core_axi_first();
    return core_low ? NEVER : core_release_edge + core_release_phase + 10;
  endfunction
  function automatic int axi_axi_first(); return axi_low ? NEVER : axi_release_edge + 4; endfunction

  function automatic bit handshake_forbidden(input int edge_number);
    if (edge_number > core_axi_last() && edge_number < core_axi_first()) begin
      return 1'b1;
    end
    if (edge_number > axi_assert_edge && edge_number < axi_axi_first()) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit core_port_closed(input int edge_number);
    if (edge_number <= core_assert_edge) begin
      return 1'b0;
    end
    return core_low || edge_number <= core_release_edge + core_release_phase + 8;
  endfunction

  // ==========================================================================
  // Framing model
  // ==========================================================================
  bit          frame_assembling      = 1'b0;
  logic [15:0] frame_tag             = '0;
  int          frame_count           = 0;
  int          frame_sources [4];
  int          frame_columns [4];
  int          frame_first_edge      = 0;
  bit          frame_committed_valid = 1'b0;
  logic [15:0] frame_committed_tag   = '0;
  int          commits               = 0;
  int          commits_since_reset   = 0;
  int          reset_offsets [5]     = '{0, 0, 0, 0, 0};
  int          collide_at_zero       = 0;
  int          collide_before_zero   = 0;
  int          event_parity [4][2]   = '{'{0, 0}, '{0, 0}, '{0, 0}, '{0, 0}};

  // Scoreboard
  expected_t   expected_queue[$];
  bit          expect_from_framing   = 1'b1;
  int          records_seen          = 0;
  int          records_lost          = 0;
  int          last_record_edge      = 0;
  int          record_edges[$];
  bit          keep_record_edges     = 1'b0;

  function automatic void record_event(input int kind, input int update_edge);
    add_event(kind, update_edge);
    event_parity[kind][update_edge[0]]++;
  endfunction

  function automatic void frame_start(input beat_t beat, input int edge_number);
    frame_assembling   = 1'b1;
    frame_tag          = beat.tag;
    frame_count        = 1;
    frame_sources[0]   = beat.source;
    frame_columns[0]   = beat.column;
    frame_first_edge   = edge_number;
  endfunction

  function automatic void frame_commit();
    expected_t   expected;
    int          source = frame_sources[0];
    bit          whole  = 1'b1;
    logic [31:0] seen_noise;
    bit          alternate = 1'b0;

    commits++;
    commits_since_reset++;
    frame_committed_valid = 1'b1;
    frame_committed_tag   = frame_tag;
    frame_assembling      = 1'b0;
    if (!expect_from_framing) begin
      return;
    end

    for (int beat = 0; beat < 4; beat++) begin
      if (frame_sources[beat] != source || frame_columns[beat] != beat) begin
        whole = 1'b0;
      end
    end
    if (!whole || source < 0) begin
      error($sformatf("bench: subcarrier %04h commits from beats that form no case", frame_tag));
      return;
    end
    if (frame_tag[15:8] != case_tag(source)[15:8]) begin
      error($sformatf("bench: case %0d sent under tag %04h of another pair", source, frame_tag));
      return;
    end

    if (!noise_lookup(frame_tag[15:8], frame_first_edge, seen_noise)) begin
      error($sformatf("bench: noise entry %02h used before it was written", frame_tag[15:8]));
      return;
    end
    if (is_collide_case(source)) begin
      if (frame_first_edge == noise_edge[frame_tag[15:8]]) collide_at_zero++;
      if (frame_first_edge == noise_edge[frame_tag[15:8]] - 1) collide_before_zero++;
      if (seen_noise == case_noise(source, 1'b1)) begin
        alternate = 1'b1;
      end else if (seen_noise != case_noise(source, 1'b0)) begin
        error($sformatf("bench: collision case %0d looks up %08h", source, seen_noise));
        return;
      end
    end else if (seen_noise != case_noise(source, 1'b0)) begin
      error($sformatf("bench: case %0d needs s2 %08h, entry %02h holds %08h", source,
                      case_noise(source, 1'b0), frame_tag[15:8], seen_noise));
      return;
    end

    expected.record = case_record(source, alternate);
    expected.record[FIELD_TAG +: 16] = frame_tag;
    expected.source = source;
    expected.serial = commits;
    expected_queue.push_back(expected);
  endfunction

  // Framing of section 4.3, with the interface description's choice for a
  // repeat of the committed tag during an assembly.
  function automatic void frame_beat(input beat_t beat, input int edge_number);
    if (frame_assembling && beat.tag == frame_tag) begin
      frame_sources[frame_count] = beat.source;
      frame_columns[frame_count] = beat.column;
      frame_count++;
    end else if (frame_assembling) begin
      record_event(EVENT_CANCEL, edge_number + 2);
      frame_start(beat, edge_number);
    end else if (frame_committed_valid && beat.tag == frame_committed_tag) begin
      record_event(EVENT_DROP, edge_number + 2);
      return;
    end else begin
      frame_start(beat, edge_number);
    end
    if (frame_count == 4) begin
      frame_commit();
    end
  endfunction

  function automatic void frame_reset();
    reset_offsets[frame_assembling ? frame_count : 0]++;
    if (expect_from_framing) begin
      records_lost += expected_queue.size();
      expected_queue.delete();
    end
    frame_assembling      = 1'b0;
    frame_committed_valid = 1'b0;
    frame_count           = 0;
    commits_since_reset   = 0;
  endfunction

  // ==========================================================================
  // Estimator driver
  // ==========================================================================
  run_t  est_queue[$];
  beat_t est_current;
  logic [BEAT_BITS-1:0] est_current_data;
  bit    est_presenting    = 1'b0;
  bit    est_head_started  = 1'b0;
  int    est_gap_left      = 0;
  int    est_gap_percent   = 0;
  int    est_gap_max       = 0;
  bit    est_hold          = 1'b0;
  int    est_transfers     = 0;
  int    est_last_edge     = 0;
  int    beat_edges[$];
  bit    keep_beat_edges   = 1'b0;

  bit                   drive_est_valid = 1'b0;
  logic [BEAT_BITS-1:0] drive_est_data  = '0;
  logic [TAG_BITS-1:0]  drive_est_tag   = '0;

  function automatic run_t make_run(input int source, input int column, input int count);
    run_t run;
    run.tag          = case_tag(source);
    run.source       = source;
    run.column       = column;
    run.count        = count;
    run.gap          = 0;
    run.present_edge = 0;
    run.wait_records = 0;
    run.reset_column = -1;
    run.reset_mode   = RESET_NONE;
    run.reset_length = 0;
    return run;
  endfunction

  function automatic void drive_estimator();
    run_t head;
    if (!est_presenting && est_queue.size() > 0 && !est_hold) begin
      if (!est_head_started) begin
        est_head_started = 1'b1;
        est_gap_left     = est_queue[0].gap;
        if (est_gap_percent > 0 && random_below(100) < est_gap_percent) begin
          est_gap_left += 1 + random_below(est_gap_max);
        end
      end
      head = est_queue[0];
      if (est_gap_left > 0) begin
        est_gap_left--;
      end else if (clk_edge >= head.present_edge && records_seen >= head.wait_records) begin
        if (head.reset_column == head.column && head.reset_mode == RESET_GAP) begin
          schedule_core_reset(clk_edge + 1, head.reset_length);
          est_queue[0].reset_column = -1;
        end else begin
          if (head.reset_column == head.column) begin
            schedule_core_reset(clk_edge + 1, head.reset_length);
          end
          est_current.tag    = head.tag;
          est_current.source = head.source;
          est_current.column = head.column;
          est_current_data   = head.source >= 0 ? case_data(head.source, head.column)
                                                : stream_beats[head.column][0 +: BEAT_BITS];
          est_presenting     = 1'b1;
          est_head_started   = 1'b0;
          if (head.count <= 1) begin
            void'(est_queue.pop_front());
          end else begin
            est_queue[0].column       = head.column + 1;
            est_queue[0].count        = head.count - 1;
            est_queue[0].gap          = 0;
            est_queue[0].present_edge = 0;
          end
        end
      end
    end
    if (est_presenting) begin
      drive_est_valid = 1'b1;
      drive_est_data  = est_current_data;
      drive_est_tag   = est_current.tag;
    end else begin
      drive_est_valid = 1'b0;
      drive_est_data  = random_beat();
      drive_est_tag   = random_word();
    end
  endfunction

  function automatic void monitor_estimator();
    if (est_valid && est_ready === 1'b1) begin
      if (!est_presenting) begin
        error("bench: estimator transfer without a presented beat");
        return;
      end
      if (core_port_closed(clk_edge)) begin
        error($sformatf("estimator beat %04h taken while the core reset is in force", est_tag));
      end
      est_transfers++;
      est_last_edge  = clk_edge;
      if (keep_beat_edges) begin
        beat_edges.push_back(clk_edge);
      end
      est_presenting = 1'b0;
      frame_beat(est_current, clk_edge);
    end
  endfunction

  // ==========================================================================
  // Detector driver and scoreboard
  // ==========================================================================
  int det_ready_percent = 100;
  bit det_hold_low      = 1'b0;
  int det_pulse_edges[$];
  bit drive_det_ready   = 1'b0;

  function automatic void drive_detector();
    if (det_hold_low) begin
      drive_det_ready = 1'b0;
      if (det_pulse_edges.size() > 0 && det_pulse_edges[0] == clk_edge) begin
        drive_det_ready = 1'b1;
        void'(det_pulse_edges.pop_front());
      end
    end else begin
      drive_det_ready = random_below(100) < det_ready_percent;
    end
  endfunction

  function automatic void monitor_detector();
    expected_t expected;
    if (det_valid !== 1'b1 || det_ready !== 1'b1) begin
      return;
    end
    if (core_port_closed(clk_edge)) begin
      error("detector record sent while the core reset is in force");
    end
    records_seen++;
    last_record_edge = clk_edge;
    if (keep_record_edges) begin
      record_edges.push_back(clk_edge);
    end
    record_event(EVENT_RECORD, clk_edge + 1);
    if (det_data[FIELD_CLAMP +: 4] != 0) begin
      record_event(EVENT_CLAMP, clk_edge + 1);
    end
    if (expected_queue.size() == 0) begin
      error($sformatf("record not expected: %s", record_text(det_data)));
      return;
    end
    expected = expected_queue.pop_front();
    if (det_data !== expected.record) begin
      error($sformatf("record %0d (case %0d) differs\n  expected %s\n  seen     %s\n  expected %088h\n  seen     %088h",
                      records_seen, expected.source, record_text(expected.record),
                      record_text(det_data), expected.record, det_data));
    end
  endfunction

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  access_t write_queue[$];
  access_t read_queue[$];
  result_t results [int];
  access_t access_of [int];
  int      next_access_id    = 1;

  bit      write_presenting  = 1'b0;
  access_t write_current;
  int      write_since       = 0;
  int      write_data_wait   = 0;
  bit      write_open        = 1'b0;
  int      write_open_id     = 0;
  int      write_open_edge   = 0;
  int      write_ready_wait  = 0;

  bit      read_presenting   = 1'b0;
  access_t read_current;
  int      read_since        = 0;
  bit      read_open         = 1'b0;
  int      read_open_id      = 0;
  int      read_open_edge    = 0;
  int      read_ready_wait   = 0;

  int      last_response_edge = -NEVER;
  int      response_percent   = 100;
  bit      axi_fill_writes    = 1'b0;
  bit      axi_fill_reads     = 1'b0;
  bit      axi_eager          = 1'b0;
  int      axi_accepts        = 0;

  bit          drive_awvalid = 1'b0;
  logic [11:0] drive_awaddr  = '0;
  bit          drive_wvalid  = 1'b0;
  logic [31:0] drive_wdata   = '0;
  logic [3:0]  drive_wstrb   = '0;
  bit          drive_bready  = 1'b0;
  bit          drive_arvalid = 1'b0;
  logic [11:0] drive_araddr  = '0;
  bit          drive_rready  = 1'b0;

  function automatic access_t make_access(input bit write, input logic [11:0] addr,
                                          input logic [31:0] data, input logic [3:0] strb);
    access_t access;
    access.id             = 0;
    access.write          = write;
    access.addr           = addr;
    access.data           = data;
    access.strb           = strb;
    access.present_edge   = 0;
    access.data_delay     = 0;
    access.response_delay = 0;
    access.check          = 1'b1;
    access.reset_offset   = 0;
    access.reset_kind     = RESET_KIND_NONE;
    return access;
  endfunction

  function automatic int post_access(input access_t access);
    result_t result;
    access.id = next_access_id++;
    result.accepted      = 1'b0;
    result.done          = 1'b0;
    result.discarded     = 1'b0;
    result.accept_edge   = -1;
    result.response_edge = -1;
    result.resp          = '0;
    result.data          = '0;
    results[access.id]   = result;
    access_of[access.id] = access;
    if (access.write) begin
      write_queue.push_back(access);
    end else begin
      read_queue.push_back(access);
    end
    return access.id;
  endfunction

  // Filler accesses keep a valid up at all times without changing state: a
  // noise write repeats the entry's value, a read goes to RECORD_COUNT.
  function automatic void fill_accesses();
    access_t access;
    int      index;
    if (axi_fill_writes && write_queue.size() == 0) begin
      index  = random_below(RESERVED_PAIR_FIRST);
      access = make_access(1'b1, {2'b00, index[7:0], 2'b00}, noise_value[index], 4'hF);
      void'(post_access(access));
    end
    if (axi_fill_reads && read_queue.size() == 0) begin
      access = make_access(1'b0, ADDR_RECORD_COUNT, '0, 4'h0);
      void'(post_access(access));
    end
  endfunction

  function automatic void schedule_access_reset(input access_t access);
    if (access.reset_kind == RESET_KIND_CORE) begin
      schedule_core_reset(clk_edge + 4 + access.reset_offset, 16);
    end else if (access.reset_kind == RESET_KIND_AXI) begin
      schedule_axi_reset(clk_edge + 4 + access.reset_offset, 2);
    end
  endfunction

  function automatic void finish_access(input int id, input bit discarded, input logic [1:0] resp,
                                        input logic [31:0] data);
    access_t     access = access_of[id];
    logic [31:0] value;
    results[id].done          = 1'b1;
    results[id].discarded     = discarded;
    results[id].response_edge = clk_edge;
    results[id].resp          = resp;
    results[id].data          = data;
    if (discarded) begin
      return;
    end
    if (resp !== expected_resp(access)) begin
      error($sformatf("%s %03h: response %b, expected %b", access.write ? "write" : "read",
                      access.addr, resp, expected_resp(access)));
    end
    if (!access.write && access.check) begin
      if (!expected_read(access, results[id].accept_edge, value)) begin
        error($sformatf("bench: read of %03h before its entry was written", access.addr));
      end else if (data !== value) begin
        error($sformatf("read %03h accepted on edge %0d: %08h, expected %08h", access.addr,
                        results[id].accept_edge, data, value));
      end
    end
  endfunction

  function automatic void monitor_axi();
    bit write_taken = s_axi_awvalid && s_axi_awready === 1'b1 && s_axi_wvalid && s_axi_wready === 1'b1;
    bit read_taken  = s_axi_arvalid && s_axi_arready === 1'b1;
    bit write_done  = s_axi_bvalid === 1'b1 && s_axi_bready;
    bit read_done   = s_axi_rvalid === 1'b1 && s_axi_rready;
    bit first_edge;

    // Readies held low by either reset
    if (clk_edge >= core_axi_last() + 2 && clk_edge <= core_axi_first() - 2
        && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)) begin
      error("AXI4-Lite ready high while the core reset holds it low");
    end
    if (clk_edge >= axi_assert_edge + 2 && clk_edge <= axi_axi_first() - 2
        && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0
            || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)) begin
      error("AXI4-Lite ready or response valid high during axi_rst_n");
    end

    // Responses
    if (write_open && clk_edge < write_open_edge + 4 && s_axi_bvalid === 1'b1) begin
      error("bvalid before the second axi_clk edge after acceptance");
    end
    if (write_open && clk_edge == write_open_edge + 4 && s_axi_bvalid !== 1'b1) begin
      error("bvalid not high on the second axi_clk edge after acceptance");
    end
    if (read_open && clk_edge < read_open_edge + 6 && s_axi_rvalid === 1'b1) begin
      error("rvalid before the third axi_clk edge after acceptance");
    end
    if (read_open && clk_edge == read_open_edge + 6 && s_axi_rvalid !== 1'b1) begin
      error("rvalid not high on the third axi_clk edge after acceptance");
    end
    if (write_done) begin
      if (!write_open) begin
        error("write response without an open write");
      end else begin
        write_open = 1'b0;
        last_response_edge = clk_edge;
        finish_access(write_open_id, 1'b0, s_axi_bresp, '0);
      end
    end
    if (read_done) begin
      if (!read_open) begin
        error("read response without an open read");
      end else begin
        read_open = 1'b0;
        last_response_edge = clk_edge;
        finish_access(read_open_id, 1'b0, s_axi_rresp, s_axi_rdata);
      end
    end

    // First handshake after a reset, with the valids held through it
    first_edge = (clk_edge == core_axi_first() || clk_edge == axi_axi_first())
                 && !handshake_forbidden(clk_edge) && !write_open && !read_open
                 && last_response_edge <= clk_edge - 4
                 && ((write_presenting && write_since <= clk_edge - 4 && write_data_wait == 0)
                     || (read_presenting && read_since <= clk_edge - 4));
    if (first_edge) begin
      if (!write_taken && !read_taken) begin
        error("no AXI4-Lite handshake on the first edge allowed after a reset");
      end
      if (clk_edge == core_axi_first()) core_first_accesses++;
      if (clk_edge == axi_axi_first()) axi_first_accesses++;
    end

    // Acceptance
    if (write_taken) begin
      if (!write_presenting) begin
        error("bench: write accepted while none was presented");
      end else begin
        if (handshake_forbidden(clk_edge)) begin
          error($sformatf("write %03h accepted while a reset holds the slave", write_current.addr));
        end
        axi_accepts++;
        write_presenting = 1'b0;
        results[write_current.id].accepted    = 1'b1;
        results[write_current.id].accept_edge = clk_edge;
        access_effects(write_current, clk_edge);
        write_open       = 1'b1;
        write_open_id    = write_current.id;
        write_open_edge  = clk_edge;
        write_ready_wait = write_current.response_delay;
      end
    end
    if (read_taken) begin
      if (!read_presenting) begin
        error("bench: read accepted while none was presented");
      end else begin
        if (handshake_forbidden(clk_edge)) begin
          error($sformatf("read %03h accepted while a reset holds the slave", read_current.addr));
        end
        axi_accepts++;
        read_presenting = 1'b0;
        results[read_current.id].accepted    = 1'b1;
        results[read_current.id].accept_edge = clk_edge;
        read_open       = 1'b1;
        read_open_id    = read_current.id;
        read_open_edge  = clk_edge;
        read_ready_wait = read_current.response_delay;
      end
    end

    // axi_rst_n discards every open response
    if (axi_assert_now) begin
      if (write_open) begin
        write_open = 1'b0;
        finish_access(write_open_id, 1'b1, '0, '0);
      end
      if (read_open) begin
        read_open = 1'b0;
        finish_access(read_open_id, 1'b1, '0, '0);
      end
    end
  endfunction

  function automatic void drive_axi();
    fill_accesses();

    // Write channel
    if (!write_presenting && (axi_eager || !write_open) && write_queue.size() > 0
        && clk_edge >= write_queue[0].present_edge) begin
      write_current    = write_queue.pop_front();
      write_presenting = 1'b1;
      write_since      = clk_edge;
      write_data_wait  = write_current.data_delay;
      schedule_access_reset(write_current);
    end else if (write_presenting && write_data_wait > 0) begin
      write_data_wait--;
    end
    drive_awvalid = write_presenting;
    drive_wvalid  = write_presenting && write_data_wait == 0;
    if (write_presenting) begin
      drive_awaddr = write_current.addr;
      drive_wdata  = write_current.data;
      drive_wstrb  = write_current.strb;
    end else begin
      drive_awaddr = random_word();
      drive_wdata  = random_word();
      drive_wstrb  = random_word();
    end

    // Read channel
    if (!read_presenting && (axi_eager || !read_open) && read_queue.size() > 0
        && clk_edge >= read_queue[0].present_edge) begin
      read_current    = read_queue.pop_front();
      read_presenting = 1'b1;
      read_since      = clk_edge;
      schedule_access_reset(read_current);
    end
    drive_arvalid = read_presenting;
    drive_araddr  = read_presenting ? read_current.addr : random_word();

    // Response readies
    if (write_open && write_ready_wait > 0) begin
      write_ready_wait--;
      drive_bready = 1'b0;
    end else begin
      drive_bready = random_below(100) < response_percent;
    end
    if (read_open && read_ready_wait > 0) begin
      read_ready_wait--;
      drive_rready = 1'b0;
    end else begin
      drive_rready = random_below(100) < response_percent;
    end
  endfunction

  // ==========================================================================
  // Resets at the ports
  // ==========================================================================
  function automatic void sample_resets();
    core_assert_now = 1'b0;
    axi_assert_now  = 1'b0;
    if (!rst_n && !core_low) begin
      core_low           = 1'b1;
      core_assert_edge   = clk_edge;
      core_assert_phase  = phase_of(clk_edge);
      core_assert_now    = 1'b1;
      core_length_active = core_reset_length;
      core_resets++;
    end else if (rst_n && core_low) begin
      core_low           = 1'b0;
      core_release_edge  = clk_edge;
      core_release_phase = phase_of(clk_edge);
    end
    if (is_axi_edge(clk_edge)) begin
      if (!axi_rst_n && !axi_low) begin
        axi_low           = 1'b1;
        axi_assert_edge   = clk_edge;
        axi_assert_now    = 1'b1;
        axi_length_active = axi_reset_length;
        axi_resets++;
      end else if (axi_rst_n && axi_low) begin
        axi_low          = 1'b0;
        axi_release_edge = clk_edge;
      end
    end
  endfunction

  // A core reset clears the flags and counters on edge p + 2.
  function automatic void apply_core_reset();
    int clear_edge;
    if (!core_assert_now) begin
      return;
    end
    clear_edge = clk_edge + core_assert_phase + 2;
    for (int kind = 0; kind < 4; kind++) begin
      add_counter_clear(kind, clear_edge);
      add_flag_clear(kind, clear_edge, 1'b0);
    end
    frame_reset();
  endfunction

  function automatic void check_core_ports();
    if (core_port_closed(clk_edge)) begin
      if (est_ready !== 1'b0) begin
        error($sformatf("est_ready high %0d edges after rst_n was sampled low", clk_edge - core_assert_edge));
      end
      if (det_valid !== 1'b0) begin
        error($sformatf("det_valid high %0d edges after rst_n was sampled low", clk_edge - core_assert_edge));
      end
    end
    if (!core_low && core_release_edge > core_assert_edge
        && clk_edge == core_release_edge + core_release_phase + 9) begin
      if (est_ready !== 1'b1) begin
        error("est_ready not high on edge p + 9 after rst_n was released");
      end else if (est_valid) begin
        core_first_beats++;
      end
    end
  endfunction

  function automatic void drive_resets();
    if (core_reset_at == clk_edge + 1) begin
      drive_rst_n   = 1'b0;
      core_reset_at = -1;
    end else if (core_low && clk_edge - core_assert_edge + 1 >= core_length_active) begin
      drive_rst_n = 1'b1;
    end
    if (is_axi_edge(clk_edge)) begin
      if (axi_reset_at == clk_edge + 2) begin
        drive_axi_rst_n = 1'b0;
        axi_reset_at    = -1;
      end else if (axi_low && (clk_edge - axi_assert_edge) / 2 + 1 >= axi_length_active) begin
        drive_axi_rst_n = 1'b1;
      end
    end
  endfunction

  // ==========================================================================
  // Cycle step
  // ==========================================================================
  // Every port is handled in one process, in a fixed order, so monitors,
  // models and drivers agree on each edge in every simulator.
  function automatic void step();
    sample_resets();
    if (clk_edge >= 4) begin
      judge = 1'b1;
    end
    if (clk_edge > watchdog_edges) begin
      error($sformatf("watchdog: test %s still running after %0d edges", test_name, clk_edge));
      stop_failed("watchdog");
    end
    if (judge) begin
      monitor_detector();
      monitor_estimator();
      if (is_axi_edge(clk_edge)) begin
        monitor_axi();
      end
      check_core_ports();
    end
    apply_core_reset();
    drive_estimator();
    drive_detector();
    if (is_axi_edge(clk_edge)) begin
      drive_axi();
    end
    drive_resets();
    serve_register_check();
  endfunction

  always @(posedge clk) begin
    step();
    est_valid     <= drive_est_valid;
    est_data      <= drive_est_data;
    est_tag       <= drive_est_tag;
    det_ready     <= drive_det_ready;
    rst_n         <= drive_rst_n;
    axi_rst_n     <= drive_axi_rst_n;
    s_axi_awvalid <= drive_awvalid;
    s_axi_awaddr  <= drive_awaddr;
    s_axi_wvalid  <= drive_wvalid;
    s_axi_wdata   <= drive_wdata;
    s_axi_wstrb   <= drive_wstrb;
    s_axi_bready  <= drive_bready;
    s_axi_arvalid <= drive_arvalid;
    s_axi_araddr  <= drive_araddr;
    s_axi_rready  <= drive_rready;
  end

  // ==========================================================================
  // Test tasks
  // ==========================================================================
  // Tests run between edges, so what they set is seen by the next step.
  task automatic wait_edges(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until_edge(input int edge_number);
    while (clk_edge < edge_number) begin
      @(negedge clk);
    end
  endtask

  function automatic bit axi_idle();
    return write_queue.size() == 0 && read_queue.size() == 0 && !write_presenting
           && !read_presenting && !write_open && !read_open;
  endfunction

  function automatic bit traffic_idle();
    return est_queue.size() == 0 && !est_presenting && expected_queue.size() == 0;
  endfunction

  // Every wait is one loop around a function, because the simulator
  // expands a timed task at each of its call sites.
  localparam int WAIT_IDLE   = 0;
  localparam int WAIT_SENT   = 1;
  localparam int WAIT_ACCESS = 2;

  function automatic bit wait_over(input int kind, input int argument, input int start,
                                   input int limit, input string what);
    bit over;
    case (kind)
      WAIT_IDLE:   over = traffic_idle() && axi_idle();
      WAIT_SENT:   over = est_queue.size() == 0 && !est_presenting;
      default:     over = results[argument].done;
    endcase
    if (over) begin
      return 1'b1;
    end
    if (clk_edge - start <= limit) begin
      return 1'b0;
    end
    case (kind)
      WAIT_IDLE: begin
        error($sformatf("%s: not idle after %0d edges (%0d runs to send, %0d records expected, AXI4-Lite %s, est_ready %b, det_valid %b, last beat on edge %0d, last record on edge %0d)",
                        what, limit, est_queue.size() + est_presenting, expected_queue.size(),
                        axi_idle() ? "idle" : "busy", est_ready, det_valid, est_last_edge, last_record_edge));
        est_queue.delete();
        expected_queue.delete();
        est_presenting = 1'b0;
      end
      WAIT_SENT: begin
        error($sformatf("%s: beats not taken after %0d edges", what, limit));
      end
      default: begin
        error($sformatf("%s: access %0d to %03h not complete after %0d edges", what, argument,
                        access_of[argument].addr, limit));
      end
    endcase
    return 1'b1;
  endfunction

  task automatic wait_for(input int kind, input int argument, input int limit, input string what);
    int start = clk_edge;
    while (!wait_over(kind, argument, start, limit, what)) begin
      @(negedge clk);
    end
  endtask

  // Idle leaves eight edges for counters to settle behind the last event
  task automatic wait_idle(input string what, input int limit = 60000);
    wait_for(WAIT_IDLE, 0, limit, what);
    wait_edges(8);
  endtask

  task automatic wait_sent(input string what, input int limit = 20000);
    wait_for(WAIT_SENT, 0, limit, what);
  endtask

  task automatic wait_access(input int id, input int limit = 4000);
    wait_for(WAIT_ACCESS, id, limit, "AXI4-Lite access");
  endtask

  function automatic int post_write(input logic [11:0] addr, input logic [31:0] data,
                                    input logic [3:0] strb = 4'hF);
    return post_access(make_access(1'b1, addr, data, strb));
  endfunction

  function automatic int post_read(input logic [11:0] addr, input bit check = 1'b1);
    access_t access = make_access(1'b0, addr, '0, 4'h0);
    access.check = check;
    return post_access(access);
  endfunction

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data,
                           input logic [3:0] strb = 4'hF);
    wait_access(post_write(addr, data, strb));
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, input bit check = 1'b1);
    int id = post_read(addr, check);
    wait_access(id);
    data = results[id].data;
  endtask

  // Next axi_clk edge on which an access can be presented; it is accepted
  // four clk edges later by an idle slave
  function automatic int next_axi_edge(input int after_edge);
    return is_axi_edge(after_edge + 1) ? after_edge + 1 : after_edge + 2;
  endfunction

  function automatic void post_noise_table(input bit write, input bit from_stream);
    for (int index = 0; index < NOISE_WORDS; index++) begin
      if (write) begin
        void'(post_write({2'b00, index[7:0], 2'b00}, from_stream ? stream_noise[index] : pool_noise[index]));
      end else begin
        void'(post_read({2'b00, index[7:0], 2'b00}));
      end
    end
  endfunction

  task automatic load_noise(input bit from_stream);
    post_noise_table(1'b1, from_stream);
    wait_idle("noise table load");
  endtask

  task automatic check_noise_table();
    post_noise_table(1'b0, 1'b0);
    wait_idle("noise table readback");
  endtask

  task automatic write_noise_entry(input int index, input logic [31:0] value);
    axi_write({2'b00, index[7:0], 2'b00}, value);
  endtask

  // STATUS and the four counters against the bench's model
  int register_reads [5];

  function automatic int post_register_reads(input bit check);
    register_reads[0] = post_read(ADDR_STATUS, check);
    register_reads[1] = post_read(ADDR_CANCEL_COUNT, check);
    register_reads[2] = post_read(ADDR_DROP_COUNT, check);
    register_reads[3] = post_read(ADDR_RECORD_COUNT, check);
    register_reads[4] = post_read(ADDR_CLAMP_COUNT, check);
    return register_reads[4];
  endfunction

  // The reads are posted by the cycle step, which keeps this task small
  // at each of its many call sites.
  int register_checks_asked  = 0;
  int register_checks_posted = 0;
  bit register_check_compare = 1'b1;

  function automatic void serve_register_check();
    if (register_checks_posted < register_checks_asked) begin
      void'(post_register_reads(register_check_compare));
      register_checks_posted++;
    end
  endfunction

  task automatic read_registers(input bit compare);
    register_check_compare = compare;
    register_checks_asked++;
    while (register_checks_posted < register_checks_asked) begin
      @(negedge clk);
    end
    wait_access(register_reads[4]);
  endtask

  task automatic check_registers(input string what);
    $display("NOTE: edge %0d: registers checked after %s", clk_edge, what);
    read_registers(1'b1);
  endtask

  task automatic wait_core_low(input int limit = 20000);
    int start = clk_edge;
    while (!core_low && clk_edge - start < limit) begin
      @(negedge clk);
    end
  endtask

  // Each reset test must have met a transfer held through a reset
  function automatic void require_first_transfers(input string what, input bit core, input bit axi);
    $display("NOTE: %s: %0d beats and %0d accesses taken on the first edge after rst_n, %0d accesses after axi_rst_n",
             what, core_first_beats, core_first_accesses, axi_first_accesses);
    if (core && (core_first_beats == 0 || core_first_accesses == 0)) begin
      error($sformatf("%s: no beat and access held through a core reset", what));
    end
    if (axi && axi_first_accesses == 0) begin
      error($sformatf("%s: no access held through an AXI4-Lite reset", what));
    end
  endfunction

  task automatic core_reset(input int length = 16, input int phase = -1);
    int edge_zero = clk_edge + 2;
    if (phase >= 0 && phase_of(edge_zero) != phase) begin
      edge_zero++;
    end
    schedule_core_reset(edge_zero, length);
    wait_until_edge(edge_zero + length + 12);
  endtask

  // Pool cases in order, skipping the reserved pairs and any case whose tag
  // would repeat the one before it
  int          pool_next     = 0;
  int          cases_sent    = 0;
  logic [15:0] last_sent_tag = '0;
  bit          last_sent_any = 1'b0;

  function automatic int take_pool_case();
    int source;
    do begin
      source    = pool_next;
      pool_next = (pool_next + 1) % POOL_CASES;
    end while (case_tag(source)[15:8] >= RESERVED_PAIR_FIRST
               || (last_sent_any && case_tag(source) == last_sent_tag));
    return source;
  endfunction

  function automatic void push_run(input run_t run);
    est_queue.push_back(run);
    last_sent_tag = run.tag;
    last_sent_any = 1'b1;
  endfunction

  function automatic void push_case(input int source, input int first_gap = 0);
    run_t run = make_run(source, 0, 4);
    run.gap = first_gap;
    push_run(run);
    cases_sent++;
  endfunction

  function automatic void push_beat(input int source, input int column, input int gap = 0);
    run_t run = make_run(source, column, 1);
    run.gap = gap;
    push_run(run);
  endfunction

  function automatic void push_pool(input int count);
    int target = cases_sent + count;
    while (cases_sent < target) begin
      push_case(take_pool_case());
    end
  endfunction

  task automatic start_pool_mode();
    expect_from_framing = 1'b1;
    load_noise(1'b0);
  endtask

  // ==========================================================================
  // Vector streams of the model
  // ==========================================================================
  function automatic bit stream_load(input string name);
    $display("NOTE: edge %0d: vector stream %s", clk_edge, name);
    for (int index = 0; index < 7; index++) begin
      stream_summary[index] = 'x;
    end
    $readmemh({"tests/cases/", name, ".beats.hex"}, stream_beats);
    $readmemh({"tests/cases/", name, ".records.hex"}, stream_records);
    $readmemh({"tests/cases/", name, ".noise.hex"}, stream_noise);
    $readmemh({"tests/cases/", name, ".summary.hex"}, stream_summary);
    if ($isunknown(stream_summary[6]) || stream_summary[0] == 0 || stream_summary[0] > STREAM_BEATS
        || stream_summary[1] > STREAM_RECORDS) begin
      error($sformatf("vector stream %s missing or too long", name));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void stream_queue(input bit full_rate);
    expected_t   expected;
    run_t        run;
    logic [31:0] control;
    int          first_record = records_seen;
    expect_from_framing = 1'b0;
    for (int index = 0; index < stream_summary[1]; index++) begin
      expected.record = stream_records[index];
      expected.source = -1;
      expected.serial = index;
      expected_queue.push_back(expected);
    end
    for (int index = 0; index < stream_summary[0]; index++) begin
      control          = stream_beats[index][BEAT_BITS + TAG_BITS +: 32];
      run.tag          = stream_beats[index][BEAT_BITS +: TAG_BITS];
      run.source       = -1;
      run.column       = index;
      run.count        = 1;
      run.gap          = full_rate ? 0 : control[7:0];
      run.present_edge = 0;
      run.wait_records = control[8] ? first_record + control[31:16] : 0;
      run.reset_column = control[8] ? index : -1;
      run.reset_mode   = RESET_GAP;
      run.reset_length = 16;
      est_queue.push_back(run);
    end
  endfunction

  // Registers against the model's counts since the stream's last reset
  function automatic void stream_check_registers(input string name);
    string names [5] = '{"STATUS", "CANCEL_COUNT", "DROP_COUNT", "RECORD_COUNT", "CLAMP_COUNT"};
    int    expected [5];
    expected[0] = stream_summary[6];
    for (int index = 1; index < 5; index++) begin
      expected[index] = stream_summary[index + 1];
    end
    for (int index = 0; index < 5; index++) begin
      if (results[register_reads[index]].data !== expected[index]) begin
        error($sformatf("stream %s: %s %0d, model %0d", name, names[index],
                        results[register_reads[index]].data, expected[index]));
      end
    end
  endfunction

  // A stream starts after a core reset, because the model's counts start
  // from zero and no tag is committed at its start. A reset inside it is
  // applied once every record before it has been taken.
  task automatic play_stream(input string name, input bit full_rate = 1'b0);
    if (!stream_load(name)) begin
      return;
    end
    core_reset(16);
    load_noise(1'b1);
    stream_queue(full_rate);
    wait_idle({"vector stream ", name}, 30 * stream_summary[0] + 4000);
    read_registers(1'b0);
    stream_check_registers(name);
    expect_from_framing = 1'b1;
  endtask

  // ==========================================================================
  // Test: sustained workload
  // ==========================================================================
  // The model's sustained stream at full rate with det_ready high. The rate
  // is taken between the 256th and the 1,792nd record, away from the fill
  // and drain of the slices.
  task automatic test_workload();
    localparam int FIRST = 256;
    localparam int LAST  = 1792;
    real rate;
    keep_record_edges = 1'b1;
    record_edges.delete();
    play_stream("sustained", 1'b1);
    if (record_edges.size() < LAST + 1) begin
      error($sformatf("workload: only %0d records", record_edges.size()));
      return;
    end
    rate = real'(LAST - FIRST) / (real'(record_edges[LAST] - record_edges[FIRST]) * period_ns) * 1000.0;
    $display("FIGURE factorizations_per_us %0.2f", rate);
    $display("FIGURE steady_start_ns %0.1f", record_edges[FIRST] * period_ns);
    $display("FIGURE steady_end_ns %0.1f", record_edges[LAST] * period_ns);
    $display("FIGURE cycles %0d", record_edges[record_edges.size() - 1]);
    if (rate < 92.0) begin
      error($sformatf("workload: %0.2f factorizations per us, below the 92 required", rate));
    end
  endtask

  // ==========================================================================
  // Test: random back-pressure on both links
  // ==========================================================================
  task automatic test_backpressure();
    logic [31:0] value;
    start_pool_mode();
    for (int round = 0; round < 6; round++) begin
      est_gap_percent   = 10 + random_below(50);
      est_gap_max       = 1 + random_below(12);
      det_ready_percent = 10 + random_below(90);
      push_pool(100);
      // RECORD_COUNT read in traffic, exact to the edge
      for (int read = 0; read < 8; read++) begin
        wait_edges(50 + random_below(200));
        axi_read(ADDR_RECORD_COUNT, value);
      end
      if (random_below(2) == 1) begin
        det_ready_percent = 0;
        wait_edges(200 + random_below(1500));
        det_ready_percent = 60;
      end
      wait_idle($sformatf("back-pressure round %0d", round));
    end
    est_gap_percent   = 0;
    det_ready_percent = 100;
    check_registers("back-pressure");
  endtask

  // ==========================================================================
  // Test: every buffer full
  // ==========================================================================
  task automatic test_fill();
    int start;
    int taken;
    start_pool_mode();
    det_hold_low = 1'b1;
    push_pool(700);
    start = clk_edge;
    while (clk_edge - est_last_edge < 3000) begin
      if (clk_edge - start > 40000) begin
        error("fill: est_ready never stayed low with det_ready held low");
        break;
      end
      @(negedge clk);
    end
    taken = est_transfers;
    $display("FIGURE fill_subcarriers %0d", commits);
    wait_edges(2000);
    if (est_transfers != taken) begin
      error("fill: a beat was taken after est_ready had stayed low for 3,000 cycles");
    end
    if (det_valid !== 1'b1) begin
      error("fill: det_valid low with records queued");
    end
    if (est_queue.size() == 0) begin
      error("fill: every beat was taken, so the buffers never filled");
    end
    det_hold_low = 1'b0;
    wait_idle("fill release", 20000);
    check_registers("fill");
  endtask

  // ==========================================================================
  // Test: core resets in mid-traffic at each beat offset
  // ==========================================================================
  task automatic test_resets();
    run_t run;
    logic [31:0] value;
    play_stream("resets");
    start_pool_mode();

    for (int round = 0; round < 10; round++) begin
      int offset = round % 4;
      int mode   = round < 4 ? RESET_GAP : RESET_OFFERED;
      det_ready_percent = round >= 8 ? 0 : 100;
      push_pool(12 + random_below(12));
      run = make_run(take_pool_case(), 0, 4);
      run.reset_column = offset;
      run.reset_mode   = mode;
      run.reset_length = 16 + random_below(9);
      push_run(run);
      push_pool(8);
      // A read presented during the reset is taken on the first edge allowed
      wait_core_low();
      wait_edges(random_below(8));
      void'(post_read(round % 2 == 0 ? ADDR_RECORD_COUNT : ADDR_NOISE));
      det_ready_percent = 100;
      wait_idle($sformatf("reset round %0d", round));
      check_registers($sformatf("reset round %0d", round));
    end
    for (int offset = 0; offset < 4; offset++) begin
      if (reset_offsets[offset] == 0) begin
        error($sformatf("resets: no reset met a subcarrier at beat offset %0d", offset));
      end
    end
    require_first_transfers("resets", 1'b1, 1'b0);
    $display("FIGURE records_lost_in_resets %0d", records_lost);
  endtask

  // ==========================================================================
  // Test: lost, repeated and duplicated beats
  // ==========================================================================
  task automatic test_framing();
    int first;
    int second;
    int retag;
    run_t run;
    play_stream("framing");
    start_pool_mode();

    // A lost beat at each position and in each slice: A, C, D, E, F
    for (int lost = 0; lost < 8; lost++) begin
      wait_edges(random_below(20));
      push_pool(1 + lost % 4);
      first = take_pool_case();
      for (int column = 0; column < 4; column++) begin
        if (column != lost % 4) push_beat(first, column, lost >= 4 ? random_below(3) : 0);
      end
      push_pool(5);
    end
    wait_idle("lost beats");
    check_registers("lost beats");

    // The committed tag repeated alone, and then during an assembly, where
    // it starts a new subcarrier
    first = take_pool_case();
    push_case(first);
    push_beat(first, 3);
    push_beat(first, 3);
    second = take_pool_case();
    push_beat(second, 0);
    push_beat(second, 1);
    retag = first;
    for (int source = 0; source < POOL_CASES; source++) begin
      if (source != first && case_tag(source)[15:8] == case_tag(first)[15:8]
          && case_tag(source) != case_tag(first)) begin
        retag = source;
        break;
      end
    end
    if (retag == first) begin
      error("bench: no second pool case in the pair of the repeated tag");
    end
    run     = make_run(retag, 0, 4);
    run.tag = case_tag(first);
    push_run(run);
    push_pool(6);
    wait_idle("repeated tag");
    check_registers("repeated tag");

    // Runs of single beats, each cancelled by the next, in every slice. Each
    // restarts input bank 0 while it still writes the beat before.
    for (int target = 0; target < 4; target++) begin
      push_pool((target - commits_since_reset % 4 + 4) % 4);
      wait_idle("single beats");
      est_hold = 1'b1;
      for (int single = 0; single < 6; single++) begin
        push_beat(take_pool_case(), random_below(4), single == 5 ? 0 : random_below(2));
        wait_edges(1);
      end
      push_pool(3);
      est_hold = 1'b0;
      wait_idle("single beats");
    end
    check_registers("single beats");
  endtask

  // ==========================================================================
  // Test: resets on both clk phases with every valid held high
  // ==========================================================================
  task automatic test_reset_phase();
    start_pool_mode();
    axi_fill_writes = 1'b1;
    axi_fill_reads  = 1'b1;
    axi_eager       = 1'b1;
    for (int round = 0; round < 8; round++) begin
      int assert_phase  = round % 2;
      int release_phase = (round / 2) % 2;
      int length        = 16 + random_below(4) * 2 + (assert_phase != release_phase);
      // Enough cases to keep est_valid high through the reset, when the
      // empty slices take a beat in every cycle
      push_pool(200 - est_queue.size());
      wait_edges(100 + random_below(200));
      if (est_queue.size() == 0 || !write_presenting || !read_presenting) begin
        error($sformatf("bench: a valid was low when the reset started (beats %0d, write %b, read %b)", est_queue.size(), write_presenting, read_presenting));
      end
      core_reset(length, assert_phase);
      if (core_release_phase != release_phase) begin
        error("bench: reset released on the wrong phase");
      end
      wait_edges(200);
    end
    axi_fill_writes = 1'b0;
    axi_fill_reads  = 1'b0;
    axi_eager       = 1'b0;
    wait_idle("reset phases");
    require_first_transfers("reset phases", 1'b1, 1'b0);
    push_pool(40);
    wait_idle("traffic after the reset phases");
    check_registers("reset phases");
    check_noise_table();
  endtask

  // ==========================================================================
  // Test: minimum resets from random traffic and inside AXI4-Lite accesses
  // ==========================================================================
  task automatic test_reset_min();
    access_t access;
    int      id;
    int      index;
    logic [31:0] value;
    start_pool_mode();

    // From a random point of traffic
    for (int round = 0; round < 9; round++) begin
      int kind = round % 3;
      est_gap_percent   = random_below(40);
      est_gap_max       = 4;
      det_ready_percent = 40 + random_below(60);
      axi_fill_reads    = 1'b1;
      push_pool(60);
      wait_edges(50 + random_below(600));
      if (kind == 0 || kind == 2) begin
        schedule_core_reset(clk_edge + 2, 16);
      end
      if (kind == 1 || kind == 2) begin
        schedule_axi_reset(next_axi_edge(clk_edge + 1 + random_below(8)), 2);
      end
      wait_edges(40);
      axi_fill_reads = 1'b0;
      wait_idle($sformatf("minimum reset round %0d", round));
      check_registers($sformatf("minimum reset round %0d", round));
    end
    est_gap_percent   = 0;
    det_ready_percent = 100;

    // Reset edge in each cycle of a noise write, a noise read and a
    // counter read
    for (int kind = RESET_KIND_CORE; kind <= RESET_KIND_AXI; kind++) begin
      for (int offset = -3; offset <= 8; offset++) begin
        for (int target = 0; target < 3; target++) begin
          if (kind == RESET_KIND_AXI && (offset < -2 || offset % 2 != 0)) continue;
          index = RESERVED_PAIR_FIRST + random_below(8);
          push_pool(2);
          wait_edges(20);
          if (target == 0) begin
            access = make_access(1'b1, {2'b00, index[7:0], 2'b00}, random_word(), 4'hF);
          end else if (target == 1) begin
            access = make_access(1'b0, {2'b00, index[7:0], 2'b00}, '0, 4'h0);
          end else begin
            access = make_access(1'b0, ADDR_RECORD_COUNT, '0, 4'h0);
          end
          access.present_edge   = next_axi_edge(clk_edge + 1);
          access.response_delay = 3;
          access.reset_kind     = kind;
          access.reset_offset   = offset;
          id = post_access(access);
          wait_edges(60);
          if (!results[id].accepted && !results[id].done) begin
            error($sformatf("access presented through a reset at offset %0d never accepted", offset));
          end
          wait_idle($sformatf("reset at offset %0d of an access", offset));
          axi_read({2'b00, index[7:0], 2'b00}, value);
          void'(post_access(make_access(1'b0, ADDR_RECORD_COUNT, '0, 4'h0)));
        end
      end
    end

    // Both resets together, then the noise RAM as written
    schedule_core_reset(next_axi_edge(clk_edge + 1), 16);
    schedule_axi_reset(next_axi_edge(clk_edge + 1), 2);
    wait_edges(40);
    push_pool(20);
    wait_idle("both resets");
    check_registers("both resets");
    check_noise_table();
    require_first_transfers("minimum resets", 1'b1, 1'b1);
  endtask

  // ==========================================================================
  // Test: flags and counters
  // ==========================================================================
  // Only light traffic runs here, so the distributor never waits for a
  // credit and every event updates its register on the edge the interface
  // description gives. Counter reads are then exact.
  int planned_accept;

  task automatic plan_access(input access_t access, output int id, input int ahead = 8);
    access.present_edge = next_axi_edge(clk_edge + ahead);
    planned_accept      = access.present_edge + 4;
    id = post_access(access);
  endtask

  task automatic expect_accept(input int id, input string what);
    wait_access(id);
    if (results[id].accept_edge != planned_accept) begin
      error($sformatf("%s: access accepted on edge %0d, planned %0d from the interface timing",
                      what, results[id].accept_edge, planned_accept));
    end
  endtask

  // Queued records leave in runs of three in every four cycles (interface
  // description, detector link), so record i leaves i + i / 3 edges after
  // the first.
  function automatic void burst_check();
    string gaps = "";
    bit    paced = record_edges.size() == 64;
    for (int index = 1; paced && index < record_edges.size(); index++) begin
      paced = record_edges[index] - record_edges[0] == index + index / 3;
    end
    if (paced) begin
      return;
    end
    for (int index = 1; index < record_edges.size(); index++) begin
      if (record_edges[index] != record_edges[index - 1] + 1) begin
        gaps = {gaps, $sformatf(" %0d after record %0d (edge %0d);", record_edges[index] - record_edges[index - 1] - 1,
                                index - 1, record_edges[index - 1])};
      end
    end
    error($sformatf("burst: %0d records over %0d edges, expected 64 in runs of three in every four cycles; idle cycles:%s",
                    record_edges.size(), record_edges.size() > 0 ? record_edges[record_edges.size() - 1] - record_edges[0] + 1 : 0,
                    gaps));
  endfunction

  task automatic test_counters();
    int          id;
    int          first;
    int          second;
    access_t     access;
    run_t        run;
    logic [31:0] value;
    start_pool_mode();
    write_noise_entry(RESERVED_PAIR_FIRST, 32'd0);
    check_registers("reset");

    // Single events on both phases
    for (int round = 0; round < 4; round++) begin
      first  = take_pool_case();
      second = take_pool_case();
      push_beat(first, 0, 20);
      push_case(second, 3 + round);
      wait_idle("single cancel");
      check_registers("single cancel");
      first = take_pool_case();
      push_case(first);
      push_beat(first, 3, 3 + round);
      push_pool(1);
      wait_idle("single drop");
      check_registers("single drop");
    end
    det_hold_low = 1'b1;
    push_pool(2);
    push_case(CLAMP_FIRST + 1);
    push_case(CLAMP_FIRST + 2);
    wait_edges(1500);
    det_pulse_edges.push_back(clk_edge + 10);
    det_pulse_edges.push_back(clk_edge + 13);
    det_pulse_edges.push_back(clk_edge + 18);
    det_pulse_edges.push_back(clk_edge + 25);
    wait_edges(40);
    det_hold_low = 1'b0;
    wait_idle("single records");
    check_registers("single records");
    for (int kind = 0; kind < 4; kind++) begin
      if (event_parity[kind][0] == 0 || event_parity[kind][1] == 0) begin
        error($sformatf("bench: event kind %0d not seen on both clk phases", kind));
      end
    end

    // Events in adjacent cycles, and one beat a cycle while the slices hold
    // credits
    beat_edges.delete();
    keep_beat_edges = 1'b1;
    est_hold = 1'b1;
    for (int single = 0; single < 5; single++) begin
      push_beat(take_pool_case(), 0);
      wait_edges(1);
    end
    push_pool(1);
    first = take_pool_case();
    push_case(first);
    for (int column = 0; column < 4; column++) begin
      push_beat(first, column);
    end
    push_pool(2);
    est_hold = 1'b0;
    wait_idle("adjacent events");
    keep_beat_edges = 1'b0;
    if (beat_edges.size() != 25 || beat_edges[24] - beat_edges[0] != 24) begin
      error($sformatf("adjacent events: %0d beats over %0d edges, expected 25 in consecutive cycles",
                      beat_edges.size(), beat_edges.size() > 0 ? beat_edges[beat_edges.size() - 1] - beat_edges[0] + 1 : 0));
    end
    check_registers("adjacent events");

    // Counter clear and W1C against a cancel updating on edges C - 1 to C + 1
    for (int offset = -1; offset <= 1; offset++) begin
      for (int target = 0; target < 2; target++) begin
        first  = take_pool_case();
        second = take_pool_case();
        push_beat(first, 0);
        wait_idle("clear setup");
        access = target == 0 ? make_access(1'b1, ADDR_CANCEL_COUNT, random_word(), 4'hF)
                             : make_access(1'b1, ADDR_STATUS, 32'h1, 4'h1);
        plan_access(access, id);
        // Beat 0 of the second case taken on A + offset, so its cancel
        // updates on A + 2 + offset
        run = make_run(second, 0, 4);
        run.present_edge = planned_accept + offset - 1;
        push_run(run);
        expect_accept(id, "clear");
        wait_idle("clear against an event");
        check_registers($sformatf("clear %0d against an event at offset %0d", target, offset));
      end
    end

    // Clears act once, and writes that clear nothing
    axi_write(ADDR_CANCEL_COUNT, 32'h0);
    for (int single = 0; single < 3; single++) begin
      push_beat(take_pool_case(), 1);
      wait_edges(1);
    end
    push_pool(1);
    wait_idle("clear once");
    axi_write(ADDR_DROP_COUNT, 32'hffff_ffff, 4'h0);
    axi_write(ADDR_STATUS, 32'h7, 4'he);
    check_registers("clear once");
    axi_write(ADDR_STATUS, 32'h2);
    check_registers("W1C of DROP");
    axi_write(ADDR_STATUS, 32'h5);
    check_registers("W1C of CANCEL and CLAMP");

    // A burst of 64 records released at once, read and cleared in flight
    det_hold_low = 1'b1;
    for (int record = 0; record < 64; record++) begin
      wait_edges(1);
      if (record % 16 == 5) begin
        push_case(CLAMP_FIRST + record / 16);
      end else begin
        push_pool(1);
      end
    end
    wait_sent("burst queue");
    wait_edges(3000);
    if (expected_queue.size() != 64) begin
      error($sformatf("burst: %0d records queued, expected 64", expected_queue.size()));
    end
    keep_record_edges = 1'b1;
    record_edges.delete();
    det_hold_low = 1'b0;
    plan_access(make_access(1'b0, ADDR_RECORD_COUNT, '0, 4'h0), id, 16);
    expect_accept(id, "read in the burst");
    plan_access(make_access(1'b1, ADDR_RECORD_COUNT, '0, 4'hF), id, 2);
    expect_accept(id, "clear in the burst");
    plan_access(make_access(1'b0, ADDR_CLAMP_COUNT, '0, 4'h0), id, 2);
    expect_accept(id, "clamp read in the burst");
    wait_idle("burst");
    burst_check();
    keep_record_edges = 1'b0;
    check_registers("burst");
  endtask

  // ==========================================================================
  // Test: pivots, zero noise and extreme inputs
  // ==========================================================================
  task automatic test_extremes();
    play_stream("pivots");
    play_stream("zero_noise");
    play_stream("extreme");
    start_pool_mode();
    write_noise_entry(RESERVED_PAIR_FIRST, 32'd0);
    for (int source = CLAMP_FIRST; source < CLAMP_FIRST + CLAMP_CASES; source++) begin
      wait_edges(1);
      push_case(source, random_below(3));
    end
    push_pool(4);
    wait_idle("clamp cases");
    check_registers("clamp cases");
  endtask

  // ==========================================================================
  // Test: AXI4-Lite accesses
  // ==========================================================================
  task automatic test_axi();
    logic [31:0] value;
    logic [31:0] written;
    access_t     access;
    int          id;
    int          index;
    int          source;
    int          distance;
    run_t        run;
    logic [11:0] unmapped [14] = '{12'h414, 12'h418, 12'h41C, 12'h480, 12'h4FC, 12'h500, 12'h7FC,
                                   12'h800, 12'h804, 12'hA00, 12'hC00, 12'hC04, 12'hC0C, 12'hFFC};
    logic [3:0]  strobes [10]  = '{4'h0, 4'h1, 4'h2, 4'h4, 4'h8, 4'h3, 4'h7, 4'hE, 4'hC, 4'hB};

    // Every noise entry written and read back
    for (index = 0; index < NOISE_WORDS; index++) begin
      access = make_access(1'b1, {2'b00, index[7:0], 2'b00}, random_word(), 4'hF);
      access.data_delay     = random_below(3);
      access.response_delay = random_below(4);
      void'(post_access(access));
    end
    wait_idle("noise writes");
    check_noise_table();

    // Partial strobes: SLVERR and no write
    foreach (strobes[item]) begin
      index = random_below(NOISE_WORDS);
      axi_write({2'b00, index[7:0], 2'b00}, random_word(), strobes[item]);
      axi_read({2'b00, index[7:0], 2'b00}, value);
    end

    // Address bits 1 and 0 are ignored
    for (int low = 1; low < 4; low++) begin
      index = random_below(NOISE_WORDS);
      axi_write({2'b00, index[7:0], low[1:0]}, random_word());
      axi_read({2'b00, index[7:0], 2'b00}, value);
      axi_read({2'b00, index[7:0], low[1:0]}, value);
    end

    // Unmapped addresses: SLVERR, zero, no effect
    foreach (unmapped[item]) begin
      axi_write(unmapped[item], random_word());
      axi_read(unmapped[item], value);
    end
    check_registers("unmapped accesses");
    check_noise_table();

    // Write and read presented together: the write goes first
    for (int round = 0; round < 6; round++) begin
      index   = random_below(NOISE_WORDS);
      written = random_word();
      access  = make_access(1'b1, {2'b00, index[7:0], 2'b00}, written, 4'hF);
      access.present_edge = next_axi_edge(clk_edge + 4);
      id = post_access(access);
      access = make_access(1'b0, round % 2 == 0 ? {2'b00, index[7:0], 2'b00} : ADDR_CANCEL_COUNT,
                           '0, 4'h0);
      access.present_edge = next_axi_edge(clk_edge + 4);
      void'(post_access(access));
      wait_idle("write beside read");
    end
    access = make_access(1'b1, ADDR_RECORD_COUNT, '0, 4'hF);
    access.present_edge = next_axi_edge(clk_edge + 4);
    void'(post_access(access));
    access = make_access(1'b0, ADDR_RECORD_COUNT, '0, 4'h0);
    access.present_edge = next_axi_edge(clk_edge + 4);
    void'(post_access(access));
    wait_idle("clear beside read");

    // Lookups meeting noise writes: the case's beat 0 taken on t0, the
    // write accepted on A, and the lookup sees the new value if A <= t0
    start_pool_mode();
    for (int collision = 0; collision < COLLIDE_CASES; collision++) begin
      source   = COLLIDE_FIRST + collision;
      index    = case_tag(source)[15:8];
      distance = collision % 14 - 7;
      write_noise_entry(index, case_noise(source, 1'b0));
      wait_edges(10);
      plan_access(make_access(1'b1, {2'b00, index[7:0], 2'b00}, case_noise(source, 1'b1), 4'hF), id);
      run = make_run(source, 0, 4);
      run.present_edge = planned_accept + distance - 1;
      push_run(run);
      expect_accept(id, "noise write against a lookup");
      wait_idle("noise collision");
    end
    if (collide_at_zero == 0 || collide_before_zero == 0) begin
      error("bench: no lookup met a noise write on the edge of acceptance or the one before");
    end
    check_noise_table();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = xorshift32(32'h9e37_79b9 ^ seed) | 32'h1;
    watchdog_edges = 600000;

    load_cases();

    // Both resets from time zero, then every output known
    wait_until_edge(40);
    if (est_ready !== 1'b1) begin
      error("est_ready not high after the first reset");
    end

    case (test_name)
      "workload":     test_workload();
      "backpressure": test_backpressure();
      "fill":         test_fill();
      "resets":       test_resets();
      "framing":      test_framing();
      "reset_phase":  test_reset_phase();
      "reset_min":    test_reset_min();
      "counters":     test_counters();
      "extremes":     test_extremes();
      "axi":          test_axi();
      default:        error($sformatf("unknown test %s", test_name));
    endcase

    wait_idle("end of test");
    error_count += estimator_check_errors + detector_check_errors + axi_check_errors;
    $display("NOTE: test %s: %0d edges, %0d records, %0d beats, %0d accesses, %0d core and %0d AXI4-Lite resets",
             test_name, clk_edge, records_seen, est_transfers, axi_accepts, core_resets, axi_resets);
    if (error_count != 0) begin
      stop_failed($sformatf("%0d errors", error_count));
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
