// ============================================================================
// cfe_output_port.sv : detector link skid buffer
// ============================================================================

module cfe_output_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_reset,
  input  logic         port_open,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [351:0] in_data,

  output logic         det_valid,
  input  logic         det_ready,
  output logic [351:0] det_data,

  output logic         record_sent,
  output logic         record_event,
  output logic         clamp_event
);

  logic         main_valid_q;
  logic [351:0] main_data_q;
  logic         skid_valid_q;
  logic [351:0] skid_data_q;
  logic         main_load;
  logic         in_take;
  logic         record_event_q;
  logic         clamp_event_q;

  assign in_ready  = !skid_valid_q;
  assign in_take   = in_valid && !skid_valid_q;
  assign main_load = !main_valid_q || det_ready;

  // ---------------------------------------------------------------------------
  // Main entry, driving det_*
  // ---------------------------------------------------------------------------

  // det_valid takes rst_n on the first edge that samples it low. A record
  // that has not been taken by then is lost.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      main_valid_q <= 1'b0;
    end else if (main_load) begin
      main_valid_q <= (skid_valid_q || in_take) && rst_n && port_open;
    end else begin
      main_valid_q <= rst_n && port_open;
    end
  end

  always_ff @(posedge clk) begin
    if (main_load) begin
      main_data_q <= skid_valid_q ? skid_data_q : in_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Skid entry
  // ---------------------------------------------------------------------------

  // The empty skid entry is loaded every cycle, so det_ready reaches only
  // the main entry's enable and the two valid flops.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      skid_valid_q <= 1'b0;
    end else if (main_load) begin
      skid_valid_q <= 1'b0;
    end else if (in_take) begin
      skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid_q) begin
      skid_data_q <= in_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Detector link events
  // ---------------------------------------------------------------------------

  assign record_sent = main_valid_q && det_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      record_event_q <= 1'b0;
      clamp_event_q  <= 1'b0;
    end else begin
      record_event_q <= main_valid_q && det_ready;
      clamp_event_q  <= main_valid_q && det_ready && (|main_data_q[351:348]);
    end
  end

  assign det_valid    = main_valid_q;
  assign det_data     = main_data_q;
  assign record_event = record_event_q;
  assign clamp_event  = clamp_event_q;

endmodule
