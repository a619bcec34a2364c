// ============================================================================
// cfe_isr.sv : inverse square root of a pivot
// ============================================================================

module cfe_isr (
  input  logic        clk,
  input  logic [19:0] pivot,
  output logic [17:0] root_mantissa,
  output logic [3:0]  root_shift
);

  // --------------------------------------------------------------------------
  // Stage 1: normalization
  // --------------------------------------------------------------------------

  // Every pivot is at least 1, so the lowest pair of bits is reached only
  // when it holds the leading one and the shift is 9 at most.
  logic [3:0]  norm_shift;
  logic [19:0] norm_value;

  always_comb begin
    norm_shift = 4'd9;
    for (int pair = 8; pair >= 0; pair--) begin
      if (pivot[19 - 2 * pair -: 2] != 2'b00) begin
        norm_shift = 4'(pair);
      end
    end
  end

  assign norm_value = pivot << (2 * norm_shift);

  logic [19:0] norm_value_q;
  logic [3:0]  shift_q1;

  always_ff @(posedge clk) begin
    norm_value_q <= norm_value;
    shift_q1     <= norm_shift;
  end

  // --------------------------------------------------------------------------
  // Stage 2: table lookup
  // --------------------------------------------------------------------------

  logic [17:0] seed;
  logic [9:0]  slope;

  cfe_isr_table u_table (
    .index (norm_value_q[19:12]),
    .seed  (seed),
    .slope (slope)
  );

  logic [17:0] seed_q2;
  logic [9:0]  slope_q2;
  logic [11:0] fraction_q2;
  logic [3:0]  shift_q2;

  always_ff @(posedge clk) begin
    seed_q2     <= seed;
    slope_q2    <= slope;
    fraction_q2 <= norm_value_q[11:0];
    shift_q2    <= shift_q1;
  end

  // --------------------------------------------------------------------------
  // Stages 3 and 4: interpolation multiply
  // --------------------------------------------------------------------------

  // Partial products of the fraction halves
  logic [15:0] product_low;
  logic [15:0] product_high;

  assign product_low  = slope_q2 * fraction_q2[5:0];
  assign product_high = slope_q2 * fraction_q2[11:6];

  logic [15:0] product_low_q3;
  logic [15:0] product_high_q3;
  logic [17:0] seed_q3;
  logic [3:0]  shift_q3;

  always_ff @(posedge clk) begin
    product_low_q3  <= product_low;
    product_high_q3 <= product_high;
    seed_q3         <= seed_q2;
    shift_q3        <= shift_q2;
  end

  // Sum with the rounding constant of rshr(slope f, 12)
  logic [22:0] product_sum;

  assign product_sum = {1'b0, product_high_q3, 6'd0} + {7'd0, product_low_q3} + 23'd2048;

  logic [9:0]  correction_q4;
  logic [17:0] seed_q4;
  logic [3:0]  shift_q4;

  always_ff @(posedge clk) begin
    correction_q4 <= product_sum[21:12];
    seed_q4       <= seed_q3;
    shift_q4      <= shift_q3;
  end

  // --------------------------------------------------------------------------
  // Stage 5: add
  // --------------------------------------------------------------------------

  assign root_mantissa = seed_q4 - {8'd0, correction_q4};
  assign root_shift    = shift_q4;

endmodule
