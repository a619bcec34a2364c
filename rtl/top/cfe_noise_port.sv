// ============================================================================
// cfe_noise_port.sv : noise RAM port and AXI4-Lite requests on clk
// ============================================================================

module cfe_noise_port (
  input  logic        clk,
  input  logic        core_reset,

  // Request from the AXI4-Lite slave, on axi_clk flops
  input  logic        request,
  input  logic        request_write,
  input  logic        request_noise,
  input  logic [7:0]  request_index,
  input  logic [31:0] request_data,
  output logic [31:0] read_data,

  // Distributor lookups
  input  logic        lookup_valid,
  input  logic [7:0]  lookup_address,
  output logic [31:0] lookup_data,

  // Register accesses to the status block
  output logic        status_read,
  output logic        status_write,

  // Noise RAM
  output logic        ram_en,
  output logic        ram_wr_en,
  output logic [7:0]  ram_addr,
  output logic [31:0] ram_wr_data,
  input  logic [31:0] ram_rd_data,
  input  logic [31:0] status_snapshot
);

  logic        request_seen_q;
  logic        request_held_q;
  logic        request_pulse;
  logic        noise_access;
  logic        read_stage_q;
  logic [31:0] read_data_q;
  logic        lookup_pending_q;
  logic [7:0]  lookup_address_q;
  logic        lookup_issue;
  logic        lookup_stage_q;
  logic [31:0] lookup_data_q;

  // ---------------------------------------------------------------------------
  // Request edge
  // ---------------------------------------------------------------------------

  // request is high for exactly one axi_clk cycle, so these flops see it on
  // two clk edges and the rising edge acts once. They take no core reset:
  // an access accepted just before rst_n must still reach the RAM on the
  // edge that clears the rest of the core. The AXI4-Lite resets clear the
  // request itself.
  always_ff @(posedge clk) begin
    request_seen_q <= request;
    request_held_q <= request_seen_q;
  end

  assign request_pulse = request_seen_q && !request_held_q;
  assign noise_access  = request_pulse && request_noise;
  assign status_read   = request_pulse && !request_noise && !request_write;
  assign status_write  = request_pulse && !request_noise && request_write;

  // ---------------------------------------------------------------------------
  // Lookup queue
  // ---------------------------------------------------------------------------

  // A newer lookup replaces a waiting one, whose subcarrier has been
  // cancelled by then.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      lookup_pending_q <= 1'b0;
    end else if (lookup_valid) begin
      lookup_pending_q <= 1'b1;
    end else if (lookup_issue) begin
      lookup_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      lookup_address_q <= lookup_address;
    end
  end

  // ---------------------------------------------------------------------------
  // RAM port, AXI4-Lite first
  // ---------------------------------------------------------------------------

  assign lookup_issue = lookup_pending_q && !noise_access;
  assign ram_en       = noise_access || lookup_pending_q;
  assign ram_wr_en    = noise_access && request_write;
  assign ram_addr     = noise_access ? request_index : lookup_address_q;
  assign ram_wr_data  = request_data;

  // ---------------------------------------------------------------------------
  // Read data registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      lookup_stage_q <= 1'b0;
    end else begin
      lookup_stage_q <= lookup_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_stage_q) begin
      lookup_data_q <= ram_rd_data;
    end
  end

  // Like the request edge, the read stage takes no core reset. read_data_q
  // then holds until the next read, well past the axi_clk edge that takes it.
  always_ff @(posedge clk) begin
    read_stage_q <= request_pulse && !request_write;
  end

  always_ff @(posedge clk) begin
    if (read_stage_q) begin
      read_data_q <= request_noise ? ram_rd_data : status_snapshot;
    end
  end

  assign read_data   = read_data_q;
  assign lookup_data = lookup_data_q;

endmodule
