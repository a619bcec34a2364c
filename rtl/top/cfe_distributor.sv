// ============================================================================
// cfe_distributor.sv : tag framing, dealing and credits
// ============================================================================

module cfe_distributor #(
  parameter int SLICES  = 4,
  parameter int ENTRIES = 32
) (
  input  logic              clk,
  input  logic              core_reset,

  input  logic              beat_valid,
  output logic              beat_ready,
  input  logic [255:0]      beat_data,
  input  logic [15:0]       beat_tag,

  output logic              lookup_valid,
  output logic [7:0]        lookup_address,
  input  logic [31:0]       lookup_data,

  output logic              cancel_event,
  output logic              drop_event,

  output logic [SLICES-1:0] col_valid,
  output logic [SLICES-1:0] col_first,
  output logic [255:0]      col_data  [SLICES],
  output logic [15:0]       col_tag   [SLICES],
  output logic [31:0]       col_noise [SLICES],
  input  logic [SLICES-1:0] col_credit
);

  localparam int CREDIT_BITS = $clog2(ENTRIES + 1);
  localparam int SLOT_BITS   = $clog2(SLICES);

  // Framing state
  logic                   assembling_q;
  logic [15:0]            current_tag_q;
  logic [1:0]             beat_count_q;
  logic                   committed_q;
  logic [15:0]            committed_tag_q;
  logic [SLOT_BITS-1:0]   slot_q;

  // Credits
  logic [SLICES-1:0]      credit_return_q;
  logic [CREDIT_BITS-1:0] credit_q [SLICES];
  logic [SLICES-1:0]      credit_available;

  // Beat decision
  logic                   same_tag;
  logic                   repeat_tag;
  logic                   starts;
  logic                   take;
  logic                   commit;

  // Stage ahead of the slice copies
  logic                   stage_valid_q;
  logic                   stage_first_q;
  logic [SLOT_BITS-1:0]   stage_slot_q;
  logic [255:0]           stage_data_q;
  logic [15:0]            stage_tag_q;

  // Per-slice copies of the column bus
  logic [SLICES-1:0]      col_valid_q;
  logic [SLICES-1:0]      col_first_q;
  logic [255:0]           col_data_q  [SLICES];
  logic [15:0]            col_tag_q   [SLICES];
  logic [31:0]            col_noise_q [SLICES];

  logic                   cancel_event_q;
  logic                   drop_event_q;

  // ---------------------------------------------------------------------------
  // Framing decision
  // ---------------------------------------------------------------------------

  assign same_tag   = assembling_q && (beat_tag == current_tag_q);
  assign repeat_tag = !assembling_q && committed_q && (beat_tag == committed_tag_q);
  assign starts     = !same_tag && !repeat_tag;

  // Only a new subcarrier waits for a credit. While one is in assembly its
  // slice still holds the credit that admitted it, so a restart never waits.
  assign beat_ready = !starts || credit_available[slot_q];
  assign take       = beat_valid && beat_ready;
  assign commit     = take && same_tag && (beat_count_q == 2'd3);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      assembling_q    <= 1'b0;
      current_tag_q   <= 16'd0;
      beat_count_q    <= 2'd0;
      committed_q     <= 1'b0;
      committed_tag_q <= 16'd0;
      slot_q          <= '0;
    end else if (take) begin
      if (starts) begin
        assembling_q  <= 1'b1;
        current_tag_q <= beat_tag;
        beat_count_q  <= 2'd1;
      end else if (commit) begin
        assembling_q    <= 1'b0;
        beat_count_q    <= 2'd0;
        committed_q     <= 1'b1;
        committed_tag_q <= current_tag_q;
        slot_q          <= slot_q + 1'b1;
      end else if (same_tag) begin
        beat_count_q <= beat_count_q + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      cancel_event_q <= 1'b0;
      drop_event_q   <= 1'b0;
    end else begin
      cancel_event_q <= take && starts && assembling_q;
      drop_event_q   <= take && repeat_tag;
    end
  end

  assign cancel_event = cancel_event_q;
  assign drop_event   = drop_event_q;

  // ---------------------------------------------------------------------------
  // Noise lookup
  // ---------------------------------------------------------------------------

  assign lookup_valid   = take && starts;
  assign lookup_address = beat_tag[15:8];

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      credit_return_q <= '0;
    end else begin
      credit_return_q <= col_credit;
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (core_reset) begin
        credit_q[slice] <= CREDIT_BITS'(ENTRIES);
      end else begin
        credit_q[slice] <= credit_q[slice]
                         - CREDIT_BITS'(commit && (slot_q == SLOT_BITS'(slice)))
                         + CREDIT_BITS'(credit_return_q[slice]);
      end
    end
  end

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      credit_available[slice] = (credit_q[slice] != '0);
    end
  end

  // ---------------------------------------------------------------------------
  // Beat stage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_valid_q <= 1'b0;
      stage_first_q <= 1'b0;
      stage_slot_q  <= '0;
    end else begin
      stage_valid_q <= take && !repeat_tag;
      stage_first_q <= starts;
      stage_slot_q  <= slot_q;
    end
  end

  // The head of the input buffer changes only with a new beat, so these and
  // the copies behind them need no enable.
  always_ff @(posedge clk) begin
    stage_data_q <= beat_data;
    stage_tag_q  <= beat_tag;
  end

  // ---------------------------------------------------------------------------
  // Slice copies
  // ---------------------------------------------------------------------------

  // One copy of the column bus per slice, placed at that slice's south edge.
  // The stage above reaches all four across the strip in a full cycle.
  // col_noise is reloaded every cycle; the lookup result is final by the edge
  // on which beat 3 is taken, so the copy holds it in beat 3's cycle.
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (core_reset) begin
        col_valid_q[slice] <= 1'b0;
      end else begin
        col_valid_q[slice] <= stage_valid_q && (stage_slot_q == SLOT_BITS'(slice));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      col_first_q[slice] <= stage_first_q;
      col_data_q[slice]  <= stage_data_q;
      col_tag_q[slice]   <= stage_tag_q;
      col_noise_q[slice] <= lookup_data;
    end
  end

  assign col_valid = col_valid_q;
  assign col_first = col_first_q;
  assign col_data  = col_data_q;
  assign col_tag   = col_tag_q;
  assign col_noise = col_noise_q;

endmodule
