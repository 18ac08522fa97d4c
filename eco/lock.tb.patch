--- tb/l1_cluster_tb.sv
+++ tb/l1_cluster_tb.sv
@@ -3,8 +3,8 @@
 // A port engine drives all 64 core ports and the host port from per-port request queues and checks
 // every response against the reference model. Inputs change and outputs are sampled between clock
 // edges (at the falling edge and a quarter period later), so the bench never races the design. Each
-// run is one test chosen by +test=NAME; the tests fill the queues, wait for them to drain and check
-// what the spec states for their case.
+// run is one test chosen by +test=NAME, or several in turn with +test=NAME,NAME; the tests fill the
+// queues, wait for them to drain and check what the spec states for their case.
 module l1_cluster_tb;
   timeunit 1ns;
   timeprecision 1ps;
@@ -22,6 +22,7 @@
 
   localparam logic [11:0] REG_REGION_SIZE = 12'h000;
   localparam logic [11:0] REG_MAPPING = 12'h004;
+  localparam logic [11:0] REG_LOCK = 12'h008;
 
   typedef struct {
     bit          we;
@@ -234,11 +235,13 @@
   bit     window_en = 0;
   int     window_size = 0;
 
+  // A reset keeps the ID of the request that the port drives. Test drv_valid, not holding: a port that
+  // picked a new request at this falling edge is not holding it yet.
   function automatic void reset_ids(int port);
     int ids = (port == HOST) ? 256 : 16;
     free_ids[port].delete();
     for (int id = 0; id < ids; id++)
-      if (!(holding[port] && drv_id[port] == id))
+      if (!(drv_valid[port] && drv_id[port] == id))
         free_ids[port].push_back(id);
   endfunction
 
@@ -1590,8 +1593,8 @@
     // registers and their errors
     apb_read(REG_REGION_SIZE, 32'h0, 1'b0);
     apb_read(REG_MAPPING, 32'h0, 1'b0);
-    apb_write(12'h008, 32'h1, 1'b1);
-    apb_read(12'h008, 32'h0, 1'b1);
+    apb_write(12'h00c, 32'h1, 1'b1);
+    apb_read(12'h00c, 32'h0, 1'b1);
     apb_read(12'hffc, 32'h0, 1'b1);
     apb_read(12'h001, 32'h0, 1'b1);
     apb_write(12'h804, 32'h1, 1'b1);
@@ -1738,6 +1741,511 @@
       fail("the mapping change window saw loads of only one mapping");
   endtask
 
+  // Register lock
+
+  logic [31:0] lock_offsets [$];
+
+  // Test addresses come from three ranges (below 4 KiB, 4 to 32 KiB, above), and each is kept only when
+  // the mappings that differ in its range send it to different words.
+  function automatic bit lock_offset_apart(logic [31:0] offset, int range);
+    int flat = phys_word(offset, 0, 0);
+    case (range)
+      0:       return phys_word(offset, 1, 3) != flat && phys_word(offset, 1, 3) != phys_word(offset, 1, 6);
+      1:       return phys_word(offset, 1, 6) != flat && phys_word(offset, 1, 6) != phys_word(offset, 1, 8);
+      default: return phys_word(offset, 1, 8) != flat;
+    endcase
+  endfunction
+
+  // Every word that a test address reaches with the mapping off or with region size 3, 6 or 8 is
+  // written once, so a load through the wrong mapping returns another word's value.
+  task automatic lock_fill();
+    int sizes [4] = '{0, 3, 6, 8};
+    bit filled [int];
+
+    lock_offsets.delete();
+    for (int i = 0; i < 48; i++) begin
+      logic [31:0] offset;
+      do
+        case (i % 3)
+          0:       offset = 32'(4 * rnd_below(1024));
+          1:       offset = 32'(4096 + 4 * rnd_below(7168));
+          default: offset = 32'(32768 + 4 * rnd_below(24576));
+        endcase
+      while (!lock_offset_apart(offset, i % 3));
+      lock_offsets.push_back(offset);
+    end
+
+    foreach (lock_offsets[i])
+      foreach (sizes[k]) begin
+        int target = phys_word(lock_offsets[i], k != 0, sizes[k]);
+        if (!filled.exists(target)) begin
+          filled[target] = 1;
+          push(filled.size() % PORTS, 1, addr_of(target), rnd());
+        end
+      end
+    drain();
+  endtask
+
+  // every port loads through the test addresses, spread over about count * gap_limit / 2 edges
+  function automatic void lock_loads(int count, int gap_limit);
+    for (int p = 0; p < PORTS; p++)
+      for (int i = 0; i < count; i++)
+        push(p, 0, noisy(lock_offsets[rnd_below(lock_offsets.size())]), 0, 0, rnd_below(gap_limit));
+  endfunction
+
+  function automatic bit loads_waiting();
+    for (int p = 0; p < PORTS; p++)
+      if (queue[p].size() != 0)
+        return 1;
+    return 0;
+  endfunction
+
+  task automatic pulse_presetn();
+    @(negedge pclk);
+    #2.1;
+    prst_r = 64'h7fff_ffff;
+    prst_s = pcycle + 1;
+    presetn = 1'b0;
+    repeat (6) @(posedge pclk);
+    @(negedge pclk);
+    #1.9;
+    presetn = 1'b1;
+    prst_r = pcycle + 1;
+  endtask
+
+  // clk reset while the ports are idle, then wait until APB must work again
+  task automatic pulse_rst_n_idle();
+    pulse_delay_ns = 0.0;
+    pulse_length = 6;
+    pulse_done = 0;
+    -> pulse_start;
+    wait (pulse_done);
+    wait_apb_up();
+  endtask
+
+  task automatic expect_registers(logic [31:0] region_size, logic [31:0] mapping, logic [31:0] locked);
+    apb_read(REG_LOCK, locked, 1'b0);
+    apb_read(REG_REGION_SIZE, region_size, 1'b0);
+    apb_read(REG_MAPPING, mapping, 1'b0);
+  endtask
+
+  // Set LOCKED under traffic and refuse every later write of the mapping, with loads through the test
+  // addresses running across the writes and after them.
+  task automatic lock_under_traffic();
+    logic [11:0] refused_addr [7] = '{REG_MAPPING, REG_REGION_SIZE, REG_REGION_SIZE, REG_MAPPING,
+                                      REG_REGION_SIZE, REG_MAPPING, REG_REGION_SIZE};
+    logic [31:0] refused_data [7] = '{32'h0, 32'h6, 32'h8, 32'h1, 32'hffff_fff3, 32'hffff_fffe, 32'h9};
+    longint      at_lock;
+    longint      at_effect;
+
+    // LOCK before it is set: reads 0, writes of 0 and writes to its aliases change nothing
+    apb_read(REG_LOCK, 32'h0, 1'b0);
+    apb_write(REG_LOCK, 32'h0, 1'b0);
+    apb_read(REG_LOCK, 32'h0, 1'b0);
+    apb_write(REG_LOCK, 32'hffff_fffe, 1'b0);
+    apb_read(REG_LOCK, 32'h0, 1'b0);
+    apb_write(12'h808, 32'h1, 1'b1);
+    apb_write(12'h009, 32'h1, 1'b1);
+    apb_read(REG_LOCK, 32'h0, 1'b0);
+
+    set_mapping(1, 3);
+    expect_registers(32'h3, 32'h1, 32'h0);
+    lock_loads(4, 4);
+    drain();
+
+    // the first refused write starts in the cycle after the pready of the write that sets LOCKED
+    lock_loads(30, 40);
+    wait_edges(10);
+    at_lock = requests;
+    apb_write(REG_LOCK, 32'h8000_0001, 1'b0);
+    foreach (refused_addr[i])
+      apb_write(refused_addr[i], refused_data[i], 1'b1);
+    wait (cycle >= apb_end_cycle + 4);
+    at_effect = requests;
+    drain();
+    $display("INFO lock: %0d refused writes; %0d loads accepted while they ran, %0d after the last one took effect",
+             $size(refused_addr), at_effect - at_lock, requests - at_effect);
+    if (requests == at_effect)
+      fail("the loads ran out before the refused writes could take effect");
+    lock_loads(4, 4);
+    drain();
+
+    // reads work as before, and so do the errors of other addresses
+    expect_registers(32'h3, 32'h1, 32'h1);
+    apb_read(12'h00c, 32'h0, 1'b1);
+    apb_write(12'h00c, 32'h1, 1'b1);
+    apb_read(12'h808, 32'h0, 1'b1);
+
+    // no write clears LOCKED
+    apb_write(REG_LOCK, 32'h0, 1'b0);
+    apb_read(REG_LOCK, 32'h1, 1'b0);
+    apb_write(REG_LOCK, 32'hffff_fffe, 1'b0);
+    apb_read(REG_LOCK, 32'h1, 1'b0);
+    apb_write(REG_LOCK, 32'h1, 1'b0);
+    apb_read(REG_LOCK, 32'h1, 1'b0);
+    apb_write(REG_MAPPING, 32'h0, 1'b1);
+    expect_registers(32'h3, 32'h1, 32'h1);
+    lock_loads(4, 4);
+    drain();
+  endtask
+
+  // presetn alone while every port loads: LOCKED and the mapping stay
+  task automatic lock_presetn();
+    lock_loads(30, 40);
+    wait_edges(20);
+    pulse_presetn();
+    if (!loads_waiting())
+      fail("the loads ran out before presetn rose");
+
+    // first access in the cycle after presetn
+    apb_write(REG_REGION_SIZE, 32'h6, 1'b1);
+    expect_registers(32'h3, 32'h1, 32'h1);
+    drain();
+    lock_loads(4, 4);
+    drain();
+  endtask
+
+  // rst_n while every port loads, with LOCKED set: the reset clears LOCKED and the mapping, and the
+  // mapping can be written again until LOCK is set once more
+  task automatic lock_rst_n();
+    logic [31:0] rdata;
+    logic        read_error;
+    logic        write_error;
+
+    lock_loads(30, 20);
+    wait_edges(25);
+    @(negedge clk);
+    #(period_ns * 0.31);
+    rst_r = 64'h7fff_ffff;
+    rst_dropped = 0;
+    rst_s = cycle + 1;
+    rst_n = 1'b0;
+    $display("INFO lock: rst_n falls before edge %0d", rst_s);
+
+    // LOCK is out of reach during the reset
+    wait_edges(60);
+    apb_write(REG_LOCK, 32'h1, 1'b1);
+    apb_read(REG_LOCK, 32'h0, 1'b1);
+    wait_edges(10);
+
+    @(negedge clk);
+    #(period_ns * 0.43);
+    rst_n = 1'b1;
+    rst_r = cycle + 1;
+    if (!loads_waiting())
+      fail("the loads ran out before rst_n rose");
+
+    // Accesses that start within 8 pclk cycles of the domain leaving reset may end either way, so
+    // only the pair of outcomes is checked here.
+    apb(1'b0, REG_LOCK, 32'h0, rdata, read_error);
+    if (read_error === 1'b0 && rdata !== 32'h0)
+      fail($sformatf("a read of LOCK right after a clk reset returned %h with pslverr 0", rdata));
+    apb(1'b1, REG_REGION_SIZE, 32'h4, rdata, write_error);
+    if (write_error !== 1'b0 && write_error !== 1'b1)
+      fail($sformatf("a write of REGION_SIZE right after a clk reset ended with pslverr %b", write_error));
+    $display("INFO lock: accesses right after rst_n ended with pslverr %b (read of LOCK) and %b (write of REGION_SIZE)",
+             read_error, write_error);
+    drain();
+
+    wait_apb_up();
+    expect_registers(write_error === 1'b0 ? 32'h4 : 32'h0, 32'h0, 32'h0);
+    lock_loads(4, 4);
+    drain();
+
+    set_mapping(1, 6);
+    expect_registers(32'h6, 32'h1, 32'h0);
+    lock_loads(4, 4);
+    drain();
+    apb_write(REG_LOCK, 32'h1, 1'b0);
+    apb_write(REG_REGION_SIZE, 32'h3, 1'b1);
+    apb_write(REG_MAPPING, 32'h0, 1'b1);
+    expect_registers(32'h6, 32'h1, 32'h1);
+    lock_loads(4, 4);
+    drain();
+  endtask
+
+  // A write of 1 to LOCK with presetn falling fall pclk cycles after its setup cycle (negative: before
+  // it). The master keeps the access up until pready or the pclk reset, as in test_reset_apb.
+  task automatic cut_lock_write(int fall, output bit completed, output logic completed_error);
+    int n = fall < 0 ? fall : 0;
+
+    completed = 0;
+    completed_error = 1'b0;
+    forever begin
+      @(negedge pclk);
+      if (n == 0) begin
+        apb_psel = 1'b1;
+        apb_penable = 1'b0;
+        apb_pwrite = 1'b1;
+        apb_paddr = REG_LOCK;
+        apb_pwdata = 32'h1;
+      end
+      if (n == 1)
+        apb_penable = 1'b1;
+      #1.0;
+      if (n >= 1 && apb_pready === 1'b1 && (presetn === 1'b1 || pcycle + 1 < prst_s + 4)) begin
+        completed = 1;
+        completed_error = apb_pslverr;
+      end
+      #0.9;
+      if (n == fall) begin
+        prst_r = 64'h7fff_ffff;
+        prst_s = pcycle + 1;
+        presetn = 1'b0;
+      end
+      if (completed || (n >= 1 && presetn === 1'b0 && pcycle + 1 >= prst_s + 4))
+        break;
+      n++;
+    end
+    if (completed)
+      @(posedge pclk);
+    #1.0;
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    if (presetn === 1'b1) begin
+      prst_r = 64'h7fff_ffff;
+      prst_s = pcycle + 1;
+      presetn = 1'b0;
+    end
+    repeat (6) @(posedge pclk);
+    @(negedge pclk);
+    #1.9;
+    presetn = 1'b1;
+    prst_r = pcycle + 1;
+    repeat (2) @(posedge pclk);
+  endtask
+
+  // A write of LOCK cut by presetn sets LOCKED or not, and the lock then refuses writes exactly when
+  // LOCK reads 1. Each trial starts from a clk reset, which must have cleared LOCKED and the mapping.
+  task automatic lock_cut_by_presetn();
+    int ended = 0;
+    int set = 0;
+
+    for (int fall = -3; fall <= 1; fall++) begin
+      bit          completed;
+      logic        completed_error;
+      logic [31:0] locked;
+      logic        error;
+
+      pulse_rst_n_idle();
+      expect_registers(32'h0, 32'h0, 32'h0);
+      cut_lock_write(fall, completed, completed_error);
+
+      apb(1'b0, REG_LOCK, 32'h0, locked, error);
+      if (error !== 1'b0)
+        fail("reading LOCK after the pclk reset ended with an error");
+      if (locked !== 32'h0 && locked !== 32'h1)
+        fail($sformatf("a write of 1 to LOCK cut by presetn left LOCK reading %h", locked));
+      if (completed && completed_error !== 1'b0)
+        fail($sformatf("a write of 1 to LOCK that ended before presetn acted ended with pslverr %b",
+                       completed_error));
+      if (completed && completed_error === 1'b0 && locked !== 32'h1)
+        fail($sformatf("a write of 1 to LOCK that ended before presetn acted left LOCK reading %h", locked));
+      if (completed)
+        ended++;
+      if (locked === 32'h1)
+        set++;
+
+      apb_write(REG_REGION_SIZE, 32'h8, locked === 32'h1);
+      apb_read(REG_REGION_SIZE, locked === 32'h1 ? 32'h0 : 32'h8, 1'b0);
+      apb_write(REG_LOCK, 32'h1, 1'b0);
+    end
+    $display("INFO lock: writes of LOCK against presetn: 5 trials, %0d ended before it acted, %0d set LOCKED",
+             ended, set);
+    if (ended == 5)
+      fail("presetn cut none of the writes of LOCK");
+  endtask
+
+  function automatic int register_index(logic [11:0] addr);
+    return addr == REG_LOCK ? 0 : addr == REG_REGION_SIZE ? 1 : 2;
+  endfunction
+
+  // LOCK against a clk reset, swept as in sweep_apb_reset with three kinds of trial: a write of 1 to
+  // LOCK followed by a write of MAPPING, writes of REGION_SIZE and MAPPING while LOCKED is 1, and a read
+  // of LOCK while it is 1 followed by a write of REGION_SIZE. The second access starts in the cycle
+  // after the first one's pready. All three registers are read once the domain has been up for more
+  // than 8 pclk cycles.
+  task automatic sweep_lock_reset();
+    int          lengths [3] = '{4, 9, 26};
+    int          steps = int'(65.0 / period_ns) + 1;
+    logic [11:0] registers [3] = '{REG_LOCK, REG_REGION_SIZE, REG_MAPPING};
+    logic [31:0] state [3];
+    int          outcomes [3][2][2];
+    int          set_after = 0;
+
+    foreach (outcomes[kind, i, clean])
+      outcomes[kind][i][clean] = 0;
+    foreach (registers[r]) begin
+      logic error;
+      apb(1'b0, registers[r], 32'h0, state[r], error);
+      if (error !== 1'b0)
+        fail($sformatf("APB read of %h before the lock sweep ended with an error", registers[r]));
+    end
+
+    for (int trial = 0; trial < 3 * steps; trial++) begin
+      int          length = lengths[trial / steps];
+      int          step = trial % steps;
+      int          kind = trial % 3;
+      bit          write [2];
+      logic [11:0] addr [2];
+      logic [31:0] value [2];
+      logic [31:0] rdata [2];
+      logic        error [2];
+      realtime     start [2];
+      logic [31:0] seen [3];
+      bit          touched [3];
+      bit          locked_before;
+      bit          lock_set_after;
+      realtime     in_reset;
+      realtime     out_of_reset;
+
+      write[0] = kind != 2;
+      write[1] = 1;
+      addr[0] = kind == 1 ? REG_REGION_SIZE : REG_LOCK;
+      addr[1] = kind == 2 ? REG_REGION_SIZE : REG_MAPPING;
+      value[0] = kind == 0 ? 32'h1 : kind == 1 ? 32'h2 : 32'h0;
+      value[1] = kind == 2 ? 32'h7 : 32'h1;
+
+      // kinds 1 and 2 start locked, kind 1 with REGION_SIZE 5 and MAPPING 1 unless a lock is already set
+      if (kind != 0 && state[0] !== 32'h1) begin
+        if (kind == 1) begin
+          apb_write(REG_REGION_SIZE, 32'h5, 1'b0);
+          apb_write(REG_MAPPING, 32'h1, 1'b0);
+        end
+        apb_write(REG_LOCK, 32'h1, 1'b0);
+        state[0] = 32'h1;
+      end
+      locked_before = state[0] === 32'h1;
+
+      // the first access is taken at the fifth rising pclk edge from here, 8 cycles after the last one
+      while (pcycle - apb_last_end < 3)
+        @(posedge pclk);
+      @(negedge pclk);
+      pulse_delay_ns = 20.0 + step * period_ns;
+      pulse_length = length;
+      pulse_done = 0;
+      -> pulse_start;
+      repeat (4) @(negedge pclk);
+      for (int i = 0; i < 2; i++) begin
+        apb(write[i], addr[i], value[i], rdata[i], error[i]);
+        start[i] = apb_setup_time;
+      end
+      wait (pulse_done);
+      in_reset = pulse_in_reset;
+      out_of_reset = pulse_out_of_reset;
+
+      repeat (5) @(posedge pclk);
+      while ($realtime < out_of_reset + 85.0)
+        @(posedge pclk);
+      foreach (registers[r]) begin
+        logic read_error;
+        apb(1'b0, registers[r], 32'h0, seen[r], read_error);
+        if (read_error !== 1'b0)
+          fail($sformatf("APB read of %h more than 8 pclk cycles after a clk reset ended with an error",
+                         registers[r]));
+      end
+
+      foreach (touched[r])
+        touched[r] = 0;
+      for (int i = 0; i < 2; i++)
+        if (write[i])
+          touched[register_index(addr[i])] = 1;
+      foreach (registers[r])
+        if (!touched[r] && seen[r] !== 32'h0)
+          fail($sformatf("register %h reads %h after a clk reset that no write of it followed",
+                         registers[r], seen[r]));
+
+      lock_set_after = kind == 0 && error[0] === 1'b0 && seen[0] === 32'h1;
+      if (lock_set_after)
+        set_after++;
+
+      for (int i = 0; i < 2; i++) begin
+        int    r = register_index(addr[i]);
+        bit    late = start[i] > out_of_reset + 80.0;
+        bit    began_in_reset = start[i] > in_reset;
+        string what = $sformatf("%s %h set up at %0.3fns (LOCKED %0d before the clk reset from %0.3fns to %0.3fns)",
+                                write[i] ? $sformatf("write of %h to", value[i]) : "read of", addr[i],
+                                start[i], locked_before, in_reset, out_of_reset);
+
+        if (!write[i]) begin
+          // a read of LOCK
+          if (error[i] === 1'b0 && rdata[i] !== 32'h0 && rdata[i] !== 32'(locked_before))
+            fail($sformatf("%s returned %h", what, rdata[i]));
+          if (error[i] === 1'b0 && began_in_reset && rdata[i] !== 32'h0)
+            fail($sformatf("%s began in the reset and ended with pslverr 0, but returned %h", what, rdata[i]));
+          if (late && (error[i] !== 1'b0 || rdata[i] !== 32'h0))
+            fail($sformatf("%s began more than 8 pclk cycles after the reset but ended with pslverr %b and %h",
+                           what, error[i], rdata[i]));
+        end else if (r == 0) begin
+          // a write of 1 to LOCK
+          if (error[i] === 1'b1 && seen[0] !== 32'h0)
+            fail($sformatf("%s ended with pslverr 1 but LOCK reads %h", what, seen[0]));
+          if (error[i] === 1'b0 && seen[0] !== 32'h0 && seen[0] !== 32'h1)
+            fail($sformatf("%s ended with pslverr 0 but LOCK reads %h", what, seen[0]));
+          if (error[i] === 1'b0 && began_in_reset && seen[0] !== 32'h1)
+            fail($sformatf("%s began in the reset and ended with pslverr 0, but LOCK reads %h", what, seen[0]));
+          if (late && (error[i] !== 1'b0 || seen[0] !== 32'h1))
+            fail($sformatf("%s began more than 8 pclk cycles after the reset but ended with pslverr %b and LOCK %h",
+                           what, error[i], seen[0]));
+        end else begin
+          // A write of the mapping that the clk domain took before the reset met LOCKED = 1 when the
+          // trial started locked or followed a write of LOCK that ended cleanly. It was refused then,
+          // so a clean end means that it was applied after the reset.
+          bit met_lock = locked_before || (kind == 0 && error[0] === 1'b0);
+          bit refused_late = i == 1 && lock_set_after;
+
+          if (refused_late && error[i] !== 1'b1)
+            fail($sformatf("%s followed the write that set LOCKED but ended with pslverr %b", what, error[i]));
+          if (error[i] === 1'b1 && seen[r] !== 32'h0)
+            fail($sformatf("%s ended with pslverr 1 but the register reads %h", what, seen[r]));
+          if (error[i] === 1'b0 && seen[r] !== value[i] && (met_lock || began_in_reset || seen[r] !== 32'h0))
+            fail($sformatf("%s ended with pslverr 0 but the register reads %h", what, seen[r]));
+          if (late && !refused_late && (error[i] !== 1'b0 || seen[r] !== value[i]))
+            fail($sformatf("%s began more than 8 pclk cycles after the reset but ended with pslverr %b and left %h",
+                           what, error[i], seen[r]));
+        end
+      end
+
+      for (int i = 0; i < 2; i++)
+        outcomes[kind][i][error[i] === 1'b0]++;
+      state = seen;
+    end
+
+    $display("INFO LOCK against a clk reset: %0d trials, LOCK set after the reset in %0d", 3 * steps, set_after);
+    $display("INFO   write of LOCK, then MAPPING: pslverr 1 in %0d and 0 in %0d trials, then %0d and %0d",
+             outcomes[0][0][0], outcomes[0][0][1], outcomes[0][1][0], outcomes[0][1][1]);
+    $display("INFO   writes while locked: pslverr 1 in %0d and 0 in %0d trials, then %0d and %0d",
+             outcomes[1][0][0], outcomes[1][0][1], outcomes[1][1][0], outcomes[1][1][1]);
+    $display("INFO   read of LOCK, then REGION_SIZE: pslverr 1 in %0d and 0 in %0d trials, then %0d and %0d",
+             outcomes[2][0][0], outcomes[2][0][1], outcomes[2][1][0], outcomes[2][1][1]);
+    if (outcomes[0][0][0] == 0 || outcomes[0][0][1] == 0 || outcomes[2][0][0] == 0 || outcomes[2][0][1] == 0)
+      fail("the lock sweep saw only one outcome of a first access, so it does not reach the overlap with the reset");
+  endtask
+
+  task automatic test_lock();
+    longint checked = model.loads_checked;
+    longint unwritten = model.loads_unwritten;
+
+    watchdog = cycle + 400000;
+    lock_fill();
+    lock_under_traffic();
+    lock_presetn();
+    lock_rst_n();
+    lock_cut_by_presetn();
+    sweep_lock_reset();
+
+    // a last clk reset from a locked state opens the mapping again
+    apb_write(REG_LOCK, 32'h1, 1'b0);
+    pulse_rst_n_idle();
+    expect_registers(32'h0, 32'h0, 32'h0);
+    set_mapping(1, 8);
+    expect_registers(32'h8, 32'h1, 32'h0);
+    lock_loads(4, 4);
+    drain();
+    $display("INFO lock: %0d loads checked, %0d of them of unwritten words",
+             model.loads_checked - checked, model.loads_unwritten - unwritten);
+  endtask
+
   // Remote response buffer
 
   // The bench's view of one burst: a remote load leaves its port register one edge after it is at the
@@ -2035,6 +2543,9 @@
     end
 
   initial begin
+    string tests [$];
+    int    from = 0;
+
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     rng_state = 32'h9e37_79b9 ^ (32'(seed) * 32'h0001_0193);
@@ -2042,6 +2553,13 @@
       rng_state = 1;
     $display("INFO test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);
 
+    // a run may chain tests, separated by commas
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name[i] == ",") begin
+        tests.push_back(test_name.substr(from, i - 1));
+        from = i + 1;
+      end
+
     // both resets at once; edge 1 samples rst_n low (S = 1)
     #(period_ns * 10.0 + period_ns * 0.37);
     rst_n = 1'b1;
@@ -2056,19 +2574,24 @@
     wait_apb_up();
     @(posedge clk);
 
-    case (test_name)
-      "workload":    test_workload();
-      "remote":      test_remote();
-      "latency":     test_latency();
-      "reset_clk":   test_reset_clk();
-      "reset_apb":   test_reset_apb();
-      "subword":     test_subword();
-      "contention":  test_contention();
-      "mapping":     test_mapping();
-      "pressure":    test_pressure();
-      "random":      test_random();
-      default:       fail($sformatf("unknown test %s", test_name));
-    endcase
+    foreach (tests[i]) begin
+      if (i > 0)
+        drain();
+      case (tests[i])
+        "workload":    test_workload();
+        "remote":      test_remote();
+        "latency":     test_latency();
+        "reset_clk":   test_reset_clk();
+        "reset_apb":   test_reset_apb();
+        "subword":     test_subword();
+        "contention":  test_contention();
+        "mapping":     test_mapping();
+        "pressure":    test_pressure();
+        "random":      test_random();
+        "lock":        test_lock();
+        default:       fail($sformatf("unknown test %s", tests[i]));
+      endcase
+    end
 
     drain();
     wait_edges(10);
