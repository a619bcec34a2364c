// ============================================================================
// cfe_top.sv : Irbid-CFE top level
// ============================================================================

module cfe_top #(
  parameter int SCAN_CHAINS = 56
) (
  input  logic                   clk,
  input  logic                   axi_clk,
  input  logic                   rst_n,
  input  logic                   axi_rst_n,

  // Estimator link
  input  logic                   est_valid,
  output logic                   est_ready,
  input  logic [255:0]           est_data,
  input  logic [15:0]            est_tag,

  // Detector link
  output logic                   det_valid,
  input  logic                   det_ready,
  output logic [351:0]           det_data,

  // AXI4-Lite slave
  input  logic [11:0]            s_axi_awaddr,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  output logic [1:0]             s_axi_bresp,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  input  logic [11:0]            s_axi_araddr,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,

  // Scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int SLICES = 4;

  // Resets
  logic              core_reset;
  logic              port_open;
  logic [SLICES-1:0] slice_rst_n;

  // Input port to distributor
  logic              beat_valid;
  logic              beat_ready;
  logic [255:0]      beat_data;
  logic [15:0]       beat_tag;

  // Slice ports
  logic [SLICES-1:0] col_valid;
  logic [SLICES-1:0] col_first;
  logic [255:0]      col_data  [SLICES];
  logic [15:0]       col_tag   [SLICES];
  logic [31:0]       col_noise [SLICES];
  logic [SLICES-1:0] col_credit;
  logic [SLICES-1:0] fac_ready;
  logic [SLICES-1:0] fac_valid;
  logic [63:0]       fac_data  [SLICES];

  // Noise lookup and RAM
  logic              lookup_valid;
  logic [7:0]        lookup_address;
  logic [31:0]       lookup_data;
  logic              ram_en;
  logic              ram_wr_en;
  logic [7:0]        ram_addr;
  logic [31:0]       ram_wr_data;
  logic [31:0]       ram_rd_data;

  // AXI4-Lite requests
  logic              request;
  logic              request_write;
  logic              request_noise;
  logic [7:0]        request_index;
  logic [31:0]       request_data;
  logic [31:0]       read_data;

  // Flags and counters
  logic              cancel_event;
  logic              drop_event;
  logic              record_event;
  logic              clamp_event;
  logic              status_read;
  logic              status_write;
  logic [31:0]       status_snapshot;

  // Drain and output FIFO
  logic              place_freed;
  logic              record_write;
  logic [5:0]        record_address;
  logic [351:0]      record_data;
  logic              bank_wr_en;
  logic [5:0]        bank_wr_addr;
  logic [63:0]       bank_wr_data [6];
  logic              bank_rd_en;
  logic [5:0]        bank_rd_addr;
  logic [63:0]       bank_rd_data [6];
  logic              fifo_valid;
  logic              fifo_ready;
  logic [351:0]      fifo_data;
  logic              record_sent;

  // ---------------------------------------------------------------------------
  // Reset sequencing
  // ---------------------------------------------------------------------------

  cfe_reset_ctrl #(
    .SLICES (SLICES)
  ) u_reset_ctrl (
    .clk         (clk),
    .axi_clk     (axi_clk),
    .rst_n       (rst_n),
    .core_reset  (core_reset),
    .port_open   (port_open),
    .slice_rst_n (slice_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Estimator side
  // ---------------------------------------------------------------------------

  cfe_input_port u_input_port (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_reset (core_reset),
    .port_open  (port_open),
    .est_valid  (est_valid),
    .est_ready  (est_ready),
    .est_data   (est_data),
    .est_tag    (est_tag),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat_data  (beat_data),
    .beat_tag   (beat_tag)
  );

  cfe_distributor #(
    .SLICES (SLICES)
  ) u_distributor (
    .clk            (clk),
    .core_reset     (core_reset),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_data      (beat_data),
    .beat_tag       (beat_tag),
    .lookup_valid   (lookup_valid),
    .lookup_address (lookup_address),
    .lookup_data    (lookup_data),
    .cancel_event   (cancel_event),
    .drop_event     (drop_event),
    .col_valid      (col_valid),
    .col_first      (col_first),
    .col_data       (col_data),
    .col_tag        (col_tag),
    .col_noise      (col_noise),
    .col_credit     (col_credit)
  );

  // ---------------------------------------------------------------------------
  // Noise RAM
  // ---------------------------------------------------------------------------

  cfe_noise_port u_noise_port (
    .clk             (clk),
    .core_reset      (core_reset),
    .request         (request),
    .request_write   (request_write),
    .request_noise   (request_noise),
    .request_index   (request_index),
    .request_data    (request_data),
    .read_data       (read_data),
    .lookup_valid    (lookup_valid),
    .lookup_address  (lookup_address),
    .lookup_data     (lookup_data),
    .status_read     (status_read),
    .status_write    (status_write),
    .ram_en          (ram_en),
    .ram_wr_en       (ram_wr_en),
    .ram_addr        (ram_addr),
    .ram_wr_data     (ram_wr_data),
    .ram_rd_data     (ram_rd_data),
    .status_snapshot (status_snapshot)
  );

  cfe_ram_256x32 u_noise_ram (
    .clk     (clk),
    .en      (ram_en),
    .wr_en   (ram_wr_en),
    .addr    (ram_addr),
    .wr_data (ram_wr_data),
    .rd_data (ram_rd_data)
  );

  // ---------------------------------------------------------------------------
  // AXI4-Lite slave, flags and counters
  // ---------------------------------------------------------------------------

  cfe_axi_slave u_axi_slave (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .rst_n         (rst_n),
    .port_open     (port_open),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .request       (request),
    .request_write (request_write),
    .request_noise (request_noise),
    .request_index (request_index),
    .request_data  (request_data),
    .read_data     (read_data)
  );

  cfe_status u_status (
    .clk          (clk),
    .core_reset   (core_reset),
    .cancel_event (cancel_event),
    .drop_event   (drop_event),
    .record_event (record_event),
    .clamp_event  (clamp_event),
    .status_read  (status_read),
    .status_write (status_write),
    .status_index (request_index[2:0]),
    .status_clear (request_data[2:0]),
    .snapshot     (status_snapshot)
  );

  // ---------------------------------------------------------------------------
  // Slices
  // ---------------------------------------------------------------------------

  cfe_slice u_slice0 (
    .clk        (clk),
    .rst_n      (slice_rst_n[0]),
    .col_valid  (col_valid[0]),
    .col_first  (col_first[0]),
    .col_data   (col_data[0]),
    .col_tag    (col_tag[0]),
    .col_noise  (col_noise[0]),
    .col_credit (col_credit[0]),
    .fac_ready  (fac_ready[0]),
    .fac_valid  (fac_valid[0]),
    .fac_data   (fac_data[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:0]),
    .scan_out   (scan_out[11:0])
  );

  cfe_slice u_slice1 (
    .clk        (clk),
    .rst_n      (slice_rst_n[1]),
    .col_valid  (col_valid[1]),
    .col_first  (col_first[1]),
    .col_data   (col_data[1]),
    .col_tag    (col_tag[1]),
    .col_noise  (col_noise[1]),
    .col_credit (col_credit[1]),
    .fac_ready  (fac_ready[1]),
    .fac_valid  (fac_valid[1]),
    .fac_data   (fac_data[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:12]),
    .scan_out   (scan_out[23:12])
  );

  cfe_slice u_slice2 (
    .clk        (clk),
    .rst_n      (slice_rst_n[2]),
    .col_valid  (col_valid[2]),
    .col_first  (col_first[2]),
    .col_data   (col_data[2]),
    .col_tag    (col_tag[2]),
    .col_noise  (col_noise[2]),
    .col_credit (col_credit[2]),
    .fac_ready  (fac_ready[2]),
    .fac_valid  (fac_valid[2]),
    .fac_data   (fac_data[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[35:24]),
    .scan_out   (scan_out[35:24])
  );

  cfe_slice u_slice3 (
    .clk        (clk),
    .rst_n      (slice_rst_n[3]),
    .col_valid  (col_valid[3]),
    .col_first  (col_first[3]),
    .col_data   (col_data[3]),
    .col_tag    (col_tag[3]),
    .col_noise  (col_noise[3]),
    .col_credit (col_credit[3]),
    .fac_ready  (fac_ready[3]),
    .fac_valid  (fac_valid[3]),
    .fac_data   (fac_data[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[47:36]),
    .scan_out   (scan_out[47:36])
  );

  // Chains 48 to 55 belong to the top's own flops and are stitched in layout
  assign scan_out[SCAN_CHAINS-1:12*SLICES] = '0;

  // ---------------------------------------------------------------------------
  // Detector side
  // ---------------------------------------------------------------------------

  cfe_drain #(
    .SLICES (SLICES)
  ) u_drain (
    .clk            (clk),
    .core_reset     (core_reset),
    .fac_ready      (fac_ready),
    .fac_valid      (fac_valid),
    .fac_data       (fac_data),
    .place_freed    (place_freed),
    .record_write   (record_write),
    .record_address (record_address),
    .record_data    (record_data)
  );

  cfe_output_fifo u_output_fifo (
    .clk            (clk),
    .core_reset     (core_reset),
    .record_write   (record_write),
    .record_address (record_address),
    .record_data    (record_data),
    .place_freed    (place_freed),
    .out_valid      (fifo_valid),
    .out_ready      (fifo_ready),
    .out_data       (fifo_data),
    .record_sent    (record_sent),
    .bank_wr_en     (bank_wr_en),
    .bank_wr_addr   (bank_wr_addr),
    .bank_wr_data   (bank_wr_data),
    .bank_rd_en     (bank_rd_en),
    .bank_rd_addr   (bank_rd_addr),
    .bank_rd_data   (bank_rd_data)
  );

  cfe_regfile_64x64 u_output_bank0 (
    .clk     (clk),
    .wr_en   (bank_wr_en),
    .wr_addr (bank_wr_addr),
    .wr_mask ({64{1'b1}}),
    .wr_data (bank_wr_data[0]),
    .rd_en   (bank_rd_en),
    .rd_addr (bank_rd_addr),
    .rd_data (bank_rd_data[0])
  );

  cfe_regfile_64x64 u_output_bank1 (
    .clk     (clk),
    .wr_en   (bank_wr_en),
    .wr_addr (bank_wr_addr),
    .wr_mask ({64{1'b1}}),
    .wr_data (bank_wr_data[1]),
    .rd_en   (bank_rd_en),
    .rd_addr (bank_rd_addr),
    .rd_data (bank_rd_data[1])
  );

  cfe_regfile_64x64 u_output_bank2 (
    .clk     (clk),
    .wr_en   (bank_wr_en),
    .wr_addr (bank_wr_addr),
    .wr_mask ({64{1'b1}}),
    .wr_data (bank_wr_data[2]),
    .rd_en   (bank_rd_en),
    .rd_addr (bank_rd_addr),
    .rd_data (bank_rd_data[2])
  );

  cfe_regfile_64x64 u_output_bank3 (
    .clk     (clk),
    .wr_en   (bank_wr_en),
    .wr_addr (bank_wr_addr),
    .wr_mask ({64{1'b1}}),
    .wr_data (bank_wr_data[3]),
    .rd_en   (bank_rd_en),
    .rd_addr (bank_rd_addr),
    .rd_data (bank_rd_data[3])
  );

  cfe_regfile_64x64 u_output_bank4 (
    .clk     (clk),
    .wr_en   (bank_wr_en),
    .wr_addr (bank_wr_addr),
    .wr_mask ({64{1'b1}}),
    .wr_data (bank_wr_data[4]),
    .rd_en   (bank_rd_en),
    .rd_addr (bank_rd_addr),
    .rd_data (bank_rd_data[4])
  );

  cfe_regfile_64x64 u_output_bank5 (
    .clk     (clk),
    .wr_en   (bank_wr_en),
    .wr_addr (bank_wr_addr),
    .wr_mask ({64{1'b1}}),
    .wr_data (bank_wr_data[5]),
    .rd_en   (bank_rd_en),
    .rd_addr (bank_rd_addr),
    .rd_data (bank_rd_data[5])
  );

  cfe_output_port u_output_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .core_reset   (core_reset),
    .port_open    (port_open),
    .in_valid     (fifo_valid),
    .in_ready     (fifo_ready),
    .in_data      (fifo_data),
    .det_valid    (det_valid),
    .det_ready    (det_ready),
    .det_data     (det_data),
    .record_sent  (record_sent),
    .record_event (record_event),
    .clamp_event  (clamp_event)
  );

endmodule
