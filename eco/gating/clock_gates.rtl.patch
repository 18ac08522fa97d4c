--- rtl/l1_bank.sv
+++ rtl/l1_bank.sv
@@ -9,6 +9,7 @@
   input  logic        access_load,
   input  logic        access_write,
   input  logic        access_merge,
+  input  logic        merge_offered,
   input  logic [7:0]  access_row,
   input  logic [3:0]  access_be,
   input  logic [31:0] access_wdata,
@@ -24,6 +25,8 @@
   logic [31:0] read_data_q;
 
   logic bank_clk;
+  logic merge_clk;
+  logic output_clk;
   logic sram_ce;
   logic sram_we;
   logic [7:0] sram_addr;
@@ -44,20 +47,38 @@
     end
   end
 
-  // The bank clock runs for an access, the merged write after a sub-word store and the output register after a
-  // load. The merge and output registers load at every edge of that clock, since each is read only in the cycle
-  // right after the edge that filled it.
+  // The SRAM clock runs for an access and for the merged write after a sub-word store. The merge registers load
+  // at the grant of a sub-word store and the output register at the edge after a load's grant, each on a gate of
+  // its own, since each is read only in the cycle right after the edge that filled it. The merge gate opens when a
+  // sub-word store is offered to the bank, which comes ahead of the grant.
   l1_clock_gate u_bank_gate (
     .clk_i(clk),
-    .en_i(access_valid | merge_pending_q | load_pending_q | !rst_n),
+    .en_i(access_valid | merge_pending_q | !rst_n),
     .test_en_i(scan_en),
     .clk_o(bank_clk)
   );
 
-  always_ff @(posedge bank_clk) begin
+  l1_clock_gate u_merge_gate (
+    .clk_i(clk),
+    .en_i(merge_offered | !rst_n),
+    .test_en_i(scan_en),
+    .clk_o(merge_clk)
+  );
+
+  l1_clock_gate u_output_gate (
+    .clk_i(clk),
+    .en_i(load_pending_q | !rst_n),
+    .test_en_i(scan_en),
+    .clk_o(output_clk)
+  );
+
+  always_ff @(posedge merge_clk) begin
     merge_row_q <= access_row;
     merge_be_q <= access_be;
     merge_wdata_q <= access_wdata;
+  end
+
+  always_ff @(posedge output_clk) begin
     read_data_q <= sram_rdata;
   end
 
--- rtl/l1_core_port.sv
+++ rtl/l1_core_port.sv
@@ -16,6 +16,7 @@
   input  logic [3:0]  req_id,
   output logic        head_valid,
   input  logic        head_pop,
+  input  logic        head_sure,
   output logic        head_local,
   output logic [2:0]  head_tile,
   output logic [3:0]  head_bank,
@@ -45,7 +46,8 @@
   assign is_local = (tile == cfg_tile_id);
 
   l1_skid_buffer #(
-    .WIDTH(WIDTH)
+    .WIDTH(WIDTH),
+    .GATE_SPARE(1'b1)
   ) u_port (
     .clk(clk),
     .rst_n(rst_n),
@@ -56,6 +58,7 @@
     .in_data({is_local, tile, bank, row, req_we, req_be, req_wdata, req_id}),
     .out_valid(head_valid),
     .out_ready(head_pop),
+    .out_sure(head_sure),
     .out_data({head_local, head_tile, head_bank, head_row, head_we, head_be, head_wdata, head_id})
   );
 
--- rtl/l1_host_port.sv
+++ rtl/l1_host_port.sv
@@ -75,6 +75,7 @@
     .in_data   ({host_req_id, host_req_we, host_req_be, host_req_wdata, row, tile, bank}),
     .out_valid (head_valid),
     .out_ready (head_ready),
+    .out_sure  (1'b0),
     .out_data  ({head_id, head_we, head_be, head_wdata, head_addr})
   );
 
