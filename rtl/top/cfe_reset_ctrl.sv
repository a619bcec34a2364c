// ============================================================================
// cfe_reset_ctrl.sv : core reset sequencing
// ============================================================================

module cfe_reset_ctrl #(
  parameter int SLICES = 4
) (
  input  logic              clk,
  input  logic              axi_clk,
  input  logic              rst_n,
  output logic              core_reset,
  output logic              port_open,
  output logic [SLICES-1:0] slice_rst_n
);

  // Stage positions in the clk pipeline
  localparam int SLICE_STAGE = 1;
  localparam int CORE_STAGE  = 4;
  localparam int PORT_STAGE  = 5;

  logic                  axi_stage_q;
  logic [PORT_STAGE:0]   pipe_q;
  logic                  core_reset_q;
  logic                  port_open_q;
  logic [SLICES-1:0]     slice_rst_n_q;

  // ---------------------------------------------------------------------------
  // Alignment to axi_clk
  // ---------------------------------------------------------------------------

  // Registering rst_n on axi_clk first makes every later stage start on the
  // same axi_clk phase, so the AXI4-Lite slave and the core see one order.
  always_ff @(posedge axi_clk) begin
    axi_stage_q <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Reset pipeline
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    pipe_q <= {pipe_q[PORT_STAGE-1:0], axi_stage_q};
  end

  // Assertion takes the earliest stage and release the latest, so the core
  // enters reset before the slices and leaves it after them.
  always_ff @(posedge clk) begin
    core_reset_q <= !(axi_stage_q && (&pipe_q[CORE_STAGE:0]));
  end

  always_ff @(posedge clk) begin
    port_open_q <= axi_stage_q && (&pipe_q[PORT_STAGE:0]);
  end

  // Slice copies, one per slice so each sits at its slice's edge
  always_ff @(posedge clk) begin
    slice_rst_n_q <= {SLICES{pipe_q[SLICE_STAGE]}};
  end

  assign core_reset  = core_reset_q;
  assign port_open   = port_open_q;
  assign slice_rst_n = slice_rst_n_q;

endmodule
