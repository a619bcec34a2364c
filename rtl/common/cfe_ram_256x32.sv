// ============================================================================
// cfe_ram_256x32.sv : wrapper of the 256x32 single-port RAM
// ============================================================================

module cfe_ram_256x32 (
  input  logic        clk,
  input  logic        en,
  input  logic        wr_en,
  input  logic [7:0]  addr,
  input  logic [31:0] wr_data,
  output logic [31:0] rd_data
);

  fakeram7_256x32 u_macro (
    .rd_out  (rd_data),
    .wd_in   (wr_data),
    .addr_in (addr),
    .we_in   (wr_en),
    .ce_in   (en),
    .clk     (clk)
  );

endmodule
