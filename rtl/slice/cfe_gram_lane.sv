// ============================================================================
// cfe_gram_lane.sv : one complex multiply lane of the Gram array
// ============================================================================

module cfe_gram_lane (
  input  logic               clk,
  input  logic [31:0]        operand_a,
  input  logic [31:0]        operand_b,
  output logic signed [32:0] product_real,
  output logic signed [32:0] product_imag
);

  // --------------------------------------------------------------------------
  // Operand registers
  // --------------------------------------------------------------------------

  logic signed [15:0] a_real;
  logic signed [15:0] a_imag;
  logic signed [15:0] b_real;
  logic signed [15:0] b_imag;

  always_ff @(posedge clk) begin
    a_real <= operand_a[15:0];
    a_imag <= operand_a[31:16];
    b_real <= operand_b[15:0];
    b_imag <= operand_b[31:16];
  end

  // --------------------------------------------------------------------------
  // Partial products of the halves of b
  // --------------------------------------------------------------------------

  logic signed [7:0]  b_real_high;
  logic signed [8:0]  b_real_low;
  logic signed [7:0]  b_imag_high;
  logic signed [8:0]  b_imag_low;
  logic signed [23:0] real_real_high;
  logic signed [23:0] real_real_low;
  logic signed [23:0] imag_imag_high;
  logic signed [23:0] imag_imag_low;
  logic signed [23:0] real_imag_high;
  logic signed [23:0] real_imag_low;
  logic signed [23:0] imag_real_high;
  logic signed [23:0] imag_real_low;

  assign b_real_high = b_real[15:8];
  assign b_real_low  = {1'b0, b_real[7:0]};
  assign b_imag_high = b_imag[15:8];
  assign b_imag_low  = {1'b0, b_imag[7:0]};

  // A signed 16-bit value times an unsigned byte stays within 24 bits.
  always_ff @(posedge clk) begin
    real_real_high <= a_real * b_real_high;
    real_real_low  <= 24'(a_real * b_real_low);
    imag_imag_high <= a_imag * b_imag_high;
    imag_imag_low  <= 24'(a_imag * b_imag_low);
    real_imag_high <= a_real * b_imag_high;
    real_imag_low  <= 24'(a_real * b_imag_low);
    imag_real_high <= a_imag * b_real_high;
    imag_real_low  <= 24'(a_imag * b_real_low);
  end

  // --------------------------------------------------------------------------
  // Sum: conj(a) b
  // --------------------------------------------------------------------------

  logic signed [32:0] sum_real;
  logic signed [32:0] sum_imag;

  assign sum_real = (33'(real_real_high) <<< 8) + 33'(real_real_low)
                  + (33'(imag_imag_high) <<< 8) + 33'(imag_imag_low);
  assign sum_imag = (33'(real_imag_high) <<< 8) + 33'(real_imag_low)
                  - (33'(imag_real_high) <<< 8) - 33'(imag_real_low);

  always_ff @(posedge clk) begin
    product_real <= sum_real;
    product_imag <= sum_imag;
  end

endmodule
