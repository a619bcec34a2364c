// ============================================================================
// cfe_stream_check.sv : valid/ready protocol checker
// ============================================================================

module cfe_stream_check #(
  parameter int    WIDTH = 256,
  parameter string NAME  = "stream"
) (
  input  logic             clk,
  input  logic             hold_enable,
  input  logic             known_enable,
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] data,
  output int               errors
);

  logic             last_valid;
  logic             last_ready;
  logic             last_hold_enable;
  logic [WIDTH-1:0] last_data;

  initial begin
    errors           = 0;
    last_valid       = 1'b0;
    last_ready       = 1'b0;
    last_hold_enable = 1'b0;
    last_data        = '0;
  end

  function automatic void report(input string text);
    errors++;
    $display("ERROR: %s: %s at %0t", NAME, text, $time);
  endfunction

  // hold_enable is low on an edge where the source's reset is sampled, so a
  // reset may drop valid without a transfer on the edge that follows.
  always @(posedge clk) begin

    // Valid and data held until the transfer
    if (last_hold_enable && last_valid && !last_ready) begin
      valid_held: assert (valid === 1'b1)
        else report("valid fell without a transfer");
      data_held: assert (valid !== 1'b1 || data === last_data)
        else report("data changed while valid and not ready");
    end

    // Known control after reset
    if (known_enable) begin
      control_known: assert (!$isunknown({valid, ready}))
        else report("valid or ready unknown");
      data_known: assert (valid !== 1'b1 || !$isunknown(data))
        else report("data unknown while valid");
    end

    last_valid       = valid;
    last_ready       = ready;
    last_hold_enable = hold_enable;
    last_data        = data;
  end

endmodule