--- rtl/l1_remote_out.sv
+++ rtl/l1_remote_out.sv
@@ -45,10 +45,20 @@
   assign can_push = (credits_q != 4'd0) & init_in_ready;
   assign request = head_remote & {CORES_PER_TILE{can_push}};
 
+  // The pointer moves only on a request, so its clock runs only then.
+  logic arbiter_clk;
+
+  l1_clock_gate u_arbiter_gate (
+    .clk_i(clk),
+    .en_i((|request) | !rst_n),
+    .test_en_i(scan_en),
+    .clk_o(arbiter_clk)
+  );
+
   l1_rr_arbiter #(
     .N(CORES_PER_TILE)
   ) u_arbiter (
-    .clk(clk),
+    .clk(arbiter_clk),
     .rst_n(rst_n),
     .request(request),
     .grant(grant)
@@ -97,6 +107,7 @@
     .in_data({push_addr, push_wdata, push_be, push_we, push_core, push_id}),
     .out_valid(init_req_valid),
     .out_ready(init_req_ready),
+    .out_sure(1'b0),
     .out_data({init_req_addr, init_req_wdata, init_req_be, init_req_we, init_req_id})
   );
 
--- rtl/l1_remote_rsp_buffer.sv
+++ rtl/l1_remote_rsp_buffer.sv
@@ -33,6 +33,7 @@
   logic written;
   logic [CORES_PER_TILE-1:0] waiting_next;
   logic [ENTRIES-1:0][CORES_PER_TILE-1:0] owner;
+  logic control_clk;
 
   // oldest entry of each core
   always_comb begin
@@ -72,7 +73,15 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // Valid, waiting and order bits change only on a write or a dequeue.
+  l1_clock_gate u_control_gate (
+    .clk_i(clk),
+    .en_i(write_valid | (|dequeue) | !rst_n),
+    .test_en_i(scan_en),
+    .clk_o(control_clk)
+  );
+
+  always_ff @(posedge control_clk) begin
     if (!rst_n) begin
       valid_q <= '0;
     end else begin
@@ -96,7 +105,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge control_clk) begin
     if (!rst_n) begin
       waiting_q <= '0;
     end else begin
@@ -108,7 +117,7 @@
 
   // A new entry is younger than every entry present, and its column is cleared, because a bit left there by the
   // entry's previous occupant would make the newcomer look older than the entries that outlived it.
-  always_ff @(posedge clk) begin
+  always_ff @(posedge control_clk) begin
     for (int i = 0; i < ENTRIES; i++) begin
       for (int j = 0; j < ENTRIES; j++) begin
         if (slot[i]) begin
--- rtl/l1_rsp_merge.sv
+++ rtl/l1_rsp_merge.sv
@@ -98,15 +98,31 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    for (int c = 0; c < CORES_PER_TILE; c++) begin
-      rsp_rdata_q[c] <= ({32{take_local[c]}} & local_rdata[c])
-                      | ({32{take_buffer[c]}} & buffer_rdata[c])
-                      | ({32{take_bypass[c]}} & remote_rdata_q);
-      rsp_id_q[c] <= ({CORE_ID_W{take_local[c]}} & local_id[c])
-                   | ({CORE_ID_W{take_buffer[c]}} & buffer_id[c])
-                   | ({CORE_ID_W{take_bypass[c]}} & remote_core_id);
+  // A core's data and ID registers load a response and, in the cycle after it, the zero that follows, so the
+  // ports show what they did with a free clock. Their gate is closed while the core gets nothing.
+  for (genvar c = 0; c < CORES_PER_TILE; c++) begin : g_core
+    logic rsp_clk;
+    logic [31:0] core_rdata_q;
+    logic [CORE_ID_W-1:0] core_id_q;
+
+    l1_clock_gate u_rsp_gate (
+      .clk_i(clk),
+      .en_i(take_local[c] | delivered[c] | rsp_valid_q[c] | !rst_n),
+      .test_en_i(scan_en),
+      .clk_o(rsp_clk)
+    );
+
+    always_ff @(posedge rsp_clk) begin
+      core_rdata_q <= ({32{take_local[c]}} & local_rdata[c])
+                    | ({32{take_buffer[c]}} & buffer_rdata[c])
+                    | ({32{take_bypass[c]}} & remote_rdata_q);
+      core_id_q <= ({CORE_ID_W{take_local[c]}} & local_id[c])
+                 | ({CORE_ID_W{take_buffer[c]}} & buffer_id[c])
+                 | ({CORE_ID_W{take_bypass[c]}} & remote_core_id);
     end
+
+    assign rsp_rdata_q[c] = core_rdata_q;
+    assign rsp_id_q[c] = core_id_q;
   end
 
   assign core_rsp_valid = rsp_valid_q;
