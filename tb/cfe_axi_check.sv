// ============================================================================
// cfe_axi_check.sv : AXI4-Lite slave protocol checker
// ============================================================================

module cfe_axi_check
  import cfe_tb_pkg::*;
(
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        known_enable,
  input  logic        awvalid,
  input  logic        awready,
  input  logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  input  logic        bready,
  input  logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  input  logic        rready,
  output int          errors
);

  logic        last_reset_free;
  logic        last_bvalid;
  logic        last_bready;
  logic [1:0]  last_bresp;
  logic        last_rvalid;
  logic        last_rready;
  logic [1:0]  last_rresp;
  logic [31:0] last_rdata;
  logic        write_pending;
  logic        read_pending;

  initial begin
    errors          = 0;
    last_reset_free = 1'b0;
    last_bvalid     = 1'b0;
    last_bready     = 1'b0;
    last_bresp      = '0;
    last_rvalid     = 1'b0;
    last_rready     = 1'b0;
    last_rresp      = '0;
    last_rdata      = '0;
    write_pending   = 1'b0;
    read_pending    = 1'b0;
  end

  task automatic report(input string text);
    errors++;
    $display("ERROR: axi: %s at %0t", text, $time);
  endtask

  always @(posedge axi_clk) begin
    logic write_taken;
    logic read_taken;
    logic response_done;

    write_taken   = awvalid && awready && wvalid && wready;
    read_taken    = arvalid && arready;
    response_done = (bvalid && bready) || (rvalid && rready);

    // Known control after reset
    if (known_enable) begin
      if ($isunknown({awready, wready, arready, bvalid, rvalid})) begin
        report("ready or response valid unknown");
      end
      if (bvalid === 1'b1 && $isunknown(bresp)) begin
        report("bresp unknown while bvalid");
      end
      if (rvalid === 1'b1 && $isunknown({rresp, rdata})) begin
        report("rdata or rresp unknown while rvalid");
      end
    end

    // Write address and data taken together
    if ((awvalid && awready) !== (wvalid && wready)) begin
      report("write address and write data handshakes apart");
    end

    // Write first when both are presented
    if (read_taken && awvalid && wvalid) begin
      report("read taken while a write was presented");
    end

    // Responses held until taken
    if (last_reset_free && last_bvalid && !last_bready) begin
      if (bvalid !== 1'b1 || bresp !== last_bresp) begin
        report("write response dropped or changed before bready");
      end
    end
    if (last_reset_free && last_rvalid && !last_rready) begin
      if (rvalid !== 1'b1 || rresp !== last_rresp || rdata !== last_rdata) begin
        report("read response dropped or changed before rready");
      end
    end

    // Response codes
    if (bvalid === 1'b1 && bresp !== RESP_OKAY && bresp !== RESP_SLVERR) begin
      report($sformatf("bresp %b is neither OKAY nor SLVERR", bresp));
    end
    if (rvalid === 1'b1 && rresp !== RESP_OKAY && rresp !== RESP_SLVERR) begin
      report($sformatf("rresp %b is neither OKAY nor SLVERR", rresp));
    end

    // One access at a time, and a response only for an access
    if (axi_rst_n) begin
      if (bvalid === 1'b1 && !write_pending) begin
        report("bvalid without an accepted write");
      end
      if (rvalid === 1'b1 && !read_pending) begin
        report("rvalid without an accepted read");
      end
      if ((write_taken || read_taken) && (write_pending || read_pending) && !response_done) begin
        report("access accepted while another is open");
      end
      if (write_taken && read_taken) begin
        report("write and read accepted on one edge");
      end
      if (bvalid && bready) begin
        write_pending = 1'b0;
      end
      if (rvalid && rready) begin
        read_pending = 1'b0;
      end
      if (write_taken) begin
        write_pending = 1'b1;
      end
      if (read_taken) begin
        read_pending = 1'b1;
      end
    end else begin
      write_pending = 1'b0;
      read_pending  = 1'b0;
    end

    last_reset_free = axi_rst_n;
    last_bvalid     = bvalid;
    last_bready     = bready;
    last_bresp      = bresp;
    last_rvalid     = rvalid;
    last_rready     = rready;
    last_rresp      = rresp;
    last_rdata      = rdata;
  end

endmodule
