--- tb/l1_cluster_tb.sv
+++ tb/l1_cluster_tb.sv
@@ -118,6 +118,8 @@
 
   logic [69:0] scan_in = '0;
   logic [69:0] scan_out;
+  logic        scan_en = 1'b0;
+  logic        test_mode = 1'b0;
 
   l1_cluster dut (
     .clk            (clk),
@@ -152,8 +154,8 @@
     .apb_prdata     (apb_prdata),
     .apb_pready     (apb_pready),
     .apb_pslverr    (apb_pslverr),
-    .scan_en        (1'b0),
-    .test_mode      (1'b0),
+    .scan_en        (scan_en),
+    .test_mode      (test_mode),
     .scan_in        (scan_in),
     .scan_out       (scan_out)
   );
@@ -221,14 +223,18 @@
   longint first_accept [PORTS];
   longint last_accept [PORTS];
   longint accept_edges [int][$];
+  longint reset_accept_edges [int][$];
   bit     ready_low_seen [PORTS];
   int     max_latency [3][2];
 
-  // clk reset window: S is the first edge that samples rst_n low, R the first that samples it high
+  // clk reset window: S is the first edge that samples rst_n low, R the first that samples it high. The
+  // domain is in reset from edge S + rst_lag to R + rst_lag - 1: 4 through the synchronisers, 1 in test mode.
   longint rst_s = 1;
   longint rst_r = 64'h7fff_ffff;
+  int     rst_lag = 4;
   bit     rst_dropped = 0;
   longint accepted_after_reset = 0;
+  longint reset_edges_judged = 0;
 
   // mapping change under traffic: requests in the window are checked against both mappings
   bit     map_window = 0;
@@ -250,6 +256,7 @@
       first_accept[p] = -1;
       last_accept[p] = -1;
       accept_edges[p].delete();
+      reset_accept_edges[p].delete();
       ready_low_seen[p] = 0;
     end
     for (int t = 0; t < 8; t++)
@@ -264,6 +271,7 @@
     for (int p = 0; p < PORTS; p++) begin
       queue[p] = {};
       accept_edges[p] = {};
+      reset_accept_edges[p] = {};
       drv_valid[p] = 0;
       holding[p] = 0;
       drv_id[p] = 0;
@@ -503,7 +511,7 @@
     #(period_ns / 4.0);
     at = cycle + 1;
 
-    if (at >= rst_s + 4 && !rst_dropped) begin
+    if (at >= rst_s + rst_lag && !rst_dropped) begin
       drop_open(at);
       rst_dropped = 1;
     end
@@ -513,7 +521,7 @@
       valid = port_rsp_valid(p);
       if (at < judge_from)
         continue;
-      if (at >= rst_s + 4 && at <= rst_r + 3) begin
+      if (at >= rst_s + rst_lag && at <= rst_r + rst_lag - 1) begin
         if (valid !== 1'b0)
           fail($sformatf("port %0d: rsp_valid is %b during reset (S=%0d R=%0d)", p, valid, rst_s, rst_r));
       end else if (valid === 1'b1)
@@ -532,20 +540,26 @@
       if (ready !== ready_early[p])
         fail($sformatf("port %0d: ready went from %b to %b when valid changed in the same cycle",
                        p, ready_early[p], ready));
-      if (at >= rst_s + 4 && at <= rst_r + 3) begin
+      if (at >= rst_s + rst_lag && at <= rst_r + rst_lag - 1) begin
         if (ready !== 1'b0)
           fail($sformatf("port %0d: req_ready is %b during reset (S=%0d R=%0d)", p, ready, rst_s, rst_r));
+        if (drv_valid[p] && ready === 1'b1) begin
+          fail($sformatf("port %0d: request accepted at edge %0d, during reset (S=%0d R=%0d)", p, at, rst_s, rst_r));
+          reset_accept_edges[p].push_back(at);
+        end
+        if (p == 0)
+          reset_edges_judged++;
         holding[p] = drv_valid[p];
         continue;
       end
-      if (at == rst_r + 4 && ready !== 1'b1)
-        fail($sformatf("port %0d: req_ready is %b at R+4, the first edge after reset", p, ready));
+      if (at == rst_r + rst_lag && ready !== 1'b1)
+        fail($sformatf("port %0d: req_ready is %b at R+%0d, the first edge after reset", p, ready, rst_lag));
       if (ready !== 1'b1 && ready !== 1'b0)
         fail($sformatf("port %0d: req_ready is %b", p, ready));
       if (drv_valid[p] && ready === 1'b1) begin
         accept(p, at);
         holding[p] = 0;
-        if (at == rst_r + 4)
+        if (at == rst_r + rst_lag)
           accepted_after_reset++;
       end else begin
         holding[p] = drv_valid[p];
@@ -571,11 +585,11 @@
       fail($sformatf("apb_pready is %b during the pclk reset (pclk edge %0d)", apb_pready, pedge));
   end
 
-  // time of edge R+3, after which the clk domain is out of reset
+  // time of edge R+3 (R in test mode), after which the clk domain is out of reset
   realtime clk_up_time = 0;
 
   always @(posedge clk)
-    if (cycle + 1 == rst_r + 3)
+    if (cycle + 1 == rst_r + rst_lag - 1)
       clk_up_time = $realtime;
 
   longint  apb_last_end = -100;
@@ -583,6 +597,7 @@
   longint  apb_end_cycle = 0;
   realtime apb_setup_time = 0;
   int      apb_waited = 0;
+  int      apb_bound = 8;
 
   // One APB transfer. Returns the read data and error; checks the wait-state bound.
   task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
@@ -622,6 +637,7 @@
     rdata = apb_prdata;
     error = apb_pslverr;
     apb_waited = waited;
+    apb_bound = bound;
     @(posedge pclk);
     apb_end_cycle = cycle;
     apb_last_end = pcycle;
@@ -659,7 +675,7 @@
   // An access that starts within 8 pclk cycles after the clk domain leaves reset may still end with
   // an error, so accesses that must succeed wait until the domain has been up for longer.
   task automatic wait_apb_up();
-    wait (cycle >= rst_r + 3);
+    wait (cycle >= rst_r + rst_lag - 1);
     while ($realtime <= clk_up_time + 80.0)
       @(posedge pclk);
   endtask
@@ -1793,6 +1809,13 @@
         push(p, 0, noisy(lock_offsets[rnd_below(lock_offsets.size())]), 0, 0, rnd_below(gap_limit));
   endfunction
 
+  function automatic int requests_queued();
+    int count = 0;
+    for (int p = 0; p < PORTS; p++)
+      count += queue[p].size();
+    return count;
+  endfunction
+
   function automatic bit loads_waiting();
     for (int p = 0; p < PORTS; p++)
       if (queue[p].size() != 0)
@@ -2246,6 +2269,335 @@
              model.loads_checked - checked, model.loads_unwritten - unwritten);
   endtask
 
+  // APB against two clk resets in close succession
+
+  realtime pclk_edge_time = 0;
+
+  always @(posedge pclk)
+    pclk_edge_time = $realtime;
+
+  function automatic realtime edge_time(longint n);
+    return (real'(n) - 0.5) * period_ns;
+  endfunction
+
+  // first clk edge at or after time t
+  function automatic longint edge_at(realtime t);
+    return longint'($ceil((t - 0.001) / period_ns + 0.5));
+  endfunction
+
+  // rst_n low so that edge s is the first to sample it low and edge s + length the first to sample it high
+  task automatic clk_reset_at(longint s, int length);
+    @(negedge clk);
+    while (cycle + 1 < s)
+      @(negedge clk);
+    if (cycle + 1 != s)
+      fail($sformatf("bench: a clk reset planned for edge %0d came at %0d", s, cycle + 1));
+    #(period_ns * 0.31);
+    rst_r = 64'h7fff_ffff;
+    rst_dropped = 0;
+    rst_s = cycle + 1;
+    rst_n = 1'b0;
+    while (cycle + 1 < rst_s + length)
+      @(negedge clk);
+    #(period_ns * 0.43);
+    rst_n = 1'b1;
+    rst_r = cycle + 1;
+  endtask
+
+  logic [31:0] rr_state [3];
+  int          rr_outcomes [3][2][2];
+  int          rr_open_across [3];
+  int          rr_worst_wait = 0;
+
+  function automatic string rr_kind_name(int kind);
+    return kind == 0 ? "rst_n, rst_n" : kind == 1 ? "presetn, rst_n" : "rst_n, rst_n under one read";
+  endfunction
+
+  // One trial: a first reset (rst_n, or presetn for kind 1), then rst_n again spacing clk cycles after the
+  // domain has left the first one (S2 = R1+3+spacing, or the first clk edge after pclk edge PR+3 plus
+  // spacing). A read of the target register is set up lead ns before S2 (before S1 for kind 2, so that it
+  // can span both resets), and a write of the target follows it back to back. Once the clk domain has been
+  // up for more than 8 pclk cycles the target is read back; after a write of LOCK, MAPPING is written too.
+  task automatic rereset_trial(int kind, int spacing, real lead, int length1, int length2, int target);
+    logic [11:0] addr = target == 0 ? REG_REGION_SIZE : target == 1 ? REG_MAPPING : REG_LOCK;
+    logic [31:0] value = target == 0 ? 32'(1 + (spacing + length2) % 8) : 32'h1;
+    logic [31:0] prior = rr_state[target];
+    bit          locked_before = rr_state[2] === 32'h1;
+    int          k = 1;
+    longint      s1 = 0;
+    longint      s2 = 0;
+    bit          planned = 0;
+    logic [31:0] rdata [2];
+    logic        error [2];
+    realtime     start [2];
+    realtime     finish [2];
+    logic [31:0] seen;
+    logic        read_error;
+    logic        dummy;
+    realtime     cleared;
+    realtime     in_reset;
+    realtime     out_of_reset;
+    string       what;
+
+    while (pcycle - apb_last_end < 3)
+      @(posedge pclk);
+    @(negedge pclk);
+    if (kind != 1) begin
+      // the read is set up at the k-th pclk negedge from here, and S2 (S1) is the first edge lead ns after it
+      forever begin
+        longint anchor = edge_at($realtime + 10.0 * k + lead);
+        s1 = kind == 2 ? anchor : anchor - (length1 + 3 + spacing);
+        if (s1 >= cycle + 3)
+          break;
+        k++;
+      end
+      s2 = s1 + length1 + 3 + spacing;
+      planned = 1;
+    end
+
+    fork
+      begin
+        if (kind == 1) begin
+          pulse_presetn();
+          s2 = edge_at(pclk_edge_time + 10.0 * real'(prst_r + 3 - pcycle)) + spacing;
+          planned = 1;
+        end else
+          clk_reset_at(s1, length1);
+        clk_reset_at(s2, length2);
+      end
+      begin
+        if (kind == 1) begin
+          // the first pclk negedge lead ns or more before S2, once presetn is high again
+          wait (planned);
+          @(negedge pclk);
+          while ($realtime + 20.0 <= edge_time(s2) - lead)
+            @(negedge pclk);
+        end else
+          repeat (k - 1) @(negedge pclk);
+        for (int i = 0; i < 2; i++) begin
+          apb(i == 1, addr, value, rdata[i], error[i]);
+          start[i] = apb_setup_time;
+          finish[i] = $realtime;
+          if (apb_waited > rr_worst_wait)
+            rr_worst_wait = apb_waited;
+          if (apb_waited > apb_bound)
+            fail($sformatf("APB %s of %h set up at %0.3fns waited %0d pclk cycles, more than %0d (S2 at %0.3fns)",
+                           i == 1 ? "write" : "read", addr, start[i], apb_waited, apb_bound, edge_time(s2)));
+        end
+      end
+    join
+
+    cleared = kind == 1 ? edge_time(s2 + 3) : edge_time(s1 + 3);
+    in_reset = edge_time(s2 + 3);
+    out_of_reset = edge_time(s2 + length2 + 3);
+    if (start[0] < edge_time(s2) && finish[0] > edge_time(s2) && (kind != 2 || start[0] < edge_time(s1)))
+      rr_open_across[kind]++;
+    for (int i = 0; i < 2; i++)
+      if (start[i] > out_of_reset + 80.0 && error[i] !== 1'b0)
+        fail($sformatf("APB access to %h set up at %0.3fns, more than 8 pclk cycles after the clk domain left reset at %0.3fns, ended with pslverr %b",
+                       addr, start[i], out_of_reset, error[i]));
+
+    // read back once the domain has been up for more than 8 pclk cycles
+    while ($realtime < out_of_reset + 85.0)
+      @(posedge pclk);
+    apb(1'b0, addr, 32'h0, seen, read_error);
+
+    what = $sformatf("[%s, spacing %0d, lengths %0d and %0d, S2 %0d at %0.3fns] write of %h to %h set up at %0.3fns behind a read set up at %0.3fns",
+                     rr_kind_name(kind), spacing, length1, length2, s2, edge_time(s2), value, addr, start[1], start[0]);
+    if (read_error !== 1'b0)
+      fail($sformatf("%s: the read back, set up at %0.3fns, more than 8 pclk cycles after the clk domain left reset at %0.3fns, ended with pslverr %b",
+                     what, apb_setup_time, out_of_reset, read_error));
+
+    // the read: a clean end returns the value before the resets, or 0 once a reset has cleared it
+    if (error[0] === 1'b0 && rdata[0] !== 32'h0 && (rdata[0] !== prior || start[0] > cleared))
+      fail($sformatf("%s: the read ended %0.3fns with pslverr 0 and returned %h (before the resets %h)", what, finish[0], rdata[0], prior));
+
+    // the write: pslverr 1 changes nothing; pslverr 0 was applied whole, before the second reset (when set
+    // up before it and not refused by LOCKED) or after it
+    if (error[1] === 1'b1 && seen !== 32'h0)
+      fail($sformatf("%s: the write ended %0.3fns with pslverr 1, but the register reads %h after the resets",
+                     what, finish[1], seen));
+    if (error[1] === 1'b0 && seen !== value &&
+        (seen !== 32'h0 || start[1] > in_reset || (kind == 1 && locked_before && target != 2)))
+      fail($sformatf("%s: the write ended %0.3fns with pslverr 0, but the register reads %h after the resets",
+                     what, finish[1], seen));
+    if (error[1] !== 1'b0 && error[1] !== 1'b1)
+      fail($sformatf("%s: the write ended with pslverr %b", what, error[1]));
+
+    foreach (rr_state[r])
+      rr_state[r] = 32'h0;
+    rr_state[target] = seen;
+
+    // LOCKED decides whether MAPPING can be written
+    if (target == 2) begin
+      logic [31:0] mapping;
+      apb(1'b1, REG_MAPPING, 32'h1, rdata[0], read_error);
+      if (read_error !== (seen === 32'h1))
+        fail($sformatf("%s: LOCK reads %h, and a later write of MAPPING ended with pslverr %b", what, seen, read_error));
+      apb(1'b0, REG_MAPPING, 32'h0, mapping, dummy);
+      if (dummy !== 1'b0 || mapping !== (seen === 32'h1 ? 32'h0 : 32'h1))
+        fail($sformatf("%s: LOCK reads %h, and MAPPING reads %h with pslverr %b after a write of 1", what, seen, mapping, dummy));
+      rr_state[1] = mapping;
+    end
+
+    for (int i = 0; i < 2; i++)
+      rr_outcomes[kind][i][error[i] === 1'b0]++;
+  endtask
+
+  // Every spacing of the second reset from 0 to 24 clk cycles, with the read set up in three phases of the
+  // pclk period before S2 and shifted within each phase by the spacing; then every third spacing with presetn
+  // as the first reset, and with one read across both resets. The target rotates over the three registers.
+  task automatic test_apb_rereset();
+    int lengths1 [3] = '{8, 4, 8};
+    int lengths2 [4] = '{6, 5, 4, 8};
+
+    watchdog = cycle + 400000;
+    foreach (rr_outcomes[kind, i, clean])
+      rr_outcomes[kind][i][clean] = 0;
+    foreach (rr_open_across[kind])
+      rr_open_across[kind] = 0;
+    foreach (rr_state[r]) begin
+      logic error;
+      apb(1'b0, r == 0 ? REG_REGION_SIZE : r == 1 ? REG_MAPPING : REG_LOCK, 32'h0, rr_state[r], error);
+    end
+
+    // a case that split on the handshake of release 1.3: S1 = 0, R1 = 8, S2 = 35, R2 = 41, the read ending near edge 42
+    rereset_trial(0, 24, 6.5 * period_ns, 8, 6, 0);
+
+    for (int phase = 0; phase < 3; phase++)
+      for (int spacing = 0; spacing <= 24; spacing++)
+        rereset_trial(0, spacing, 10.0 * (phase + ((7 * spacing) % 25) / 25.0) / 3.0,
+                      lengths1[phase], lengths2[(phase + spacing) % 4], (phase + spacing) % 3);
+    for (int spacing = 0; spacing <= 24; spacing += 3)
+      rereset_trial(1, spacing, 10.0 * ((7 * spacing) % 25) / 25.0, 6, lengths2[spacing / 3 % 4], spacing / 3 % 3);
+    for (int spacing = 0; spacing <= 24; spacing += 3)
+      rereset_trial(2, spacing, 10.0 * ((7 * spacing) % 25) / 25.0, 4, lengths2[spacing / 3 % 4], (spacing / 3 + 1) % 3);
+
+    for (int kind = 0; kind < 3; kind++)
+      $display("INFO APB against two resets (%s): read pslverr 1 in %0d and 0 in %0d trials, write behind it %0d and %0d, read open across the reset(s) in %0d",
+               rr_kind_name(kind), rr_outcomes[kind][0][0], rr_outcomes[kind][0][1],
+               rr_outcomes[kind][1][0], rr_outcomes[kind][1][1], rr_open_across[kind]);
+    $display("INFO APB against two resets: longest wait %0d pclk cycles", rr_worst_wait);
+    for (int kind = 0; kind < 3; kind++) begin
+      if (rr_outcomes[kind][0][0] + rr_outcomes[kind][1][0] == 0 || rr_outcomes[kind][0][1] + rr_outcomes[kind][1][1] == 0)
+        fail($sformatf("the sweep (%s) saw only one outcome of its accesses", rr_kind_name(kind)));
+      if (2 * rr_open_across[kind] < rr_outcomes[kind][0][0] + rr_outcomes[kind][0][1])
+        fail($sformatf("the sweep (%s) had the read open across the reset(s) in only %0d trials",
+                       rr_kind_name(kind), rr_open_across[kind]));
+    end
+
+    // a last reset clears LOCKED, and the block serves traffic with a mapping written after it
+    pulse_rst_n_idle();
+    set_mapping(1, 2);
+    expect_registers(32'h2, 32'h1, 32'h0);
+    for (int c = 0; c < CORES; c += 7) begin
+      int word = own_word(c, (c / 8 + c % 3) % 8, rnd_below(16), 0);
+      push(c, 1, addr_of(word), rnd());
+      push(c, 0, addr_of(word));
+      push(HOST, 0, addr_of(word), 0, 0, 4);
+    end
+    drain();
+  endtask
+
+  // A clk reset in test mode: ready and rsp_valid low from S+1 to R (checked by the engine), and loads held
+  // from S+1 across the reset are accepted once, at R+1, and answered once.
+  task automatic test_test_reset();
+    int          ports [3] = '{0, 45, HOST};
+    logic [31:0] offsets [3];
+    bit          used [int];
+    int          stream [int][$];
+    longint      judged = reset_edges_judged;
+    longint      s;
+    longint      r;
+
+    if (test_mode !== 1'b1)
+      fail("bench: test_reset must run in test mode");
+    $display("INFO test mode: ready and rsp_valid judged low at %0d edges of the power-up reset", reset_edges_judged);
+    if (reset_edges_judged < 8)
+      fail("the power-up reset was judged at fewer than 8 edges");
+
+    // each load reaches another word once the reset has cleared the mapping; both words hold known values
+    set_mapping(1, 3);
+    foreach (offsets[i]) begin
+      int region_word;
+      int flat_word;
+      forever begin
+        offsets[i] = 32'(4 * rnd_below(1024));
+        region_word = phys_word(offsets[i], 1, 3);
+        flat_word = phys_word(offsets[i], 0, 0);
+        if (region_word != flat_word && !used.exists(region_word) && !used.exists(flat_word))
+          break;
+      end
+      used[region_word] = 1;
+      used[flat_word] = 1;
+      push(ports[i], 1, addr_of(region_word), rnd());
+      push(ports[i], 1, addr_of(flat_word), rnd());
+    end
+    // words of rows 8 and up have one address under both mappings
+    for (int c = 8; c < 24; c++)
+      for (int n = 0; n < 4; n++) begin
+        stream[c].push_back(own_word(c, (c / 8 + n) % 8, rnd_below(16), n));
+        push(c, 1, addr_of(stream[c][n]), rnd());
+      end
+    drain();
+
+    // loads of other ports run across the reset; those in flight at S+1 are dropped
+    for (int c = 8; c < 24; c++)
+      for (int n = 0; n < 24; n++)
+        push(c, 0, addr_of(stream[c][rnd_below(4)]), 0, 0, rnd_below(2));
+    wait_edges(12);
+    clear_phase();
+    keep_log = 1;
+    done_log.delete();
+    @(negedge clk);
+    #(period_ns * 0.31);
+    rst_r = 64'h7fff_ffff;
+    rst_dropped = 0;
+    rst_s = cycle + 1;
+    rst_n = 1'b0;
+    s = rst_s;
+    @(posedge clk);
+    // valid from edge S+1 on, held until accepted
+    foreach (ports[i])
+      push(ports[i], 0, noisy(offsets[i]));
+    while (cycle + 1 < s + 8)
+      @(negedge clk);
+    #(period_ns * 0.43);
+    rst_n = 1'b1;
+    rst_r = cycle + 1;
+    r = rst_r;
+    $display("INFO test mode: rst_n low from edge %0d to %0d, %0d loads of other ports still queued", s, r - 1, requests_queued());
+    drain();
+    keep_log = 0;
+
+    if (reset_edges_judged - judged != r - s)
+      fail($sformatf("ready was judged low at %0d edges, not at the %0d from S+1 to R", reset_edges_judged - judged, r - s));
+    foreach (ports[i]) begin
+      int     p = ports[i];
+      int     answered = 0;
+      string  edges = "";
+      foreach (reset_accept_edges[p][n])
+        edges = {edges, $sformatf(" %0d (in reset)", reset_accept_edges[p][n])};
+      foreach (accept_edges[p][n])
+        edges = {edges, $sformatf(" %0d", accept_edges[p][n])};
+      foreach (done_log[n])
+        if (done_log[n].port == p)
+          answered++;
+      $display("INFO test mode: port %0d, load held from edge %0d: accepted at edges%s, answered %0d times",
+               p, s + 1, edges, answered);
+      if (reset_accept_edges[p].size() != 0 || accept_edges[p].size() != 1 || accept_edges[p][0] != r + 1)
+        fail($sformatf("port %0d: a load held from edge %0d was accepted at edges%s, not once at R+1 = %0d",
+                       p, s + 1, edges, r + 1));
+      if (answered != 1)
+        fail($sformatf("port %0d: the load held across the reset was answered %0d times", p, answered));
+    end
+
+    wait_apb_up();
+    apb_read(REG_REGION_SIZE, 32'h0, 1'b0);
+    apb_read(REG_MAPPING, 32'h0, 1'b0);
+    apb_read(REG_LOCK, 32'h0, 1'b0);
+  endtask
+
   // Remote response buffer
 
   // The bench's view of one burst: a remote load leaves its port register one edge after it is at the
@@ -2542,6 +2894,39 @@
       $finish;
     end
 
+  // Back to functional operation after test_reset, so that a run can go on with a functional test: both resets
+  // are held while test_mode falls, and released as at power-up.
+  task automatic leave_test_mode();
+    drain();
+    @(negedge clk);
+    #(period_ns * 0.31);
+    rst_r = 64'h7fff_ffff;
+    rst_dropped = 0;
+    rst_s = cycle + 1;
+    rst_n = 1'b0;
+    @(negedge pclk);
+    #2.1;
+    prst_r = 64'h7fff_ffff;
+    prst_s = pcycle + 1;
+    presetn = 1'b0;
+    repeat (2) @(posedge pclk);
+    test_mode = 1'b0;
+    rst_lag = 4;
+    repeat (4) @(posedge pclk);
+    @(negedge clk);
+    #(period_ns * 0.43);
+    rst_n = 1'b1;
+    rst_r = cycle + 1;
+    @(negedge pclk);
+    #1.3;
+    presetn = 1'b1;
+    prst_r = pcycle + 1;
+    wait (cycle >= rst_r + rst_lag + 2);
+    wait (pcycle >= prst_r + 4);
+    wait_apb_up();
+    @(posedge clk);
+  endtask
+
   initial begin
     string tests [$];
     int    from = 0;
@@ -2560,11 +2945,22 @@
         from = i + 1;
       end
 
+    // test_reset runs first in its run, in test mode from power-up
+    foreach (tests[i])
+      if (tests[i] == "test_reset" && i > 0)
+        fail("test_reset must come first in its run");
+    if (tests[0] == "test_reset")
+      test_mode = 1'b1;
+    if (test_mode) begin
+      rst_lag = 1;
+      judge_from = rst_s + rst_lag;
+    end
+
     // both resets at once; edge 1 samples rst_n low (S = 1)
     #(period_ns * 10.0 + period_ns * 0.37);
     rst_n = 1'b1;
     rst_r = cycle + 1;
-    judge_from = rst_s + 4;
+    judge_from = rst_s + rst_lag;
     @(negedge pclk);
     #1.3;
     presetn = 1'b1;
@@ -2589,6 +2985,12 @@
         "pressure":    test_pressure();
         "random":      test_random();
         "lock":        test_lock();
+        "apb_rereset": test_apb_rereset();
+        "test_reset": begin
+          test_test_reset();
+          if (i + 1 < tests.size())
+            leave_test_mode();
+        end
         default:       fail($sformatf("unknown test %s", tests[i]));
       endcase
     end
