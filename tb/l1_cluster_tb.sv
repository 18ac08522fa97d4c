// Self-checking testbench of l1_cluster
//
// A port engine drives all 64 core ports and the host port from per-port request queues and checks
// every response against the reference model. Inputs change and outputs are sampled between clock
// edges (at the falling edge and a quarter period later), so the bench never races the design. Each
// run is one test chosen by +test=NAME; the tests fill the queues, wait for them to drain and check
// what the spec states for their case.
module l1_cluster_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import l1_ref_model_pkg::*;

  localparam int REMOTE_OPEN_LIMIT = 24;

  localparam int KIND_PLAIN = 0;
  localparam int KIND_WINDOW = 1;
  localparam int KIND_BOUND = 2;
  localparam int KIND_FINAL = 3;
  localparam int KIND_FAIR = 4;
  localparam int KIND_BURST = 5;

  localparam logic [11:0] REG_REGION_SIZE = 12'h000;
  localparam logic [11:0] REG_MAPPING = 12'h004;

  typedef struct {
    bit          we;
    logic [31:0] addr;
    logic [31:0] wdata;
    logic [3:0]  be;
    int          gap;
    int          kind;
  } req_t;

  typedef struct {
    bit          we;
    logic [31:0] addr;
    logic [31:0] wdata;
    logic [3:0]  be;
    int          word;
    int          alt_word;
    int          path;
    int          uid;
    int          kind;
    longint      accepted;
  } open_t;

  typedef struct {
    int          port;
    int          path;
    bit          we;
    int          word;
    int          kind;
    int          mapping;
    longint      accepted;
    longint      answered;
    logic [31:0] rdata;
  } done_t;

  // clocks and resets

  real  period_ns = 1.176;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk runs at 10 ns with an offset that no multiple of the clk period meets
  initial begin
    #3.317;
    forever #5.0 pclk = ~pclk;
  end

  longint cycle = 0;
  longint pcycle = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge pclk) pcycle <= pcycle + 1;

  // design

  logic [63:0]      core_req_valid = '0;
  logic [63:0]      core_req_ready;
  logic [64*32-1:0] core_req_addr = '0;
  logic [64*32-1:0] core_req_wdata = '0;
  logic [64*4-1:0]  core_req_be = '0;
  logic [63:0]      core_req_we = '0;
  logic [64*4-1:0]  core_req_id = '0;
  logic [63:0]      core_rsp_valid;
  logic [64*32-1:0] core_rsp_rdata;
  logic [64*4-1:0]  core_rsp_id;

  logic        host_req_valid = 1'b0;
  logic        host_req_ready;
  logic [31:0] host_req_addr = '0;
  logic [31:0] host_req_wdata = '0;
  logic [3:0]  host_req_be = '0;
  logic        host_req_we = 1'b0;
  logic [7:0]  host_req_id = '0;
  logic        host_rsp_valid;
  logic [31:0] host_rsp_rdata;
  logic [7:0]  host_rsp_id;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic [69:0] scan_in = '0;
  logic [69:0] scan_out;

  l1_cluster dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .core_req_valid (core_req_valid),
    .core_req_ready (core_req_ready),
    .core_req_addr  (core_req_addr),
    .core_req_wdata (core_req_wdata),
    .core_req_be    (core_req_be),
    .core_req_we    (core_req_we),
    .core_req_id    (core_req_id),
    .core_rsp_valid (core_rsp_valid),
    .core_rsp_rdata (core_rsp_rdata),
    .core_rsp_id    (core_rsp_id),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_addr  (host_req_addr),
    .host_req_wdata (host_req_wdata),
    .host_req_be    (host_req_be),
    .host_req_we    (host_req_we),
    .host_req_id    (host_req_id),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_rdata (host_rsp_rdata),
    .host_rsp_id    (host_rsp_id),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  string  test_name = "workload";
  int     seed = 1;
  longint watchdog = 40000;

  // errors and random numbers

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR t=%0.3fns edge %0d: %s", $realtime, cycle, message);
    else if (errors == 41)
      $display("ERROR further errors are counted but not printed");
  endfunction

  int unsigned rng_state = 32'h2545_f491;

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rnd_below(int limit);
    return int'(rnd() % limit);
  endfunction

  // the address bits that the block ignores are filled with noise
  function automatic logic [31:0] noisy(logic [31:0] addr);
    logic [31:0] noise = rnd();
    return {noise[31:17], addr[16:2], noise[1:0]};
  endfunction

  l1_ref_model model = new();

  // port engine state

  req_t   queue [int][$];
  int     free_ids [int][$];
  bit     drv_valid [PORTS];
  bit     holding [PORTS];
  req_t   drv_req [PORTS];
  int     drv_id [PORTS];
  open_t  open_req [PORTS][256];
  bit     is_open [PORTS][256];
  int     open_count [PORTS];
  int     open_remote [8];
  int     max_open_remote [8];

  bit     random_ids = 0;
  bit     exact_latency = 0;
  bit     keep_log = 0;
  done_t  done_log [$];

  longint judge_from = 5;
  longint requests = 0;
  longint responses = 0;
  int     accepted_at [longint];
  longint first_accept [PORTS];
  longint last_accept [PORTS];
  longint accept_edges [int][$];
  bit     ready_low_seen [PORTS];
  int     max_latency [3][2];

  // clk reset window: S is the first edge that samples rst_n low, R the first that samples it high
  longint rst_s = 1;
  longint rst_r = 64'h7fff_ffff;
  bit     rst_dropped = 0;
  longint accepted_after_reset = 0;

  // mapping change under traffic: requests in the window are checked against both mappings
  bit     map_window = 0;
  bit     window_en = 0;
  int     window_size = 0;

  function automatic void reset_ids(int port);
    int ids = (port == HOST) ? 256 : 16;
    free_ids[port].delete();
    for (int id = 0; id < ids; id++)
      if (!(holding[port] && drv_id[port] == id))
        free_ids[port].push_back(id);
  endfunction

  function automatic void clear_phase();
    for (int p = 0; p < PORTS; p++) begin
      first_accept[p] = -1;
      last_accept[p] = -1;
      accept_edges[p].delete();
      ready_low_seen[p] = 0;
    end
    for (int t = 0; t < 8; t++)
      max_open_remote[t] = 0;
    for (int path = 0; path < 3; path++) begin
      max_latency[path][0] = 0;
      max_latency[path][1] = 0;
    end
  endfunction

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      queue[p] = {};
      accept_edges[p] = {};
      drv_valid[p] = 0;
      holding[p] = 0;
      drv_id[p] = 0;
      open_count[p] = 0;
      for (int id = 0; id < 256; id++)
        is_open[p][id] = 0;
      reset_ids(p);
    end
    for (int t = 0; t < 8; t++)
      open_remote[t] = 0;
    clear_phase();
  end

  // port access helpers

  function automatic logic port_ready(int port);
    return (port == HOST) ? host_req_ready : core_req_ready[port];
  endfunction

  function automatic logic port_rsp_valid(int port);
    return (port == HOST) ? host_rsp_valid : core_rsp_valid[port];
  endfunction

  function automatic logic [31:0] port_rsp_rdata(int port);
    return (port == HOST) ? host_rsp_rdata : core_rsp_rdata[32*port +: 32];
  endfunction

  function automatic int port_rsp_id(int port);
    return (port == HOST) ? int'(host_rsp_id) : int'(core_rsp_id[4*port +: 4]);
  endfunction

  function automatic void next_request(int port);
    int pick;

    drv_valid[port] = 0;
    if (queue[port].size() == 0)
      return;
    if (queue[port][0].gap > 0) begin
      queue[port][0].gap--;
      return;
    end
    if (free_ids[port].size() == 0)
      return;
    drv_req[port] = queue[port].pop_front();
    pick = random_ids ? rnd_below(free_ids[port].size()) : 0;
    drv_id[port] = free_ids[port][pick];
    free_ids[port].delete(pick);
    drv_valid[port] = 1;
  endfunction

  function automatic void drive(int port);
    req_t r = drv_req[port];

    if (port == HOST) begin
      host_req_valid = drv_valid[port];
      if (drv_valid[port]) begin
        host_req_addr = r.addr;
        host_req_wdata = r.wdata;
        host_req_be = r.be;
        host_req_we = r.we;
        host_req_id = 8'(drv_id[port]);
      end
    end else begin
      core_req_valid[port] = drv_valid[port];
      if (drv_valid[port]) begin
        core_req_addr[32*port +: 32] = r.addr;
        core_req_wdata[32*port +: 32] = r.wdata;
        core_req_be[4*port +: 4] = r.be;
        core_req_we[port] = r.we;
        core_req_id[4*port +: 4] = 4'(drv_id[port]);
      end
    end
  endfunction

  function automatic void accept(int port, longint at);
    req_t  r = drv_req[port];
    open_t o;
    int    id = drv_id[port];

    o.we = r.we;
    o.addr = r.addr;
    o.wdata = r.wdata;
    o.be = r.be;
    o.kind = r.kind;
    o.accepted = at;
    o.word = model.map(r.addr);
    o.alt_word = map_window ? phys_word(r.addr, window_en, window_size) : -1;
    o.path = path_of(port, o.word);
    o.uid = 0;

    if (is_open[port][id])
      fail($sformatf("port %0d: bench reused open ID %0d", port, id));
    if (r.we) begin
      if (o.alt_word >= 0)
        fail("bench issued a store inside a mapping change window");
      o.uid = model.store_accepted(port, o.word, at, r.wdata, r.be);
    end else begin
      model.load_accepted(o.word, at);
      if (o.alt_word >= 0)
        model.load_accepted(o.alt_word, at);
    end

    if (o.path == PATH_REMOTE && o.alt_word < 0) begin
      open_remote[port / 8]++;
      if (open_remote[port / 8] > max_open_remote[port / 8])
        max_open_remote[port / 8] = open_remote[port / 8];
      if (open_remote[port / 8] > REMOTE_OPEN_LIMIT)
        fail($sformatf("tile %0d has %0d remote requests open, more than its credits and port buffers hold",
                       port / 8, open_remote[port / 8]));
    end

    open_req[port][id] = o;
    is_open[port][id] = 1;
    open_count[port]++;
    requests++;
    if (port != HOST)
      accepted_at[at] = accepted_at.exists(at) ? accepted_at[at] + 1 : 1;
    if (first_accept[port] < 0)
      first_accept[port] = at;
    last_accept[port] = at;
    accept_edges[port].push_back(at);
  endfunction

  function automatic void answer(int port, longint at);
    int          id = port_rsp_id(port);
    logic [31:0] rdata = port_rsp_rdata(port);
    open_t       o;
    int          latency;
    int          mapping = -1;
    string       candidates;

    if (!is_open[port][id]) begin
      fail($sformatf("port %0d: response with ID %0d, which has no open request", port, id));
      return;
    end
    o = open_req[port][id];
    is_open[port][id] = 0;
    open_count[port]--;
    free_ids[port].push_back(id);
    responses++;
    latency = int'(at - o.accepted);

    if (o.we) begin
      if (rdata !== 32'h0)
        fail($sformatf("port %0d: store response ID %0d carries rdata %h, not 0", port, id, rdata));
      model.store_answered(o.word, o.uid, at);
    end else if (o.alt_word >= 0) begin
      string alt_candidates;
      bit old_ok = model.check_load(port, o.word, o.accepted, at, rdata, candidates);
      bit new_ok = model.check_load(port, o.alt_word, o.accepted, at, rdata, alt_candidates);
      mapping = old_ok && new_ok ? 2 : new_ok ? 1 : 0;
      if (!old_ok && !new_ok)
        fail($sformatf("port %0d: load of %h accepted at %0d returned %h, which neither mapping gives (old %s, new %s)",
                       port, o.addr, o.accepted, rdata, candidates, alt_candidates));
      model.load_closed(o.word, o.accepted, at);
      model.load_closed(o.alt_word, o.accepted, at);
    end else begin
      if (!model.check_load(port, o.word, o.accepted, at, rdata, candidates))
        fail($sformatf("port %0d: load ID %0d of %h (tile %0d bank %0d row %0d) accepted at %0d returned %h, expected %s",
                       port, id, o.addr, word_tile(o.word), word_bank(o.word), word_row(o.word),
                       o.accepted, rdata, candidates));
      model.load_closed(o.word, o.accepted, at);
    end

    if (o.alt_word < 0) begin
      if (latency > max_latency[o.path][o.we])
        max_latency[o.path][o.we] = latency;
      if (exact_latency && latency != path_latency(o.path)) begin
        string what = "load";
        string path = "host";
        if (o.we)
          what = "store";
        if (o.path == PATH_LOCAL)
          path = "local";
        else if (o.path == PATH_REMOTE)
          path = "remote";
        fail($sformatf("port %0d: %s on the %s path took %0d cycles (accepted at %0d), the spec gives %0d",
                       port, what, path, latency, o.accepted, path_latency(o.path)));
      end
      if (o.path == PATH_REMOTE)
        open_remote[port / 8]--;
    end

    if (keep_log) begin
      done_t d;
      d.port = port;
      d.path = o.path;
      d.we = o.we;
      d.word = o.word;
      d.kind = o.kind;
      d.mapping = mapping;
      d.accepted = o.accepted;
      d.answered = at;
      d.rdata = rdata;
      done_log.push_back(d);
    end
  endfunction

  // Requests in flight when the clk domain enters reset are dropped; their stores may or may not land
  function automatic void drop_open(longint at);
    for (int p = 0; p < PORTS; p++) begin
      for (int id = 0; id < 256; id++) begin
        if (!is_open[p][id])
          continue;
        if (open_req[p][id].we)
          model.store_dropped(open_req[p][id].word, open_req[p][id].uid, at + 1);
        else begin
          model.load_closed(open_req[p][id].word, open_req[p][id].accepted, at);
          if (open_req[p][id].alt_word >= 0)
            model.load_closed(open_req[p][id].alt_word, open_req[p][id].accepted, at);
        end
        is_open[p][id] = 0;
      end
      open_count[p] = 0;
      reset_ids(p);
    end
    for (int t = 0; t < 8; t++)
      open_remote[t] = 0;
    model.set_mapping(0, 0);
  endfunction

  // port engine

  logic ready_early [PORTS];

  always begin : engine
    longint at;

    @(negedge clk);
    for (int p = 0; p < PORTS; p++) begin
      ready_early[p] = port_ready(p);
      if (!holding[p])
        next_request(p);
      drive(p);
    end

    #(period_ns / 4.0);
    at = cycle + 1;

    if (at >= rst_s + 4 && !rst_dropped) begin
      drop_open(at);
      rst_dropped = 1;
    end

    for (int p = 0; p < PORTS; p++) begin
      logic valid;
      valid = port_rsp_valid(p);
      if (at < judge_from)
        continue;
      if (at >= rst_s + 4 && at <= rst_r + 3) begin
        if (valid !== 1'b0)
          fail($sformatf("port %0d: rsp_valid is %b during reset (S=%0d R=%0d)", p, valid, rst_s, rst_r));
      end else if (valid === 1'b1)
        answer(p, at);
      else if (valid !== 1'b0)
        fail($sformatf("port %0d: rsp_valid is %b", p, valid));
    end

    for (int p = 0; p < PORTS; p++) begin
      logic ready;
      ready = port_ready(p);
      if (at < judge_from) begin
        holding[p] = drv_valid[p];
        continue;
      end
      if (ready !== ready_early[p])
        fail($sformatf("port %0d: ready went from %b to %b when valid changed in the same cycle",
                       p, ready_early[p], ready));
      if (at >= rst_s + 4 && at <= rst_r + 3) begin
        if (ready !== 1'b0)
          fail($sformatf("port %0d: req_ready is %b during reset (S=%0d R=%0d)", p, ready, rst_s, rst_r));
        holding[p] = drv_valid[p];
        continue;
      end
      if (at == rst_r + 4 && ready !== 1'b1)
        fail($sformatf("port %0d: req_ready is %b at R+4, the first edge after reset", p, ready));
      if (ready !== 1'b1 && ready !== 1'b0)
        fail($sformatf("port %0d: req_ready is %b", p, ready));
      if (drv_valid[p] && ready === 1'b1) begin
        accept(p, at);
        holding[p] = 0;
        if (at == rst_r + 4)
          accepted_after_reset++;
      end else begin
        holding[p] = drv_valid[p];
        if (drv_valid[p])
          ready_low_seen[p] = 1;
      end
    end
  end

  // pclk reset window and APB bus

  longint prst_s = 1;
  longint prst_r = 64'h7fff_ffff;
  longint pjudge_from = 5;

  always begin : apb_monitor
    longint pedge;

    @(negedge pclk);
    #1.0;
    pedge = pcycle + 1;
    if (pedge >= pjudge_from && pedge >= prst_s + 4 && pedge <= prst_r + 3 && apb_pready !== 1'b0)
      fail($sformatf("apb_pready is %b during the pclk reset (pclk edge %0d)", apb_pready, pedge));
  end

  // time of edge R+3, after which the clk domain is out of reset
  realtime clk_up_time = 0;

  always @(posedge clk)
    if (cycle + 1 == rst_r + 3)
      clk_up_time = $realtime;

  longint  apb_last_end = -100;
  longint  apb_setup_cycle = 0;
  longint  apb_end_cycle = 0;
  realtime apb_setup_time = 0;
  int      apb_waited = 0;

  // One APB transfer. Returns the read data and error; checks the wait-state bound.
  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output logic error);
    int     waited = 0;
    bit     isolated;
    longint access_edge;
    int     bound = 8;

    @(negedge pclk);
    isolated = (pcycle - apb_last_end) >= 8;
    apb_setup_cycle = cycle;
    apb_setup_time = $realtime;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : 32'h0;
    @(negedge pclk);
    apb_penable = 1'b1;
    access_edge = pcycle + 1;
    if (prst_r + 4 > access_edge)
      bound += int'(prst_r + 4 - access_edge);
    forever begin
      #1.0;
      if (apb_pready === 1'b1)
        break;
      if (apb_pready !== 1'b0)
        fail($sformatf("apb_pready is %b in an access phase", apb_pready));
      waited++;
      if (waited > 40) begin
        fail($sformatf("APB %s of %h got no pready in 40 pclk cycles", write ? "write" : "read", addr));
        break;
      end
      @(negedge pclk);
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_waited = waited;
    @(posedge pclk);
    apb_end_cycle = cycle;
    apb_last_end = pcycle;
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (isolated && waited > bound)
      fail($sformatf("APB access to %h waited %0d pclk cycles, more than %0d", addr, waited, bound));
    if (waited > bound + 8)
      fail($sformatf("APB access to %h right after another waited %0d pclk cycles", addr, waited));
    if (error === 1'b1 && !write && rdata !== 32'h0)
      fail($sformatf("APB read of %h ended with an error but prdata %h, not 0", addr, rdata));
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata, input bit expect_error);
    logic [31:0] rdata;
    logic        error;

    apb(1'b1, addr, wdata, rdata, error);
    if (error !== expect_error)
      fail($sformatf("APB write of %h to %h ended with pslverr %b, expected %b", wdata, addr, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] addr, input logic [31:0] expected, input bit expect_error);
    logic [31:0] rdata;
    logic        error;

    apb(1'b0, addr, 32'h0, rdata, error);
    if (error !== expect_error)
      fail($sformatf("APB read of %h ended with pslverr %b, expected %b", addr, error, expect_error));
    else if (rdata !== expected)
      fail($sformatf("APB read of %h returned %h, expected %h", addr, rdata, expected));
  endtask

  // An access that starts within 8 pclk cycles after the clk domain leaves reset may still end with
  // an error, so accesses that must succeed wait until the domain has been up for longer.
  task automatic wait_apb_up();
    wait (cycle >= rst_r + 3);
    while ($realtime <= clk_up_time + 80.0)
      @(posedge pclk);
  endtask

  // Writes the mapping while the ports are idle and waits until every remapper holds it
  task automatic set_mapping(bit enable, int size);
    apb_write(REG_REGION_SIZE, 32'(size), 1'b0);
    apb_write(REG_MAPPING, 32'(enable), 1'b0);
    model.set_mapping(enable, size);
    wait_edges(5);
  endtask

  // test helpers

  task automatic wait_edges(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic void push(int port, bit we, logic [31:0] addr, logic [31:0] wdata = 32'h0,
                               logic [3:0] be = 4'hf, int gap = 0, int kind = KIND_PLAIN);
    req_t r;
    r.we = we;
    r.addr = addr;
    r.wdata = we ? wdata : rnd();
    r.be = we ? be : 4'(rnd());
    r.gap = gap;
    r.kind = kind;
    queue[port].push_back(r);
  endfunction

  function automatic bit idle();
    for (int p = 0; p < PORTS; p++)
      if (queue[p].size() != 0 || drv_valid[p] || holding[p] || open_count[p] != 0)
        return 0;
    return 1;
  endfunction

  task automatic drain(int limit = 4000);
    int waited = 0;

    while (!idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        for (int p = 0; p < PORTS; p++)
          if (open_count[p] != 0 || queue[p].size() != 0 || holding[p])
            fail($sformatf("port %0d: %0d requests open, %0d queued, holding %0b after %0d cycles",
                           p, open_count[p], queue[p].size(), holding[p], limit));
        $display("BENCH FAIL");
        $finish;
      end
    end
    wait_edges(3);
  endtask

  // Core c owns rows 4c to 4c+3 of every bank, so a word that only its owner touches checks exactly
  function automatic int own_word(int core, int tile, int bank, int index);
    return make_word(tile, bank, 4 * core + index);
  endfunction

  function automatic logic [31:0] addr_of(int word);
    return noisy(word_addr(word, model.map_en, model.region_size));
  endfunction

  function automatic logic [3:0] sub_be();
    logic [3:0] be;
    do
      be = 4'(rnd());
    while (be == 4'hf);
    return be;
  endfunction

  // accepted core requests per cycle over [from, to]
  function automatic real rate(longint from, longint to);
    longint total = 0;
    if (to < from)
      return 0.0;
    for (longint e = from; e <= to; e++)
      if (accepted_at.exists(e))
        total += accepted_at[e];
    return real'(total) / real'(to - from + 1);
  endfunction

  // steady window of a phase: after every listed port started, before any of them ran dry
  function automatic real steady_rate(int first_port, int last_port, int margin);
    longint from = 0;
    longint to = 64'h7fff_ffff;
    for (int p = first_port; p <= last_port; p++) begin
      if (first_accept[p] > from)
        from = first_accept[p];
      if (last_accept[p] < to)
        to = last_accept[p];
    end
    $display("INFO steady window edges %0d to %0d", from + margin, to - margin);
    return rate(from + margin, to - margin);
  endfunction

  // tests

  bit written [int];

  // store first, so that later loads of the word check exactly
  function automatic void push_owned(int port, int word, int store_percent, int gap = 0);
    bit we = !written.exists(word) || rnd_below(100) < store_percent;
    if (we)
      written[word] = 1;
    push(port, we, addr_of(word), rnd(), 4'hf, gap);
  endfunction

  function automatic void check_final_loads(string what);
    logic [31:0] value [int];
    foreach (done_log[i]) begin
      if (done_log[i].kind != KIND_FINAL)
        continue;
      if (!value.exists(done_log[i].word))
        value[done_log[i].word] = done_log[i].rdata;
      else if (value[done_log[i].word] !== done_log[i].rdata)
        fail($sformatf("%s: loads of word %0d after every store had ended disagree: %h and %h",
                       what, done_log[i].word, value[done_log[i].word], done_log[i].rdata));
    end
    if (value.size() == 0)
      fail($sformatf("%s: no final load was logged", what));
  endfunction

  // All 64 cores issue every cycle to their own tile on banks that no other core of the tile uses
  // in that cycle: core k of a tile takes bank (k + 2i) mod 16 for its i-th request.
  task automatic test_workload();
    real measured;

    exact_latency = 1;
    clear_phase();
    for (int c = 0; c < CORES; c++) begin
      int tile = c / 8;
      int k = c % 8;
      for (int i = 0; i < 1500; i++) begin
        int  bank = (k + 2 * i) % 16;
        int  index = (i < 32) ? i / 8 : rnd_below(4);
        bit  we = (i < 32) || (rnd_below(100) < 35);
        push(c, we, addr_of(own_word(c, tile, bank, index)), rnd());
      end
    end
    drain();
    measured = steady_rate(0, CORES - 1, 16);
    $display("FIGURE local_requests_per_cycle %0.2f", measured);
    if (measured < 64.0)
      fail($sformatf("conflict-free local traffic reached %0.2f requests per cycle, the spec gives 64", measured));
    exact_latency = 0;
  endtask

  // Row and data march

  // Port that acts as requester 0 to 8 of a tile in one pass of the march. The remote queue of a tile
  // is fed by the host in one tile per pass and by a core of the next tile in the others.
  function automatic int march_port(int tile, int requester, int pass);
    if (requester < 8)
      return 8 * tile + requester;
    if (tile == pass % 8)
      return HOST;
    return 8 * ((tile + 1) % 8) + pass % 8;
  endfunction

  // In each pass, requester r of every tile writes the rows of bank r + pass that have one row bit set
  // or cleared, and rows 0 and 255. It then reads them back, with an idle edge at the bank after every
  // other load, and requester r + 1 reads them too. Over 16 passes every requester meets every bank.
  // Each pair of rows holds a word and its complement, so every data bit crosses every path between a
  // bank and a requester as 0 and as 1.
  task automatic row_march();
    int rows [18];

    for (int i = 0; i < 8; i++) begin
      rows[2 * i] = 1 << i;
      rows[2 * i + 1] = 255 ^ (1 << i);
    end
    rows[16] = 0;
    rows[17] = 255;

    for (int pass = 0; pass < 16; pass++) begin
      logic [31:0] value;

      for (int n = 0; n < 8 * 9 * 18; n++) begin
        int tile = n / 162;
        int requester = n / 18 % 9;
        int word = make_word(tile, (requester + pass) % 16, rows[n % 18]);
        value = (n % 2 == 0) ? rnd() : ~value;
        push(march_port(tile, requester, pass), 1, addr_of(word), value);
      end
      drain();

      for (int n = 0; n < 8 * 9 * 18; n++) begin
        int tile = n / 162;
        int requester = n / 18 % 9;
        int word = make_word(tile, (requester + pass) % 16, rows[n % 18]);
        push(march_port(tile, requester, pass), 0, addr_of(word), 0, 0, n % 2);
      end
      drain();

      for (int n = 0; n < 8 * 9 * 18; n++) begin
        int tile = n / 162;
        int requester = n / 18 % 9;
        int word = make_word(tile, (requester + pass) % 16, rows[n % 18]);
        push(march_port(tile, (requester + 1) % 9, pass), 0, addr_of(word));
      end
      drain();
    end
  endtask

  task automatic test_remote();
    real measured;

    // permutation: tile t sends to tile t+1
    clear_phase();
    for (int c = 0; c < CORES; c++)
      for (int i = 0; i < 48; i++)
        push_owned(c, own_word(c, (c / 8 + 1) % 8, rnd_below(16), rnd_below(4)), 40);
    drain();
    measured = steady_rate(0, CORES - 1, 24);
    $display("FIGURE remote_requests_per_cycle %0.2f", measured);
    for (int t = 0; t < 8; t++)
      $display("INFO tile %0d had at most %0d remote requests open", t, max_open_remote[t]);

    // uniform random targets other than the own tile
    clear_phase();
    for (int c = 0; c < CORES; c++)
      for (int i = 0; i < 40; i++)
        push_owned(c, own_word(c, (c / 8 + 1 + rnd_below(7)) % 8, rnd_below(16), rnd_below(4)), 40);
    drain();
    measured = steady_rate(0, CORES - 1, 24);
    $display("FIGURE remote_uniform_requests_per_cycle %0.2f", measured);

    row_march();
  endtask

  // Loads and stores without contention must take exactly the spec's latency
  task automatic test_latency();
    exact_latency = 1;
    clear_phase();

    // local: every core at once, each on its own bank
    for (int c = 0; c < CORES; c++) begin
      int word = own_word(c, c / 8, 2 * (c % 8), 0);
      push(c, 1, addr_of(word), rnd());
      push(c, 0, addr_of(word));
      push(c, 0, addr_of(word), 0, 0, 3);
    end
    drain();

    // local streams, still without a bank conflict
    for (int c = 0; c < CORES; c++)
      for (int i = 0; i < 16; i++)
        push(c, i < 8, addr_of(own_word(c, c / 8, (c % 8 + 2 * i) % 16, 1)), rnd());
    drain();

    // remote: one core per tile, the tiles sending to a permutation of targets
    for (int d = 1; d < 8; d++) begin
      for (int t = 0; t < 8; t++) begin
        int c = 8 * t + d;
        int word = own_word(c, (t + d) % 8, rnd_below(16), 2);
        push(c, 1, addr_of(word), rnd());
        push(c, 0, addr_of(word));
        push(c, 0, addr_of(word), 0, 0, 5);
      end
      drain();
    end

    // host to every tile, on words that core 0 of the tile owns and leaves alone
    for (int t = 0; t < 8; t++) begin
      int word = own_word(8 * t, t, rnd_below(16), 3);
      push(HOST, 1, addr_of(word), rnd());
      push(HOST, 0, addr_of(word));
      push(HOST, 0, addr_of(word), 0, 0, 4);
      drain();
    end

    $display("FIGURE local_load_latency %0d", max_latency[PATH_LOCAL][0]);
    $display("FIGURE remote_load_latency %0d", max_latency[PATH_REMOTE][0]);
    $display("FIGURE host_load_latency %0d", max_latency[PATH_HOST][0]);
    if (max_latency[PATH_LOCAL][0] == 0 || max_latency[PATH_REMOTE][0] == 0 || max_latency[PATH_HOST][0] == 0)
      fail("a path saw no load");
    exact_latency = 0;
  endtask

  function automatic void prefill(ref int words [$]);
    words.delete();
    for (int c = 0; c < CORES; c++)
      for (int i = 0; i < 4; i++) begin
        int word = own_word(c, (c / 8 + i) % 8, rnd_below(16), i);
        words.push_back(word);
        written[word] = 1;
        push(c, 1, addr_of(word), rnd());
      end
  endfunction

  // random traffic on the owned words of the prefill, plus host loads
  function automatic void traffic(ref int words [$], input int count);
    for (int c = 0; c < CORES; c++)
      for (int i = 0; i < count; i++) begin
        bit we = rnd_below(3) == 0;
        logic [3:0] be = rnd_below(4) == 0 ? sub_be() : 4'hf;
        push(c, we, addr_of(words[4 * c + rnd_below(4)]), rnd(), be, rnd_below(2));
      end
    for (int i = 0; i < count; i++)
      push(HOST, 0, addr_of(words[rnd_below(words.size())]), 0, 0, rnd_below(2));
  endfunction

  // A clk reset pulse that runs beside an APB access: rst_n falls pulse_delay_ns after pulse_start and
  // stays low for pulse_length edges, with the bench's reset window kept in step. pulse_in_reset and
  // pulse_out_of_reset are the times of edges S+3 and R+3, from which the domain is in reset and after
  // which it is out again.
  event    pulse_start;
  real     pulse_delay_ns = 0.0;
  int      pulse_length = 4;
  bit      pulse_done = 1;
  realtime pulse_in_reset = 0;
  realtime pulse_out_of_reset = 0;

  always begin : rst_pulse
    realtime first_edge;

    @(pulse_start);
    #(pulse_delay_ns);
    @(negedge clk);
    #(period_ns * 0.31);
    rst_r = 64'h7fff_ffff;
    rst_dropped = 0;
    rst_s = cycle + 1;
    rst_n = 1'b0;
    @(posedge clk);
    first_edge = $realtime;
    pulse_in_reset = first_edge + 3.0 * period_ns;
    repeat (pulse_length - 1) @(posedge clk);
    @(negedge clk);
    #(period_ns * 0.43);
    rst_n = 1'b1;
    rst_r = cycle + 1;
    pulse_out_of_reset = first_edge + real'(pulse_length + 3) * period_ns;
    pulse_done = 1;
  end

  // An APB access that a clk reset overlaps must end in one of the two outcomes of the spec, within
  // 8 pclk cycles (apb checks that, as the first access is isolated). The reset falls from 3.5 pclk
  // cycles before the access is taken until after it has ended, in steps of one clk period, and lasts
  // from the minimum of 4 clk cycles to 3 pclk cycles, so it ends in every phase of the handshake. The
  // trials write MAPPING or REGION_SIZE, most of them with a write of the other register in the cycle
  // after pready, or read both registers back to back after setting them to 1 and 5. Afterwards both
  // registers are read once the domain has been up for more than 8 pclk cycles.
  task automatic sweep_apb_reset();
    int lengths [6] = '{4, 5, 7, 10, 15, 26};
    int steps = int'(65.0 / period_ns) + 1;
    int ended_error = 0;
    int ended_clean = 0;
    int worst_wait = 0;

    for (int trial = 0; trial < 6 * steps; trial++) begin
      int          length = lengths[trial / steps];
      int          step = trial % steps;
      int          kind = trial % 6;
      bit          reads = kind == 2 || kind == 5;
      bit          second = kind % 3 != 0;
      bit          region_first = kind >= 3;
      logic [11:0] addr [2];
      logic [31:0] value [2];
      logic [31:0] preset [2];
      logic        error [2];
      logic [31:0] rdata [2];
      realtime     start [2];
      logic [31:0] seen [2];
      logic        read_error;
      realtime     in_reset;
      realtime     out_of_reset;

      addr[0] = region_first ? REG_REGION_SIZE : REG_MAPPING;
      addr[1] = region_first ? REG_MAPPING : REG_REGION_SIZE;
      preset[0] = region_first ? 32'h5 : 32'h1;
      preset[1] = region_first ? 32'h1 : 32'h5;
      value[0] = reads ? 32'h0 : preset[0];
      value[1] = reads ? 32'h0 : (region_first ? 32'h1 : 32'h3);
      error[1] = 1'b1;
      start[1] = 0;
      if (reads) begin
        apb_write(addr[0], preset[0], 1'b0);
        apb_write(addr[1], preset[1], 1'b0);
      end

      // the first access is taken at the fifth rising pclk edge from here, 8 cycles after the last one
      while (pcycle - apb_last_end < 3)
        @(posedge pclk);
      @(negedge pclk);
      pulse_delay_ns = 20.0 + step * period_ns;
      pulse_length = length;
      pulse_done = 0;
      -> pulse_start;
      repeat (4) @(negedge pclk);
      for (int i = 0; i < 2; i++) begin
        if (i == 1 && !second)
          break;
        apb(!reads, addr[i], value[i], rdata[i], error[i]);
        start[i] = apb_setup_time;
        if (i == 0 && apb_waited > worst_wait)
          worst_wait = apb_waited;
      end
      wait (pulse_done);
      in_reset = pulse_in_reset;
      out_of_reset = pulse_out_of_reset;

      // read back once the domain has been up for more than 8 pclk cycles
      repeat (5) @(posedge pclk);
      while ($realtime < out_of_reset + 85.0)
        @(posedge pclk);
      for (int i = 0; i < 2; i++) begin
        apb(1'b0, addr[i], 32'h0, seen[i], read_error);
        if (read_error !== 1'b0)
          fail($sformatf("APB read of %h more than 8 pclk cycles after a clk reset ended with an error", addr[i]));
      end

      for (int i = 0; i < 2; i++) begin
        bit    written = !reads && (i == 0 || second);
        string what = $sformatf("%s %h set up at %0.3fns (clk reset from %0.3fns to %0.3fns)",
                                reads ? "read of" : $sformatf("write of %h to", value[i]), addr[i], start[i],
                                in_reset, out_of_reset);
        if (!written && seen[i] !== 32'h0)
          fail($sformatf("register %h reads %h after a clk reset that no write followed", addr[i], seen[i]));
        if (i == 1 && !second)
          continue;
        if (reads) begin
          if (error[i] === 1'b0 && rdata[i] !== preset[i] && rdata[i] !== 32'h0)
            fail($sformatf("%s returned %h, neither the value before the reset (%h) nor after it (0)",
                           what, rdata[i], preset[i]));
          if (error[i] === 1'b0 && start[i] > in_reset && rdata[i] !== 32'h0)
            fail($sformatf("%s began in the reset and ended with pslverr 0, but returned %h, not 0", what, rdata[i]));
        end else begin
          if (error[i] === 1'b1 && seen[i] !== 32'h0)
            fail($sformatf("%s ended with pslverr 1 but the register reads %h", what, seen[i]));
          if (error[i] === 1'b0 && seen[i] !== 32'h0 && seen[i] !== value[i])
            fail($sformatf("%s ended with pslverr 0 but the register reads %h", what, seen[i]));
          if (error[i] === 1'b0 && start[i] > in_reset && seen[i] !== value[i])
            fail($sformatf("%s began in the reset and ended with pslverr 0, but the register reads %h",
                           what, seen[i]));
        end
        if (start[i] > out_of_reset + 80.0 && (error[i] !== 1'b0 || (reads ? rdata[i] : seen[i]) !== value[i]))
          fail($sformatf("%s began more than 8 pclk cycles after the reset but ended with pslverr %b and %s",
                         what, error[i],
                         reads ? $sformatf("returned %h", rdata[i]) : $sformatf("left the register at %h", seen[i])));
      end

      if (error[0] === 1'b1)
        ended_error++;
      else
        ended_clean++;
    end

    $display("INFO APB accesses against a clk reset: %0d trials, %0d ended with pslverr 1, %0d with pslverr 0, longest wait %0d pclk cycles",
             6 * steps, ended_error, ended_clean, worst_wait);
    if (ended_error == 0 || ended_clean == 0)
      fail("the sweep saw only one outcome, so it does not reach the overlap of an access and a clk reset");
  endtask

  task automatic test_reset_clk();
    int words [$];

    apb_read(REG_REGION_SIZE, 32'h0, 1'b0);
    apb_read(REG_MAPPING, 32'h0, 1'b0);
    set_mapping(1, 2);
    apb_read(REG_REGION_SIZE, 32'h2, 1'b0);
    apb_read(REG_MAPPING, 32'h1, 1'b0);
    prefill(words);
    drain();

    // rst_n alone, in the middle of traffic
    traffic(words, 40);
    wait_edges(25);
    @(negedge clk);
    #(period_ns * 0.31);
    rst_r = 64'h7fff_ffff;
    rst_dropped = 0;
    rst_s = cycle + 1;
    rst_n = 1'b0;
    $display("INFO rst_n falls before edge %0d", rst_s);

    // APB during the clk reset ends with an error and has no effect
    wait_edges(60);
    apb_write(REG_MAPPING, 32'h1, 1'b1);
    apb_read(REG_REGION_SIZE, 32'h0, 1'b1);
    wait_edges(10);

    @(negedge clk);
    #(period_ns * 0.43);
    rst_n = 1'b1;
    rst_r = cycle + 1;
    $display("INFO rst_n rises before edge %0d", rst_r);
    drain();
    if (accepted_after_reset == 0)
      fail("no request was accepted at R+4");
    $display("INFO %0d requests accepted at R+4", accepted_after_reset);

    // registers are back at their reset values, and APB works again
    wait_apb_up();
    apb_read(REG_REGION_SIZE, 32'h0, 1'b0);
    apb_read(REG_MAPPING, 32'h0, 1'b0);

    // the SRAM contents survive, seen through the interleaved layout
    foreach (words[i])
      push(rnd_below(PORTS), 0, addr_of(words[i]));
    drain();

    watchdog = cycle + 400000;
    sweep_apb_reset();

    set_mapping(1, 2);
    apb_read(REG_MAPPING, 32'h1, 1'b0);
    foreach (words[i])
      push(i / 4, 0, addr_of(words[i]));
    drain();
  endtask

  task automatic test_reset_apb();
    int          words [$];
    logic [31:0] rdata;
    logic        error;
    bit          completed = 0;
    bit          completed_error = 0;

    set_mapping(1, 1);
    prefill(words);
    drain();

    // presetn alone, in the middle of traffic
    traffic(words, 60);
    wait_edges(20);
    @(negedge pclk);
    #2.1;
    prst_r = 64'h7fff_ffff;
    prst_s = pcycle + 1;
    presetn = 1'b0;
    repeat (6) @(posedge pclk);
    @(negedge pclk);
    #1.9;
    presetn = 1'b1;
    prst_r = pcycle + 1;

    // an access in the first cycle after presetn; the mapping is kept
    apb_read(REG_MAPPING, 32'h1, 1'b0);
    apb_read(REG_REGION_SIZE, 32'h1, 1'b0);
    drain();
    foreach (words[i])
      push(i / 4, 0, addr_of(words[i]));
    drain();

    // a write cut by presetn lands whole or not at all; the master holds its access through the reset
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = REG_REGION_SIZE;
    apb_pwdata = 32'h5;
    @(negedge pclk);
    apb_penable = 1'b1;
    #1.0;
    if (apb_pready === 1'b1) begin
      completed = 1;
      completed_error = apb_pslverr;
    end
    #0.9;
    prst_r = 64'h7fff_ffff;
    prst_s = pcycle + 1;
    presetn = 1'b0;
    for (int n = 0; n < 6 && !completed; n++) begin
      @(negedge pclk);
      #1.0;
      if (apb_pready === 1'b1 && pcycle + 1 < prst_s + 4) begin
        completed = 1;
        completed_error = apb_pslverr;
      end
    end
    if (completed)
      @(posedge pclk);
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (6) @(posedge pclk);
    @(negedge pclk);
    #1.9;
    presetn = 1'b1;
    prst_r = pcycle + 1;
    repeat (2) @(posedge pclk);

    apb(1'b0, REG_REGION_SIZE, 32'h0, rdata, error);
    if (error !== 1'b0)
      fail("reading REGION_SIZE after the pclk reset ended with an error");
    if (rdata !== 32'h1 && rdata !== 32'h5)
      fail($sformatf("a write of 5 cut by presetn left REGION_SIZE at %h, neither 1 nor 5", rdata));
    if (completed && !completed_error && rdata !== 32'h5)
      fail($sformatf("a write of 5 that ended before presetn acted left REGION_SIZE at %h", rdata));
    $display("INFO write cut by presetn: %s, REGION_SIZE now %0d", completed ? "ended" : "cut", rdata);
    if (rdata === 32'h1 || rdata === 32'h5)
      model.set_mapping(1, int'(rdata));
    wait_edges(5);

    // whatever landed is in force everywhere
    foreach (words[i])
      push(i / 4, 0, addr_of(words[i]));
    drain();
    set_mapping(1, 1);
    foreach (words[i])
      push(i / 4, 0, addr_of(words[i]));
    drain();
  endtask

  task automatic test_subword();
    int    word;
    int    first;
    int    last;
    real   measured;

    keep_log = 1;
    done_log.delete();

    // a byte store of 0x00 over a full-word 0x000000ff, back to back from one port
    word = own_word(0, 0, 3, 0);
    push(0, 1, addr_of(word), 32'h0000_00ff, 4'hf);
    push(0, 1, addr_of(word), 32'hffff_ff00, 4'b0001);
    push(0, 0, addr_of(word), 0, 0, 0, KIND_FINAL);
    drain();

    // the same over three ports, one after the other
    word = own_word(9, 0, 7, 1);
    push(9, 1, addr_of(word), 32'h0000_00ff, 4'hf);
    drain();
    push(HOST, 1, addr_of(word), 32'h1234_5600, 4'b0001);
    drain();
    push(2, 0, addr_of(word), 0, 0, 0, KIND_FINAL);
    drain();
    foreach (done_log[i])
      if (done_log[i].kind == KIND_FINAL && done_log[i].rdata !== 32'h0)
        fail($sformatf("port %0d: a byte store of 0 over 0x000000ff read back %h", done_log[i].port, done_log[i].rdata));

    // an empty byte enable keeps the word
    word = own_word(1, 0, 4, 0);
    push(1, 1, addr_of(word), 32'ha5a5_5a5a, 4'hf);
    push(1, 1, addr_of(word), 32'hffff_ffff, 4'b0000);
    push(1, 0, addr_of(word));
    drain();

    // sub-word stores of four ports on one word in the same cycle, with loads racing them
    for (int round = 0; round < 24; round++) begin
      int tile = round % 8;
      int writers [4];
      logic [3:0] be [4];

      word = make_word(tile, rnd_below(16), rnd_below(256));
      push(8 * tile, 1, addr_of(word), rnd());
      drain();
      writers = '{8 * tile + 1, 8 * tile + 2, 8 * ((tile + 1) % 8) + 3, HOST};
      for (int i = 0; i < 4; i++)
        be[i] = (round % 3 == 2) ? 4'(4'b0011 << i | 4'b0011 >> (4 - i)) : 4'(1 << ((i + round) % 4));
      for (int i = 0; i < 4; i++)
        push(writers[i], 1, addr_of(word), rnd(), be[i]);
      push(8 * tile + 4, 0, addr_of(word));
      push(8 * tile + 5, 0, addr_of(word), 0, 0, 1);
      push(8 * ((tile + 2) % 8) + 6, 0, addr_of(word));
      push(8 * ((tile + 3) % 8) + 6, 0, addr_of(word), 0, 0, 2);
      drain();
      push(8 * tile + 7, 0, addr_of(word), 0, 0, 0, KIND_FINAL);
      push(8 * ((tile + 4) % 8) + 7, 0, addr_of(word), 0, 0, 0, KIND_FINAL);
      drain();
    end
    check_final_loads("racing sub-word stores");

    // one bank: sub-word stores and loads of many ports on different words
    for (int c = 32; c < 40; c++)
      for (int i = 0; i < 12; i++) begin
        int target = own_word(c, 4, 11, rnd_below(4));
        if (!written.exists(target) || rnd_below(2) == 0) begin
          push(c, 1, addr_of(target), rnd(), written.exists(target) && rnd_below(2) == 0 ? sub_be() : 4'hf);
          written[target] = 1;
        end else
          push(c, 0, addr_of(target));
      end
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < 8; i++)
        push_owned(c, own_word(c, 4, 11, rnd_below(4)), 50);
    for (int i = 0; i < 8; i++)
      push(HOST, 1, addr_of(own_word(63, 4, 11, rnd_below(4))), rnd(), sub_be());
    drain();

    // a stream of sub-word stores to one bank
    clear_phase();
    for (int i = 0; i < 4; i++)
      push(5, 1, addr_of(own_word(5, 0, 9, i)), rnd());
    drain();
    clear_phase();
    for (int i = 0; i < 200; i++)
      push(5, 1, addr_of(own_word(5, 0, 9, i % 4)), rnd(), sub_be());
    drain();
    first = 10;
    last = accept_edges[5].size() - 11;
    measured = real'(last - first) / real'(accept_edges[5][last] - accept_edges[5][first]);
    $display("FIGURE subword_stores_per_cycle %0.3f", measured);
    if (measured < 0.49 || measured > 0.51)
      fail($sformatf("a stream of sub-word stores to one bank ran at %0.3f per cycle, the spec gives 0.5", measured));
    for (int i = 0; i < 4; i++)
      push(5, 0, addr_of(own_word(5, 0, 9, i)));
    drain();
    keep_log = 0;
  endtask

  // Round-robin order

  // A request's grant at its bank lies a fixed number of edges before its response while nothing else
  // delays the response: 3 on the local path (grant at E1, sampled at E4), 4 from the host and 5 from a
  // core of another tile.
  function automatic longint grant_edge(done_t d);
    case (d.path)
      PATH_LOCAL: return d.answered - 3;
      PATH_HOST:  return d.answered - 4;
      default:    return d.answered - 5;
    endcase
  endfunction

  // While a requester waits at a bank, the bank serves one other requester at every edge, and none twice
  function automatic int check_wait(int tile, int bank, int waiter, longint from, longint granted,
                                    ref int served [longint], ref int waits [9]);
    int count [9] = '{default: 0};

    for (longint e = from; e < granted; e++) begin
      if (!served.exists(e)) begin
        fail($sformatf("tile %0d bank %0d served nobody at edge %0d while requester %0d waited (edges %0d to %0d)",
                       tile, bank, e, waiter, from, granted));
        return 0;
      end
      count[served[e]]++;
      if (count[served[e]] == 2) begin
        fail($sformatf("tile %0d bank %0d served requester %0d twice while requester %0d waited from edge %0d to %0d",
                       tile, bank, served[e], waiter, from, granted));
        return 0;
      end
    end
    if (granted > from)
      waits[waiter]++;
    return int'(granted - from);
  endfunction

  // The services of one round at the watched bank of every tile. A core waits from the edge after its
  // request was accepted or its previous one granted. The host, the only source of its tile's remote
  // queue, waits from the edge after its previous grant when its next request was accepted at least
  // two edges before that grant: by then the host port and the cluster crossbar have moved it into the
  // tgt register behind the granted one.
  function automatic void check_round_robin(int bank [8], ref int waits [9], ref int longest);
    int order [int][longint];

    foreach (done_log[i])
      if (done_log[i].kind == KIND_FAIR)
        order[done_log[i].port][done_log[i].accepted] = i;

    for (int t = 0; t < 8; t++) begin
      int served [longint];

      foreach (order[port])
        foreach (order[port][accepted]) begin
          done_t  d = done_log[order[port][accepted]];
          longint g = grant_edge(d);
          if (word_tile(d.word) != t)
            continue;
          if (word_bank(d.word) != bank[t])
            fail($sformatf("bench: port %0d loaded bank %0d of tile %0d, not the watched one", port, word_bank(d.word), t));
          if (served.exists(g))
            fail($sformatf("tile %0d bank %0d served two requesters at edge %0d (%0d and port %0d)",
                           t, bank[t], g, served[g], port));
          else
            served[g] = d.path == PATH_LOCAL ? port % 8 : 8;
        end

      foreach (order[port]) begin
        longint previous = -1;
        foreach (order[port][accepted]) begin
          done_t  d = done_log[order[port][accepted]];
          longint g = grant_edge(d);
          longint from = -1;
          if (word_tile(d.word) != t)
            break;
          if (d.path == PATH_LOCAL)
            from = (previous >= accepted) ? previous + 1 : accepted + 1;
          else if (port == HOST && previous >= accepted + 2)
            from = previous + 1;
          if (from >= 0) begin
            int waited = check_wait(t, bank[t], d.path == PATH_LOCAL ? port % 8 : 8, from, g, served, waits);
            if (waited > longest)
              longest = waited;
          end
          previous = g;
        end
      end
    end
  endfunction

  // Each round streams loads to one bank per tile from a subset of its cores and from its remote queue,
  // which the host or one core of another tile feeds. Over the rounds every tile watches every bank,
  // with all eight cores on banks 0 and 7 and in every third round.
  task automatic fairness_rounds();
    int waits [9] = '{default: 0};
    int longest = 0;

    for (int round = 0; round < 18; round++) begin
      int bank [8];
      int source [8];
      bit member [8][8];
      int rows [8][$];
      int shift = 1 + round % 7;

      for (int t = 0; t < 8; t++) begin
        int count;
        bank[t] = (round + 5 * t) % 16;
        count = (round % 3 == 0 || bank[t] == 0 || bank[t] == 7) ? 8 : 2 + rnd_below(6);
        for (int k = 0; k < 8; k++)
          member[t][k] = 0;
        while (count > 0) begin
          int k = rnd_below(8);
          if (!member[t][k]) begin
            member[t][k] = 1;
            count--;
          end
        end
      end

      // Tile t + shift feeds tile t, so every tile returns remote responses to one tile only and none
      // of them waits in the cluster crossbar.
      for (int t = 0; t < 8; t++) begin
        int from = (t + shift) % 8;
        source[t] = (t == round % 8) ? HOST : -1;
        for (int k = 0; k < 8 && source[t] < 0; k++)
          if (!member[from][(k + round) % 8])
            source[t] = 8 * from + (k + round) % 8;
      end

      // the words of the round hold known values
      for (int n = 0; n < 8 * 24; n++) begin
        int t = n / 24;
        int row;
        do
          row = rnd_below(256);
        while (row inside {rows[t]});
        rows[t].push_back(row);
        push(8 * t + n % 8, 1, addr_of(make_word(t, bank[t], row)), rnd());
      end
      drain();

      keep_log = 1;
      done_log.delete();
      for (int n = 0; n < 8 * 9; n++) begin
        int t = n / 9;
        int k = n % 9;
        int port = k < 8 ? 8 * t + k : source[t];
        int count = 8 + rnd_below(9);
        if (port < 0 || (k < 8 && !member[t][k]))
          continue;
        for (int i = 0; i < count; i++) begin
          int gap = (i == 0) ? rnd_below(12) : (rnd_below(8) == 0 ? 1 + rnd_below(3) : 0);
          push(port, 0, addr_of(make_word(t, bank[t], rows[t][rnd_below(24)])), 0, 0, gap, KIND_FAIR);
        end
      end
      drain();
      keep_log = 0;
      check_round_robin(bank, waits, longest);
    end

    $display("INFO round robin: waits checked per requester %0d %0d %0d %0d %0d %0d %0d %0d %0d, longest %0d edges",
             waits[0], waits[1], waits[2], waits[3], waits[4], waits[5], waits[6], waits[7], waits[8], longest);
    foreach (waits[k])
      if (waits[k] == 0)
        fail($sformatf("requester %0d never waited at a watched bank, so its turn went unchecked", k));
  endtask

  task automatic test_contention();
    int hot;
    int words [8];

    keep_log = 1;
    done_log.delete();

    // every port and the host on one word
    hot = make_word(3, 5, 200);
    push(24, 1, addr_of(hot), rnd());
    drain();
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 8; i++) begin
        int kind = rnd_below(10);
        push(p, kind >= 4, addr_of(hot), rnd(), kind >= 7 ? sub_be() : 4'hf, i == 0 ? 0 : rnd_below(3));
      end
    drain(8000);
    for (int p = 0; p < PORTS; p++)
      push(p, 0, addr_of(hot), 0, 0, 0, KIND_FINAL);
    drain();
    check_final_loads("one word from every port");

    // four words of one bank and four in other tiles
    done_log.delete();
    for (int i = 0; i < 4; i++) begin
      words[i] = make_word(6, 2, 10 + i);
      words[4 + i] = make_word((2 * i + 1) % 8, rnd_below(16), rnd_below(256));
    end
    foreach (words[i])
      push(i, 1, addr_of(words[i]), rnd());
    drain();
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 6; i++) begin
        int kind = rnd_below(10);
        push(p, kind >= 4, addr_of(words[rnd_below(8)]), rnd(), kind >= 7 ? sub_be() : 4'hf, rnd_below(2));
      end
    drain(8000);
    foreach (words[i])
      for (int n = 0; n < 4; n++)
        push(rnd_below(PORTS), 0, addr_of(words[i]), 0, 0, n, KIND_FINAL);
    drain();
    check_final_loads("eight words from every port");
    keep_log = 0;

    fairness_rounds();
  endtask

  // The words that a test address reaches with the mapping off and with region size j
  task automatic test_mapping();
    logic [31:0] offsets [$];
    int          size_of [$];
    int          mapped [int];
    int          count = 0;
    longint      old_until;
    longint      new_from;
    longint      last_old = -1;
    longint      first_new = 64'h7fff_ffff;
    logic [31:0] window_offsets [16];

    // registers and their errors
    apb_read(REG_REGION_SIZE, 32'h0, 1'b0);
    apb_read(REG_MAPPING, 32'h0, 1'b0);
    apb_write(12'h008, 32'h1, 1'b1);
    apb_read(12'h008, 32'h0, 1'b1);
    apb_read(12'hffc, 32'h0, 1'b1);
    apb_read(12'h001, 32'h0, 1'b1);
    apb_write(12'h804, 32'h1, 1'b1);
    apb_write(REG_REGION_SIZE, 32'h9, 1'b1);
    apb_write(REG_REGION_SIZE, 32'hf, 1'b1);
    apb_read(REG_REGION_SIZE, 32'h0, 1'b0);
    apb_write(REG_REGION_SIZE, 32'hffff_fff8, 1'b0);
    apb_read(REG_REGION_SIZE, 32'h8, 1'b0);
    apb_write(REG_REGION_SIZE, 32'h0000_0019, 1'b1);
    apb_read(REG_REGION_SIZE, 32'h8, 1'b0);
    apb_write(REG_MAPPING, 32'hffff_fffe, 1'b0);
    apb_read(REG_MAPPING, 32'h0, 1'b0);
    apb_write(REG_MAPPING, 32'h8000_0003, 1'b0);
    apb_read(REG_MAPPING, 32'h1, 1'b0);
    apb_write(REG_MAPPING, 32'h0, 1'b0);
    model.set_mapping(0, 8);

    if (phys_word(32'h280, 1, 3) != make_word(1, 0, 2) || phys_word(32'h280, 0, 3) != make_word(2, 0, 1))
      fail("the model does not map the spec's example 0x280 with j = 3");

    // test addresses inside and outside the region of every size
    for (int j = 0; j <= 8; j++) begin
      int region = 1 << (9 + j);
      offsets.push_back(32'(0));
      offsets.push_back(32'(region - 4));
      offsets.push_back(32'((rnd_below(8) << (6 + j)) | (rnd_below(1 << j) << 6) | (rnd_below(16) << 2)));
      offsets.push_back(32'((rnd_below(8) << (6 + j)) | (rnd_below(1 << j) << 6) | (rnd_below(16) << 2)));
      if (j == 3)
        offsets.push_back(32'h280);
      if (j < 8) begin
        offsets.push_back(32'(region));
        offsets.push_back(32'(region + 4 * rnd_below((131072 - region) / 4)));
      end
      while (size_of.size() < offsets.size())
        size_of.push_back(j);
    end

    // every word that a test address may reach holds a value of its own
    foreach (offsets[i]) begin
      int targets [2];
      targets = '{phys_word(offsets[i], 1, size_of[i]), phys_word(offsets[i], 0, size_of[i])};
      foreach (targets[k])
        if (!mapped.exists(targets[k])) begin
          mapped[targets[k]] = 1;
          push(count % CORES, 1, noisy(32'(targets[k] << 2)), rnd());
          count++;
        end
    end
    drain();

    for (int j = 0; j <= 8; j++) begin
      // with MAPPING.EN = 0 the region size changes nothing
      apb_write(REG_REGION_SIZE, 32'(j), 1'b0);
      model.set_mapping(0, j);
      wait_edges(5);
      foreach (offsets[i])
        if (size_of[i] == j)
          push(rnd_below(PORTS), 0, noisy(offsets[i]));
      drain();

      // with the region: load, store and load through the test addresses
      apb_write(REG_MAPPING, 32'h1, 1'b0);
      model.set_mapping(1, j);
      wait_edges(5);
      foreach (offsets[i])
        if (size_of[i] == j) begin
          int port = rnd_below(PORTS);
          push(rnd_below(PORTS), 0, noisy(offsets[i]));
          push(port, 1, noisy(offsets[i]), rnd(), rnd_below(2) ? 4'hf : sub_be(), 3);
          push(port, 0, noisy(offsets[i]));
        end
      drain();

      // the stores are found at the physical words that the spec names
      apb_write(REG_MAPPING, 32'h0, 1'b0);
      model.set_mapping(0, j);
      wait_edges(5);
      foreach (offsets[i])
        if (size_of[i] == j)
          push(rnd_below(PORTS), 0, noisy(32'(phys_word(offsets[i], 1, j) << 2)));
      drain();
    end

    // a mapping change under traffic: region size 3 switched on while every port loads
    apb_write(REG_REGION_SIZE, 32'h3, 1'b0);
    model.set_mapping(0, 3);
    wait_edges(5);
    foreach (window_offsets[i]) begin
      logic [31:0] offset;
      do
        offset = 32'(4 * rnd_below(1024));
      while (phys_word(offset, 0, 3) == phys_word(offset, 1, 3));
      window_offsets[i] = offset;
      for (int k = 0; k < 2; k++) begin
        int target = phys_word(offset, k, 3);
        if (!mapped.exists(target) || mapped[target] != 2) begin
          mapped[target] = 2;
          push(16 * k + i, 1, noisy(32'(target << 2)), rnd());
        end
      end
    end
    drain();

    keep_log = 1;
    done_log.delete();
    window_en = 1;
    window_size = 3;
    map_window = 1;
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 60; i++)
        push(p, 0, noisy(window_offsets[rnd_below(16)]), 0, 0, rnd_below(2), KIND_WINDOW);
    wait_edges(12);
    apb_write(REG_MAPPING, 32'h1, 1'b0);
    old_until = apb_setup_cycle;
    new_from = apb_end_cycle + 4;
    wait (cycle >= new_from);
    map_window = 0;
    model.set_mapping(1, 3);
    drain();
    keep_log = 0;

    foreach (done_log[i]) begin
      done_t d = done_log[i];
      if (d.kind != KIND_WINDOW || d.mapping < 0)
        continue;
      if (d.accepted > new_from + 40)
        continue;
      if (d.mapping == 0 && d.accepted > last_old)
        last_old = d.accepted;
      if (d.mapping == 1 && d.accepted < first_new)
        first_new = d.accepted;
      if (d.mapping == 1 && d.accepted <= old_until)
        fail($sformatf("port %0d: a load accepted at %0d, before the APB write began, used the new mapping",
                       d.port, d.accepted));
      if (d.mapping == 0 && d.accepted >= new_from)
        fail($sformatf("port %0d: a load accepted at %0d, four edges after the write's pready, used the old mapping",
                       d.port, d.accepted));
    end
    $display("INFO mapping write from edge %0d, pready by %0d; last old-mapped load at %0d, first new at %0d",
             old_until, new_from - 4, last_old, first_new);
    if (last_old >= first_new)
      fail($sformatf("the remappers did not change on one edge: old mapping at %0d, new at %0d", last_old, first_new));
    if (last_old < 0 || first_new == 64'h7fff_ffff)
      fail("the mapping change window saw loads of only one mapping");
  endtask

  // Remote response buffer

  // The bench's view of one burst: a remote load leaves its port register one edge after it is at the
  // head, which is at its acceptance or at the pop of the request ahead of it (a local one pops at its
  // grant, a remote one when it leaves). Only this tile sends remote requests and its loads leave on
  // distinct edges, so each reaches its target bank and returns without waiting, and its response
  // arrives at the tile five edges after it left. Without contention the core samples it two edges
  // later. The spec allows 3 more, plus one for every older remote response to that core still waiting.
  function automatic void check_burst(int tile, ref int delayed, ref int most_older, ref int deepest);
    int     order [int][longint];
    longint arrival [int];
    longint left [longint];

    foreach (done_log[i])
      if (done_log[i].kind == KIND_BURST)
        order[done_log[i].port][done_log[i].accepted] = i;

    foreach (order[port]) begin
      longint pop = -1;
      foreach (order[port][accepted]) begin
        int     i = order[port][accepted];
        longint head = accepted > pop ? accepted : pop;
        if (done_log[i].path == PATH_LOCAL)
          pop = done_log[i].answered - 3;
        else begin
          pop = head + 1;
          if (left.exists(pop))
            fail($sformatf("bench: two remote loads of tile %0d were due to leave at edge %0d", tile, pop));
          left[pop] = 1;
          arrival[i] = pop + 5;
        end
      end
    end

    foreach (arrival[i]) begin
      done_t  r = done_log[i];
      int     older = 0;
      longint plain = arrival[i] + 2;
      foreach (arrival[k])
        if (k != i && done_log[k].port == r.port && arrival[k] < arrival[i] && done_log[k].answered >= plain)
          older++;
      if (r.answered < plain)
        fail($sformatf("port %0d: remote load accepted at %0d answered at %0d, before its response can have arrived (%0d)",
                       r.port, r.accepted, r.answered, plain));
      if (r.answered > plain + 3 + older)
        fail($sformatf("port %0d: remote response that arrived at edge %0d was sampled at %0d, later than %0d + 3 + %0d older waiting",
                       r.port, arrival[i], r.answered, plain, older));
      if (r.answered > plain)
        delayed++;
      if (older > most_older)
        most_older = older;
    end

    // responses waiting in the tile before each edge: arrived, not yet in the core's response register
    foreach (left[e])
      for (longint at = e + 6; at < e + 16; at++) begin
        int held = 0;
        foreach (arrival[i])
          if (arrival[i] + 1 < at && at <= done_log[i].answered - 1)
            held++;
        if (held > deepest)
          deepest = held;
      end
  endfunction

  function automatic void shuffle(ref int items [$]);
    for (int i = items.size() - 1; i > 0; i--) begin
      int k = rnd_below(i + 1);
      int keep = items[i];
      items[i] = items[k];
      items[k] = keep;
    end
  endfunction

  // Bursts of eight remote loads of one tile, accepted on consecutive edges behind local loads, while
  // every core of the tile streams local loads to banks of its own. The responses come back on eight
  // consecutive edges and meet the local ones. Orders: one core three times in a row at every place of
  // the burst, random subsets of two to five cores, and all eight cores once.
  task automatic remote_bursts(int tile);
    int delayed = 0;
    int most_older = 0;
    int deepest = 0;
    int bursts [$][$];

    for (int place = 0; place <= 5; place++) begin
      int burst [$];
      int core = rnd_below(8);
      for (int s = 0; s < 8; s++) begin
        int other;
        do
          other = rnd_below(8);
        while (other == core);
        burst.push_back((s >= place && s < place + 3) ? core : other);
      end
      bursts.push_back(burst);
    end
    for (int n = 0; n < 10; n++) begin
      int burst [$];
      int size = 2 + rnd_below(4);
      while (burst.size() < size) begin
        int core = rnd_below(8);
        if (!(core inside {burst}))
          burst.push_back(core);
      end
      while (burst.size() < 8)
        burst.push_back(burst[rnd_below(size)]);
      shuffle(burst);
      bursts.push_back(burst);
    end
    for (int n = 0; n < 2; n++) begin
      int burst [$] = '{0, 1, 2, 3, 4, 5, 6, 7};
      shuffle(burst);
      bursts.push_back(burst);
    end

    // every word that the bursts load holds a known value
    for (int n = 0; n < 8 * 8 * 4; n++) begin
      int k = n / 32;
      int target = n / 4 % 8;
      int core = 8 * tile + k;
      if (target == tile) begin
        push(core, 1, addr_of(own_word(core, tile, 2 * k, n % 4)), rnd());
        push(core, 1, addr_of(own_word(core, tile, 2 * k + 1, n % 4)), rnd());
      end else
        push(core, 1, addr_of(own_word(core, target, (2 * k + target) % 16, n % 4)), rnd());
    end
    drain();

    foreach (bursts[b]) begin
      int targets [8][$];

      keep_log = 1;
      done_log.delete();
      for (int k = 0; k < 8; k++) begin
        int others [$];
        for (int target = 0; target < 8; target++)
          if (target != tile)
            others.push_back(target);
        shuffle(others);
        targets[k] = others;
      end
      for (int n = 0; n < 8 * 28; n++) begin
        int k = n / 28;
        int s = n % 28;
        int core = 8 * tile + k;
        if (s < 8 && bursts[b][s] == k) begin
          int target = targets[k].pop_front();
          push(core, 0, addr_of(own_word(core, target, (2 * k + target) % 16, rnd_below(4))), 0, 0, 0, KIND_BURST);
        end else
          push(core, 0, addr_of(own_word(core, tile, 2 * k + s % 2, rnd_below(4))), 0, 0, 0, KIND_BURST);
      end
      drain();
      keep_log = 0;
      check_burst(tile, delayed, most_older, deepest);
    end

    $display("INFO tile %0d: %0d bursts, %0d remote responses delayed, at most %0d older ones waiting, at most %0d held at once",
             tile, bursts.size(), delayed, most_older, deepest);
    if (delayed == 0 || most_older < 2)
      fail($sformatf("tile %0d: the bursts did not make remote responses wait behind older ones", tile));
  endtask

  task automatic test_pressure();
    int delayed = 0;
    int burst_tiles [$] = '{0, 4, 7};

    // seven tiles and the host on tile 0
    clear_phase();
    for (int c = 8; c < CORES; c++)
      for (int i = 0; i < 8; i++)
        push_owned(c, own_word(c, 0, rnd_below(16), rnd_below(4)), 40);
    for (int i = 0; i < 24; i++)
      push_owned(HOST, own_word(0, 0, rnd_below(16), rnd_below(4)), 40);
    drain();
    for (int t = 1; t < 8; t++) begin
      bit fell = 0;
      for (int c = 8 * t; c < 8 * t + 8; c++)
        fell |= ready_low_seen[c];
      if (!fell)
        fail($sformatf("no core of tile %0d saw req_ready low while its requests to tile 0 were queued", t));
    end

    // tile 2 keeps more remote requests going than it has credits, against a busy target
    clear_phase();
    for (int c = 16; c < 24; c++)
      for (int i = 0; i < 6; i++)
        push_owned(c, own_word(c, 5, rnd_below(16), rnd_below(4)), 30);
    for (int c = 24; c < 40; c++)
      for (int i = 0; i < 6; i++)
        push_owned(c, own_word(c, 5, rnd_below(16), rnd_below(4)), 30);
    drain();
    $display("INFO tile 2 had at most %0d remote requests open", max_open_remote[2]);
    if (max_open_remote[2] <= 8)
      fail($sformatf("tile 2 never had more than 8 remote requests open (%0d)", max_open_remote[2]));

    // core 0 of every tile: remote loads to the next tile while it streams local loads
    for (int t = 0; t < 8; t++)
      for (int i = 0; i < 4; i++) begin
        push_owned(8 * t, own_word(8 * t, (t + 1) % 8, 8 + 2 * i, i), 100);
        push_owned(8 * t, own_word(8 * t, t, 2 * i, i), 100);
      end
    drain();
    keep_log = 1;
    done_log.delete();
    // A burst of remote loads starts from an empty port after a pause, so the loads leave at once and
    // only their responses meet the local stream.
    for (int t = 0; t < 8; t++)
      for (int burst = 0; burst < 8; burst++) begin
        for (int i = 0; i < 1 + burst % 3; i++) begin
          int index = rnd_below(4);
          push(8 * t, 0, addr_of(own_word(8 * t, (t + 1) % 8, 8 + 2 * index, index)), 0, 0,
               i == 0 ? 12 : 0, KIND_BOUND);
        end
        for (int i = 0; i < 10; i++) begin
          int index = rnd_below(4);
          push(8 * t, 0, addr_of(own_word(8 * t, t, 2 * index, index)));
        end
      end
    drain();
    keep_log = 0;
    foreach (done_log[i]) begin
      int waiting = 0;
      done_t r = done_log[i];
      if (r.kind != KIND_BOUND)
        continue;
      if (r.answered - r.accepted > 8)
        delayed++;
      foreach (done_log[k])
        if (done_log[k].kind == KIND_BOUND && done_log[k].port == r.port &&
            done_log[k].accepted < r.accepted && done_log[k].answered >= r.accepted + 8)
          waiting++;
      if (r.answered > r.accepted + 8 + 3 + waiting)
        fail($sformatf("port %0d: remote load accepted at %0d answered at %0d, later than 8 + 3 + %0d waiting",
                       r.port, r.accepted, r.answered, waiting));
    end
    $display("INFO %0d remote loads met the local stream and were delayed", delayed);
    if (delayed == 0)
      fail("no remote response met a local one, so the wait bound went untested");

    foreach (burst_tiles[i])
      remote_bursts(burst_tiles[i]);
  endtask

  task automatic test_random();
    int shared [24];
    int stores = 45 + 10 * (seed % 3);

    if (seed % 3 == 0)
      set_mapping(1, seed % 9);
    random_ids = 1;
    keep_log = 1;
    done_log.delete();
    // with the region on, half of the shared words lie in it
    foreach (shared[i])
      shared[i] = make_word(rnd_below(8), rnd_below(16),
                            (model.map_en && i % 2 == 0) ? rnd_below(1 << model.region_size) : rnd_below(256));

    foreach (shared[i])
      push(HOST, 1, addr_of(shared[i]), rnd());
    drain();

    // the first access of a core to one of its own words is a full-word store
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 30; i++) begin
        int word;
        int kind = rnd_below(100);
        int gap = rnd_below(2) ? 0 : rnd_below(4);
        if (p != HOST && rnd_below(2) == 0) begin
          word = own_word(p, rnd_below(10) < 6 ? p / 8 : rnd_below(8), rnd_below(16), rnd_below(4));
          if (!written.exists(word)) begin
            written[word] = 1;
            kind = stores;
          end
        end else
          word = shared[rnd_below(24)];
        push(p, kind >= stores, addr_of(word), rnd(), kind >= 80 ? sub_be() : 4'hf, gap);
      end
    drain(6000);
    foreach (shared[i])
      for (int n = 0; n < 3; n++)
        push(rnd_below(PORTS), 0, addr_of(shared[i]), 0, 0, n, KIND_FINAL);
    drain();
    check_final_loads("random traffic");
    keep_log = 0;
  endtask

  // run


  always @(posedge clk)
    if (cycle > watchdog) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog));
      $display("BENCH FAIL");
      $finish;
    end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h9e37_79b9 ^ (32'(seed) * 32'h0001_0193);
    if (rng_state == 0)
      rng_state = 1;
    $display("INFO test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);

    // both resets at once; edge 1 samples rst_n low (S = 1)
    #(period_ns * 10.0 + period_ns * 0.37);
    rst_n = 1'b1;
    rst_r = cycle + 1;
    judge_from = rst_s + 4;
    @(negedge pclk);
    #1.3;
    presetn = 1'b1;
    prst_r = pcycle + 1;
    wait (cycle >= rst_r + 6);
    wait (pcycle >= prst_r + 4);
    wait_apb_up();
    @(posedge clk);

    case (test_name)
      "workload":    test_workload();
      "remote":      test_remote();
      "latency":     test_latency();
      "reset_clk":   test_reset_clk();
      "reset_apb":   test_reset_apb();
      "subword":     test_subword();
      "contention":  test_contention();
      "mapping":     test_mapping();
      "pressure":    test_pressure();
      "random":      test_random();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    wait_edges(10);
    $display("SUMMARY requests %0d responses %0d loads %0d exact %0d ambiguous %0d unwritten %0d errors %0d",
             requests, responses, model.loads_checked, model.loads_exact, model.loads_ambiguous,
             model.loads_unwritten, errors);
    if (requests == 0)
      fail("no request was made");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
