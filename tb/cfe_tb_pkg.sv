// ============================================================================
// cfe_tb_pkg.sv : testbench constants, types and functions
// ============================================================================

package cfe_tb_pkg;

  // --------------------------------------------------------------------------
  // Link, record and vector sizes
  // --------------------------------------------------------------------------
  localparam int BEAT_BITS        = 256;
  localparam int TAG_BITS         = 16;
  localparam int RECORD_BITS      = 352;
  localparam int NOISE_WORDS      = 256;
  localparam int VECTOR_BEAT_BITS = 304;
  localparam int BENCH_CASE_BITS  = 2 * RECORD_BITS + 4 * BEAT_BITS + 64 + TAG_BITS;

  localparam int POOL_CASES       = 2048;
  localparam int BENCH_CASES      = 36;
  localparam int CLAMP_CASES      = 8;
  localparam int COLLIDE_CASES    = 28;
  localparam int STREAM_BEATS     = 8192;
  localparam int STREAM_RECORDS   = 2048;

  // Bench cases use these resource-block pairs, and pool cases sent beside
  // them must avoid them.
  localparam logic [7:0] RESERVED_PAIR_FIRST = 8'hF8;

  // --------------------------------------------------------------------------
  // Record fields
  // --------------------------------------------------------------------------
  localparam int FIELD_TAG      = 320;
  localparam int FIELD_EXPONENT = 336;
  localparam int FIELD_CLAMP    = 348;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [11:0] ADDR_NOISE        = 12'h000;
  localparam logic [11:0] ADDR_STATUS       = 12'h400;
  localparam logic [11:0] ADDR_CANCEL_COUNT = 12'h404;
  localparam logic [11:0] ADDR_DROP_COUNT   = 12'h408;
  localparam logic [11:0] ADDR_RECORD_COUNT = 12'h40C;
  localparam logic [11:0] ADDR_CLAMP_COUNT  = 12'h410;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Event kinds, also the counter order from CANCEL_COUNT on
  localparam int EVENT_CANCEL = 0;
  localparam int EVENT_DROP   = 1;
  localparam int EVENT_RECORD = 2;
  localparam int EVENT_CLAMP  = 3;

  // --------------------------------------------------------------------------
  // Estimator beats
  // --------------------------------------------------------------------------
  // source is the case of a beat (pool, then bench cases) and column its
  // column of H there. A beat of a vector stream has source -1 and its line
  // in the stream as column.
  typedef struct {
    logic [TAG_BITS-1:0] tag;
    int                  source;
    int                  column;
  } beat_t;

  // Consecutive columns of one case, sent in order. The gap and the edge
  // apply to the first beat; the core reset starts when reset_column is
  // about to be presented.
  localparam int RESET_NONE    = 0;
  localparam int RESET_GAP     = 1;
  localparam int RESET_OFFERED = 2;

  typedef struct {
    logic [TAG_BITS-1:0] tag;
    int                  source;
    int                  column;
    int                  count;
    int                  gap;
    int                  present_edge;
    int                  wait_records;
    int                  reset_column;
    int                  reset_mode;
    int                  reset_length;
  } run_t;

  // --------------------------------------------------------------------------
  // Expected record
  // --------------------------------------------------------------------------
  typedef struct {
    logic [RECORD_BITS-1:0] record;
    int                     source;
    int                     serial;
  } expected_t;

  // --------------------------------------------------------------------------
  // AXI4-Lite access
  // --------------------------------------------------------------------------
  typedef struct {
    int          id;
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    int          present_edge;
    int          data_delay;
    int          response_delay;
    bit          check;
    int          reset_offset;
    int          reset_kind;
  } access_t;

  typedef struct {
    bit          accepted;
    bit          done;
    bit          discarded;
    int          accept_edge;
    int          response_edge;
    logic [1:0]  resp;
    logic [31:0] data;
  } result_t;

  localparam int RESET_KIND_NONE = 0;
  localparam int RESET_KIND_CORE = 1;
  localparam int RESET_KIND_AXI  = 2;

  // --------------------------------------------------------------------------
  // Pseudo-random numbers
  // --------------------------------------------------------------------------
  // The bench keeps its own generator, so a seed gives the same stimulus in
  // every simulator.
  function automatic logic [31:0] xorshift32(input logic [31:0] state);
    logic [31:0] next;
    next = state;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // --------------------------------------------------------------------------
  // Record text for messages
  // --------------------------------------------------------------------------
  function automatic string record_text(input logic [RECORD_BITS-1:0] record);
    return $sformatf("tag %04h e %0d clamp %04b diag %04h %04h %04h %04h r01 %08h inv %04h %04h %04h %04h",
                     record[FIELD_TAG +: 16], $signed(record[FIELD_EXPONENT +: 12]),
                     record[FIELD_CLAMP +: 4],
                     record[0 +: 16], record[16 +: 16], record[32 +: 16], record[48 +: 16],
                     record[64 +: 32],
                     record[256 +: 16], record[272 +: 16], record[288 +: 16], record[304 +: 16]);
  endfunction

endpackage