--- rtl/l1_rsp_return.sv
+++ rtl/l1_rsp_return.sv
@@ -8,6 +8,8 @@
 ) (
   input  logic                   clk,
   input  logic                   rst_n,
+  input  logic                   scan_en,
+  input  logic                   offered,
   input  logic                   granted,
   input  logic [BANK_W-1:0]      grant_bank,
   input  logic [ID_W-1:0]        grant_id,
@@ -26,6 +28,8 @@
   logic [ID_W-1:0] p2_id_q;
   logic p1_load_q;
   logic p2_load_q;
+  logic p1_clk;
+  logic p2_clk;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -37,10 +41,29 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // Each stage's fields are read only while its valid is set, so they load only when it may be. The first stage
+  // opens on a request offered to the banks, which comes ahead of the grant.
+  l1_clock_gate u_p1_gate (
+    .clk_i(clk),
+    .en_i(offered | !rst_n),
+    .test_en_i(scan_en),
+    .clk_o(p1_clk)
+  );
+
+  l1_clock_gate u_p2_gate (
+    .clk_i(clk),
+    .en_i(p1_valid_q | !rst_n),
+    .test_en_i(scan_en),
+    .clk_o(p2_clk)
+  );
+
+  always_ff @(posedge p1_clk) begin
     p1_bank_q <= grant_bank;
     p1_id_q <= grant_id;
     p1_load_q <= grant_load;
+  end
+
+  always_ff @(posedge p2_clk) begin
     p2_bank_q <= p1_bank_q;
     p2_id_q <= p1_id_q;
     p2_load_q <= p1_load_q;
--- rtl/l1_skid_buffer.sv
+++ rtl/l1_skid_buffer.sv
@@ -1,11 +1,13 @@
 // Two-entry skid buffer. The head register drives the output, and a second entry catches the one request that
 // can arrive while the head stalls, so in_ready comes straight from a register. The data registers sit behind a
-// clock gate that opens on a valid input or while the second entry is in use. The side that faces a port (the
-// input, or the output with PORT_AT_OUTPUT) drives its ready or valid from a copy register that port_open holds low.
+// clock gate that opens on a valid input or while the second entry is in use; with GATE_SPARE the second entry has
+// a gate of its own, closed while out_sure says that the head leaves in this cycle. The side that faces a port (the input, or the output with PORT_AT_OUTPUT) drives its ready or
+// valid from a copy register that port_open holds low.
 module l1_skid_buffer #(
   parameter int WIDTH = 8,
   parameter bit PORT_AT_OUTPUT = 1'b0,
-  parameter bit GATE_DATA = 1'b1
+  parameter bit GATE_DATA = 1'b1,
+  parameter bit GATE_SPARE = 1'b0
 ) (
   input  logic             clk,
   input  logic             rst_n,
@@ -16,6 +18,7 @@
   input  logic [WIDTH-1:0] in_data,
   output logic             out_valid,
   input  logic             out_ready,
+  input  logic             out_sure,
   output logic [WIDTH-1:0] out_data
 );
 
@@ -33,6 +36,7 @@
   logic spare_next;
   logic head_valid_next;
   logic data_clk;
+  logic spare_clk;
 
   assign out_data = head_q;
 
@@ -98,12 +102,30 @@
     assign data_clk = clk;
   end
 
+  // The spare entry loads with every request but is read only after one that arrived while the head stalled. Its
+  // own gate opens while the head is valid unless out_sure, which the user may raise only in cycles in which
+  // out_ready is certain, says that the head leaves. That covers each needed load, and keeps both in_valid and the
+  // late out_ready off the enable.
+  if (GATE_SPARE) begin : g_spare_gated
+    l1_clock_gate u_spare_gate (
+      .clk_i(clk),
+      .en_i((head_valid_q & !out_sure) | !rst_n),
+      .test_en_i(scan_en),
+      .clk_o(spare_clk)
+    );
+  end else begin : g_spare_shared
+    assign spare_clk = data_clk;
+  end
+
   always_ff @(posedge data_clk) begin
     if (head_from_spare) begin
       head_q <= spare_q;
     end else if (head_from_input) begin
       head_q <= in_data;
     end
+  end
+
+  always_ff @(posedge spare_clk) begin
     if (load) begin
       spare_q <= in_data;
     end
--- rtl/l1_tile.sv
+++ rtl/l1_tile.sv
@@ -81,6 +81,7 @@
   // core ports
   logic [CORES-1:0] head_valid;
   logic [CORES-1:0] head_pop;
