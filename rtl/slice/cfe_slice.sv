// ============================================================================
// cfe_slice.sv : factorization slice
// ============================================================================

module cfe_slice #(
  parameter int GRAM_COLUMNS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         col_valid,
  input  logic         col_first,
  input  logic [255:0] col_data,
  input  logic [15:0]  col_tag,
  input  logic [31:0]  col_noise,
  output logic         col_credit,
  input  logic         fac_ready,
  output logic         fac_valid,
  output logic [63:0]  fac_data,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Reset and port registers
  // --------------------------------------------------------------------------

  logic         reset_n;
  logic         beat_valid;
  logic         beat_first;
  logic [255:0] beat_data;
  logic [15:0]  beat_tag;
  logic [31:0]  beat_noise;
  logic         request;

  always_ff @(posedge clk) begin
    reset_n    <= rst_n;
    beat_valid <= col_valid;
    beat_first <= col_first;
    beat_data  <= col_data;
    beat_tag   <= col_tag;
    beat_noise <= col_noise;
    request    <= fac_ready;
  end

  // The layout stitches the scan chains.
  assign scan_out = 12'd0;

  // --------------------------------------------------------------------------
  // Column landing
  // --------------------------------------------------------------------------

  logic             entry_valid;
  logic [4:0]       entry_index;
  logic [15:0]      entry_tag;
  logic [31:0]      entry_noise;
  logic             entry_take;
  logic             entry_release;
  logic [3:0]       bank_read_enable;
  logic [3:0][6:0]  bank_read_address;
  logic [3:0][63:0] bank_read_data;

  cfe_landing u_landing (
    .clk           (clk),
    .rst_n         (reset_n),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_data     (beat_data),
    .beat_tag      (beat_tag),
    .beat_noise    (beat_noise),
    .entry_valid   (entry_valid),
    .entry_index   (entry_index),
    .entry_tag     (entry_tag),
    .entry_noise   (entry_noise),
    .entry_take    (entry_take),
    .entry_release (entry_release),
    .credit        (col_credit),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data)
  );

  // --------------------------------------------------------------------------
  // Gram MAC array and block scaling
  // --------------------------------------------------------------------------

  logic         record_space;
  logic         record_reserve;
  logic         load_valid;
  logic         load_ready;
  logic [351:0] load_matrix;
  logic [15:0]  load_tag;
  logic [4:0]   load_exponent;

  cfe_gram #(
    .GRAM_COLUMNS (GRAM_COLUMNS)
  ) u_gram (
    .clk            (clk),
    .rst_n          (reset_n),
    .entry_valid    (entry_valid),
    .entry_index    (entry_index),
    .entry_tag      (entry_tag),
    .entry_noise    (entry_noise),
    .entry_take     (entry_take),
    .entry_release  (entry_release),
    .read_enable    (bank_read_enable),
    .read_address   (bank_read_address),
    .read_data      (bank_read_data),
    .record_space   (record_space),
    .record_reserve (record_reserve),
    .load_valid     (load_valid),
    .load_ready     (load_ready),
    .load_matrix    (load_matrix),
    .load_tag       (load_tag),
    .load_exponent  (load_exponent)
  );

  // --------------------------------------------------------------------------
  // Cholesky engine
  // --------------------------------------------------------------------------

  logic         record_valid;
  logic [351:0] record_data;

  cfe_cholesky u_cholesky (
    .clk           (clk),
    .rst_n         (reset_n),
    .load_valid    (load_valid),
    .load_ready    (load_ready),
    .load_matrix   (load_matrix),
    .load_tag      (load_tag),
    .load_exponent (load_exponent),
    .record_valid  (record_valid),
    .record_data   (record_data)
  );

  // --------------------------------------------------------------------------
  // Factor banks and port
  // --------------------------------------------------------------------------

  logic        record_stored;
  logic        record_freed;
  logic        read_request;
  logic        read_bank;
  logic [6:0]  read_address;
  logic        read_grant;
  logic [63:0] read_data;

  cfe_factor_banks u_factor_banks (
    .clk            (clk),
    .rst_n          (reset_n),
    .record_valid   (record_valid),
    .record_data    (record_data),
    .record_stored  (record_stored),
    .record_reserve (record_reserve),
    .record_freed   (record_freed),
    .record_space   (record_space),
    .read_request   (read_request),
    .read_bank      (read_bank),
    .read_address   (read_address),
    .read_grant     (read_grant),
    .read_data      (read_data)
  );

  cfe_factor_port u_factor_port (
    .clk           (clk),
    .rst_n         (reset_n),
    .request       (request),
    .record_stored (record_stored),
    .record_freed  (record_freed),
    .read_request  (read_request),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .read_grant    (read_grant),
    .read_data     (read_data),
    .fac_valid     (fac_valid),
    .fac_data      (fac_data)
  );

endmodule
