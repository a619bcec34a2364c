// ============================================================================
// cfe_input_port.sv : estimator link skid buffer
// ============================================================================

module cfe_input_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_reset,
  input  logic         port_open,

  input  logic         est_valid,
  output logic         est_ready,
  input  logic [255:0] est_data,
  input  logic [15:0]  est_tag,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [255:0] beat_data,
  output logic [15:0]  beat_tag
);

  logic [255:0] entry_data_q [2];
  logic [15:0]  entry_tag_q  [2];
  logic [15:0]  head_tag_q;
  logic         write_index_q;
  logic         read_index_q;
  logic [1:0]   count_q;
  logic [1:0]   count_next;
  logic         est_ready_q;
  logic         push;
  logic         pop;

  assign push = est_valid && est_ready_q;
  assign pop  = beat_valid && beat_ready;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  // Loaded only on a transfer, so an idle link does not toggle the buffer
  // or the column bus behind it.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (push && (write_index_q == entry[0])) begin
        entry_data_q[entry] <= est_data;
        entry_tag_q[entry]  <= est_tag;
      end
    end
  end

  // The head's tag has a register of its own, so the distributor's tag
  // compares start at a flop rather than behind the entry select.
  always_ff @(posedge clk) begin
    if (pop && (count_q == 2'd2)) begin
      head_tag_q <= entry_tag_q[!read_index_q];
    end else if (push && ((count_q == 2'd0) || (pop && (count_q == 2'd1)))) begin
      head_tag_q <= est_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Pointers and occupancy
  // ---------------------------------------------------------------------------

  always_comb begin
    count_next = count_q;
    if (push && !pop) begin
      count_next = count_q + 2'd1;
    end else if (pop && !push) begin
      count_next = count_q - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_index_q <= 1'b0;
      read_index_q  <= 1'b0;
      count_q       <= 2'd0;
    end else begin
      count_q <= count_next;
      if (push) begin
        write_index_q <= !write_index_q;
      end
      if (pop) begin
        read_index_q <= !read_index_q;
      end
    end
  end

  // est_ready takes rst_n on the first edge that samples it low, ahead of the
  // core reset that clears the entries.
  always_ff @(posedge clk) begin
    est_ready_q <= rst_n && port_open && !core_reset && (count_next != 2'd2);
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign est_ready  = est_ready_q;
  assign beat_valid = (count_q != 2'd0);
  assign beat_data  = entry_data_q[read_index_q];
  assign beat_tag   = head_tag_q;

endmodule
