module doa_engine (
  input  logic         clk,
  input  logic         reg_clk,
  input  logic         rst_n,
  input  logic         reg_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  input  logic [15:0]  s_axis_tuser,
  output logic         s_axis_tready,

  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  output logic [15:0]  m_axis_tuser,
  input  logic         m_axis_tready,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [13:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic         reg_err,
  output logic [31:0]  reg_rdata,

  output logic         irq
);

  localparam int LANES = 3;

  // scan chains are stitched in layout, which connects scan_in and drives
  // scan_out
  assign scan_out = 8'd0;

  // resets
  logic rst_sync_n;
  logic reg_rst_sync_n;
  logic handshake_rst_sync_n;

  reset_sync u_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_sync_n)
  );

  reset_sync u_reg_rst_sync (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_sync_n)
  );

  reset_sync u_handshake_rst_sync (
    .clk       (clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (handshake_rst_sync_n)
  );

  // snapshot stream
  logic         snap_valid;
  logic [511:0] snap_data;
  logic [15:0]  snap_tag;
  logic         snap_pop;
  logic         evt_framing_error;

  snapshot_ingest u_ingest (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .scan_en           (scan_en),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tuser      (s_axis_tuser),
    .s_axis_tready     (s_axis_tready),
    .snap_valid        (snap_valid),
    .snap_data         (snap_data),
    .snap_tag          (snap_tag),
    .snap_pop          (snap_pop),
    .evt_framing_error (evt_framing_error)
  );

  // result stream
  logic        res_valid;
  logic        res_bank;
  logic [63:0] res_header;
  logic [15:0] res_tag;
  logic        res_rd_en;
  logic [6:0]  res_rd_addr;
  logic [63:0] res_rd_data;
  logic        res_done;

  result_stream u_result (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .scan_en       (scan_en),
    .res_valid     (res_valid),
    .res_header    (res_header),
    .res_tag       (res_tag),
    .res_rd_en     (res_rd_en),
    .res_rd_addr   (res_rd_addr),
    .res_rd_data   (res_rd_data),
    .res_done      (res_done),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready)
  );

  // register port
  logic        cross_req;
  logic        cross_we;
  logic [13:0] cross_addr;
  logic [31:0] cross_wdata;
  logic        cross_ack;
  logic        cross_err;
  logic [31:0] cross_rdata;

  reg_frontend u_reg_frontend (
    .reg_clk        (reg_clk),
    .reg_rst_sync_n (reg_rst_sync_n),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_err        (reg_err),
    .reg_rdata      (reg_rdata),
    .cross_req      (cross_req),
    .cross_we       (cross_we),
    .cross_addr     (cross_addr),
    .cross_wdata    (cross_wdata),
    .cross_ack      (cross_ack),
    .cross_err      (cross_err),
    .cross_rdata    (cross_rdata)
  );

  logic        cfg_enable;
  logic        cfg_dict_lock;
  logic [3:0]  cfg_iterations;
  logic [15:0] cfg_loading;
  logic [15:0] cfg_pivot_floor;
  logic        core_busy;
  logic        dict_loaded;
  logic [15:0] dict_peak;
  logic        evt_cell_done;
  logic        evt_pivot_clamped;
  logic        evt_saturated;
  logic        dict_req;
  logic        dict_we;
  logic [10:0] dict_addr;
  logic [31:0] dict_wdata;
  logic        dict_ack;
  logic        dict_err;
  logic [31:0] dict_rdata;

  reg_backend #(
    .LANES (LANES)
  ) u_reg_backend (
    .clk                  (clk),
    .rst_sync_n           (rst_sync_n),
    .handshake_rst_sync_n (handshake_rst_sync_n),
    .scan_en              (scan_en),
    .cross_req            (cross_req),
    .cross_we             (cross_we),
    .cross_addr           (cross_addr),
    .cross_wdata          (cross_wdata),
    .cross_ack            (cross_ack),
    .cross_err            (cross_err),
    .cross_rdata          (cross_rdata),
    .cfg_enable           (cfg_enable),
    .cfg_dict_lock        (cfg_dict_lock),
    .cfg_iterations       (cfg_iterations),
    .cfg_loading          (cfg_loading),
    .cfg_pivot_floor      (cfg_pivot_floor),
    .core_busy            (core_busy),
    .dict_loaded          (dict_loaded),
    .dict_peak            (dict_peak),
    .result_pending       (res_valid),
    .evt_cell_done        (evt_cell_done),
    .evt_framing_error    (evt_framing_error),
    .evt_pivot_clamped    (evt_pivot_clamped),
    .evt_saturated        (evt_saturated),
    .dict_req             (dict_req),
    .dict_we              (dict_we),
    .dict_addr            (dict_addr),
    .dict_wdata           (dict_wdata),
    .dict_ack             (dict_ack),
    .dict_err             (dict_err),
    .dict_rdata           (dict_rdata),
    .irq                  (irq)
  );

  // memory ports
  logic         dict0_ce;
  logic         dict0_we;
  logic [7:0]   dict0_addr;
  logic [127:0] dict0_wdata;
  logic [127:0] dict0_rdata;
  logic         dict1_ce;
  logic         dict1_we;
  logic [7:0]   dict1_addr;
  logic [127:0] dict1_wdata;
  logic [127:0] dict1_rdata;
  logic         bin0_ce;
  logic         bin0_we;
  logic [6:0]   bin0_addr;
  logic [63:0]  bin0_wdata;
  logic [63:0]  bin0_rdata;
  logic         bin1_ce;
  logic         bin1_we;
  logic [6:0]   bin1_addr;
  logic [63:0]  bin1_wdata;
  logic [63:0]  bin1_rdata;
  logic         cov_we;
  logic [6:0]   cov_waddr;
  logic [63:0]  cov_wdata;
  logic         cov_re;
  logic [6:0]   cov_raddr;
  logic [63:0]  cov_rdata;
  logic         fac_we;
  logic [6:0]   fac_waddr;
  logic [63:0]  fac_wdata;
  logic         fac_re;
  logic [6:0]   fac_raddr;
  logic [63:0]  fac_rdata;

  // compute core
  engine_core #(
    .LANES (LANES)
  ) u_core (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .scan_en           (scan_en),
    .snap_valid        (snap_valid),
    .snap_data         (snap_data),
    .snap_tag          (snap_tag),
    .snap_pop          (snap_pop),
    .cfg_enable        (cfg_enable),
    .cfg_dict_lock     (cfg_dict_lock),
    .cfg_iterations    (cfg_iterations),
    .cfg_loading       (cfg_loading),
    .cfg_pivot_floor   (cfg_pivot_floor),
    .core_busy         (core_busy),
    .dict_loaded       (dict_loaded),
    .dict_peak         (dict_peak),
    .evt_cell_done     (evt_cell_done),
    .evt_pivot_clamped (evt_pivot_clamped),
    .evt_saturated     (evt_saturated),
    .dict_req          (dict_req),
    .dict_we           (dict_we),
    .dict_addr         (dict_addr),
    .dict_wdata        (dict_wdata),
    .dict_ack          (dict_ack),
    .dict_err          (dict_err),
    .dict_rdata        (dict_rdata),
    .res_valid         (res_valid),
    .res_bank          (res_bank),
    .res_header        (res_header),
    .res_tag           (res_tag),
    .res_rd_en         (res_rd_en),
    .res_rd_addr       (res_rd_addr),
    .res_rd_data       (res_rd_data),
    .res_done          (res_done),
    .dict0_ce          (dict0_ce),
    .dict0_we          (dict0_we),
    .dict0_addr        (dict0_addr),
    .dict0_wdata       (dict0_wdata),
    .dict0_rdata       (dict0_rdata),
    .dict1_ce          (dict1_ce),
    .dict1_we          (dict1_we),
    .dict1_addr        (dict1_addr),
    .dict1_wdata       (dict1_wdata),
    .dict1_rdata       (dict1_rdata),
    .bin0_ce           (bin0_ce),
    .bin0_we           (bin0_we),
    .bin0_addr         (bin0_addr),
    .bin0_wdata        (bin0_wdata),
    .bin0_rdata        (bin0_rdata),
    .bin1_ce           (bin1_ce),
    .bin1_we           (bin1_we),
    .bin1_addr         (bin1_addr),
    .bin1_wdata        (bin1_wdata),
    .bin1_rdata        (bin1_rdata),
    .cov_we            (cov_we),
    .cov_waddr         (cov_waddr),
    .cov_wdata         (cov_wdata),
    .cov_re            (cov_re),
    .cov_raddr         (cov_raddr),
    .cov_rdata         (cov_rdata),
    .fac_we            (fac_we),
    .fac_waddr         (fac_waddr),
    .fac_wdata         (fac_wdata),
    .fac_re            (fac_re),
    .fac_raddr         (fac_raddr),
    .fac_rdata         (fac_rdata)
  );

  // memories
  sram_1rw_256x128 u_dict0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (dict0_ce),
    .we      (dict0_we),
    .addr    (dict0_addr),
    .wdata   (dict0_wdata),
    .rdata   (dict0_rdata)
  );

  sram_1rw_256x128 u_dict1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (dict1_ce),
    .we      (dict1_we),
    .addr    (dict1_addr),
    .wdata   (dict1_wdata),
    .rdata   (dict1_rdata)
  );

  sram_1rw_128x64 u_bin0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bin0_ce),
    .we      (bin0_we),
    .addr    (bin0_addr),
    .wdata   (bin0_wdata),
    .rdata   (bin0_rdata)
  );

  sram_1rw_128x64 u_bin1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bin1_ce),
    .we      (bin1_we),
    .addr    (bin1_addr),
    .wdata   (bin1_wdata),
    .rdata   (bin1_rdata)
  );

  rf_1r1w_128x64 u_cov (
    .clk     (clk),
    .scan_en (scan_en),
    .we      (cov_we),
    .waddr   (cov_waddr),
    .wdata   (cov_wdata),
    .re      (cov_re),
    .raddr   (cov_raddr),
    .rdata   (cov_rdata)
  );

  rf_1r1w_128x64 u_fac (
    .clk     (clk),
    .scan_en (scan_en),
    .we      (fac_we),
    .waddr   (fac_waddr),
    .wdata   (fac_wdata),
    .re      (fac_re),
    .raddr   (fac_raddr),
    .rdata   (fac_rdata)
  );

endmodule
