// Self-checking bench of the muon timing and bunch-crossing arbiter, with the reference model as scoreboard.
module mta_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mta_model_pkg::*;
  import mta_stimulus_pkg::*;

  // REGISTER MAP
  localparam bit [31:0] ADDR_ID = 32'h000;
  localparam bit [31:0] ADDR_CTRL = 32'h004;
  localparam bit [31:0] ADDR_STATUS = 32'h008;
  localparam bit [31:0] ADDR_FAIL0 = 32'h00C;
  localparam bit [31:0] ADDR_FAIL1 = 32'h010;
  localparam bit [31:0] ADDR_WEIGHT0 = 32'h014;
  localparam bit [31:0] ADDR_T0_KEEP = 32'h020;
  localparam bit [31:0] ADDR_T0_MOVE = 32'h024;
  localparam bit [31:0] ADDR_BETA_MIN = 32'h028;
  localparam bit [31:0] ADDR_BETA_MAX = 32'h02C;
  localparam bit [31:0] ADDR_BETA_SLOW = 32'h030;
  localparam bit [31:0] ADDR_COUNTER = 32'h040;
  localparam bit [31:0] ADDR_TABLE = 32'h1000;
  localparam bit [31:0] ID_VALUE = 32'h4D54_4100 + LANES;

  localparam bit [31:0] CTRL_RUN = 32'h1;
  localparam bit [31:0] CTRL_MBIST = 32'h2;
  localparam bit [31:0] CTRL_CLEAR = 32'h4;

  // PLUSARGS
  string test_name;
  int seed;
  real period_ns;

  // CLOCKS
  logic clk = 0;
  logic hclk = 0;
  logic scan_clk = 0;
  bit scan_clock_on = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.7127;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial forever #1.25 hclk = ~hclk;

  initial forever begin
    #5.0;
    if (scan_clock_on) scan_clk = ~scan_clk;
  end

  // PORTS
  logic rst_n;
  logic bx_start = 0;
  logic bx_bc0 = 0;
  logic [1:0] cand_valid = 0;
  logic [95:0] cand_data = 0;
  logic [1:0] stub0_valid = 0, stub1_valid = 0, stub2_valid = 0;
  logic [79:0] stub0_data = 0, stub1_data = 0, stub2_data = 0;
  logic [1:0] out_valid;
  logic [127:0] out_data;
  logic out_last;
  logic [11:0] out_bx;
  logic hresetn;
  logic hsel = 0;
  logic [31:0] haddr = 0;
  logic [1:0] htrans = 0;
  logic hwrite = 0;
  logic [2:0] hsize = 0;
  logic [2:0] hburst = 0;
  logic [3:0] hprot = 0;
  logic [31:0] hwdata = 0;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [15:0] scan_in = 0;
  logic [15:0] scan_out;

  assign hready = hreadyout;

  // Runs at another size than the block's default name the instance in MTA_DUT.
