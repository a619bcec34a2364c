// ============================================================================
// cfe_block_scale.sv : block scaling and the load register
// ============================================================================

module cfe_block_scale #(
  parameter int ACCUMULATORS = 1
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [ACCUMULATORS-1:0]       flush_valid,
  input  logic [ACCUMULATORS-1:0][3:0]  flush_entry,
  input  logic [ACCUMULATORS-1:0][35:0] flush_real,
  input  logic [ACCUMULATORS-1:0][35:0] flush_imag,
  input  logic                          flush_done,
  input  logic [15:0]                   subcarrier_tag,

  input  logic                          matrix_start,
  output logic                          matrix_space,

  output logic                          load_valid,
  input  logic                          load_ready,
  output logic [351:0]                  load_matrix,
  output logic [15:0]                   load_tag,
  output logic [4:0]                    load_exponent
);

  // --------------------------------------------------------------------------
  // Entry to accumulator map
  // --------------------------------------------------------------------------

  // Must match the schedule in cfe_gram: with three accumulators lanes 1 and
  // 2 own G11, G12, G13 and G22, G23, G03.
  function automatic int accumulator_of(input int entry);
    if (ACCUMULATORS == 1) begin
      return 0;
    end
    case (entry)
      1, 7, 8 : return 1;
      2, 9, 6 : return 2;
      default : return 0;
    endcase
  endfunction

  // x' = floor(x 2^20 / 2^(2 shift)), shift = e + 10, low 22 bits
  function automatic logic [21:0] scaled(input logic [35:0] value, input logic [4:0] shift);
    logic signed [55:0] wide;

    wide   = {value, 20'd0};
    wide   = wide >>> {shift, 1'b0};
    return wide[21:0];
  endfunction

  // --------------------------------------------------------------------------
  // Diagonal and exponent
  // --------------------------------------------------------------------------

  logic [3:0][35:0] diagonal;
  logic [35:0]      diagonal_bits;
  logic [5:0]       length;
  logic [4:0]       shift;

  // With three accumulators G33 is formed in parts by all three, which are
  // added here when accumulator 0 flushes it.
  logic [35:0] last_diagonal;

  if (ACCUMULATORS == 3) begin : g_parts
    assign last_diagonal = flush_real[0] + flush_real[1] + flush_real[2];
  end else begin : g_whole
    assign last_diagonal = flush_real[0];
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 3; entry++) begin
      if (flush_valid[accumulator_of(entry)]
          && flush_entry[accumulator_of(entry)] == 4'(entry)) begin
        diagonal[entry] <= flush_real[accumulator_of(entry)];
      end
    end
    if (flush_valid[0] && flush_entry[0] == 4'd3) begin
      diagonal[3] <= last_diagonal;
    end
  end

  // The diagonal is never negative, so the bit length of the largest entry
  // is that of the OR of all four.
  assign diagonal_bits = diagonal[0] | diagonal[1] | diagonal[2] | diagonal[3];

  always_comb begin
    length = 6'd0;
    for (int bit_index = 0; bit_index < 36; bit_index++) begin
      if (diagonal_bits[bit_index]) begin
        length = 6'(bit_index + 1);
      end
    end
  end

  // Recomputed every cycle. It is valid from the cycle after the last
  // diagonal flush until the next subcarrier's first diagonal flush, which
  // covers every off-diagonal flush and the transfer to the load register.
  always_ff @(posedge clk) begin
    shift <= 5'((length + 6'd1) >> 1);
  end

  // --------------------------------------------------------------------------
  // Off-diagonal working store
  // --------------------------------------------------------------------------

  logic [ACCUMULATORS-1:0][21:0] scaled_real;
  logic [ACCUMULATORS-1:0][21:0] scaled_imag;
  logic [9:4][43:0]              working;
  logic [15:0]                   working_tag;
  logic                          working_full;

  for (genvar index = 0; index < ACCUMULATORS; index++) begin : g_shifter
    assign scaled_real[index] = scaled(flush_real[index], shift);
    assign scaled_imag[index] = scaled(flush_imag[index], shift);
  end

  always_ff @(posedge clk) begin
    for (int entry = 4; entry < 10; entry++) begin
      if (flush_valid[accumulator_of(entry)]
          && flush_entry[accumulator_of(entry)] == 4'(entry)) begin
        working[entry] <= {scaled_imag[accumulator_of(entry)],
                           scaled_real[accumulator_of(entry)]};
      end
    end
    if (flush_valid[0] && flush_entry[0] == 4'd3) begin
      working_tag <= subcarrier_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Load register
  // --------------------------------------------------------------------------

  logic       transfer;
  logic       take;
  logic [1:0] matrix_count;

  assign take     = load_valid && load_ready;
  assign transfer = working_full && (!load_valid || load_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      working_full <= 1'b0;
      load_valid   <= 1'b0;
    end else begin
      if (flush_done) begin
        working_full <= 1'b1;
      end else if (transfer) begin
        working_full <= 1'b0;
      end
      if (transfer) begin
        load_valid <= 1'b1;
      end else if (take) begin
        load_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      load_matrix   <= {working[9], working[8], working[7], working[6],
                        working[5], working[4],
                        scaled(diagonal[3], shift), scaled(diagonal[2], shift),
                        scaled(diagonal[1], shift), scaled(diagonal[0], shift)};
      load_tag      <= working_tag;
      load_exponent <= shift - 5'd10;
    end
  end

  // A subcarrier starts only while at most one other is short of the engine,
  // so the matrix ahead of it always finds the load register free when it
  // completes and the working store is free before it is written again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      matrix_count <= 2'd0;
    end else begin
      matrix_count <= matrix_count + 2'(matrix_start) - 2'(take);
    end
  end

  assign matrix_space = (matrix_count < 2'd2);

endmodule
