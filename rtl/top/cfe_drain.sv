// ============================================================================
// cfe_drain.sv : factor record requests and assembly
// ============================================================================

module cfe_drain #(
  parameter int SLICES = 4,
  parameter int PLACES = 64
) (
  input  logic                      clk,
  input  logic                      core_reset,

  // Slice factor ports
  output logic [SLICES-1:0]         fac_ready,
  input  logic [SLICES-1:0]         fac_valid,
  input  logic [63:0]               fac_data [SLICES],

  // Output FIFO
  input  logic                      place_freed,
  output logic                      record_write,
  output logic [$clog2(PLACES)-1:0] record_address,
  output logic [351:0]              record_data
);

  localparam int ADDRESS_BITS = $clog2(PLACES);
  localparam int SLOT_BITS    = $clog2(SLICES);
  localparam int COUNT_BITS   = $clog2(PLACES + 1);

  // Requests
  logic [SLOT_BITS-1:0]    request_slot_q;
  logic [ADDRESS_BITS-1:0] reserve_address_q;
  logic [COUNT_BITS-1:0]   reserved_q;
  logic                    request;
  logic                    place_freed_q;
  logic [SLICES-1:0]       fac_ready_q;
  logic [SLICES-1:0]       outstanding_q;
  logic [ADDRESS_BITS-1:0] place_q [SLICES];

  // Words
  logic [SLICES-1:0]       word_valid_q;
  logic [63:0]             word_data_q [SLICES];
  logic [2:0]              word_count_q [SLICES];
  logic [SLICES-1:0]       full_q;
  logic [351:0]            assembly_q [SLICES];

  // Write selection
  logic [SLOT_BITS-1:0]    write_slot;
  logic [SLICES-1:0]       written;

  // ---------------------------------------------------------------------------
  // Requests in the rotation
  // ---------------------------------------------------------------------------

  // A request reserves its FIFO place first, so the six words of every
  // answered request can be written without waiting.
  assign request = !outstanding_q[request_slot_q] && (reserved_q != COUNT_BITS'(PLACES));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      request_slot_q    <= '0;
      reserve_address_q <= '0;
    end else if (request) begin
      request_slot_q    <= request_slot_q + 1'b1;
      reserve_address_q <= reserve_address_q + 1'b1;
    end
  end

  // A freed place is returned one edge late, which only delays a request
  always_ff @(posedge clk) begin
    if (core_reset) begin
      place_freed_q <= 1'b0;
      reserved_q    <= '0;
    end else begin
      place_freed_q <= place_freed;
      reserved_q    <= reserved_q + COUNT_BITS'(request) - COUNT_BITS'(place_freed_q);
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (core_reset) begin
        fac_ready_q[slice]   <= 1'b0;
        outstanding_q[slice] <= 1'b0;
      end else begin
        fac_ready_q[slice] <= request && (request_slot_q == SLOT_BITS'(slice));
        if (request && (request_slot_q == SLOT_BITS'(slice))) begin
          outstanding_q[slice] <= 1'b1;
        end else if (written[slice]) begin
          outstanding_q[slice] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (request && (request_slot_q == SLOT_BITS'(slice))) begin
        place_q[slice] <= reserve_address_q;
      end
    end
  end

  assign fac_ready = fac_ready_q;

  // ---------------------------------------------------------------------------
  // Word capture at each slice
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (core_reset) begin
        word_valid_q[slice] <= 1'b0;
      end else begin
        word_valid_q[slice] <= fac_valid[slice];
      end
      word_data_q[slice] <= fac_data[slice];
    end
  end

  // ---------------------------------------------------------------------------
  // Record assembly
  // ---------------------------------------------------------------------------

  // Each slice has its own assembly register, because the slices answer in
  // any order and a bank takes only one word a cycle.
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (core_reset) begin
        word_count_q[slice] <= 3'd0;
        full_q[slice]       <= 1'b0;
      end else if (word_valid_q[slice] && outstanding_q[slice] && !full_q[slice]) begin
        if (word_count_q[slice] == 3'd5) begin
          word_count_q[slice] <= 3'd0;
          full_q[slice]       <= 1'b1;
        end else begin
          word_count_q[slice] <= word_count_q[slice] + 3'd1;
        end
      end else if (written[slice]) begin
        full_q[slice] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (word_valid_q[slice] && outstanding_q[slice] && !full_q[slice]) begin
        for (int word = 0; word < 5; word++) begin
          if (word_count_q[slice] == 3'(word)) begin
            assembly_q[slice][64*word +: 64] <= word_data_q[slice];
          end
        end
        if (word_count_q[slice] == 3'd5) begin
          assembly_q[slice][351:320] <= word_data_q[slice][31:0];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Record write
  // ---------------------------------------------------------------------------

  // Fixed priority is enough: a waiting record blocks only its own slice,
  // and at most three others go first.
  always_comb begin
    write_slot = '0;
    for (int slice = SLICES - 1; slice >= 0; slice--) begin
      if (full_q[slice]) begin
        write_slot = SLOT_BITS'(slice);
      end
    end
  end

  always_comb begin
    written = '0;
    if (|full_q) begin
      written[write_slot] = 1'b1;
    end
  end

  assign record_write   = |full_q;
  assign record_address = place_q[write_slot];
  assign record_data    = assembly_q[write_slot];

endmodule
