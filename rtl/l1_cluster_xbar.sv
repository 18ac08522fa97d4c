// Cluster crossbar between the tiles' init and tgt ports and the host port. Each target tile has a
// round-robin arbiter over the nine sources (tiles 0 to 7, host 8), open while the target's tgt buffer
// is ready and fewer than RSP_SLOTS of its responses are outstanding. Responses pass a bypassable buffer
// per serving tile, and each destination (tiles 0 to 7, host 8) arbitrates among the buffer heads.
module l1_cluster_xbar
  import l1_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // outgoing requests of the tiles
  input  logic [NUM_TILES-1:0]                  init_req_valid,
  output logic [NUM_TILES-1:0]                  init_req_ready,
  input  logic [NUM_TILES-1:0][14:0]            init_req_addr,
  input  logic [NUM_TILES-1:0][31:0]            init_req_wdata,
  input  logic [NUM_TILES-1:0][3:0]             init_req_be,
  input  logic [NUM_TILES-1:0]                  init_req_we,
  input  logic [NUM_TILES-1:0][INIT_ID_W-1:0]   init_req_id,
  output logic [NUM_TILES-1:0]                  init_rsp_valid,
  output logic [NUM_TILES-1:0][31:0]            init_rsp_rdata,
  output logic [NUM_TILES-1:0][INIT_ID_W-1:0]   init_rsp_id,

  // host port head
  input  logic                                  host_req_valid,
  output logic                                  host_req_ready,
  input  logic [14:0]                           host_req_addr,
  input  logic [31:0]                           host_req_wdata,
  input  logic [3:0]                            host_req_be,
  input  logic                                  host_req_we,
  input  logic [HOST_ID_W-1:0]                  host_req_id,
  output logic                                  host_rsp_valid,
  output logic [31:0]                           host_rsp_rdata,
  output logic [HOST_ID_W-1:0]                  host_rsp_id,

  // incoming requests of the tiles
  output logic [NUM_TILES-1:0]                  tgt_req_valid,
  input  logic [NUM_TILES-1:0]                  tgt_req_ready,
  output logic [NUM_TILES-1:0][14:0]            tgt_req_addr,
  output logic [NUM_TILES-1:0][31:0]            tgt_req_wdata,
  output logic [NUM_TILES-1:0][3:0]             tgt_req_be,
  output logic [NUM_TILES-1:0]                  tgt_req_we,
  output logic [NUM_TILES-1:0][TGT_ID_W-1:0]    tgt_req_id,
  input  logic [NUM_TILES-1:0]                  tgt_rsp_valid,
  input  logic [NUM_TILES-1:0][31:0]            tgt_rsp_rdata,
  input  logic [NUM_TILES-1:0][TGT_ID_W-1:0]    tgt_rsp_id
);

  localparam int SOURCES      = NUM_TILES + 1;
  localparam int HOST         = NUM_TILES;
  localparam int REQ_W        = TGT_ID_W + 1 + 4 + 32 + 15;
  localparam int RSP_W        = TGT_ID_W + 32;
  localparam int RESERVED_W   = $clog2(RSP_SLOTS + 1);

  // sources
  logic [SOURCES-1:0]            source_valid;
  logic [SOURCES-1:0][2:0]       source_tile;
  logic [SOURCES-1:0][REQ_W-1:0] source_request;
  logic [SOURCES-1:0]            source_ready;

  for (genvar s = 0; s < NUM_TILES; s++) begin : g_tile_source
    assign source_valid[s]   = init_req_valid[s];
    assign source_tile[s]    = init_req_addr[s][6:4];
    assign source_request[s] = {4'(s), 8'(init_req_id[s]), init_req_we[s], init_req_be[s],
                                init_req_wdata[s], init_req_addr[s]};
  end

  assign source_valid[HOST]   = host_req_valid;
  assign source_tile[HOST]    = host_req_addr[6:4];
  assign source_request[HOST] = {4'(HOST), host_req_id, host_req_we, host_req_be, host_req_wdata,
                                 host_req_addr};

  // per target: arbiter, request mux, reservation
  logic [NUM_TILES-1:0][SOURCES-1:0] target_grant;
  logic [NUM_TILES-1:0]              response_left;

  for (genvar t = 0; t < NUM_TILES; t++) begin : g_target
    logic [RESERVED_W-1:0] reserved_q;
    logic                  open;
    logic [SOURCES-1:0]    request;
    logic [SOURCES-1:0]    grant;
    logic [REQ_W-1:0]      selected;

    assign open = tgt_req_ready[t] && (reserved_q < RESERVED_W'(RSP_SLOTS));

    for (genvar s = 0; s < SOURCES; s++) begin : g_request
      if (s == t) begin : g_self
        assign request[s] = 1'b0;
      end else begin : g_other
        assign request[s] = open && source_valid[s] && source_tile[s] == 3'(t);
      end
    end

    l1_rr_arbiter #(.N(SOURCES)) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request),
      .grant   (grant)
    );

    always_comb begin
      selected = '0;
      for (int s = 0; s < SOURCES; s++) begin
        selected |= {REQ_W{grant[s]}} & source_request[s];
      end
    end

    assign target_grant[t]  = grant;
    assign tgt_req_valid[t] = |grant;
    assign {tgt_req_id[t], tgt_req_we[t], tgt_req_be[t], tgt_req_wdata[t], tgt_req_addr[t]} = selected;

    // A slot is held from the grant until the response leaves its buffer.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reserved_q <= '0;
      end else if (tgt_req_valid[t] && !response_left[t]) begin
        reserved_q <= reserved_q + 1'b1;
      end else if (response_left[t] && !tgt_req_valid[t]) begin
        reserved_q <= reserved_q - 1'b1;
      end
    end
  end

  // grants back to the sources
  always_comb begin
    source_ready = '0;
    for (int t = 0; t < NUM_TILES; t++) begin
      source_ready |= target_grant[t];
    end
  end

  assign init_req_ready = source_ready[NUM_TILES-1:0];
  assign host_req_ready = source_ready[HOST];

  // response buffers
  logic [NUM_TILES-1:0]            head_valid;
  logic [NUM_TILES-1:0][RSP_W-1:0] head;
  logic [NUM_TILES-1:0][3:0]       head_destination;

  for (genvar t = 0; t < NUM_TILES; t++) begin : g_buffer
    l1_response_fifo #(
      .WIDTH (RSP_W),
      .DEPTH (RSP_SLOTS),
      .TAG_W (4)
    ) u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (tgt_rsp_valid[t]),
      .in_data   ({tgt_rsp_id[t], tgt_rsp_rdata[t]}),
      .out_valid (head_valid[t]),
      .out_ready (response_left[t]),
      .out_data  (head[t]),
      .out_tag   (head_destination[t])
    );
  end

  // per destination: arbiter and response mux
  logic [SOURCES-1:0][NUM_TILES-1:0] destination_grant;
  logic [SOURCES-1:0]                destination_valid;
  logic [SOURCES-1:0][RSP_W-1:0]     destination_response;

  for (genvar d = 0; d < SOURCES; d++) begin : g_destination
    logic [NUM_TILES-1:0] request;
    logic [NUM_TILES-1:0] grant;
    logic [RSP_W-1:0]     selected;

    for (genvar t = 0; t < NUM_TILES; t++) begin : g_request
      if (t == d) begin : g_self
        assign request[t] = 1'b0;
      end else begin : g_other
        assign request[t] = head_valid[t] && head_destination[t] == 4'(d);
      end
    end

    l1_rr_arbiter #(.N(NUM_TILES)) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request),
      .grant   (grant)
    );

    always_comb begin
      selected = '0;
      for (int t = 0; t < NUM_TILES; t++) begin
        selected |= {RSP_W{grant[t]}} & head[t];
      end
    end

    assign destination_grant[d]    = grant;
    assign destination_valid[d]    = |grant;
    assign destination_response[d] = selected;
  end

  always_comb begin
    response_left = '0;
    for (int d = 0; d < SOURCES; d++) begin
      response_left |= destination_grant[d];
    end
  end

  for (genvar d = 0; d < NUM_TILES; d++) begin : g_init_response
    assign init_rsp_valid[d] = destination_valid[d];
    assign init_rsp_rdata[d] = destination_response[d][31:0];
    assign init_rsp_id[d]    = destination_response[d][32 +: INIT_ID_W];
  end

  assign host_rsp_valid = destination_valid[HOST];
  assign host_rsp_rdata = destination_response[HOST][31:0];
  assign host_rsp_id    = destination_response[HOST][32 +: HOST_ID_W];

endmodule
