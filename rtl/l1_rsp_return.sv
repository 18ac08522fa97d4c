// Response pipeline of one requester
module l1_rsp_return
  import l1_pkg::*;
#(
  parameter int ID_W = CORE_ID_W,
  parameter int BANKS = BANKS_PER_TILE,
  localparam int BANK_W = $clog2(BANKS)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   granted,
  input  logic [BANK_W-1:0]      grant_bank,
  input  logic [ID_W-1:0]        grant_id,
  input  logic                   grant_load,
  input  logic [BANKS-1:0][31:0] bank_data,
  output logic                   rsp_valid,
  output logic [31:0]            rsp_rdata,
  output logic [ID_W-1:0]        rsp_id
);

  logic p1_valid_q;
  logic p2_valid_q;
  logic [BANK_W-1:0] p1_bank_q;
  logic [BANK_W-1:0] p2_bank_q;
  logic [ID_W-1:0] p1_id_q;
  logic [ID_W-1:0] p2_id_q;
  logic p1_load_q;
  logic p2_load_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid_q <= 1'b0;
      p2_valid_q <= 1'b0;
    end else begin
      p1_valid_q <= granted;
      p2_valid_q <= p1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    p1_bank_q <= grant_bank;
    p1_id_q <= grant_id;
    p1_load_q <= grant_load;
    p2_bank_q <= p1_bank_q;
    p2_id_q <= p1_id_q;
    p2_load_q <= p1_load_q;
  end

  // bank output register of the granted bank, 0 for a store
  always_comb begin
    rsp_rdata = '0;
    for (int b = 0; b < BANKS; b++) begin
      rsp_rdata = rsp_rdata | ({32{p2_bank_q == BANK_W'(b)}} & bank_data[b]);
    end
    rsp_rdata = rsp_rdata & {32{p2_valid_q & p2_load_q}};
  end

  assign rsp_valid = p2_valid_q;
  assign rsp_id = p2_id_q & {ID_W{p2_valid_q}};

endmodule
