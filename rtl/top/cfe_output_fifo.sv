// ============================================================================
// cfe_output_fifo.sv : record FIFO over the six output banks
// ============================================================================

module cfe_output_fifo #(
  parameter int PLACES = 64
) (
  input  logic                      clk,
  input  logic                      core_reset,

  // Records from the drain, in any order of place
  input  logic                      record_write,
  input  logic [$clog2(PLACES)-1:0] record_address,
  input  logic [351:0]              record_data,
  output logic                      place_freed,

  // Output port
  output logic                      out_valid,
  input  logic                      out_ready,
  output logic [351:0]              out_data,
  input  logic                      record_sent,

  // Output banks
  output logic                      bank_wr_en,
  output logic [$clog2(PLACES)-1:0] bank_wr_addr,
  output logic [63:0]               bank_wr_data [6],
  output logic                      bank_rd_en,
  output logic [$clog2(PLACES)-1:0] bank_rd_addr,
  input  logic [63:0]               bank_rd_data [6]
);

  localparam int ADDRESS_BITS = $clog2(PLACES);

  // Records between the bank read and the detector: the read in flight, the
  // read register and the two entries of the output port.
  localparam logic [1:0] DOWNSTREAM_PLACES = 2'd3;

  logic [PLACES-1:0]       complete_q;
  logic [PLACES-1:0]       complete_set;
  logic [PLACES-1:0]       complete_clear;
  logic [PLACES-1:0]       head_select_q;
  logic [ADDRESS_BITS-1:0] head_address;
  logic [1:0]              downstream_q;
  logic                    issue;
  logic                    read_stage_q;
  logic                    out_valid_q;
  logic [351:0]            out_data_q;

  // ---------------------------------------------------------------------------
  // Bank writes
  // ---------------------------------------------------------------------------

  assign bank_wr_en   = record_write;
  assign bank_wr_addr = record_address;

  always_comb begin
    for (int word = 0; word < 5; word++) begin
      bank_wr_data[word] = record_data[64*word +: 64];
    end
    bank_wr_data[5] = {32'd0, record_data[351:320]};
  end

  // ---------------------------------------------------------------------------
  // Completion flags
  // ---------------------------------------------------------------------------

  // A place is read only after its flag is set and written again only after
  // its read freed it, so a set and a clear never meet on one place.
  always_comb begin
    complete_set   = '0;
    complete_clear = '0;
    complete_set[record_address] = record_write;
    complete_clear               = issue ? head_select_q : '0;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      complete_q <= '0;
    end else begin
      complete_q <= (complete_q & ~complete_clear) | complete_set;
    end
  end

  // ---------------------------------------------------------------------------
  // Reads in order
  // ---------------------------------------------------------------------------

  // The head is kept one-hot, so its flag is found by an AND-OR rather than
  // a 64-way select behind an address decode, and the read decision has no
  // adder behind it.
  assign issue        = (|(complete_q & head_select_q)) && (downstream_q != DOWNSTREAM_PLACES);
  assign bank_rd_en   = issue;
  assign bank_rd_addr = head_address;
  assign place_freed  = issue;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_select_q <= PLACES'(1);
    end else if (issue) begin
      head_select_q <= {head_select_q[PLACES-2:0], head_select_q[PLACES-1]};
    end
  end

  always_comb begin
    head_address = '0;
    for (int place = 0; place < PLACES; place++) begin
      head_address = head_address | (head_select_q[place] ? ADDRESS_BITS'(place) : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      downstream_q <= 2'd0;
    end else begin
      downstream_q <= downstream_q + 2'(issue) - 2'(record_sent);
    end
  end

  // ---------------------------------------------------------------------------
  // Read register
  // ---------------------------------------------------------------------------

  // With at most three records downstream, the read register is empty or
  // handing its record on whenever a read lands in it.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_stage_q <= 1'b0;
      out_valid_q  <= 1'b0;
    end else begin
      read_stage_q <= issue;
      out_valid_q  <= read_stage_q || (out_valid_q && !out_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (read_stage_q) begin
      for (int word = 0; word < 5; word++) begin
        out_data_q[64*word +: 64] <= bank_rd_data[word];
      end
      out_data_q[351:320] <= bank_rd_data[5][31:0];
    end
  end

  assign out_valid = out_valid_q;
  assign out_data  = out_data_q;

endmodule
