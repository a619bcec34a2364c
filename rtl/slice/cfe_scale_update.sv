// ============================================================================
// cfe_scale_update.sv : complex scale, product and update
// ============================================================================

module cfe_scale_update (
  input  logic        clk,
  input  logic [26:0] scale_factor,
  input  logic [21:0] pivot,
  input  logic [43:0] entry,
  input  logic        left_scaled,
  input  logic [43:0] left_operand,
  input  logic [43:0] target,
  output logic [21:0] scaled_pivot,
  output logic [43:0] scaled_entry,
  output logic [43:0] updated
);

  // --------------------------------------------------------------------------
  // Stage 6: scale partial products
  // --------------------------------------------------------------------------

  // Operands 0 to 2 are the pivot and the real and imaginary parts of the
  // entry. Each product is split at bit 11 of the operand.
  logic [21:0] operand [3];

  assign operand[0] = pivot;
  assign operand[1] = entry[21:0];
  assign operand[2] = entry[43:22];

  logic        [37:0] scale_low  [3];
  logic signed [37:0] scale_high [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      scale_low[i]  = {27'd0, operand[i][10:0]} * {11'd0, scale_factor} + 38'd32768;
      scale_high[i] = $signed(operand[i][21:11]) * $signed({1'b0, scale_factor});
    end
  end

  logic        [37:0] scale_low_q6   [3];
  logic signed [37:0] scale_high_q6  [3];
  logic               left_scaled_q6;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      scale_low_q6[i]  <= scale_low[i];
      scale_high_q6[i] <= scale_high[i];
    end
    left_scaled_q6 <= left_scaled;
  end

  // --------------------------------------------------------------------------
  // Stage 7: scale sum, rounding and saturation
  // --------------------------------------------------------------------------

  // The factor already holds y << s, so rshr(x y, 16 - s) is rshr(x y 2^s, 16)
  // and the rounding point is fixed. Its constant was added in stage 6.
  logic signed [48:0] scale_sum [3];
  logic        [21:0] scale_result [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      scale_sum[i] = (49'(scale_high_q6[i]) <<< 11) + $signed({11'd0, scale_low_q6[i]});
      scale_result[i] = saturate(scale_sum[i][48:16]);
    end
  end

  logic [21:0] scaled_pivot_q7;
  logic [43:0] scaled_entry_q7;
  logic [43:0] left_q7;

  // The left operand comes from the slot in this stage. In a diagonal step
  // it is the entry just scaled, and the product is its squared magnitude.
  always_ff @(posedge clk) begin
    scaled_pivot_q7 <= scale_result[0];
    scaled_entry_q7 <= {scale_result[2], scale_result[1]};
    left_q7         <= left_scaled_q6 ? {scale_result[2], scale_result[1]} : left_operand;
  end

  // --------------------------------------------------------------------------
  // Stage 8: product partial sums
  // --------------------------------------------------------------------------

  // conj(a) b, with the real part ar br + ai bi and the imaginary part
  // ar bi - ai br. The right operand is split at bits 7 and 14 so that each
  // partial sum is a pair of narrow products, and stage 9 adds the three.
  logic signed [21:0] left_real;
  logic signed [21:0] left_imag;
  logic signed [8:0]  right_real [3];
  logic signed [8:0]  right_imag [3];

  assign left_real = left_q7[21:0];
  assign left_imag = left_q7[43:22];

  always_comb begin
    right_real[0] = {2'b00, scaled_entry_q7[6:0]};
    right_real[1] = {2'b00, scaled_entry_q7[13:7]};
    right_real[2] = {scaled_entry_q7[21], scaled_entry_q7[21:14]};
    right_imag[0] = {2'b00, scaled_entry_q7[28:22]};
    right_imag[1] = {2'b00, scaled_entry_q7[35:29]};
    right_imag[2] = {scaled_entry_q7[43], scaled_entry_q7[43:36]};
  end

  logic signed [30:0] real_part [3];
  logic signed [30:0] imag_part [3];

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      real_part[p] = left_real * right_real[p] + left_imag * right_imag[p];
      imag_part[p] = left_real * right_imag[p] - left_imag * right_real[p];
    end
  end

  logic signed [30:0] real_part_q8 [3];
  logic signed [30:0] imag_part_q8 [3];
  logic        [21:0] scaled_pivot_q8;
  logic        [43:0] scaled_entry_q8;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 3; p++) begin
      real_part_q8[p] <= real_part[p];
      imag_part_q8[p] <= imag_part[p];
    end
    scaled_pivot_q8 <= scaled_pivot_q7;
    scaled_entry_q8 <= scaled_entry_q7;
  end

  // --------------------------------------------------------------------------
  // Stage 9: product sum and rounding
  // --------------------------------------------------------------------------

  logic signed [44:0] real_sum;
  logic signed [44:0] imag_sum;

  assign real_sum = (45'(real_part_q8[2]) <<< 14) + (45'(real_part_q8[1]) <<< 7) + 45'(real_part_q8[0]) + 45'sd524288;
  assign imag_sum = (45'(imag_part_q8[2]) <<< 14) + (45'(imag_part_q8[1]) <<< 7) + 45'(imag_part_q8[0]) + 45'sd524288;

  logic signed [24:0] real_product_q9;
  logic signed [24:0] imag_product_q9;
  logic        [21:0] scaled_pivot_q9;
  logic        [43:0] scaled_entry_q9;

  always_ff @(posedge clk) begin
    real_product_q9 <= real_sum[44:20];
    imag_product_q9 <= imag_sum[44:20];
    scaled_pivot_q9 <= scaled_pivot_q8;
    scaled_entry_q9 <= scaled_entry_q8;
  end

  // --------------------------------------------------------------------------
  // Stage 10: subtract and saturate
  // --------------------------------------------------------------------------

  // The target comes from the slot in this stage.
  logic signed [25:0] real_difference;
  logic signed [25:0] imag_difference;

  assign real_difference = 26'($signed(target[21:0])) - 26'(real_product_q9);
  assign imag_difference = 26'($signed(target[43:22])) - 26'(imag_product_q9);

  assign updated      = {saturate(33'(imag_difference)), saturate(33'(real_difference))};
  assign scaled_pivot = scaled_pivot_q9;
  assign scaled_entry = scaled_entry_q9;

  // --------------------------------------------------------------------------
  // Saturation to 22 bits
  // --------------------------------------------------------------------------

  function automatic logic [21:0] saturate(input logic [32:0] value);
    logic overflow;
    overflow = (value[32:21] != {12{value[32]}});
    if (overflow) begin
      saturate = {value[32], {21{~value[32]}}};
    end
    else begin
      saturate = value[21:0];
    end
  endfunction

endmodule
