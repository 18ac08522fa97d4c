--- rtl/l1_apb_regs.sv
+++ rtl/l1_apb_regs.sv
@@ -1,10 +1,13 @@
 // APB slave for REGION_SIZE, MAPPING and LOCK, which live in the clk domain. The pclk side answers errors by
 // itself and reaches the registers through a four-phase handshake (req out, ack back, each through
-// l1_sync), holding address, data and direction in its own registers while req is high. After each of
-// its resets the clk side reports itself down and serves nothing until the pclk side has echoed that
-// down state back with req low, so every access that the pclk side ends with an error is one that the
-// clk side never applied. While LOCKED is set, the clk side refuses writes to the mapping and returns
-// the refusal in rdata_q, which the pclk side turns into an error.
+// l1_sync), holding address, data and direction in its own registers while req is high. Each clk reset
+// gives the clk side a new generation bit, the complement of the pclk side's echo. The pclk side ends an
+// open access with an error when it sees the generation change, and echoes it only with no access open;
+// the clk side serves only while the echo equals its generation, once it has seen req low after its
+// reset. An access that the clk side applies after a reset was therefore taken after the pclk side had
+// seen that reset, and ends without error.
+// While LOCKED is set, the clk side refuses writes to the mapping and returns the refusal in rdata_q,
+// which the pclk side turns into an error.
 module l1_apb_regs (
   // pclk side
   input  logic        pclk,
@@ -37,6 +40,8 @@
   } state_e;
 
   // crossing signals
+  // armed_q holds the clk side's generation and up_echo_q the pclk side's echo of it. They keep the names of
+  // the earlier handshake, so that the change on the routed block reuses their flip-flops and scan places.
   logic       req_q;
   logic       ack_q;
   logic       armed_q;
@@ -58,8 +63,9 @@
   logic [3:0] prdata_q;
   logic       address_ok;
   logic       value_ok;
-  logic       access_ok;
+  logic       request_ok;
   logic       taking;
+  logic       up;
 
   l1_sync u_ack_sync (
     .clk (pclk),
@@ -73,14 +79,16 @@
     .q   (up_sync)
   );
 
+  assign up = up_sync == up_echo_q;
+
   assign address_ok = apb_paddr == REGION_SIZE_ADDR || apb_paddr == MAPPING_ADDR || apb_paddr == LOCK_ADDR;
   assign value_ok   = !(apb_pwrite && apb_paddr == REGION_SIZE_ADDR && apb_pwdata[3:0] > REGION_SIZE_MAX);
-  assign access_ok  = address_ok && value_ok && up_sync;
+  assign request_ok = address_ok && value_ok;
 
   // pclk side: handshake
   // An access is taken whenever psel is high outside its own pready cycle. Errors are answered at once,
-  // also while the previous handshake closes. A valid access that arrives then is held by the master
-  // until IDLE.
+  // also while the previous handshake closes. A valid access that arrives then, or while the echo still
+  // differs from the generation, is held by the master until IDLE and up.
   assign taking = apb_psel && !pready_q;
 
   always_ff @(posedge pclk) begin
@@ -94,19 +102,19 @@
       pslverr_q <= 1'b0;
       case (state_q)
         IDLE: begin
-          if (taking && !access_ok) begin
+          if (taking && !request_ok) begin
             pready_q  <= 1'b1;
             pslverr_q <= 1'b1;
           end else if (taking && ack_sync) begin
             // An ack launched before a pclk reset can still be on its way, so let it pass first.
             state_q <= WAIT_ACK_LOW;
-          end else if (taking) begin
+          end else if (taking && up) begin
             req_q   <= 1'b1;
             state_q <= WAIT_ACK;
           end
         end
         WAIT_ACK: begin
-          if (!up_sync) begin
+          if (!up) begin
             pready_q  <= 1'b1;
             pslverr_q <= 1'b1;
             req_q     <= 1'b0;
@@ -119,7 +127,7 @@
           end
         end
         default: begin
-          if (taking && !access_ok) begin
+          if (taking && !request_ok) begin
             pready_q  <= 1'b1;
             pslverr_q <= 1'b1;
           end
@@ -131,18 +139,18 @@
     end
   end
 
-  // The clk side's up state, echoed back through its own synchroniser
+  // generation echo, taken only with req low
   always_ff @(posedge pclk) begin
     if (!prst_n) begin
       up_echo_q <= 1'b0;
-    end else begin
+    end else if (state_q != WAIT_ACK) begin
       up_echo_q <= up_sync;
     end
   end
 
   // held access, stable while req is high
   always_ff @(posedge pclk) begin
-    if (state_q == IDLE && taking && access_ok && !ack_sync) begin
+    if (state_q == IDLE && taking && request_ok && up && !ack_sync) begin
       hold_mapping_q <= apb_paddr == MAPPING_ADDR;
       hold_lock_q    <= apb_paddr == LOCK_ADDR;
       hold_write_q   <= apb_pwrite;
