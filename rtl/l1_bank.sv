// One bank: the SRAM, the read-modify-write register and the bank output register. A full-word store writes at
// the grant edge. A sub-word store reads at the grant edge and writes the merged word at the next edge, during
// which the bank is busy. A load's word is captured in the output register one edge after the grant.
module l1_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        access_valid,
  input  logic        access_load,
  input  logic        access_write,
  input  logic        access_merge,
  input  logic [7:0]  access_row,
  input  logic [3:0]  access_be,
  input  logic [31:0] access_wdata,
  output logic        busy,
  output logic [31:0] read_data
);

  logic merge_pending_q;
  logic load_pending_q;
  logic [7:0] merge_row_q;
  logic [3:0] merge_be_q;
  logic [31:0] merge_wdata_q;
  logic [31:0] read_data_q;

  logic bank_clk;
  logic sram_ce;
  logic sram_we;
  logic [7:0] sram_addr;
  logic [31:0] sram_wdata;
  logic [31:0] sram_rdata;
  logic [31:0] merged_word;

  assign busy = merge_pending_q;
  assign read_data = read_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_pending_q <= 1'b0;
      load_pending_q <= 1'b0;
    end else begin
      merge_pending_q <= access_merge;
      load_pending_q <= access_load;
    end
  end

  // The bank clock runs for an access, the merged write after a sub-word store and the output register after a
  // load. The merge and output registers load at every edge of that clock, since each is read only in the cycle
  // right after the edge that filled it.
  l1_clock_gate u_bank_gate (
    .clk_i(clk),
    .en_i(access_valid | merge_pending_q | load_pending_q | !rst_n),
    .test_en_i(scan_en),
    .clk_o(bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    merge_row_q <= access_row;
    merge_be_q <= access_be;
    merge_wdata_q <= access_wdata;
    read_data_q <= sram_rdata;
  end

  // merged word
  for (genvar i = 0; i < 4; i++) begin : g_byte
    assign merged_word[8*i+7:8*i] = merge_be_q[i] ? merge_wdata_q[8*i+7:8*i] : sram_rdata[8*i+7:8*i];
  end

  // SRAM pins
  assign sram_ce = access_valid | merge_pending_q;
  assign sram_we = access_write | merge_pending_q;
  assign sram_addr = merge_pending_q ? merge_row_q : access_row;
  assign sram_wdata = merge_pending_q ? merged_word : access_wdata;

  l1_sram u_sram (
    .clk(bank_clk),
    .ce(sram_ce),
    .we(sram_we),
    .addr(sram_addr),
    .wdata(sram_wdata),
    .rdata(sram_rdata)
  );

endmodule
