// ============================================================================
// cfe_status.sv : error flags and event counters
// ============================================================================

module cfe_status (
  input  logic        clk,
  input  logic        core_reset,

  input  logic        cancel_event,
  input  logic        drop_event,
  input  logic        record_event,
  input  logic        clamp_event,

  // Register access, index 0 STATUS and 1 to 4 the counters
  input  logic        status_read,
  input  logic        status_write,
  input  logic [2:0]  status_index,
  input  logic [2:0]  status_clear,
  output logic [31:0] snapshot
);

  localparam logic [2:0] INDEX_STATUS = 3'd0;
  localparam logic [2:0] INDEX_CANCEL = 3'd1;
  localparam logic [2:0] INDEX_DROP   = 3'd2;
  localparam logic [2:0] INDEX_RECORD = 3'd3;
  localparam logic [2:0] INDEX_CLAMP  = 3'd4;

  logic [2:0]  flags_q;
  logic [2:0]  flag_events;
  logic [2:0]  flag_clear;
  logic [31:0] cancel_count_q;
  logic [31:0] drop_count_q;
  logic [31:0] record_count_q;
  logic [31:0] clamp_count_q;
  logic [31:0] selected;
  logic [31:0] snapshot_q;

  // ---------------------------------------------------------------------------
  // Flags
  // ---------------------------------------------------------------------------

  assign flag_events = {clamp_event, drop_event, cancel_event};
  assign flag_clear  = (status_write && (status_index == INDEX_STATUS)) ? status_clear : 3'd0;

  // An event on the edge of a W1C write leaves its flag set
  always_ff @(posedge clk) begin
    if (core_reset) begin
      flags_q <= 3'd0;
    end else begin
      flags_q <= (flags_q & ~flag_clear) | flag_events;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  // A clear on the edge of an event wins, and that event is lost
  always_ff @(posedge clk) begin
    if (core_reset || (status_write && (status_index == INDEX_CANCEL))) begin
      cancel_count_q <= 32'd0;
    end else if (cancel_event) begin
      cancel_count_q <= cancel_count_q + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || (status_write && (status_index == INDEX_DROP))) begin
      drop_count_q <= 32'd0;
    end else if (drop_event) begin
      drop_count_q <= drop_count_q + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || (status_write && (status_index == INDEX_RECORD))) begin
      record_count_q <= 32'd0;
    end else if (record_event) begin
      record_count_q <= record_count_q + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || (status_write && (status_index == INDEX_CLAMP))) begin
      clamp_count_q <= 32'd0;
    end else if (clamp_event) begin
      clamp_count_q <= clamp_count_q + 32'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot
  // ---------------------------------------------------------------------------

  // The slave sends no index above INDEX_CLAMP, so CLAMP_COUNT takes the
  // remaining codes and the select has no arm that nothing reaches.
  always_comb begin
    case (status_index)
      INDEX_STATUS: selected = {29'd0, flags_q};
      INDEX_CANCEL: selected = cancel_count_q;
      INDEX_DROP:   selected = drop_count_q;
      INDEX_RECORD: selected = record_count_q;
      default:      selected = clamp_count_q;
    endcase
  end

  // Taken on the read's edge and held until the next read, so the value is
  // stable across the axi_clk edge that returns it.
  always_ff @(posedge clk) begin
    if (status_read) begin
      snapshot_q <= selected;
    end
  end

  assign snapshot = snapshot_q;

endmodule
