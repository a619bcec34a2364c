// ============================================================================
// cfe_axi_slave.sv : AXI4-Lite slave on axi_clk
// ============================================================================

module cfe_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        rst_n,
  input  logic        port_open,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // Request to the clk domain, held in axi_clk flops
  output logic        request,
  output logic        request_write,
  output logic        request_noise,
  output logic [7:0]  request_index,
  output logic [31:0] request_data,
  input  logic [31:0] read_data
);

  localparam logic [1:0] RESPONSE_OKAY   = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
  localparam int         REGISTERS       = 5;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_OFFER,
    READ_OFFER,
    WRITE_WAIT,
    READ_WAIT,
    READ_FETCH,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t      state_q;
  logic        reset_q;
  logic        open;
  logic        write_ready_q;
  logic        read_ready_q;
  logic        write_accept;
  logic        read_accept;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;
  logic        read_error_q;

  logic        request_q;
  logic        request_write_q;
  logic        request_noise_q;
  logic [7:0]  request_index_q;
  logic [31:0] request_data_q;

  // Address decode
  logic        write_noise;
  logic        write_register;
  logic        read_noise;
  logic        read_register;
  logic [2:0]  write_register_index;
  logic [2:0]  read_register_index;
  logic        write_acts;
  logic        write_okay;

  // ---------------------------------------------------------------------------
  // Reset and port state
  // ---------------------------------------------------------------------------

  // The ready and valid flops take axi_rst_n on its first low edge and the
  // rest of the slave one edge later, so a handshake on that first edge is
  // still handed to the clk domain before the slave clears.
  always_ff @(posedge axi_clk) begin
    reset_q <= !axi_rst_n;
  end

  assign open = axi_rst_n && !reset_q && rst_n && port_open;

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  assign write_register_index = s_axi_awaddr[4:2];
  assign read_register_index  = s_axi_araddr[4:2];

  assign write_noise    = (s_axi_awaddr[11:10] == 2'b00);
  assign write_register = (s_axi_awaddr[11:5] == 7'b0100000) && (write_register_index < 3'(REGISTERS));
  assign read_noise     = (s_axi_araddr[11:10] == 2'b00);
  assign read_register  = (s_axi_araddr[11:5] == 7'b0100000) && (read_register_index < 3'(REGISTERS));

  // A counter write with no strobe has no effect but is answered OKAY
  assign write_okay = (write_noise && (s_axi_wstrb == 4'hF)) || write_register;
  assign write_acts = (write_noise && (s_axi_wstrb == 4'hF))
                   || (write_register && (s_axi_wstrb != 4'h0));

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------

  assign write_accept = (state_q == WRITE_OFFER) && s_axi_awvalid && s_axi_wvalid;
  assign read_accept  = (state_q == READ_OFFER) && s_axi_arvalid;

  always_ff @(posedge axi_clk) begin
    if (reset_q) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (open && s_axi_awvalid && s_axi_wvalid) begin
            state_q <= WRITE_OFFER;
          end else if (open && s_axi_arvalid) begin
            state_q <= READ_OFFER;
          end
        end
        WRITE_OFFER: begin
          state_q <= write_accept ? WRITE_WAIT : IDLE;
        end
        READ_OFFER: begin
          state_q <= read_accept ? READ_WAIT : IDLE;
        end
        WRITE_WAIT: begin
          state_q <= WRITE_RESPONSE;
        end
        READ_WAIT: begin
          state_q <= READ_FETCH;
        end
        READ_FETCH: begin
          state_q <= READ_RESPONSE;
        end
        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            state_q <= IDLE;
          end
        end
        READ_RESPONSE: begin
          if (s_axi_rready) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Ready flops
  // ---------------------------------------------------------------------------

  // Raised for the one cycle after the valids were seen, so a handshake never
  // depends on a valid arriving in the same cycle.
  always_ff @(posedge axi_clk) begin
    write_ready_q <= open && (state_q == IDLE) && s_axi_awvalid && s_axi_wvalid;
    read_ready_q  <= open && (state_q == IDLE) && !(s_axi_awvalid && s_axi_wvalid) && s_axi_arvalid;
  end

  assign s_axi_awready = write_ready_q;
  assign s_axi_wready  = write_ready_q;
  assign s_axi_arready = read_ready_q;

  // ---------------------------------------------------------------------------
  // Request to the clk domain
  // ---------------------------------------------------------------------------

  // request is high for exactly one axi_clk cycle per access. A reset only
  // ever lowers it, so the clk side never sees a rising edge from a reset.
  always_ff @(posedge axi_clk) begin
    if (reset_q) begin
      request_q <= 1'b0;
    end else begin
      request_q <= (write_accept && write_acts) || (read_accept && (read_noise || read_register));
    end
  end

  // Held from acceptance to the next access
  always_ff @(posedge axi_clk) begin
    if (write_accept) begin
      request_write_q <= 1'b1;
      request_noise_q <= write_noise;
      request_index_q <= write_noise ? s_axi_awaddr[9:2] : {5'd0, write_register_index};
      request_data_q  <= write_noise ? s_axi_wdata : {29'd0, s_axi_wdata[2:0] & {3{s_axi_wstrb[0]}}};
    end else if (read_accept) begin
      request_write_q <= 1'b0;
      request_noise_q <= read_noise;
      request_index_q <= read_noise ? s_axi_araddr[9:2] : {5'd0, read_register_index};
    end
  end

  assign request       = request_q;
  assign request_write = request_write_q;
  assign request_noise = request_noise_q;
  assign request_index = request_index_q;
  assign request_data  = request_data_q;

  // ---------------------------------------------------------------------------
  // Responses
  // ---------------------------------------------------------------------------

  always_ff @(posedge axi_clk) begin
    if (reset_q) begin
      bresp_q <= RESPONSE_OKAY;
    end else if (write_accept) begin
      bresp_q <= write_okay ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_accept) begin
      read_error_q <= !(read_noise || read_register);
    end
  end

  always_ff @(posedge axi_clk) begin
    if (reset_q) begin
      rresp_q <= RESPONSE_OKAY;
    end else if (state_q == READ_FETCH) begin
      rresp_q <= read_error_q ? RESPONSE_SLVERR : RESPONSE_OKAY;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (state_q == READ_FETCH) begin
      rdata_q <= read_error_q ? 32'd0 : read_data;
    end
  end

  // Like the readies, the response valids close on the first reset edge
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n || reset_q) begin
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      bvalid_q <= (state_q == WRITE_WAIT) || (bvalid_q && !s_axi_bready);
      rvalid_q <= (state_q == READ_FETCH) || (rvalid_q && !s_axi_rready);
    end
  end

  assign s_axi_bvalid = bvalid_q;
  assign s_axi_bresp  = bresp_q;
  assign s_axi_rvalid = rvalid_q;
  assign s_axi_rresp  = rresp_q;
  assign s_axi_rdata  = rdata_q;

endmodule
