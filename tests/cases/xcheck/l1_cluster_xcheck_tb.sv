// Four-state reset check of l1_cluster: from power-up X through reset, no control output may stay unknown
module l1_cluster_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import l1_pkg::*;

  // Reset length and the first checked cycle, in clk cycles. The checks start 48 cycles in, once the
  // clk tree of five reset registers and the pclk side's synchroniser and status crossing (56 ns) have acted.
  int reset_cycles = 64;
  int check_from = 48;
  int run_cycles = 128;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;

  always #0.588 clk = ~clk;
  always #5.0 pclk = ~pclk;

  logic [NUM_CORES-1:0]           core_req_valid = '0;
  logic [NUM_CORES-1:0]           core_req_ready;
  logic [NUM_CORES*32-1:0]        core_req_addr = '0;
  logic [NUM_CORES*32-1:0]        core_req_wdata = '0;
  logic [NUM_CORES*4-1:0]         core_req_be = '0;
  logic [NUM_CORES-1:0]           core_req_we = '0;
  logic [NUM_CORES*CORE_ID_W-1:0] core_req_id = '0;
  logic [NUM_CORES-1:0]           core_rsp_valid;
  logic [NUM_CORES*32-1:0]        core_rsp_rdata;
  logic [NUM_CORES*CORE_ID_W-1:0] core_rsp_id;
  logic                           host_req_valid = 1'b0;
  logic                           host_req_ready;
  logic [31:0]                    host_req_addr = '0;
  logic [31:0]                    host_req_wdata = '0;
  logic [3:0]                     host_req_be = '0;
  logic                           host_req_we = 1'b0;
  logic [HOST_ID_W-1:0]           host_req_id = '0;
  logic                           host_rsp_valid;
  logic [31:0]                    host_rsp_rdata;
  logic [HOST_ID_W-1:0]           host_rsp_id;
  logic                           apb_psel = 1'b0;
  logic                           apb_penable = 1'b0;
  logic                           apb_pwrite = 1'b0;
  logic [11:0]                    apb_paddr = '0;
  logic [31:0]                    apb_pwdata = '0;
  logic [31:0]                    apb_prdata;
  logic                           apb_pready;
  logic                           apb_pslverr;
  logic                           scan_en = 1'b0;
  logic                           test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0]         scan_in = '0;
  logic [SCAN_CHAINS-1:0]         scan_out;

  l1_cluster dut (.*);

  // Unknown control outputs, counted once a cycle each; narrower outputs are zero-extended into value
  int cycle = 0;
  int unknown = 0;
  int checked = 0;

  task automatic check(string name, logic [127:0] value);
    checked++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20) $display("cycle %0d: %s unknown (%0b)", cycle, name, value);
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    if (cycle >= check_from) begin
      check("core_req_ready", core_req_ready);
      check("core_rsp_valid", core_rsp_valid);
      check("host_req_ready", host_req_ready);
      check("host_rsp_valid", host_rsp_valid);
      check("apb_pready", apb_pready);
      check("apb_pslverr", apb_pslverr);
      check("scan_out", scan_out);
    end
  end

  // Resets start unknown, as at power-up, then assert for reset_cycles and release at a falling edge
  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    rst_n = 1'bx;
    presetn = 1'bx;
    repeat (4) @(negedge clk);
    if (reset_cycles > 0) begin
      rst_n = 1'b0;
      presetn = 1'b0;
      repeat (reset_cycles) @(negedge clk);
    end
    rst_n = 1'b1;
    presetn = 1'b1;
    wait (cycle == run_cycles);
    $display("xcheck: %0d checks of 7 control outputs from cycle %0d to %0d, reset for %0d cycles, %0d unknown",
             checked, check_from, run_cycles, reset_cycles, unknown);
    if (unknown > 0) $error("xcheck: control outputs unknown after reset");
    else $display("xcheck: PASS");
    $finish;
  end

endmodule
