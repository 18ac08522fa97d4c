// Core response registers. A local response from the bank pipeline takes the core's register first, then the
// oldest buffered remote response of that core, then the one in the init response register. A remote response
// that finds the register taken goes into the remote response buffer, and each remote delivery returns a credit.
module l1_rsp_merge
  import l1_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      port_open,
  input  logic                                      scan_en,
  input  logic                                      init_rsp_valid,
  input  logic [31:0]                               init_rsp_rdata,
  input  logic [INIT_ID_W-1:0]                      init_rsp_id,
  input  logic [CORES_PER_TILE-1:0]                 local_valid,
  input  logic [CORES_PER_TILE-1:0][31:0]           local_rdata,
  input  logic [CORES_PER_TILE-1:0][CORE_ID_W-1:0]  local_id,
  output logic [CORES_PER_TILE-1:0]                 core_rsp_valid,
  output logic [CORES_PER_TILE-1:0][31:0]           core_rsp_rdata,
  output logic [CORES_PER_TILE-1:0][CORE_ID_W-1:0]  core_rsp_id,
  output logic [CORES_PER_TILE-1:0]                 remote_waiting,
  output logic [3:0]                                credit_return
);

  logic remote_valid_q;
  logic [31:0] remote_rdata_q;
  logic [INIT_ID_W-1:0] remote_id_q;
  logic [CORES_PER_TILE-1:0] rsp_valid_q;
  logic [CORES_PER_TILE-1:0][31:0] rsp_rdata_q;
  logic [CORES_PER_TILE-1:0][CORE_ID_W-1:0] rsp_id_q;

  logic [2:0] remote_core;
  logic [CORE_ID_W-1:0] remote_core_id;
  logic [CORES_PER_TILE-1:0] take_local;
  logic [CORES_PER_TILE-1:0] take_buffer;
  logic [CORES_PER_TILE-1:0] take_bypass;
  logic [CORES_PER_TILE-1:0] delivered;
  logic [CORES_PER_TILE-1:0][CORE_ID_W-1:0] buffer_id;
  logic [CORES_PER_TILE-1:0][31:0] buffer_rdata;
  logic buffer_write;

  // init response register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remote_valid_q <= 1'b0;
    end else begin
      remote_valid_q <= init_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    remote_rdata_q <= init_rsp_rdata;
    remote_id_q <= init_rsp_id;
  end

  assign remote_core = remote_id_q[INIT_ID_W-1:CORE_ID_W];
  assign remote_core_id = remote_id_q[CORE_ID_W-1:0];

  // source per core
  always_comb begin
    for (int c = 0; c < CORES_PER_TILE; c++) begin
      take_local[c] = local_valid[c];
      take_buffer[c] = !local_valid[c] & remote_waiting[c];
      take_bypass[c] = !local_valid[c] & !remote_waiting[c] & remote_valid_q & (remote_core == 3'(c));
    end
  end

  assign delivered = take_buffer | take_bypass;
  assign buffer_write = remote_valid_q & !(|take_bypass);

  always_comb begin
    credit_return = '0;
    for (int c = 0; c < CORES_PER_TILE; c++) begin
      credit_return = credit_return + {3'b000, delivered[c]};
    end
  end

  l1_remote_rsp_buffer u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_valid(buffer_write),
    .write_core(remote_core),
    .write_id(remote_core_id),
    .write_rdata(remote_rdata_q),
    .dequeue(take_buffer),
    .waiting(remote_waiting),
    .oldest_id(buffer_id),
    .oldest_rdata(buffer_rdata)
  );

  // core response registers
  // The valid bits drive the tile's ports directly, so port_open holds them low through a reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= '0;
    end else begin
      rsp_valid_q <= (take_local | delivered) & {CORES_PER_TILE{port_open}};
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CORES_PER_TILE; c++) begin
      rsp_rdata_q[c] <= ({32{take_local[c]}} & local_rdata[c])
                      | ({32{take_buffer[c]}} & buffer_rdata[c])
                      | ({32{take_bypass[c]}} & remote_rdata_q);
      rsp_id_q[c] <= ({CORE_ID_W{take_local[c]}} & local_id[c])
                   | ({CORE_ID_W{take_buffer[c]}} & buffer_id[c])
                   | ({CORE_ID_W{take_bypass[c]}} & remote_core_id);
    end
  end

  assign core_rsp_valid = rsp_valid_q;
  assign core_rsp_rdata = rsp_rdata_q;
  assign core_rsp_id = rsp_id_q;

endmodule
