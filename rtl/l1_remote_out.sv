// Remote out. A round-robin arbiter picks one core whose head names another tile and moves it into the init
// skid buffer, whose head drives the tile's outgoing request. A push needs a credit. One credit is spent per
// push and returned for every remote response that reaches a core response register.
module l1_remote_out
  import l1_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                port_open,
  input  logic                                scan_en,
  input  logic [CORES_PER_TILE-1:0]           head_remote,
  input  logic [CORES_PER_TILE-1:0][2:0]      head_tile,
  input  logic [CORES_PER_TILE-1:0][3:0]      head_bank,
  input  logic [CORES_PER_TILE-1:0][7:0]      head_row,
  input  logic [CORES_PER_TILE-1:0]           head_we,
  input  logic [CORES_PER_TILE-1:0][3:0]      head_be,
  input  logic [CORES_PER_TILE-1:0][31:0]     head_wdata,
  input  logic [CORES_PER_TILE-1:0][CORE_ID_W-1:0] head_id,
  output logic [CORES_PER_TILE-1:0]           head_pop,
  input  logic [3:0]                          credit_return,
  output logic                                init_req_valid,
  input  logic                                init_req_ready,
  output logic [16:2]                         init_req_addr,
  output logic [31:0]                         init_req_wdata,
  output logic [3:0]                          init_req_be,
  output logic                                init_req_we,
  output logic [INIT_ID_W-1:0]                init_req_id
);

  localparam int WIDTH = 15 + 32 + 4 + 1 + INIT_ID_W;

  logic [3:0] credits_q;
  logic init_in_ready;
  logic can_push;
  logic push;
  logic [CORES_PER_TILE-1:0] request;
  logic [CORES_PER_TILE-1:0] grant;
  logic [16:2] push_addr;
  logic [31:0] push_wdata;
  logic [3:0] push_be;
  logic push_we;
  logic [2:0] push_core;
  logic [CORE_ID_W-1:0] push_id;

  assign can_push = (credits_q != 4'd0) & init_in_ready;
  assign request = head_remote & {CORES_PER_TILE{can_push}};

  l1_rr_arbiter #(
    .N(CORES_PER_TILE)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(request),
    .grant(grant)
  );

  assign push = |grant;
  assign head_pop = grant;

  // winner's request
  always_comb begin
    push_addr = '0;
    push_wdata = '0;
    push_be = '0;
    push_we = 1'b0;
    push_core = '0;
    push_id = '0;
    for (int c = 0; c < CORES_PER_TILE; c++) begin
      push_addr = push_addr | ({15{grant[c]}} & {head_row[c], head_tile[c], head_bank[c]});
      push_wdata = push_wdata | ({32{grant[c]}} & head_wdata[c]);
      push_be = push_be | ({4{grant[c]}} & head_be[c]);
      push_we = push_we | (grant[c] & head_we[c]);
      push_core = push_core | ({3{grant[c]}} & 3'(c));
      push_id = push_id | ({CORE_ID_W{grant[c]}} & head_id[c]);
    end
  end

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= 4'(REMOTE_CREDITS);
    end else begin
      credits_q <= credits_q - {3'b000, push} + credit_return;
    end
  end

  l1_skid_buffer #(
    .WIDTH(WIDTH),
    .PORT_AT_OUTPUT(1'b1)
  ) u_init (
    .clk(clk),
    .rst_n(rst_n),
    .port_open(port_open),
    .scan_en(scan_en),
    .in_valid(push),
    .in_ready(init_in_ready),
    .in_data({push_addr, push_wdata, push_be, push_we, push_core, push_id}),
    .out_valid(init_req_valid),
    .out_ready(init_req_ready),
    .out_data({init_req_addr, init_req_wdata, init_req_be, init_req_we, init_req_id})
  );

endmodule