+  logic [CORES-1:0] head_sure;
   logic [CORES-1:0] head_local;
   logic [CORES-1:0][2:0] head_tile;
   logic [CORES-1:0][3:0] head_bank;
@@ -108,6 +109,7 @@
       .req_id(core_req_id[4*c+3:4*c]),
       .head_valid(head_valid[c]),
       .head_pop(head_pop[c]),
+      .head_sure(head_sure[c]),
       .head_local(head_local[c]),
       .head_tile(head_tile[c]),
       .head_bank(head_bank[c]),
@@ -122,6 +124,7 @@
   // tgt port
   logic tgt_valid;
   logic tgt_pop;
+  logic tgt_sure;
   logic [7:0] tgt_row;
   logic [BANK_W-1:0] tgt_bank;
   logic tgt_we;
@@ -130,10 +133,12 @@
   logic [TGT_ID_W-1:0] tgt_id;
 
   // tgt_req_valid reaches the tile late in the cycle from the cluster crossbar, too late for a clock gate's
-  // enable (-8.7 ps in the routed tile), so this buffer's data registers run on the free clock.
+  // enable (-8.7 ps in the routed tile), so this buffer's head runs on the free clock. The spare entry's gate
+  // does without it.
   l1_skid_buffer #(
     .WIDTH(TGT_WIDTH),
