// Host and DMA port: remapper, request skid buffer and response register
module l1_host_port
  import l1_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_open,
  input  logic                 scan_en,
  input  logic [3:0]           cfg_region_size,
  input  logic                 cfg_mapping_en,

  // block port
  input  logic                 host_req_valid,
  output logic                 host_req_ready,
  input  logic [31:0]          host_req_addr,
  input  logic [31:0]          host_req_wdata,
  input  logic [3:0]           host_req_be,
  input  logic                 host_req_we,
  input  logic [HOST_ID_W-1:0] host_req_id,
  output logic                 host_rsp_valid,
  output logic [31:0]          host_rsp_rdata,
  output logic [HOST_ID_W-1:0] host_rsp_id,

  // crossbar side
  output logic                 head_valid,
  input  logic                 head_ready,
  output logic [14:0]          head_addr,
  output logic [31:0]          head_wdata,
  output logic [3:0]           head_be,
  output logic                 head_we,
  output logic [HOST_ID_W-1:0] head_id,
  input  logic                 rsp_valid,
  input  logic [31:0]          rsp_rdata,
  input  logic [HOST_ID_W-1:0] rsp_id
);

  localparam int REQ_W = HOST_ID_W + 1 + 4 + 32 + 15;

  // mapping copy, one edge behind the top register like the tiles' own
  logic [3:0] region_size_q;
  logic       mapping_en_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_size_q <= '0;
      mapping_en_q  <= 1'b0;
    end else begin
      region_size_q <= cfg_region_size;
      mapping_en_q  <= cfg_mapping_en;
    end
  end

  // remap
  logic [2:0] tile;
  logic [3:0] bank;
  logic [7:0] row;

  l1_remap u_remap (
    .region_size (region_size_q),
    .mapping_en  (mapping_en_q),
    .word_addr   (host_req_addr[16:2]),
    .tile        (tile),
    .bank        (bank),
    .row         (row)
  );

  // request register
  l1_skid_buffer #(.WIDTH(REQ_W)) u_request (
    .clk       (clk),
    .rst_n     (rst_n),
    .port_open (port_open),
    .scan_en   (scan_en),
    .in_valid  (host_req_valid),
    .in_ready  (host_req_ready),
    .in_data   ({host_req_id, host_req_we, host_req_be, host_req_wdata, row, tile, bank}),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  ({head_id, head_we, head_be, head_wdata, head_addr})
  );

  // response register
  logic                 rsp_valid_q;
  logic [31:0]          rsp_rdata_q;
  logic [HOST_ID_W-1:0] rsp_id_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= rsp_valid && port_open;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_valid) begin
      rsp_rdata_q <= rsp_rdata;
      rsp_id_q    <= rsp_id;
    end
  end

  assign host_rsp_valid = rsp_valid_q;
  assign host_rsp_rdata = rsp_rdata_q;
  assign host_rsp_id    = rsp_id_q;

endmodule
