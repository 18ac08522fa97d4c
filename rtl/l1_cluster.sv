// L1 memory top: eight tiles, the cluster crossbar, the host port, the APB registers and the reset tree
module l1_cluster
  import l1_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            pclk,
  input  logic                            presetn,

  // cores
  input  logic [NUM_CORES-1:0]            core_req_valid,
  output logic [NUM_CORES-1:0]            core_req_ready,
  input  logic [NUM_CORES*32-1:0]         core_req_addr,
  input  logic [NUM_CORES*32-1:0]         core_req_wdata,
  input  logic [NUM_CORES*4-1:0]          core_req_be,
  input  logic [NUM_CORES-1:0]            core_req_we,
  input  logic [NUM_CORES*CORE_ID_W-1:0]  core_req_id,
  output logic [NUM_CORES-1:0]            core_rsp_valid,
  output logic [NUM_CORES*32-1:0]         core_rsp_rdata,
  output logic [NUM_CORES*CORE_ID_W-1:0]  core_rsp_id,

  // host and DMA
  input  logic                            host_req_valid,
  output logic                            host_req_ready,
  input  logic [31:0]                     host_req_addr,
  input  logic [31:0]                     host_req_wdata,
  input  logic [3:0]                      host_req_be,
  input  logic                            host_req_we,
  input  logic [HOST_ID_W-1:0]            host_req_id,
  output logic                            host_rsp_valid,
  output logic [31:0]                     host_rsp_rdata,
  output logic [HOST_ID_W-1:0]            host_rsp_id,

  // configuration
  input  logic                            apb_psel,
  input  logic                            apb_penable,
  input  logic                            apb_pwrite,
  input  logic [11:0]                     apb_paddr,
  input  logic [31:0]                     apb_pwdata,
  output logic [31:0]                     apb_prdata,
  output logic                            apb_pready,
  output logic                            apb_pslverr,

  // test
  input  logic                            scan_en,
  input  logic                            test_mode,
  input  logic [SCAN_CHAINS-1:0]          scan_in,
  output logic [SCAN_CHAINS-1:0]          scan_out
);

  localparam int TILE_CORES = CORES_PER_TILE;

  // clk resets
  // The tiles take rst_dist_n through one register of their own, and the top logic takes it through
  // rst_local_n, so both enter and leave reset on the same edge. The host port's ready and valid registers take
  // their next value ANDed with port_open, which keeps them off the tree of rst_local_n. In test mode they follow
  // their registers without this gating.
  logic rst_sync_n;
  logic rst_dist_n;
  logic rst_local_n;
  logic port_open;

  l1_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_ni    (rst_n),
    .test_mode (test_mode),
    .rst_no    (rst_sync_n)
  );

  l1_reset_stage u_rst_dist (
    .clk       (clk),
    .rst_ni    (rst_sync_n),
    .test_mode (test_mode),
    .rst_no    (rst_dist_n)
  );

  l1_reset_stage u_rst_local (
    .clk       (clk),
    .rst_ni    (rst_dist_n),
    .test_mode (test_mode),
    .rst_no    (rst_local_n)
  );

  assign port_open = rst_dist_n | test_mode;

  // pclk resets
  logic prst_sync_n;
  logic prst_local_n;

  l1_reset_sync u_prst_sync (
    .clk       (pclk),
    .rst_ni    (presetn),
    .test_mode (test_mode),
    .rst_no    (prst_sync_n)
  );

  l1_reset_stage u_prst_local (
    .clk       (pclk),
    .rst_ni    (prst_sync_n),
    .test_mode (test_mode),
    .rst_no    (prst_local_n)
  );

  // registers
  logic [3:0] cfg_region_size;
  logic       cfg_mapping_en;

  l1_apb_regs u_apb_regs (
    .pclk            (pclk),
    .prst_n          (prst_local_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk             (clk),
    .rst_n           (rst_local_n),
    .cfg_region_size (cfg_region_size),
    .cfg_mapping_en  (cfg_mapping_en)
  );

  // mapping distribution
  logic [3:0] cfg_region_size_dist;
  logic       cfg_mapping_en_dist;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      cfg_region_size_dist <= '0;
      cfg_mapping_en_dist  <= 1'b0;
    end else begin
      cfg_region_size_dist <= cfg_region_size;
      cfg_mapping_en_dist  <= cfg_mapping_en;
    end
  end

  // host port
  logic                 host_head_valid;
  logic                 host_head_ready;
  logic [14:0]          host_head_addr;
  logic [31:0]          host_head_wdata;
  logic [3:0]           host_head_be;
  logic                 host_head_we;
  logic [HOST_ID_W-1:0] host_head_id;
  logic                 host_xbar_rsp_valid;
  logic [31:0]          host_xbar_rsp_rdata;
  logic [HOST_ID_W-1:0] host_xbar_rsp_id;

  l1_host_port u_host_port (
    .clk             (clk),
    .rst_n           (rst_local_n),
    .port_open       (port_open),
    .scan_en         (scan_en),
    .cfg_region_size (cfg_region_size_dist),
    .cfg_mapping_en  (cfg_mapping_en_dist),
    .host_req_valid  (host_req_valid),
    .host_req_ready  (host_req_ready),
    .host_req_addr   (host_req_addr),
    .host_req_wdata  (host_req_wdata),
    .host_req_be     (host_req_be),
    .host_req_we     (host_req_we),
    .host_req_id     (host_req_id),
    .host_rsp_valid  (host_rsp_valid),
    .host_rsp_rdata  (host_rsp_rdata),
    .host_rsp_id     (host_rsp_id),
    .head_valid      (host_head_valid),
    .head_ready      (host_head_ready),
    .head_addr       (host_head_addr),
    .head_wdata      (host_head_wdata),
    .head_be         (host_head_be),
    .head_we         (host_head_we),
    .head_id         (host_head_id),
    .rsp_valid       (host_xbar_rsp_valid),
    .rsp_rdata       (host_xbar_rsp_rdata),
    .rsp_id          (host_xbar_rsp_id)
  );

  // tiles
  logic [NUM_TILES-1:0]                init_req_valid;
  logic [NUM_TILES-1:0]                init_req_ready;
  logic [NUM_TILES-1:0][14:0]          init_req_addr;
  logic [NUM_TILES-1:0][31:0]          init_req_wdata;
  logic [NUM_TILES-1:0][3:0]           init_req_be;
  logic [NUM_TILES-1:0]                init_req_we;
  logic [NUM_TILES-1:0][INIT_ID_W-1:0] init_req_id;
  logic [NUM_TILES-1:0]                init_rsp_valid;
  logic [NUM_TILES-1:0][31:0]          init_rsp_rdata;
  logic [NUM_TILES-1:0][INIT_ID_W-1:0] init_rsp_id;
  logic [NUM_TILES-1:0]                tgt_req_valid;
  logic [NUM_TILES-1:0]                tgt_req_ready;
  logic [NUM_TILES-1:0][14:0]          tgt_req_addr;
  logic [NUM_TILES-1:0][31:0]          tgt_req_wdata;
  logic [NUM_TILES-1:0][3:0]           tgt_req_be;
  logic [NUM_TILES-1:0]                tgt_req_we;
  logic [NUM_TILES-1:0][TGT_ID_W-1:0]  tgt_req_id;
  logic [NUM_TILES-1:0]                tgt_rsp_valid;
  logic [NUM_TILES-1:0][31:0]          tgt_rsp_rdata;
  logic [NUM_TILES-1:0][TGT_ID_W-1:0]  tgt_rsp_id;

  for (genvar t = 0; t < NUM_TILES; t++) begin : g_tile
    l1_tile u_tile (
      .clk             (clk),
      .rst_n           (rst_dist_n),
      .cfg_tile_id     (3'(t)),
      .cfg_region_size (cfg_region_size_dist),
      .cfg_mapping_en  (cfg_mapping_en_dist),
      .core_req_valid  (core_req_valid[t*TILE_CORES +: TILE_CORES]),
      .core_req_ready  (core_req_ready[t*TILE_CORES +: TILE_CORES]),
      .core_req_addr   (core_req_addr[t*TILE_CORES*32 +: TILE_CORES*32]),
      .core_req_wdata  (core_req_wdata[t*TILE_CORES*32 +: TILE_CORES*32]),
      .core_req_be     (core_req_be[t*TILE_CORES*4 +: TILE_CORES*4]),
      .core_req_we     (core_req_we[t*TILE_CORES +: TILE_CORES]),
      .core_req_id     (core_req_id[t*TILE_CORES*CORE_ID_W +: TILE_CORES*CORE_ID_W]),
      .core_rsp_valid  (core_rsp_valid[t*TILE_CORES +: TILE_CORES]),
      .core_rsp_rdata  (core_rsp_rdata[t*TILE_CORES*32 +: TILE_CORES*32]),
      .core_rsp_id     (core_rsp_id[t*TILE_CORES*CORE_ID_W +: TILE_CORES*CORE_ID_W]),
      .init_req_valid  (init_req_valid[t]),
      .init_req_ready  (init_req_ready[t]),
      .init_req_addr   (init_req_addr[t]),
      .init_req_wdata  (init_req_wdata[t]),
      .init_req_be     (init_req_be[t]),
      .init_req_we     (init_req_we[t]),
      .init_req_id     (init_req_id[t]),
      .init_rsp_valid  (init_rsp_valid[t]),
      .init_rsp_rdata  (init_rsp_rdata[t]),
      .init_rsp_id     (init_rsp_id[t]),
      .tgt_req_valid   (tgt_req_valid[t]),
      .tgt_req_ready   (tgt_req_ready[t]),
      .tgt_req_addr    (tgt_req_addr[t]),
      .tgt_req_wdata   (tgt_req_wdata[t]),
      .tgt_req_be      (tgt_req_be[t]),
      .tgt_req_we      (tgt_req_we[t]),
      .tgt_req_id      (tgt_req_id[t]),
      .tgt_rsp_valid   (tgt_rsp_valid[t]),
      .tgt_rsp_rdata   (tgt_rsp_rdata[t]),
      .tgt_rsp_id      (tgt_rsp_id[t]),
      .scan_en         (scan_en),
      .test_mode       (test_mode),
      .scan_in         (scan_in[t*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
      .scan_out        (scan_out[t*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
    );
  end

  // cluster crossbar
  l1_cluster_xbar u_xbar (
    .clk            (clk),
    .rst_n          (rst_local_n),
    .scan_en        (scan_en),
    .init_req_valid (init_req_valid),
    .init_req_ready (init_req_ready),
    .init_req_addr  (init_req_addr),
    .init_req_wdata (init_req_wdata),
    .init_req_be    (init_req_be),
    .init_req_we    (init_req_we),
    .init_req_id    (init_req_id),
    .init_rsp_valid (init_rsp_valid),
    .init_rsp_rdata (init_rsp_rdata),
    .init_rsp_id    (init_rsp_id),
    .host_req_valid (host_head_valid),
    .host_req_ready (host_head_ready),
    .host_req_addr  (host_head_addr),
    .host_req_wdata (host_head_wdata),
    .host_req_be    (host_head_be),
    .host_req_we    (host_head_we),
    .host_req_id    (host_head_id),
    .host_rsp_valid (host_xbar_rsp_valid),
    .host_rsp_rdata (host_xbar_rsp_rdata),
    .host_rsp_id    (host_xbar_rsp_id),
    .tgt_req_valid  (tgt_req_valid),
    .tgt_req_ready  (tgt_req_ready),
    .tgt_req_addr   (tgt_req_addr),
    .tgt_req_wdata  (tgt_req_wdata),
    .tgt_req_be     (tgt_req_be),
    .tgt_req_we     (tgt_req_we),
    .tgt_req_id     (tgt_req_id),
    .tgt_rsp_valid  (tgt_rsp_valid),
    .tgt_rsp_rdata  (tgt_rsp_rdata),
    .tgt_rsp_id     (tgt_rsp_id)
  );

  // The top's own chains are stitched by the flow.
  assign scan_out[SCAN_CHAINS-1:NUM_TILES*TILE_SCAN_CHAINS] = '0;

endmodule
