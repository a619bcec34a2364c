// ============================================================================
// cfe_factor_port.sv : factor word port to the top level
// ============================================================================

module cfe_factor_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  input  logic        record_stored,
  output logic        record_freed,

  output logic        read_request,
  output logic        read_bank,
  output logic [6:0]  read_address,
  input  logic        read_grant,
  input  logic [63:0] read_data,

  output logic        fac_valid,
  output logic [63:0] fac_data
);

  localparam int RECORDS = 42;

  // --------------------------------------------------------------------------
  // Requests and stored records
  // --------------------------------------------------------------------------

  logic       pending;
  logic [5:0] ready_count;
  logic       delivering;
  logic       deliver_start;
  logic [2:0] read_word;
  logic [4:0] read_place;
  logic       read_end;

  assign deliver_start = pending && !delivering && (ready_count != 6'd0);
  assign read_end      = read_grant && (read_word == 3'd5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending     <= 1'b0;
      ready_count <= 6'd0;
    end else begin
      if (request) begin
        pending <= 1'b1;
      end else if (deliver_start) begin
        pending <= 1'b0;
      end
      ready_count <= ready_count + 6'(record_stored) - 6'(deliver_start);
    end
  end

  // --------------------------------------------------------------------------
  // Word reads
  // --------------------------------------------------------------------------

  assign read_request = delivering;
  assign read_address = 7'({read_place, 2'd0} + {read_place, 1'b0}) + 7'(read_word);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delivering   <= 1'b0;
      read_word    <= 3'd0;
      read_bank    <= 1'b0;
      read_place   <= 5'd0;
      record_freed <= 1'b0;
    end else begin
      record_freed <= read_end;
      if (deliver_start) begin
        delivering <= 1'b1;
        read_word  <= 3'd0;
      end else if (read_grant) begin
        delivering <= !read_end;
        read_word  <= read_word + 3'd1;
        if (read_end) begin
          read_bank <= !read_bank;
          if (read_bank) begin
            read_place <= (read_place == 5'(RECORDS / 2 - 1)) ? 5'd0 : read_place + 5'd1;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------

  logic word_arriving;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_arriving <= 1'b0;
      fac_valid     <= 1'b0;
    end else begin
      word_arriving <= read_grant;
      fac_valid     <= word_arriving;
    end
  end

  always_ff @(posedge clk) begin
    if (word_arriving) begin
      fac_data <= read_data;
    end
  end

endmodule