@@ -152,7 +160,7 @@
 
   always_ff @(posedge pclk) begin
     if (state_q == WAIT_ACK) begin
-      prdata_q <= (ack_sync && up_sync && !hold_write_q) ? rdata_q : '0;
+      prdata_q <= (ack_sync && up && !hold_write_q) ? rdata_q : '0;
     end else begin
       prdata_q <= '0;
     end
@@ -167,6 +175,8 @@
   logic       mapping_en_q;
   logic       locked_q;
   logic       refused;
+  logic       idle_q;
+  logic       serving;
 
   l1_sync u_req_sync (
     .clk (clk),
@@ -180,20 +190,25 @@
     .q   (echo_sync)
   );
 
+  // A request left high by the pclk side's power-up state can still be on its way when the echo first matches,
+  // so the clk side also waits to see req low once after each of its resets.
+  assign serving = idle_q && echo_sync == armed_q;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      armed_q       <= 1'b0;
+      // The generation is held opposite to the echo for as long as the reset lasts, so the pclk side sees
+      // it change.
+      armed_q       <= !echo_sync;
+      idle_q        <= 1'b0;
       ack_q         <= 1'b0;
       region_size_q <= '0;
       mapping_en_q  <= 1'b0;
       locked_q      <= 1'b0;
     end else begin
       if (!req_sync) begin
-        ack_q <= 1'b0;
-        if (!echo_sync) begin
-          armed_q <= 1'b1;
-        end
-      end else if (armed_q && !ack_q) begin
+        idle_q <= 1'b1;
+        ack_q  <= 1'b0;
+      end else if (serving && !ack_q) begin
         ack_q <= 1'b1;
         if (hold_write_q && hold_lock_q && hold_wdata_q[0]) begin
           locked_q <= 1'b1;
@@ -212,7 +227,7 @@
   assign refused = locked_q && !hold_lock_q;
 
   always_ff @(posedge clk) begin
-    if (req_sync && armed_q && !ack_q) begin
+    if (req_sync && serving && !ack_q) begin
       if (hold_write_q) begin
         rdata_q <= {3'd0, refused};
       end else if (hold_lock_q) begin
--- rtl/l1_cluster.sv
+++ rtl/l1_cluster.sv
@@ -53,8 +53,8 @@
   // clk resets
   // The tiles take rst_dist_n through one register of their own, and the top logic takes it through
   // rst_local_n, so both enter and leave reset on the same edge. The host port's ready and valid registers take
-  // their next value ANDed with port_open, which keeps them off the tree of rst_local_n. In test mode they follow
-  // their registers without this gating.
+  // their next value ANDed with port_open, which keeps them off the tree of rst_local_n. That last register is
+  // not bypassed in test mode, so port_open still leads rst_local_n by one edge there.
   logic rst_sync_n;
   logic rst_dist_n;
   logic rst_local_n;
@@ -74,14 +74,13 @@
     .rst_no    (rst_dist_n)
   );
 
-  l1_reset_stage u_rst_local (
-    .clk       (clk),
-    .rst_ni    (rst_dist_n),
-    .test_mode (test_mode),
-    .rst_no    (rst_local_n)
+  l1_reset_register u_rst_local (
+    .clk    (clk),
+    .rst_ni (rst_dist_n),
+    .rst_no (rst_local_n)
   );
 
-  assign port_open = rst_dist_n | test_mode;
+  assign port_open = rst_dist_n;
 
   // pclk resets
   logic prst_sync_n;
--- rtl/l1_tile.sv
+++ rtl/l1_tile.sv
@@ -54,8 +54,9 @@
 
   // local reset
   // The ready and valid outputs come from registers of their own, which take their next value ANDed with
-  // port_open, so they fall on the edge on which rst_local_q does and need no gate behind the register. In test
-  // mode they follow their registers without this gating.
+  // port_open, so they fall on the edge on which rst_local_q does and need no gate behind the register. The
+  // register stays in test mode too: with rst_n in its place, ready would rise one edge after the skid buffers
+  // leave reset, and a request held across the reset would be loaded twice.
   logic rst_local_q;
   logic rst_local_n;
   logic port_open;
@@ -64,8 +65,8 @@
     rst_local_q <= rst_n;
   end
 
-  assign rst_local_n = test_mode ? rst_n : rst_local_q;
-  assign port_open = rst_n | test_mode;
+  assign rst_local_n = rst_local_q;
+  assign port_open = rst_n;
 
   // configuration
   logic [2:0] tile_id_q;
--- rtl/l1_reset_register.sv
+++ rtl/l1_reset_register.sv
@@ -0,0 +1,16 @@
+// One register of the reset tree, kept in test mode
+module l1_reset_register (
+  input  logic clk,
+  input  logic rst_ni,
+  output logic rst_no
+);
+
+  logic rst_q;
+
+  always_ff @(posedge clk) begin
+    rst_q <= rst_ni;
+  end
+
+  assign rst_no = rst_q;
+
+endmodule