-    .GATE_DATA(1'b0)
+    .GATE_DATA(1'b0),
+    .GATE_SPARE(1'b1)
   ) u_tgt (
     .clk(clk),
     .rst_n(rst_local_n),
@@ -144,6 +149,7 @@
     .in_data({tgt_req_addr[16:9], tgt_req_addr[BANK_W+1:2], tgt_req_we, tgt_req_be, tgt_req_wdata, tgt_req_id}),
     .out_valid(tgt_valid),
     .out_ready(tgt_pop),
+    .out_sure(tgt_sure),
     .out_data({tgt_row, tgt_bank, tgt_we, tgt_be, tgt_wdata, tgt_id})
   );
 
@@ -156,6 +162,8 @@
   logic [REQUESTERS-1:0][3:0] xbar_be;
   logic [REQUESTERS-1:0][31:0] xbar_wdata;
   logic [REQUESTERS-1:0] granted;
+  logic [REQUESTERS-1:0] sure_grant;
+  logic [BANKS-1:0] merge_offered;
   logic [BANKS-1:0] bank_busy;
   logic [BANKS-1:0] access_valid;
   logic [BANKS-1:0] access_load;
@@ -176,6 +184,7 @@
   l1_tile_xbar u_xbar (
     .clk(clk),
     .rst_n(rst_local_n),
+    .scan_en(scan_en),
     .eligible(eligible),
     .bank(xbar_bank),
     .row(xbar_row),
@@ -184,6 +193,8 @@
     .wdata(xbar_wdata),
     .bank_busy(bank_busy),
     .granted(granted),
+    .sure_grant(sure_grant),
+    .merge_offered(merge_offered),
     .access_valid(access_valid),
     .access_load(access_load),
     .access_write(access_write),
@@ -203,6 +214,7 @@
       .access_load(access_load[b]),
       .access_write(access_write[b]),
       .access_merge(access_merge[b]),
+      .merge_offered(merge_offered[b]),
       .access_row(access_row[b]),
       .access_be(access_be[b]),
       .access_wdata(access_wdata[b]),
@@ -222,6 +234,8 @@
     ) u_return (
       .clk(clk),
       .rst_n(rst_local_n),
+      .scan_en(scan_en),
+      .offered(eligible[c]),
       .granted(granted[c]),
       .grant_bank(head_bank[c]),
       .grant_id(head_id[c]),
@@ -242,6 +256,8 @@
   ) u_tgt_return (
     .clk(clk),
     .rst_n(rst_local_n),
+    .scan_en(scan_en),
+    .offered(eligible[TGT]),
     .granted(granted[TGT]),
     .grant_bank(tgt_bank),
     .grant_id(tgt_id),
@@ -256,6 +272,7 @@
   logic tgt_rsp_valid_q;
   logic [31:0] tgt_rsp_rdata_q;
   logic [TGT_ID_W-1:0] tgt_rsp_id_q;
+  logic tgt_rsp_clk;
 
   always_ff @(posedge clk) begin
     if (!rst_local_n) begin
@@ -265,7 +282,15 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // Data and ID load a response and the zero after it, as with a free clock.
+  l1_clock_gate u_tgt_rsp_gate (
+    .clk_i(clk),
+    .en_i(tgt_return_valid | tgt_rsp_valid_q | !rst_local_n),
+    .test_en_i(scan_en),
+    .clk_o(tgt_rsp_clk)
+  );
+
+  always_ff @(posedge tgt_rsp_clk) begin
     tgt_rsp_rdata_q <= tgt_return_rdata;
     tgt_rsp_id_q <= tgt_return_id;
   end
@@ -304,6 +329,8 @@
   );
 
   assign head_pop = granted[CORES-1:0] | remote_pop;
+  assign head_sure = sure_grant[CORES-1:0];
+  assign tgt_sure = sure_grant[TGT];
 
   // response merge
   logic [CORES-1:0][31:0] rsp_rdata;
--- rtl/l1_tile_xbar.sv
+++ rtl/l1_tile_xbar.sv
@@ -10,6 +10,7 @@
 ) (
   input  logic                             clk,
   input  logic                             rst_n,
+  input  logic                             scan_en,
   input  logic [REQUESTERS-1:0]            eligible,
   input  logic [REQUESTERS-1:0][BANK_W-1:0] bank,
   input  logic [REQUESTERS-1:0][7:0]       row,
@@ -18,6 +19,8 @@
   input  logic [REQUESTERS-1:0][31:0]      wdata,
   input  logic [BANKS-1:0]                 bank_busy,
   output logic [REQUESTERS-1:0]            granted,
+  output logic [REQUESTERS-1:0]            sure_grant,
+  output logic [BANKS-1:0]                 merge_offered,
   output logic [BANKS-1:0]                 access_valid,
   output logic [BANKS-1:0]                 access_load,
   output logic [BANKS-1:0]                 access_write,
@@ -33,6 +36,8 @@
   logic [BANKS-1:0][REQUESTERS-1:0] request;
   logic [BANKS-1:0][REQUESTERS-1:0] grant;
   logic [REQUESTERS-1:0][BANKS-1:0] grant_by_requester;
+  logic [BANKS-1:0] contended;
+  logic [REQUESTERS-1:0][BANKS-1:0] alone_by_requester;
 
   // access kind per requester
   always_comb begin
@@ -44,6 +49,7 @@
   end
 
   for (genvar b = 0; b < BANKS; b++) begin : g_bank
+    logic arbiter_clk;
 
     always_comb begin
       for (int r = 0; r < REQUESTERS; r++) begin
@@ -51,10 +57,18 @@
       end
     end
 
+    // The pointer moves only on a request, so its clock runs only then.
+    l1_clock_gate u_arbiter_gate (
+      .clk_i(clk),
+      .en_i(access_valid[b] | !rst_n),
+      .test_en_i(scan_en),
+      .clk_o(arbiter_clk)
+    );
+
     l1_rr_arbiter #(
       .N(REQUESTERS)
     ) u_arbiter (
-      .clk(clk),
+      .clk(arbiter_clk),
       .rst_n(rst_n),
       .request(request[b]),
       .grant(grant[b])
@@ -81,14 +95,30 @@
     // a grant follows from any request
     assign access_valid[b] = |request[b];
 
+    // Hints for clock gate enables, taken from the requests rather than the grant, which comes late: a sub-word
+    // store offered to the bank, and two or more requests on it. A request that is alone is always granted.
+    always_comb begin
+      logic seen;
+      seen = 1'b0;
+      contended[b] = 1'b0;
+      merge_offered[b] = 1'b0;
+      for (int r = 0; r < REQUESTERS; r++) begin
+        contended[b] = contended[b] | (seen & request[b][r]);
+        seen = seen | request[b][r];
+        merge_offered[b] = merge_offered[b] | (request[b][r] & is_merge[r]);
+      end
+    end
+
   end
 
   always_comb begin
     for (int r = 0; r < REQUESTERS; r++) begin
       for (int b = 0; b < BANKS; b++) begin
         grant_by_requester[r][b] = grant[b][r];
+        alone_by_requester[r][b] = request[b][r] & !contended[b];
       end
       granted[r] = |grant_by_requester[r];
+      sure_grant[r] = |alone_by_requester[r];
     end
   end
 
