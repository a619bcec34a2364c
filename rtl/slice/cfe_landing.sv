// ============================================================================
// cfe_landing.sv : column landing into the four input banks
// ============================================================================

module cfe_landing (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             beat_valid,
  input  logic             beat_first,
  input  logic [255:0]     beat_data,
  input  logic [15:0]      beat_tag,
  input  logic [31:0]      beat_noise,

  output logic             entry_valid,
  output logic [4:0]       entry_index,
  output logic [15:0]      entry_tag,
  output logic [31:0]      entry_noise,
  input  logic             entry_take,
  input  logic             entry_release,
  output logic             credit,

  input  logic [3:0]       read_enable,
  input  logic [3:0][6:0]  read_address,
  output logic [3:0][63:0] read_data
);

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------

  logic       assembling;
  logic [1:0] next_beat;
  logic [4:0] assembly_entry;
  logic       accept;
  logic [1:0] beat_index;
  logic       commit;

  // A beat other than beat 0 with no subcarrier in assembly is ignored.
  assign accept     = beat_valid && (beat_first || assembling);
  assign beat_index = beat_first ? 2'd0 : next_beat;
  assign commit     = accept && (beat_index == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assembling     <= 1'b0;
      next_beat      <= 2'd0;
      assembly_entry <= 5'd0;
    end else if (accept) begin
      assembling <= !commit;
      next_beat  <= beat_index + 2'd1;
      if (commit) begin
        assembly_entry <= assembly_entry + 5'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank write sequences
  // --------------------------------------------------------------------------

  logic [3:0]        bank_busy;
  logic [3:0][1:0]   bank_word;
  logic [3:0][4:0]   bank_entry;
  logic [3:0][191:0] bank_hold;
  logic [3:0]        write_enable;
  logic [3:0][6:0]   write_address;
  logic [3:0][63:0]  write_data;

  // Word 0 goes to the bank straight from the beat register and the other
  // three follow from a shift register, one word a cycle. A new beat for a
  // bank restarts its sequence, which only happens after a cancellation.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic start;

    assign start               = accept && (beat_index == bank);
    assign write_enable[bank]  = start || bank_busy[bank];
    assign write_address[bank] = start ? {assembly_entry, 2'd0}
                                       : {bank_entry[bank], bank_word[bank]};
    assign write_data[bank]    = start ? beat_data[63:0] : bank_hold[bank][63:0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_busy[bank] <= 1'b0;
        bank_word[bank] <= 2'd0;
      end else if (start) begin
        bank_busy[bank] <= 1'b1;
        bank_word[bank] <= 2'd1;
      end else if (bank_busy[bank]) begin
        bank_busy[bank] <= (bank_word[bank] != 2'd3);
        bank_word[bank] <= bank_word[bank] + 2'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (start) begin
        bank_entry[bank] <= assembly_entry;
        bank_hold[bank]  <= beat_data[255:64];
      end else if (bank_busy[bank]) begin
        bank_hold[bank] <= {64'd0, bank_hold[bank][191:64]};
      end
    end

    cfe_regfile_128x64 u_bank (
      .clk     (clk),
      .wr_en   (write_enable[bank]),
      .wr_addr (write_address[bank]),
      .wr_mask ({64{1'b1}}),
      .wr_data (write_data[bank]),
      .rd_en   (read_enable[bank]),
      .rd_addr (read_address[bank]),
      .rd_data (read_data[bank])
    );
  end

  // --------------------------------------------------------------------------
  // Side table of tag and noise variance
  // --------------------------------------------------------------------------

  logic [15:0] side_tag   [32];
  logic [31:0] side_noise [32];

  always_ff @(posedge clk) begin
    if (commit) begin
      side_tag[assembly_entry]   <= beat_tag;
      side_noise[assembly_entry] <= beat_noise;
    end
  end

  // --------------------------------------------------------------------------
  // Commit and entry pointers
  // --------------------------------------------------------------------------

  logic [2:0] commit_delay;
  logic [5:0] committed_pointer;
  logic [5:0] start_pointer;

  // Bank 3 writes the last word of a committed entry three cycles after the
  // commit, so the entry is offered to the Gram array one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_delay      <= 3'd0;
      committed_pointer <= 6'd0;
      start_pointer     <= 6'd0;
      credit            <= 1'b0;
    end else begin
      commit_delay <= {commit_delay[1:0], commit};
      if (commit_delay[2]) begin
        committed_pointer <= committed_pointer + 6'd1;
      end
      if (entry_take) begin
        start_pointer <= start_pointer + 6'd1;
      end
      credit <= entry_release;
    end
  end

  assign entry_valid = (committed_pointer != start_pointer);
  assign entry_index = start_pointer[4:0];
  assign entry_tag   = side_tag[start_pointer[4:0]];
  assign entry_noise = side_noise[start_pointer[4:0]];

endmodule
