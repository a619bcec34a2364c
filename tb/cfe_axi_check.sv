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
  logic        last_awvalid;
  logic        last_wvalid;
  logic        last_arvalid;
  logic        last_awready;
  logic        last_arready;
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
    last_awvalid    = 1'b0;
    last_wvalid     = 1'b0;
    last_arvalid    = 1'b0;
    last_awready    = 1'b0;
    last_arready    = 1'b0;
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

  function automatic void report(input string text);
    errors++;
    $display("ERROR: axi: %s at %0t", text, $time);
  endfunction

  always @(posedge axi_clk) begin
    logic write_taken;
    logic read_taken;
    logic response_done;

    write_taken   = awvalid && awready && wvalid && wready;
    read_taken    = arvalid && arready;
    response_done = (bvalid && bready) || (rvalid && rready);

    if (known_enable) begin

      // Known control after reset
      control_known: assert (!$isunknown({awready, wready, arready, bvalid, rvalid}))
        else report("ready or response valid unknown");
      bresp_known: assert (bvalid !== 1'b1 || !$isunknown(bresp))
        else report("bresp unknown while bvalid");
      rdata_known: assert (rvalid !== 1'b1 || !$isunknown({rresp, rdata}))
        else report("rdata or rresp unknown while rvalid");

      // Readies for one cycle, after the valids were seen, the write's
      // two together
      write_together: assert ((awvalid && awready) === (wvalid && wready))
        else report("write address and write data handshakes apart");
      write_ready_after_valid: assert (awready !== 1'b1 || (last_awvalid && last_wvalid))
        else report("awready without both write valids on the edge before");
      read_ready_after_valid: assert (arready !== 1'b1 || last_arvalid)
        else report("arready without arvalid on the edge before");
      ready_one_cycle: assert (!(awready === 1'b1 && last_awready) && !(arready === 1'b1 && last_arready))
        else report("ready high on two edges in a row");

      // Write first when both are presented
      write_first: assert (!(read_taken && awvalid && wvalid))
        else report("read taken while a write was presented");

      // Responses held until taken
      if (last_reset_free && last_bvalid && !last_bready) begin
        bresp_held: assert (bvalid === 1'b1 && bresp === last_bresp)
          else report("write response dropped or changed before bready");
      end
      if (last_reset_free && last_rvalid && !last_rready) begin
        rresp_held: assert (rvalid === 1'b1 && rresp === last_rresp && rdata === last_rdata)
          else report("read response dropped or changed before rready");
      end

      // Response codes
      bresp_code: assert (bvalid !== 1'b1 || bresp === RESP_OKAY || bresp === RESP_SLVERR)
        else report($sformatf("bresp %b is neither OKAY nor SLVERR", bresp));
      rresp_code: assert (rvalid !== 1'b1 || rresp === RESP_OKAY || rresp === RESP_SLVERR)
        else report($sformatf("rresp %b is neither OKAY nor SLVERR", rresp));

      // One access at a time, and a response only for an access
      if (axi_rst_n) begin
        write_response_owed: assert (bvalid !== 1'b1 || write_pending)
          else report("bvalid without an accepted write");
        read_response_owed: assert (rvalid !== 1'b1 || read_pending)
          else report("rvalid without an accepted read");
        one_access: assert (!((write_taken || read_taken) && (write_pending || read_pending) && !response_done))
          else report("access accepted while another is open");
        one_kind: assert (!(write_taken && read_taken))
          else report("write and read accepted on one edge");
      end
    end

    // Open accesses; axi_rst_n discards every response
    if (axi_rst_n) begin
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
    last_awvalid    = awvalid;
    last_wvalid     = wvalid;
    last_arvalid    = arvalid;
    last_awready    = awready === 1'b1;
    last_arready    = arready === 1'b1;
    last_bvalid     = bvalid;
    last_bready     = bready;
    last_bresp      = bresp;
    last_rvalid     = rvalid;
    last_rready     = rready;
    last_rresp      = rresp;
    last_rdata      = rdata;
  end

endmodule