`ifdef MTA_DUT
  `MTA_DUT dut (
`else
  mta dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .bx_start(bx_start),
    .bx_bc0(bx_bc0),
    .cand_valid(cand_valid),
    .cand_data(cand_data),
    .stub0_valid(stub0_valid),
    .stub0_data(stub0_data),
    .stub1_valid(stub1_valid),
    .stub1_data(stub1_data),
    .stub2_valid(stub2_valid),
    .stub2_data(stub2_data),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_last(out_last),
    .out_bx(out_bx),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH STATE
  mta_model model;
  calibration cal;
  random rng;
  int errors = 0;
  int period = 0;
  cycle_t schedule[$];
  bit [63:0] collected[$];
  bit in_core_reset = 1;
  bit reset_edge_seen = 0;
  bit in_ahb_reset = 1;
  int crossing_id = 0;
  int lost_stubs = 0;
  string lost_parts = "";
  event start_test;

  function automatic void fail(string text);
    errors++;
    $display("BENCH ERROR %0t ns period %0d: %s", $realtime, period, text);
  endfunction

  // Stops the run: a stub of legal traffic lost, or a crossing over the latency budget.
  function automatic void fail_now(string text);
    errors++;
    $error("BENCH ERROR %0t ns period %0d: %s", $realtime, period, text);
  endfunction

  // A failed run ends with $stop, so that both simulators leave with exit status 1 and the closing line
  // stays the bench's last. $finish would leave with 0, and $fatal prints a line of its own.
  task automatic finish();
    if (errors + model.errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d bench and %0d model errors", errors, model.errors);
      $stop;
    end
  endtask

  // WATCHED RESULTS
  // Tracks whose release the bench checks against the interface directly, beside the model.
  typedef struct {
    bit [32:0] track;
    int outcome;       // expected outcome field, or -1: never released
    int bx;            // expected out_bx, or -1: any
    int seen;
    string name;
  } watch_t;

  watch_t watched[$];
  int released_bx[$];

  function automatic void watch(bit [32:0] track, int outcome, int bx, string name);
    watch_t w;
    w.track = track;
    w.outcome = outcome;
    w.bx = bx;
    w.seen = 0;
    w.name = name;
    watched.push_back(w);
  endfunction

  function automatic void check_watched(int bx, bit [63:0] words[$]);
    foreach (words[k])
      foreach (watched[i])
        if (words[k][32:0] == watched[i].track) begin
          watched[i].seen++;
          if (watched[i].outcome < 0)
            fail($sformatf("%s: released under crossing %0d, expected never", watched[i].name, bx));
          else if (words[k][62:61] != watched[i].outcome[1:0] || (watched[i].bx >= 0 && bx != watched[i].bx))
            fail($sformatf("%s: outcome %0d under crossing %0d, expected %0d under %0d", watched[i].name,
                           words[k][62:61], bx, watched[i].outcome, watched[i].bx));
        end
  endfunction

  // Every watched result that must come out came out once.
  function automatic void settle_watched();
    foreach (watched[i])
      if (watched[i].outcome >= 0 && watched[i].seen != 1)
        fail($sformatf("%s: released %0d times, expected once", watched[i].name, watched[i].seen));
    watched.delete();
  endfunction

  // OUTPUT MONITOR AND STREAM DRIVER
  always @(posedge clk) if (!rst_n) reset_edge_seen <= 1;

  function automatic void monitor();
    if (in_core_reset) begin
      if (reset_edge_seen && (out_valid !== 2'b00 || out_last !== 1'b0))
        fail($sformatf("out_valid %b out_last %b during core reset", out_valid, out_last));
      collected.delete();
      return;
    end
    if (out_valid === 2'b10) fail("out_valid 2'b10");
    if (out_valid[0] === 1'b1) collected.push_back(out_data[63:0]);
    if (out_valid[1] === 1'b1) collected.push_back(out_data[127:64]);
    if (out_last === 1'b1) begin
      check_watched(int'(out_bx), collected);
      released_bx.push_back(int'(out_bx));
      model.release_crossing(period, int'(out_bx), collected);
      collected.delete();
    end
  endfunction

  always @(negedge clk) begin
    cycle_t c;
    int queued;
    bit [1:0] valid[3];
    bit [79:0] data[3];
    period++;
    monitor();

    // Read the queue's size in a statement before the pop. Verilator evaluates a pop inside a
    // conditional ahead of the size test, so the last queued cycle would reach the ports idle.
    queued = schedule.size();
    if (queued > 0) c = schedule.pop_front();
    else c = idle_cycle();

    bx_start <= c.bx_start;
    bx_bc0 <= c.bx_bc0;
    cand_valid <= c.cand_valid;
    cand_data <= c.cand_data;
    stub0_valid <= c.stub_valid[1:0];
    stub1_valid <= c.stub_valid[3:2];
    stub2_valid <= c.stub_valid[5:4];
    stub0_data <= c.stub_data[79:0];
    stub1_data <= c.stub_data[159:80];
    stub2_data <= c.stub_data[239:160];
    for (int s = 0; s < 3; s++) begin
      valid[s] = c.stub_valid[2*s +: 2];
      data[s] = c.stub_data[80*s +: 80];
    end
    if (c.bx_start) model.measure_next = c.measure;
    model.step(period, c.bx_start, c.bx_bc0, c.cand_valid, c.cand_data, valid, data);
    if (c.uncertain)
      for (int w = 0; w < 2; w++)
        if (c.cand_valid[w]) model.mark_uncertain(int'(c.cand_data[48*w +: 5]));
  end

  // AHB MASTER
  // Transfers run in one process; a caller queues its request and waits for the answer.
  typedef struct {
    bit write;
    bit [31:0] address;
    bit [31:0] wdata;
    bit [2:0] size;
    bit wait_free;
  } ahb_request_t;

  ahb_request_t ahb_requests[$];
  event ahb_request_event;
  event ahb_done_event;
  int ahb_issued = 0;
  int ahb_done = 0;
  bit [31:0] ahb_rdata;
  bit ahb_error;

  task automatic ahb_transfer(input bit write, input bit [31:0] address, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit error, input bit [2:0] size = 3'd2,
                              input bit wait_free = 1);
    int ticket;
    ahb_request_t r;
    r.write = write;
    r.address = address;
    r.wdata = wdata;
    r.size = size;
    r.wait_free = wait_free;
    ahb_requests.push_back(r);
    ahb_issued++;
    ticket = ahb_issued;
    ->ahb_request_event;
    while (ahb_done < ticket) @(ahb_done_event);
    rdata = ahb_rdata;
    error = ahb_error;
  endtask

  // One transfer: address phase, then the data phase until hreadyout.
  initial forever begin
    ahb_request_t r;
    int waited;
    int response_cycles;
    bit previous_resp;
    bit previous_ready;
    if (ahb_requests.size() == 0) @(ahb_request_event);
    r = ahb_requests.pop_front();
    if (r.wait_free) begin
      @(negedge hclk);
      while (hreadyout !== 1'b1) @(negedge hclk);
    end
    hsel = 1;
    htrans = 2'b10;
    haddr = r.address;
    hwrite = r.write;
    hsize = r.size;
    hburst = rng.range(0, 7);
    hprot = rng.range(0, 15);
    @(negedge hclk);
    hsel = 0;
    htrans = 2'b00;
    haddr = rng.next();
    hwdata = r.write ? r.wdata : rng.next();
    waited = 0;
    response_cycles = 0;
    previous_resp = 0;
    previous_ready = 1;
    while (hreadyout !== 1'b1) begin
      if (hresp === 1'b1) response_cycles++;
      previous_resp = hresp;
      previous_ready = 0;
      @(negedge hclk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("AHB transfer at %h never ends", r.address));
        break;
      end
    end
    ahb_error = (hresp === 1'b1);
    ahb_rdata = hrdata;
    if (!in_ahb_reset) begin
      if (ahb_error && !(previous_resp === 1'b1 && previous_ready == 0))
        fail($sformatf("ERROR response at %h is not two cycles", r.address));
      if (ahb_error && response_cycles != 1)
        fail($sformatf("ERROR response at %h has %0d low cycles with hresp", r.address, response_cycles));
      if (!ahb_error && response_cycles != 0)
        fail($sformatf("hresp high in a wait state of an OKAY transfer at %h", r.address));
      if (ahb_error && !r.write && ahb_rdata !== 32'h0)
        fail($sformatf("read ending in ERROR at %h returns %h", r.address, ahb_rdata));
    end
    ahb_done++;
    ->ahb_done_event;
  end

  task automatic ahb_write(input bit [31:0] address, input bit [31:0] data, output bit error);
    bit [31:0] unused;
    ahb_transfer(1, address, data, unused, error);
  endtask

  task automatic ahb_read(input bit [31:0] address, output bit [31:0] data, output bit error);
    ahb_transfer(0, address, 0, data, error);
  endtask

  task automatic expect_error_write(input bit [31:0] address, input bit [31:0] data, input string why);
    bit error;
    ahb_write(address, data, error);
    if (!error) fail($sformatf("write to %h (%s) ends OKAY, expected ERROR", address, why));
  endtask

  task automatic expect_error_read(input bit [31:0] address, input string why);
    bit error;
    bit [31:0] data;
    ahb_read(address, data, error);
    if (!error) fail($sformatf("read of %h (%s) ends OKAY, expected ERROR", address, why));
  endtask

  task automatic read_register(input bit [31:0] address, output bit [31:0] data);
    bit error;
    ahb_read(address, data, error);
    if (error) fail($sformatf("read of %h ends in ERROR", address));
  endtask

  task automatic expect_register(input bit [31:0] address, input bit [31:0] expected, input string name);
    bit [31:0] data;
    read_register(address, data);
    if (data !== expected) fail($sformatf("%s at %h reads %h, expected %h", name, address, data, expected));
  endtask

  // A register write that the model follows.
  task automatic write_register(input bit [31:0] address, input bit [31:0] data);
    bit error;
    ahb_write(address, data, error);
    if (error) begin
      fail($sformatf("write of %h to %h ends in ERROR", data, address));
      return;
    end
    follow_write(address, data);
  endtask

  function automatic void follow_write(bit [31:0] address, bit [31:0] data);
    model.follow_write(address, data);
  endfunction

  function automatic bit [31:0] table_address(int subsystem, int chamber);
    return ADDR_TABLE + 'h400 * subsystem + 4 * chamber;
  endfunction

  task automatic set_thresholds(int t0_keep, int t0_move, int beta_min, int beta_max, int beta_slow);
    write_register(ADDR_T0_KEEP, t0_keep);
    write_register(ADDR_T0_MOVE, t0_move);
    write_register(ADDR_BETA_MIN, beta_min);
    write_register(ADDR_BETA_MAX, beta_max);
    write_register(ADDR_BETA_SLOW, beta_slow);
  endtask

  task automatic default_thresholds();
    set_thresholds(T0_KEEP_RESET, T0_MOVE_RESET, BETA_MIN_RESET, BETA_MAX_RESET, BETA_SLOW_RESET);
  endtask

  task automatic load_tables();
    for (int s = 0; s < 3; s++)
      for (int i = 0; i < cal.count(s); i++)
        write_register(table_address(s, cal.at(s, i)), cal.word[s][cal.at(s, i)]);
  endtask

  // Chambers with realistic offsets and paths.
  task automatic make_tables(int per_subsystem, int path_low = 180, int path_high = 700,
                             int offset_range = 3000);
    cal = new();
    for (int s = 0; s < 3; s++)
      for (int i = 0; i < per_subsystem; i++) begin
        int offset;
        int path;
        path = rng.range(path_low, path_high);
        offset = rng.range(-offset_range, offset_range);
        cal.add(s, 16 * i + 5 * s + 1, offset, path);
      end
  endtask

  // RESETS
  task automatic core_reset(int cycles = 5);
    @(negedge clk);
    rst_n = 0;
    in_core_reset = 1;
    reset_edge_seen = 0;
    model.in_reset = 1;
    model.reset_core();
    schedule.delete();
    repeat (cycles) @(negedge clk);
    rst_n = 1;
    repeat (3) @(negedge clk);
    model.in_reset = 0;
    in_core_reset = 0;
  endtask

  // Time for the AHB side to see the core out of reset.
  task automatic wait_bridge();
    repeat (12) @(negedge hclk);
  endtask

  task automatic ahb_reset(int cycles = 3);
    @(negedge hclk);
    hresetn = 0;
    in_ahb_reset = 1;
    hsel = 0;
    htrans = 0;
    repeat (cycles) begin
      @(negedge hclk);
      if (hreadyout !== 1'b1) fail("hreadyout low during AHB reset");
    end
    hresetn = 1;
    in_ahb_reset = 0;
  endtask

  // CHECKS AT IDLE
  task automatic wait_idle(int limit_cycles = 4000);
    bit [31:0] status;
    int start = period;
    forever begin
      read_register(ADDR_STATUS, status);
      if (status[1] && !status[0]) break;
      if (period - start > limit_cycles) begin
        fail($sformatf("STATUS %h: not idle after %0d cycles", status, limit_cycles));
        break;
      end
      repeat (20) @(negedge clk);
    end
    repeat (4) @(negedge clk);
    if (!model.all_released())
      fail($sformatf("idle with %0d crossings not closed", model.frames.size()));
    if (collected.size() != 0) fail($sformatf("%0d words after the last out_last", collected.size()));
  endtask

  task automatic check_counters(string where);
    bit [31:0] value;
    for (int i = 0; i < COUNTERS; i++) begin
      longint low = (model.count_min[i] > 'hFFFF) ? 'hFFFF : model.count_min[i];
      longint high = (model.count_max[i] > 'hFFFF) ? 'hFFFF : model.count_max[i];
      read_register(ADDR_COUNTER + 4 * i, value);
      if (value > high || value < low)
        fail($sformatf("%s: counter %s is %0d, expected %0d to %0d", where, counter_name(i), value, low, high));
    end
  endtask

  task automatic read_counters(output int value[COUNTERS]);
    bit [31:0] data;
    for (int i = 0; i < COUNTERS; i++) begin
      read_register(ADDR_COUNTER + 4 * i, data);
      value[i] = data;
    end
  endtask

  task automatic clear_counters();
    write_register(ADDR_CTRL, CTRL_CLEAR);
  endtask

  // RUNNING FRAMES
  // Plays frames with RUN set, and clears RUN inside the last frame, so that frame ends the run.
  task automatic run_frames(cycle_t frames[$], bit trailing = 1, bit start = 1);
    int last_start;
    int cleared_at;
    if (start) begin
      write_register(ADDR_CTRL, CTRL_RUN);
      repeat (4) @(negedge clk);
    end
    if (trailing) begin
      cycle_t f[$];
      new_frame(f);
      frames = {frames, f};
    end
    last_start = -1;
    foreach (frames[i]) if (frames[i].bx_start) last_start = i;
    repeat (4) frames.push_back(idle_cycle());
    foreach (frames[i]) schedule.push_back(frames[i]);
    while (schedule.size() > frames.size() - last_start - 1) @(negedge clk);
    cleared_at = period;
    write_register(ADDR_CTRL, 0);
    if (period - cleared_at > 30) fail("bench: clearing RUN took past the last frame");
    while (schedule.size() > 0) @(negedge clk);
  endtask

  task automatic finish_run(string where);
    wait_idle();
    check_counters(where);
  endtask

  // CROSSING BUILDERS
  typedef struct {
    int index;
    int stubs;
    int t0;
    int inv_beta;
    int noise;
    int cycle;
  } muon_t;

  // Candidates two a cycle from cand_start; each stream in index order from its own start cycle.
  function automatic void build_crossing(ref cycle_t f[$], input muon_t muons[$], input int cand_start,
                                         input int stub_start[3], input bit measure = 0,
                                         input int quality_low = 1, input int quality_high = 7);
    stub_t all[$];
    muon_t ordered[$];
    new_frame(f, FRAME, 0, measure);
    crossing_id++;
    foreach (muons[i]) begin
      bit [31:0] reserved;
      bit [31:0] extra;
      reserved = rng.next();
      extra = rng.next();
      void'(put_candidate(f, (cand_start < 0) ? muons[i].cycle : cand_start + i / 2,
                          candidate_word(muons[i].index, track_of(crossing_id, muons[i].index, extra), reserved)));
    end
    // Ordered by hand: a keyed sort of a struct queue scrambles the order in the simulator.
    for (int k = 0; k < 32; k++)
      foreach (muons[i]) if (muons[i].index == k) ordered.push_back(muons[i]);
    foreach (ordered[i]) begin
      stub_t list[$];
      make_muon(cal, rng, ordered[i].index, ordered[i].stubs, ordered[i].t0, ordered[i].inv_beta,
                ordered[i].noise, ordered[i].index, list, quality_low, quality_high);
      all = {all, list};
    end
    for (int s = 0; s < 3; s++) begin
      bit [39:0] words[$];
      stream_words(all, s, words);
      void'(pack_stream(f, s, words, stub_start[s]));
    end
  endfunction

  // 24 candidates of eight stubs, kept, streams in index order.
  function automatic void full_crossing(ref cycle_t f[$], input int stub_start, input bit measure = 0);
    muon_t muons[$];
    int starts[3] = '{stub_start, stub_start, stub_start};
    for (int k = 0; k < INDEX_LIMIT; k++) begin
      muon_t m;
      m.index = k;
      m.stubs = 8;
      m.t0 = rng.range(-100, 100);
      m.inv_beta = rng.range(240, 300);
      m.noise = 6;
      m.cycle = -1;
      muons.push_back(m);
    end
    build_crossing(f, muons, 0, starts, measure);
  endfunction

  function automatic muon_t muon(int index, int stubs, int t0, int inv_beta = 256, int noise = 0);
    muon_t m;
    m.index = index;
    m.stubs = stubs;
    m.t0 = t0;
    m.inv_beta = inv_beta;
    m.noise = noise;
    m.cycle = -1;
    return m;
  endfunction

  function automatic void simple_crossing(ref cycle_t f[$], input muon_t muons[$], input bit bc0 = 0);
    int starts[3] = '{2, 2, 2};
    build_crossing(f, muons, 0, starts);
    f[0].bx_bc0 = bc0;
  endfunction

  // Opens the run: tables, thresholds and RUN as a test needs them.
  task automatic setup(int chambers = 8);
    wait_bridge();
    make_tables(chambers);
    load_tables();
  endtask

  // TESTS
  `include "mta_tb_tests.svh"
`ifdef LATENCY_PROBE
  `include "mta_latency_probe.svh"
`endif

  // MAIN
  initial begin
    int watchdog_us;
    if (!$value$plusargs("test=%s", test_name)) test_name = "sustained";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    model = new();
    model.in_reset = 1;
    rng = new(seed);
    cal = new();
    scan_clock_on = (test_name == "mbist");
    $display("BENCH test %s seed %0d period %0.4f ns lanes %0d", test_name, seed, period_ns, LANES);
    #0.1;
    rst_n = 0;
    hresetn = 0;

    repeat (4) @(negedge hclk);
    hresetn = 1;
    in_ahb_reset = 0;
    repeat (8) @(negedge clk);
    rst_n = 1;
    repeat (3) @(negedge clk);
    model.in_reset = 0;
    in_core_reset = 0;

    if (!(test_name inside {"sustained", "virus", "sparse_full", "random", "limits", "streams", "moves",
                            "latency_random",
                            "moves_latency", "ahb", "reset_core", "reset_ahb", "mbist", "queue_drops",
                            "sustain_35", "refused_numbering", "quick_restart", "drain_wait", "short_frames",
                            "headerless_tail", "sustain_gaps", "sustain_repeats", "repeats_written"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish();
    end
    ->start_test;
  end

  // Each test in a process of its own
  initial begin @(start_test); if (test_name == "sustained") begin test_sustained(0); finish(); end end
  initial begin @(start_test); if (test_name == "virus") begin test_sustained(1); finish(); end end
  initial begin @(start_test); if (test_name == "sparse_full") begin test_sparse_full(); finish(); end end
  initial begin @(start_test); if (test_name == "random") begin test_random(); finish(); end end
  initial begin @(start_test); if (test_name == "limits") begin test_limits(); finish(); end end
  initial begin @(start_test); if (test_name == "streams") begin test_streams(); finish(); end end
  initial begin @(start_test); if (test_name == "moves") begin test_moves(); finish(); end end
  initial begin @(start_test); if (test_name == "moves_latency") begin test_moves_latency(); finish(); end end
  initial begin @(start_test); if (test_name == "latency_random") begin test_latency_random(); finish(); end end
  initial begin @(start_test); if (test_name == "ahb") begin test_ahb(); finish(); end end
  initial begin @(start_test); if (test_name == "reset_core") begin test_reset_core(); finish(); end end
  initial begin @(start_test); if (test_name == "reset_ahb") begin test_reset_ahb(); finish(); end end
  initial begin @(start_test); if (test_name == "mbist") begin test_mbist(); finish(); end end
  initial begin @(start_test); if (test_name == "queue_drops") begin test_queue_drops(); finish(); end end
  initial begin @(start_test); if (test_name == "sustain_35") begin test_sustain_35(); finish(); end end
  initial begin @(start_test); if (test_name == "refused_numbering") begin test_refused_numbering(); finish(); end end
  initial begin @(start_test); if (test_name == "quick_restart") begin test_quick_restart(); finish(); end end
  initial begin @(start_test); if (test_name == "drain_wait") begin test_drain_wait(); finish(); end end
  initial begin @(start_test); if (test_name == "short_frames") begin test_short_frames(); finish(); end end
  initial begin @(start_test); if (test_name == "headerless_tail") begin test_headerless_tail(); finish(); end end
  initial begin @(start_test); if (test_name == "sustain_gaps") begin test_sustain_gaps(); finish(); end end
  initial begin @(start_test); if (test_name == "sustain_repeats") begin test_sustain_repeats(); finish(); end end
  initial begin @(start_test); if (test_name == "repeats_written") begin test_repeats_written(); finish(); end end

  // WATCHDOG
  initial begin
    #2ms;
    fail("watchdog: the run did not end");
    finish();
  end

endmodule
