--- rtl/l1_apb_regs.sv
+++ rtl/l1_apb_regs.sv
@@ -1,9 +1,10 @@
-// APB slave for REGION_SIZE and MAPPING, which live in the clk domain. The pclk side answers errors by
+// APB slave for REGION_SIZE, MAPPING and LOCK, which live in the clk domain. The pclk side answers errors by
 // itself and reaches the registers through a four-phase handshake (req out, ack back, each through
 // l1_sync), holding address, data and direction in its own registers while req is high. After each of
 // its resets the clk side reports itself down and serves nothing until the pclk side has echoed that
 // down state back with req low, so every access that the pclk side ends with an error is one that the
-// clk side never applied.
+// clk side never applied. While LOCKED is set, the clk side refuses writes to the mapping and returns
+// the refusal in rdata_q, which the pclk side turns into an error.
 module l1_apb_regs (
   // pclk side
   input  logic        pclk,
@@ -26,6 +27,7 @@
 
   localparam logic [11:0] REGION_SIZE_ADDR = 12'h000;
   localparam logic [11:0] MAPPING_ADDR     = 12'h004;
+  localparam logic [11:0] LOCK_ADDR        = 12'h008;
   localparam logic [3:0]  REGION_SIZE_MAX  = 4'd8;
 
   typedef enum logic [1:0] {
@@ -44,6 +46,7 @@
   logic       up_echo_q;
   logic       echo_sync;
   logic       hold_mapping_q;
+  logic       hold_lock_q;
   logic       hold_write_q;
   logic [3:0] hold_wdata_q;
   logic [3:0] rdata_q;
@@ -70,7 +73,7 @@
     .q   (up_sync)
   );
 
-  assign address_ok = apb_paddr == REGION_SIZE_ADDR || apb_paddr == MAPPING_ADDR;
+  assign address_ok = apb_paddr == REGION_SIZE_ADDR || apb_paddr == MAPPING_ADDR || apb_paddr == LOCK_ADDR;
   assign value_ok   = !(apb_pwrite && apb_paddr == REGION_SIZE_ADDR && apb_pwdata[3:0] > REGION_SIZE_MAX);
   assign access_ok  = address_ok && value_ok && up_sync;
 
@@ -109,9 +112,10 @@
             req_q     <= 1'b0;
             state_q   <= WAIT_ACK_LOW;
           end else if (ack_sync) begin
-            pready_q <= 1'b1;
-            req_q    <= 1'b0;
-            state_q  <= WAIT_ACK_LOW;
+            pready_q  <= 1'b1;
+            pslverr_q <= hold_write_q && rdata_q[0];
+            req_q     <= 1'b0;
+            state_q   <= WAIT_ACK_LOW;
           end
         end
         default: begin
@@ -140,6 +144,7 @@
   always_ff @(posedge pclk) begin
     if (state_q == IDLE && taking && access_ok && !ack_sync) begin
       hold_mapping_q <= apb_paddr == MAPPING_ADDR;
+      hold_lock_q    <= apb_paddr == LOCK_ADDR;
       hold_write_q   <= apb_pwrite;
       hold_wdata_q   <= apb_pwdata[3:0];
     end
@@ -147,7 +152,7 @@
 
   always_ff @(posedge pclk) begin
     if (state_q == WAIT_ACK) begin
-      prdata_q <= (ack_sync && up_sync) ? rdata_q : '0;
+      prdata_q <= (ack_sync && up_sync && !hold_write_q) ? rdata_q : '0;
     end else begin
       prdata_q <= '0;
     end
@@ -160,6 +165,8 @@
   // clk side
   logic [3:0] region_size_q;
   logic       mapping_en_q;
+  logic       locked_q;
+  logic       refused;
 
   l1_sync u_req_sync (
     .clk (clk),
@@ -179,6 +186,7 @@
       ack_q         <= 1'b0;
       region_size_q <= '0;
       mapping_en_q  <= 1'b0;
+      locked_q      <= 1'b0;
     end else begin
       if (!req_sync) begin
         ack_q <= 1'b0;
@@ -187,21 +195,28 @@
         end
       end else if (armed_q && !ack_q) begin
         ack_q <= 1'b1;
-        if (hold_write_q && hold_mapping_q) begin
+        if (hold_write_q && hold_lock_q && hold_wdata_q[0]) begin
+          locked_q <= 1'b1;
+        end
+        if (hold_write_q && hold_mapping_q && !locked_q) begin
           mapping_en_q <= hold_wdata_q[0];
         end
-        if (hold_write_q && !hold_mapping_q) begin
+        if (hold_write_q && !hold_mapping_q && !hold_lock_q && !locked_q) begin
           region_size_q <= hold_wdata_q;
         end
       end
     end
   end
 
-  // read data, held until the next access; 0 for a write
+  // read data, held until the next access; for a write, bit 0 is set when it was refused
+  assign refused = locked_q && !hold_lock_q;
+
   always_ff @(posedge clk) begin
     if (req_sync && armed_q && !ack_q) begin
       if (hold_write_q) begin
-        rdata_q <= '0;
+        rdata_q <= {3'd0, refused};
+      end else if (hold_lock_q) begin
+        rdata_q <= {3'd0, locked_q};
       end else if (hold_mapping_q) begin
         rdata_q <= {3'd0, mapping_en_q};
       end else begin
