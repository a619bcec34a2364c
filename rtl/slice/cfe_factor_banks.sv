// ============================================================================
// cfe_factor_banks.sv : 42-record factor buffer in two banks
// ============================================================================

module cfe_factor_banks (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         record_valid,
  input  logic [351:0] record_data,
  output logic         record_stored,

  input  logic         record_reserve,
  input  logic         record_freed,
  output logic         record_space,

  input  logic         read_request,
  input  logic         read_bank,
  input  logic [6:0]   read_address,
  output logic         read_grant,
  output logic [63:0]  read_data
);

  localparam int RECORDS = 42;

  // --------------------------------------------------------------------------
  // Record writes
  // --------------------------------------------------------------------------

  logic         write_busy;
  logic [2:0]   write_word;
  logic         write_bank;
  logic [4:0]   write_place;
  logic [6:0]   write_address;
  logic [351:0] write_buffer;
  logic         write_end;

  // Record r goes to bank r mod 2 at words 6 (r div 2) to 6 (r div 2) + 5.
  // The buffer shifts one word a cycle, so word 5 leaves with zeros above
  // record bit 351.
  assign write_address = 7'({write_place, 2'd0} + {write_place, 1'b0}) + 7'(write_word);
  assign write_end     = write_busy && (write_word == 3'd5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_busy  <= 1'b0;
      write_word  <= 3'd0;
      write_bank  <= 1'b0;
      write_place <= 5'd0;
    end else if (record_valid) begin
      write_busy <= 1'b1;
      write_word <= 3'd0;
    end else if (write_busy) begin
      write_busy <= !write_end;
      write_word <= write_word + 3'd1;
      if (write_end) begin
        write_bank <= !write_bank;
        if (write_bank) begin
          write_place <= (write_place == 5'(RECORDS / 2 - 1)) ? 5'd0 : write_place + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_valid) begin
      write_buffer <= record_data;
    end else if (write_busy) begin
      write_buffer <= {64'd0, write_buffer[351:64]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_stored <= 1'b0;
    end else begin
      record_stored <= write_end;
    end
  end

  // --------------------------------------------------------------------------
  // Banks, write first
  // --------------------------------------------------------------------------

  logic [1:0][63:0] bank_data;
  logic             data_bank;

  assign read_grant = read_request && !(write_busy && (write_bank == read_bank));

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic writing;
    logic reading;

    assign writing = write_busy && (write_bank == bank);
    assign reading = read_grant && (read_bank == bank);

    cfe_ram_128x64 u_bank (
      .clk     (clk),
      .en      (writing || reading),
      .wr_en   (writing),
      .addr    (writing ? write_address : read_address),
      .wr_data (write_buffer[63:0]),
      .rd_data (bank_data[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      data_bank <= read_bank;
    end
  end

  assign read_data = bank_data[data_bank];

  // --------------------------------------------------------------------------
  // Record places
  // --------------------------------------------------------------------------

  // A place is reserved when the Gram array starts a subcarrier and freed
  // when the port has read the record's last word.
  logic [5:0] reserved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 6'd0;
    end else begin
      reserved <= reserved + 6'(record_reserve) - 6'(record_freed);
    end
  end

  assign record_space = (reserved < 6'(RECORDS));

endmodule
