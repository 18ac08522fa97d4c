// Core port: remapper, steerer and port register
module l1_core_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_open,
  input  logic        scan_en,
  input  logic [2:0]  cfg_tile_id,
  input  logic [3:0]  cfg_region_size,
  input  logic        cfg_mapping_en,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [16:2] req_addr,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_be,
  input  logic        req_we,
  input  logic [3:0]  req_id,
  output logic        head_valid,
  input  logic        head_pop,
  output logic        head_local,
  output logic [2:0]  head_tile,
  output logic [3:0]  head_bank,
  output logic [7:0]  head_row,
  output logic        head_we,
  output logic [3:0]  head_be,
  output logic [31:0] head_wdata,
  output logic [3:0]  head_id
);

  localparam int WIDTH = 1 + 3 + 4 + 8 + 1 + 4 + 32 + 4;

  logic [2:0] tile;
  logic [3:0] bank;
  logic [7:0] row;
  logic is_local;

  l1_remap u_remap (
    .region_size(cfg_region_size),
    .mapping_en(cfg_mapping_en),
    .word_addr(req_addr),
    .tile(tile),
    .bank(bank),
    .row(row)
  );

  assign is_local = (tile == cfg_tile_id);

  l1_skid_buffer #(
    .WIDTH(WIDTH)
  ) u_port (
    .clk(clk),
    .rst_n(rst_n),
    .port_open(port_open),
    .scan_en(scan_en),
    .in_valid(req_valid),
    .in_ready(req_ready),
    .in_data({is_local, tile, bank, row, req_we, req_be, req_wdata, req_id}),
    .out_valid(head_valid),
    .out_ready(head_pop),
    .out_data({head_local, head_tile, head_bank, head_row, head_we, head_be, head_wdata, head_id})
  );

endmodule
