// One tile of the L1 memory: eight core ports, 16 banks, one outgoing and one incoming remote port. Requests to
// the tile's own banks go through the tile crossbar, others leave through the init port. The incoming tgt port
// is the crossbar's ninth requester. Responses return through a fixed three-stage pipeline per requester.
module l1_tile
  import l1_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic [2:0]    cfg_tile_id,
  input  logic [3:0]    cfg_region_size,
  input  logic          cfg_mapping_en,
  input  logic [7:0]    core_req_valid,
  output logic [7:0]    core_req_ready,
  input  logic [255:0]  core_req_addr,
  input  logic [255:0]  core_req_wdata,
  input  logic [31:0]   core_req_be,
  input  logic [7:0]    core_req_we,
  input  logic [31:0]   core_req_id,
  output logic [7:0]    core_rsp_valid,
  output logic [255:0]  core_rsp_rdata,
  output logic [31:0]   core_rsp_id,
  output logic          init_req_valid,
  input  logic          init_req_ready,
  output logic [16:2]   init_req_addr,
  output logic [31:0]   init_req_wdata,
  output logic [3:0]    init_req_be,
  output logic          init_req_we,
  output logic [6:0]    init_req_id,
  input  logic          init_rsp_valid,
  input  logic [31:0]   init_rsp_rdata,
  input  logic [6:0]    init_rsp_id,
  input  logic          tgt_req_valid,
  output logic          tgt_req_ready,
  input  logic [16:2]   tgt_req_addr,
  input  logic [31:0]   tgt_req_wdata,
  input  logic [3:0]    tgt_req_be,
  input  logic          tgt_req_we,
  input  logic [11:0]   tgt_req_id,
  output logic          tgt_rsp_valid,
  output logic [31:0]   tgt_rsp_rdata,
  output logic [11:0]   tgt_rsp_id,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  localparam int CORES = CORES_PER_TILE;
  localparam int REQUESTERS = CORES + 1;
  localparam int TGT = CORES;
  localparam int BANKS = BANKS_PER_TILE;
  localparam int BANK_W = $clog2(BANKS);
  localparam int TGT_WIDTH = 8 + BANK_W + 1 + 4 + 32 + TGT_ID_W;

  // local reset
  // The ready and valid outputs come from registers of their own, which take their next value ANDed with
  // port_open, so they fall on the edge on which rst_local_q does and need no gate behind the register. In test
  // mode they follow their registers without this gating.
  logic rst_local_q;
  logic rst_local_n;
  logic port_open;

  always_ff @(posedge clk) begin
    rst_local_q <= rst_n;
  end

  assign rst_local_n = test_mode ? rst_n : rst_local_q;
  assign port_open = rst_n | test_mode;

  // configuration
  logic [2:0] tile_id_q;
  logic [3:0] region_size_q;
  logic mapping_en_q;

  always_ff @(posedge clk) begin
    tile_id_q <= cfg_tile_id;
    region_size_q <= cfg_region_size;
    mapping_en_q <= cfg_mapping_en;
  end

  // core ports
  logic [CORES-1:0] head_valid;
  logic [CORES-1:0] head_pop;
  logic [CORES-1:0] head_local;
  logic [CORES-1:0][2:0] head_tile;
  logic [CORES-1:0][3:0] head_bank;
  logic [CORES-1:0][7:0] head_row;
  logic [CORES-1:0] head_we;
  logic [CORES-1:0][3:0] head_be;
  logic [CORES-1:0][31:0] head_wdata;
  logic [CORES-1:0][CORE_ID_W-1:0] head_id;

  for (genvar c = 0; c < CORES; c++) begin : g_core
    l1_core_port u_port (
      .clk(clk),
      .rst_n(rst_local_n),
      .port_open(port_open),
      .scan_en(scan_en),
      .cfg_tile_id(tile_id_q),
      .cfg_region_size(region_size_q),
      .cfg_mapping_en(mapping_en_q),
      .req_valid(core_req_valid[c]),
      .req_ready(core_req_ready[c]),
      .req_addr(core_req_addr[32*c+16:32*c+2]),
      .req_wdata(core_req_wdata[32*c+31:32*c]),
      .req_be(core_req_be[4*c+3:4*c]),
      .req_we(core_req_we[c]),
      .req_id(core_req_id[4*c+3:4*c]),
      .head_valid(head_valid[c]),
      .head_pop(head_pop[c]),
      .head_local(head_local[c]),
      .head_tile(head_tile[c]),
      .head_bank(head_bank[c]),
      .head_row(head_row[c]),
      .head_we(head_we[c]),
      .head_be(head_be[c]),
      .head_wdata(head_wdata[c]),
      .head_id(head_id[c])
    );
  end

  // tgt port
  logic tgt_valid;
  logic tgt_pop;
  logic [7:0] tgt_row;
  logic [BANK_W-1:0] tgt_bank;
  logic tgt_we;
  logic [3:0] tgt_be;
  logic [31:0] tgt_wdata;
  logic [TGT_ID_W-1:0] tgt_id;

  // tgt_req_valid reaches the tile late in the cycle from the cluster crossbar, too late for a clock gate's
  // enable (-8.7 ps in the routed tile), so this buffer's data registers run on the free clock.
  l1_skid_buffer #(
    .WIDTH(TGT_WIDTH),
    .GATE_DATA(1'b0)
  ) u_tgt (
    .clk(clk),
    .rst_n(rst_local_n),
    .port_open(port_open),
    .scan_en(scan_en),
    .in_valid(tgt_req_valid),
    .in_ready(tgt_req_ready),
    .in_data({tgt_req_addr[16:9], tgt_req_addr[BANK_W+1:2], tgt_req_we, tgt_req_be, tgt_req_wdata, tgt_req_id}),
    .out_valid(tgt_valid),
    .out_ready(tgt_pop),
    .out_data({tgt_row, tgt_bank, tgt_we, tgt_be, tgt_wdata, tgt_id})
  );

  // tile crossbar
  logic [CORES-1:0] remote_waiting;
  logic [REQUESTERS-1:0] eligible;
  logic [REQUESTERS-1:0][BANK_W-1:0] xbar_bank;
  logic [REQUESTERS-1:0][7:0] xbar_row;
  logic [REQUESTERS-1:0] xbar_we;
  logic [REQUESTERS-1:0][3:0] xbar_be;
  logic [REQUESTERS-1:0][31:0] xbar_wdata;
  logic [REQUESTERS-1:0] granted;
  logic [BANKS-1:0] bank_busy;
  logic [BANKS-1:0] access_valid;
  logic [BANKS-1:0] access_load;
  logic [BANKS-1:0] access_write;
  logic [BANKS-1:0] access_merge;
  logic [BANKS-1:0][7:0] access_row;
  logic [BANKS-1:0][3:0] access_be;
  logic [BANKS-1:0][31:0] access_wdata;
  logic [BANKS-1:0][31:0] bank_data;

  assign eligible = {tgt_valid, head_valid & head_local & ~remote_waiting};
  assign xbar_bank = {tgt_bank, head_bank};
  assign xbar_row = {tgt_row, head_row};
  assign xbar_we = {tgt_we, head_we};
  assign xbar_be = {tgt_be, head_be};
  assign xbar_wdata = {tgt_wdata, head_wdata};

  l1_tile_xbar u_xbar (
    .clk(clk),
    .rst_n(rst_local_n),
    .eligible(eligible),
    .bank(xbar_bank),
    .row(xbar_row),
    .we(xbar_we),
    .be(xbar_be),
    .wdata(xbar_wdata),
    .bank_busy(bank_busy),
    .granted(granted),
    .access_valid(access_valid),
    .access_load(access_load),
    .access_write(access_write),
    .access_merge(access_merge),
    .access_row(access_row),
    .access_be(access_be),
    .access_wdata(access_wdata)
  );

  // banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    l1_bank u_bank (
      .clk(clk),
      .rst_n(rst_local_n),
      .scan_en(scan_en),
      .access_valid(access_valid[b]),
      .access_load(access_load[b]),
      .access_write(access_write[b]),
      .access_merge(access_merge[b]),
      .access_row(access_row[b]),
      .access_be(access_be[b]),
      .access_wdata(access_wdata[b]),
      .busy(bank_busy[b]),
      .read_data(bank_data[b])
    );
  end

  // response pipelines
  logic [CORES-1:0] local_valid;
  logic [CORES-1:0][31:0] local_rdata;
  logic [CORES-1:0][CORE_ID_W-1:0] local_id;

  for (genvar c = 0; c < CORES; c++) begin : g_return
    l1_rsp_return #(
      .ID_W(CORE_ID_W)
    ) u_return (
      .clk(clk),
      .rst_n(rst_local_n),
      .granted(granted[c]),
      .grant_bank(head_bank[c]),
      .grant_id(head_id[c]),
      .grant_load(!head_we[c]),
      .bank_data(bank_data),
      .rsp_valid(local_valid[c]),
      .rsp_rdata(local_rdata[c]),
      .rsp_id(local_id[c])
    );
  end

  logic tgt_return_valid;
  logic [31:0] tgt_return_rdata;
  logic [TGT_ID_W-1:0] tgt_return_id;

  l1_rsp_return #(
    .ID_W(TGT_ID_W)
  ) u_tgt_return (
    .clk(clk),
    .rst_n(rst_local_n),
    .granted(granted[TGT]),
    .grant_bank(tgt_bank),
    .grant_id(tgt_id),
    .grant_load(!tgt_we),
    .bank_data(bank_data),
    .rsp_valid(tgt_return_valid),
    .rsp_rdata(tgt_return_rdata),
    .rsp_id(tgt_return_id)
  );

  // tgt response register
  logic tgt_rsp_valid_q;
  logic [31:0] tgt_rsp_rdata_q;
  logic [TGT_ID_W-1:0] tgt_rsp_id_q;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      tgt_rsp_valid_q <= 1'b0;
    end else begin
      tgt_rsp_valid_q <= tgt_return_valid & port_open;
    end
  end

  always_ff @(posedge clk) begin
    tgt_rsp_rdata_q <= tgt_return_rdata;
    tgt_rsp_id_q <= tgt_return_id;
  end

  assign tgt_rsp_valid = tgt_rsp_valid_q;
  assign tgt_rsp_rdata = tgt_rsp_rdata_q;
  assign tgt_rsp_id = tgt_rsp_id_q;
  assign tgt_pop = granted[TGT];

  // remote out
  logic [CORES-1:0] remote_pop;
  logic [3:0] credit_return;

  l1_remote_out u_remote_out (
    .clk(clk),
    .rst_n(rst_local_n),
    .port_open(port_open),
    .scan_en(scan_en),
    .head_remote(head_valid & ~head_local),
    .head_tile(head_tile),
    .head_bank(head_bank),
    .head_row(head_row),
    .head_we(head_we),
    .head_be(head_be),
    .head_wdata(head_wdata),
    .head_id(head_id),
    .head_pop(remote_pop),
    .credit_return(credit_return),
    .init_req_valid(init_req_valid),
    .init_req_ready(init_req_ready),
    .init_req_addr(init_req_addr),
    .init_req_wdata(init_req_wdata),
    .init_req_be(init_req_be),
    .init_req_we(init_req_we),
    .init_req_id(init_req_id)
  );

  assign head_pop = granted[CORES-1:0] | remote_pop;

  // response merge
  logic [CORES-1:0][31:0] rsp_rdata;
  logic [CORES-1:0][CORE_ID_W-1:0] rsp_id;

  l1_rsp_merge u_merge (
    .clk(clk),
    .rst_n(rst_local_n),
    .port_open(port_open),
    .scan_en(scan_en),
    .init_rsp_valid(init_rsp_valid),
    .init_rsp_rdata(init_rsp_rdata),
    .init_rsp_id(init_rsp_id),
    .local_valid(local_valid),
    .local_rdata(local_rdata),
    .local_id(local_id),
    .core_rsp_valid(core_rsp_valid),
    .core_rsp_rdata(rsp_rdata),
    .core_rsp_id(rsp_id),
    .remote_waiting(remote_waiting),
    .credit_return(credit_return)
  );

  assign core_rsp_rdata = rsp_rdata;
  assign core_rsp_id = rsp_id;

  // chains are stitched by the flow
  assign scan_out = '0;

endmodule
