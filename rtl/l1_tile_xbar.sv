// Tile crossbar. Every bank has a round-robin arbiter over the requesters whose head names it, and an AND-OR
// multiplexer driven by the one-hot grant picks the winner's access. A bank that writes a merged word in this
// cycle takes no request. A requester can win at most one bank, and its grant pops its head.
module l1_tile_xbar
  import l1_pkg::*;
#(
  parameter int REQUESTERS = CORES_PER_TILE + 1,
  parameter int BANKS = BANKS_PER_TILE,
  localparam int BANK_W = $clog2(BANKS)
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [REQUESTERS-1:0]            eligible,
  input  logic [REQUESTERS-1:0][BANK_W-1:0] bank,
  input  logic [REQUESTERS-1:0][7:0]       row,
  input  logic [REQUESTERS-1:0]            we,
  input  logic [REQUESTERS-1:0][3:0]       be,
  input  logic [REQUESTERS-1:0][31:0]      wdata,
  input  logic [BANKS-1:0]                 bank_busy,
  output logic [REQUESTERS-1:0]            granted,
  output logic [BANKS-1:0]                 access_valid,
  output logic [BANKS-1:0]                 access_load,
  output logic [BANKS-1:0]                 access_write,
  output logic [BANKS-1:0]                 access_merge,
  output logic [BANKS-1:0][7:0]            access_row,
  output logic [BANKS-1:0][3:0]            access_be,
  output logic [BANKS-1:0][31:0]           access_wdata
);

  logic [REQUESTERS-1:0] is_load;
  logic [REQUESTERS-1:0] is_write;
  logic [REQUESTERS-1:0] is_merge;
  logic [BANKS-1:0][REQUESTERS-1:0] request;
  logic [BANKS-1:0][REQUESTERS-1:0] grant;
  logic [REQUESTERS-1:0][BANKS-1:0] grant_by_requester;

  // access kind per requester
  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      is_load[r] = !we[r];
      is_write[r] = we[r] & (be[r] == 4'hf);
      is_merge[r] = we[r] & (be[r] != 4'hf);
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank

    always_comb begin
      for (int r = 0; r < REQUESTERS; r++) begin
        request[b][r] = eligible[r] & (bank[r] == BANK_W'(b)) & !bank_busy[b];
      end
    end

    l1_rr_arbiter #(
      .N(REQUESTERS)
    ) u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(request[b]),
      .grant(grant[b])
    );

    // winner's access
    always_comb begin
      access_load[b] = 1'b0;
      access_write[b] = 1'b0;
      access_merge[b] = 1'b0;
      access_row[b] = '0;
      access_be[b] = '0;
      access_wdata[b] = '0;
      for (int r = 0; r < REQUESTERS; r++) begin
        access_load[b] = access_load[b] | (grant[b][r] & is_load[r]);
        access_write[b] = access_write[b] | (grant[b][r] & is_write[r]);
        access_merge[b] = access_merge[b] | (grant[b][r] & is_merge[r]);
        access_row[b] = access_row[b] | ({8{grant[b][r]}} & row[r]);
        access_be[b] = access_be[b] | ({4{grant[b][r]}} & be[r]);
        access_wdata[b] = access_wdata[b] | ({32{grant[b][r]}} & wdata[r]);
      end
    end

    // a grant follows from any request
    assign access_valid[b] = |request[b];

  end

  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      for (int b = 0; b < BANKS; b++) begin
        grant_by_requester[r][b] = grant[b][r];
      end
      granted[r] = |grant_by_requester[r];
    end
  end

endmodule
