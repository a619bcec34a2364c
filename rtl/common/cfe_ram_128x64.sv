// ============================================================================
// cfe_ram_128x64.sv : wrapper of the 128x64 single-port RAM
// ============================================================================

module cfe_ram_128x64 (
  input  logic        clk,
  input  logic        en,
  input  logic        wr_en,
  input  logic [6:0]  addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data
);

  fakeram7_128x64 u_macro (
    .rd_out  (rd_data),
    .wd_in   (wr_data),
    .addr_in (addr),
    .we_in   (wr_en),
    .ce_in   (en),
    .clk     (clk)
  );

endmodule
