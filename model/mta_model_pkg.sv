// Reference model of the muon timing and bunch-crossing arbiter.
package mta_model_pkg;

  // SIZES
`ifndef MTA_LANES
`define MTA_LANES 6
`endif
  localparam int LANES = `MTA_LANES;
  localparam int SLOTS = 4;
  localparam int INDEX_LIMIT = SLOTS * LANES;
  localparam int STATIONS = 16;
  localparam int FRAME_CYCLES = 35;
  localparam int TAGS = 8;
  localparam int REGION_ENTRIES = 32;
  localparam int ORBIT_LAST = 3563;
  localparam int COUNTERS = 16;
  localparam int LATENCY_BUDGET = 128;  // cycles, traffic without contention

  // COUNTER NUMBERS
  localparam int CNT_CANDIDATES = 0;
  localparam int CNT_STUBS = 1;
  localparam int CNT_INDEX_DROPS = 2;
  localparam int CNT_QUEUE_DROPS = 3;
  localparam int CNT_DUP_STUBS = 4;
  localparam int CNT_DUP_CANDS = 5;
  localparam int CNT_HEADER_DROPS = 6;
  localparam int CNT_VETOES = 7;
  localparam int CNT_MOVES = 8;
  localparam int CNT_SLOW = 9;
  localparam int CNT_LOST_MOVES = 10;
  localparam int CNT_ROB_DROPS = 11;
  localparam int CNT_FRAME_ERRORS = 12;
  localparam int CNT_OVERRUNS = 13;
  localparam int CNT_OUTSIDE = 14;
  localparam int CNT_RESULTS = 15;

  // REGISTER RESET VALUES
  localparam bit [31:0] WEIGHT_RESET = 32'hFDB9_7530;
  localparam int T0_KEEP_RESET = 199;
  localparam int T0_MOVE_RESET = 598;
  localparam int BETA_MIN_RESET = 192;
  localparam int BETA_MAX_RESET = 1024;
  localparam int BETA_SLOW_RESET = 282;

  typedef enum int {KEPT = 0, MOVED_NEXT = 1, MOVED_PREVIOUS = 2, VETOED = 3} outcome_e;

  typedef struct {
    bit [3:0] weight;
    int path;
    int time_value;
    int subsystem;
  } calibrated_stub_t;

  typedef struct {
    bit degenerate;
    int t0;
    int inv_beta;
    int weighted;
  } fit_t;

  function automatic string counter_name(int i);
    /* verilator no_inline_task */
    string names[COUNTERS] = '{"CANDIDATES", "STUBS", "INDEX_DROPS", "QUEUE_DROPS", "DUP_STUBS",
                               "DUP_CANDS", "HEADER_DROPS", "VETOES", "MOVES", "SLOW", "LOST_MOVES",
                               "ROB_DROPS", "FRAME_ERRORS", "OVERRUNS", "OUTSIDE", "RESULTS"};
    return names[i];
  endfunction

  // ARITHMETIC
  function automatic int sat16(longint value);
    /* verilator no_inline_task */
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  function automatic int sat12(longint value);
    /* verilator no_inline_task */
    if (value > 2047) return 2047;
    if (value < -2048) return -2048;
    return int'(value);
  endfunction

  // SystemVerilog division of signed integers already truncates toward zero.
  function automatic longint divide_toward_zero(longint numerator, longint denominator);
    /* verilator no_inline_task */
    return numerator / denominator;
  endfunction

  // CALIBRATION
  function automatic calibrated_stub_t calibrate(int subsystem, bit [39:0] stub, bit [31:0] table_word,
                                                 bit [31:0] weights);
    /* verilator no_inline_task */
    calibrated_stub_t c;
    bit signed [15:0] raw_time;
    bit signed [15:0] offset;
    int unsigned path;
    int quality;
    raw_time = stub[35:20];
    offset = table_word[15:0];
    path = table_word[31:16];
    quality = stub[19:17];
    c.time_value = sat16(longint'(raw_time) + longint'(offset));
    c.path = (path > 2047) ? 2047 : int'(path);
    c.weight = weights[4*quality +: 4];
    c.subsystem = subsystem;
    return c;
  endfunction

  // FIT
  function automatic fit_t fit(calibrated_stub_t stubs[$]);
    /* verilator no_inline_task */
    fit_t f;
    longint sum_w = 0, sum_l = 0, sum_t = 0, sum_ll = 0, sum_lt = 0;
    longint det, num_t, num_b;
    f.weighted = 0;
    foreach (stubs[i]) begin
      longint w = stubs[i].weight;
      longint l = stubs[i].path;
      longint t = stubs[i].time_value;
      sum_w += w;
      sum_l += w * l;
      sum_t += w * t;
      sum_ll += w * l * l;
      sum_lt += w * l * t;
      if (w > 0) f.weighted++;
    end
    det = sum_w * sum_ll - sum_l * sum_l;
    num_t = sum_ll * sum_t - sum_l * sum_lt;
    num_b = sum_w * sum_lt - sum_l * sum_t;
    f.degenerate = !(f.weighted >= 2 && det > 0);
    if (f.degenerate) begin
      f.t0 = 0;
      f.inv_beta = 0;
    end else begin
      f.t0 = sat12(divide_toward_zero(num_t, det));
      f.inv_beta = sat12(divide_toward_zero(256 * num_b, det));
    end
    return f;
  endfunction

  // RESULT WORD
  function automatic bit [63:0] result_word(bit [47:0] candidate, fit_t f, outcome_e outcome, bit slow);
    /* verilator no_inline_task */
    bit [63:0] w;
    bit [11:0] t0_bits;
    bit [11:0] beta_bits;
    t0_bits = f.t0[11:0];
    beta_bits = f.inv_beta[11:0];
    w[32:0] = candidate[37:5];
    w[44:33] = t0_bits;
    w[56:45] = beta_bits;
    w[60:57] = (f.weighted > 15) ? 4'd15 : f.weighted[3:0];
    w[62:61] = (outcome == MOVED_NEXT) ? 2'd1 : (outcome == MOVED_PREVIOUS) ? 2'd2 : 2'd0;
    w[63] = slow;
    return w;
  endfunction

  // FRAME RECORD
  class mta_frame;
    int number;
    int run;
    int tag;
    int bx;
    int open_period;
    int last_input_period;
    bit measured;
    bit open;
    int lane_candidates[LANES];
    int lane_stubs[LANES];
    int stream_index[3];   // index of the stream's last stub, for the order check
    bit in_order;
    bit [47:0] candidates[int];
    calibrated_stub_t stubs[int];
    bit uncertain[int];
    bit [63:0] word[int];
    outcome_e outcome[int];
    bit slow[int];
    bit released;

    function new(int number, int run, int tag, int bx, int period);
      this.number = number;
      this.run = run;
      this.tag = tag;
      this.bx = bx;
      this.open_period = period;
      this.last_input_period = period;
      this.open = 1;
      this.released = 0;
      this.measured = 0;
      this.in_order = 1;
      for (int l = 0; l < LANES; l++) begin
        this.lane_candidates[l] = 0;
        this.lane_stubs[l] = 0;
      end
      for (int s = 0; s < 3; s++) this.stream_index[s] = 0;
    endfunction

    // The inputs are traffic without contention: at most four candidates and 32 stubs a lane, each
    // stream in candidate-index order. The counters that mark contention are checked by the bench.
    function bit legal();
      foreach (lane_stubs[l])
        if (lane_candidates[l] > SLOTS || lane_stubs[l] > 32) return 0;
      return in_order;
    endfunction
  endclass

  // CROSSING EXPECTATION
  // Words that must appear, and pools of words of which a known number appear.
  class mta_pool;
    bit [63:0] words[$];
    bit track_only[$];
    int minimum;
    int maximum;
    int found;
  endclass

  class mta_expected;
    int bx;
    int tag;
    int number;
    int last_input_period;
    bit measured;
    bit legal;
    bit [63:0] certain[$];
    mta_pool pools[$];
  endclass

  // MODEL
  class mta_model;
    // registers as software wrote them
    bit [31:0] weight[3];
    int t0_keep, t0_move, beta_min, beta_max, beta_slow;
    bit [31:0] table_word[3][256];
    bit table_known[3][256];

    // frame state
    bit in_reset;
    bit running;
    int run;
    bit frame_open;
    int frame_age;
    int last_tag;
    int crossing;
    int number;
    mta_frame current;
    mta_frame frames[$];
    mta_frame previous_released;
    bit region_busy[TAGS];
    int region_freed_period[TAGS];
    int refused_period[TAGS];

    // counters: expected bounds
    longint count_min[COUNTERS];
    longint count_max[COUNTERS];

    // figures and errors
    int errors;
    int released_crossings;
    int max_latency;
    int min_fits;
    int latency_limit;
    int over_limit;
    int refusals;
    int refused_bx[$];
    int latencies[$];  // of measured crossings, in release order
    bit measure_next;
    int period;

    function new();
      int s, c;
      errors = 0;
      for (s = 0; s < 3; s++)
        for (c = 0; c < 256; c++) table_known[s][c] = 0;
      run = 0;
      latency_limit = 0;
      over_limit = 0;
      reset_core();
    endfunction

    function void error(string text);
      errors++;
      $display("BENCH ERROR model: %s (period %0d)", text, period);
    endfunction

    // core reset: everything but the tables
    function void reset_core();
      weight[0] = WEIGHT_RESET;
      weight[1] = WEIGHT_RESET;
      weight[2] = WEIGHT_RESET;
      t0_keep = T0_KEEP_RESET;
      t0_move = T0_MOVE_RESET;
      beta_min = BETA_MIN_RESET;
      beta_max = BETA_MAX_RESET;
      beta_slow = BETA_SLOW_RESET;
      running = 0;
      run++;
      frame_open = 0;
      frame_age = 0;
      last_tag = TAGS - 1;
      crossing = 0;
      current = null;
      frames.delete();
      previous_released = null;
      for (int t = 0; t < TAGS; t++) begin
        region_busy[t] = 0;
        region_freed_period[t] = -1000;
        refused_period[t] = -1000;
      end
      clear_counters();
      max_latency = 0;
      latencies.delete();
      refusals = 0;
      refused_bx.delete();
      min_fits = 1 << 30;
      released_crossings = 0;
      measure_next = 0;
    endfunction

    function void clear_counters();
      for (int i = 0; i < COUNTERS; i++) begin
        count_min[i] = 0;
        count_max[i] = 0;
      end
    endfunction

    function void count(int i, longint low, longint high = -1);
      if (high < 0) high = low;
      count_min[i] += low;
      count_max[i] += high;
    endfunction

    // REGISTER WRITES
    function void set_run(bit value);
      if (value && !running) run++;
      if (!value && running) begin
        // the open or last frame is the last of the run
        run++;
      end
      running = value;
    endfunction

    // A register write that ended OKAY.
    function void follow_write(bit [31:0] address, bit [31:0] data);
      int a = address[15:0];
      if (a == 'h004) begin
        set_run(data[0]);
        if (data[2]) clear_counters();
      end else if (a >= 'h014 && a < 'h020) weight[(a - 'h014) / 4] = data;
      else if (a == 'h020) t0_keep = data[10:0];
      else if (a == 'h024) t0_move = data[10:0];
      else if (a == 'h028) beta_min = data[11:0];
      else if (a == 'h02C) beta_max = data[11:0];
      else if (a == 'h030) beta_slow = data[11:0];
      else if (a >= 'h1000 && a < 'h1C00) write_table((a - 'h1000) / 'h400, ((a - 'h1000) % 'h400) / 4, data);
    endfunction

    function void write_table(int subsystem, int chamber, bit [31:0] value);
      table_word[subsystem][chamber] = value;
      table_known[subsystem][chamber] = 1;
    endfunction

    function void set_table_zero();
      for (int s = 0; s < 3; s++)
        for (int c = 0; c < 256; c++) begin
          table_word[s][c] = 0;
          table_known[s][c] = 1;
        end
    endfunction

    // INPUT CYCLE
    function void step(int p, bit bx_start, bit bx_bc0, bit [1:0] cand_valid, bit [95:0] cand_data,
                       bit [1:0] stub_valid[3], bit [79:0] stub_data[3]);
      int next_tag;
      period = p;
      if (in_reset) return;

      // frame end after 35 cycles
      if (frame_open && frame_age == FRAME_CYCLES) begin
        close_frame();
        if (running && !bx_start) count(CNT_FRAME_ERRORS, 1);
      end

      // bx_start: a refused one still takes a crossing number, so the crossings around it are no
      // neighbours
      if (bx_start && running) begin
        next_tag = (last_tag + 1) % TAGS;
        crossing = bx_bc0 ? 0 : (crossing == ORBIT_LAST ? 0 : crossing + 1);
        number++;
        if (region_busy[next_tag]) begin
          count(CNT_OVERRUNS, 1);
          refused_period[next_tag] = p;
          refusals++;
          refused_bx.push_back(crossing);
        end else begin
          if (p - region_freed_period[next_tag] < 4)
            error($sformatf("bx_start too close to the release of tag %0d", next_tag));
          if (frame_open) begin
            count(CNT_FRAME_ERRORS, 1);
            close_frame();
          end
          last_tag = next_tag;
          current = new(number, run, next_tag, crossing, p);
          current.measured = measure_next;
          frames.push_back(current);
          region_busy[next_tag] = 1;
          frame_open = 1;
          frame_age = 0;
        end
      end

      // words
      for (int w = 0; w < 2; w++)
        if (cand_valid[w]) take_candidate(cand_data[48*w +: 48], p);
      for (int s = 0; s < 3; s++)
        for (int w = 0; w < 2; w++)
          if (stub_valid[s][w]) take_stub(s, stub_data[s][40*w +: 40], p);

      if (frame_open) frame_age++;
    endfunction

    function void take_candidate(bit [47:0] word, int p);
      int index;
      if (!frame_open) begin
        count(CNT_OUTSIDE, 1);
        return;
      end
      index = word[4:0];
      if (index >= INDEX_LIMIT) begin
        count(CNT_INDEX_DROPS, 1);
        return;
      end
      count(CNT_CANDIDATES, 1);
      current.lane_candidates[index % LANES]++;
      if (current.candidates.exists(index)) count(CNT_DUP_CANDS, 1);
      current.candidates[index] = word;
      current.last_input_period = p;
    endfunction

    function void take_stub(int subsystem, bit [39:0] word, int p);
      int index, station, chamber, key;
      if (!frame_open) begin
        count(CNT_OUTSIDE, 1);
        return;
      end
      index = word[4:0];
      station = word[8:5];
      chamber = word[16:9];
      if (index >= INDEX_LIMIT) begin
        count(CNT_INDEX_DROPS, 1);
        return;
      end
      if (!table_known[subsystem][chamber])
        error($sformatf("stub uses chamber %0d of subsystem %0d, not loaded", chamber, subsystem));
      count(CNT_STUBS, 1);
      current.lane_stubs[index % LANES]++;
      if (index < current.stream_index[subsystem]) current.in_order = 0;
      current.stream_index[subsystem] = index;
      key = index * STATIONS + station;
      // the first of two stubs with one index and station is fitted
      if (current.stubs.exists(key)) count(CNT_DUP_STUBS, 1);
      else current.stubs[key] = calibrate(subsystem, word, table_word[subsystem][chamber], weight[subsystem]);
      current.last_input_period = p;
    endfunction

    // A candidate whose result the bench can't predict (a stub or header may be lost).
    function void mark_uncertain(int index);
      if (current != null) current.uncertain[index] = 1;
    endfunction

    // FIT AND ARBITRATION AT FRAME END
    function outcome_e arbitrate(fit_t f);
      int magnitude;
      if (f.degenerate) return VETOED;
      magnitude = (f.t0 < 0) ? -f.t0 : f.t0;
      if (magnitude > (t0_move & 'h7FF)) return VETOED;
      if (f.inv_beta < (beta_min & 'hFFF)) return VETOED;
      if (f.inv_beta > (beta_max & 'hFFF)) return VETOED;
      if (magnitude <= (t0_keep & 'h7FF)) return KEPT;
      return (f.t0 > 0) ? MOVED_NEXT : MOVED_PREVIOUS;
    endfunction

    function void close_frame();
      mta_frame f = current;
      frame_open = 0;
      if (f == null) return;
      f.open = 0;
      foreach (f.candidates[index]) begin
        calibrated_stub_t list[$];
        fit_t result;
        outcome_e outcome;
        bit slow;
        for (int station = 0; station < STATIONS; station++)
          if (f.stubs.exists(index * STATIONS + station))
            list.push_back(f.stubs[index * STATIONS + station]);
        result = fit(list);
        outcome = arbitrate(result);
        slow = !result.degenerate && (result.inv_beta > (beta_slow & 'hFFF));
        f.outcome[index] = outcome;
        f.slow[index] = slow;
        f.word[index] = result_word(f.candidates[index], result, outcome, slow);
        if (f.uncertain.exists(index)) begin
          count(CNT_VETOES, 0, 1);
          count(CNT_MOVES, 0, 1);
        end else if (outcome == VETOED) count(CNT_VETOES, 1);
        else if (outcome != KEPT) count(CNT_MOVES, 1);
      end
    endfunction

    // Neighbour of f: the crossing accepted next to it in the same run, with no refused bx_start
    // between them, or null when there is none.
    function bit neighbour_known(mta_frame f, int direction, output mta_frame neighbour);
      neighbour = null;
      if (direction < 0) begin
        if (previous_released != null && previous_released.run == f.run &&
            previous_released.number == f.number - 1)
          neighbour = previous_released;
        return 1;
      end
      foreach (frames[i])
        if (frames[i].number == f.number + 1) begin
          if (frames[i].run == f.run) neighbour = frames[i];
          return 1;
        end
      // a refused bx_start came next
      if (number > f.number) return 1;
      return !(running && run == f.run) || in_reset;
    endfunction

    // OUTPUT: the expectation of the next crossing to close
    function mta_expected expect_next(int p);
      mta_expected e;
      mta_frame f, earlier, later;
      bit [63:0] moved_in[$];
      bit [63:0] kept[$];
      bit [63:0] moved_back[$];
      mta_pool uncertain;
      int filled;
      if (frames.size() == 0) begin
        error("out_last with no crossing open");
        return null;
      end
      f = frames[0];
      if (f.open) error($sformatf("crossing %0d closed while its frame is open", f.bx));
      void'(neighbour_known(f, -1, earlier));
      if (!neighbour_known(f, 1, later))
        error($sformatf("crossing %0d closed earlier its next crossing came", f.bx));
      if (later != null && later.open)
        error($sformatf("crossing %0d closed while the next frame is open", f.bx));
      e = new();
      e.bx = f.bx;
      e.tag = f.tag;
      e.number = f.number;
      e.last_input_period = f.last_input_period;
      e.measured = f.measured;
      e.legal = f.legal();

      // groups in arrival order: moves from earlier, own kept, moves from later
      uncertain = new();
      uncertain.minimum = 0;
      if (earlier != null)
        foreach (earlier.outcome[i]) begin
          if (earlier.uncertain.exists(i)) add_track(uncertain, earlier.word[i]);
          else if (earlier.outcome[i] == MOVED_NEXT) moved_in.push_back(earlier.word[i]);
        end
      foreach (f.outcome[i]) begin
        if (f.uncertain.exists(i)) begin
          add_track(uncertain, f.word[i]);
          if ((f.outcome[i] == MOVED_PREVIOUS && earlier == null) ||
              (f.outcome[i] == MOVED_NEXT && later == null))
            count(CNT_LOST_MOVES, 0, 1);
          continue;
        end
        if (f.outcome[i] == KEPT) kept.push_back(f.word[i]);
        if ((f.outcome[i] == MOVED_PREVIOUS && earlier == null) ||
            (f.outcome[i] == MOVED_NEXT && later == null)) begin
          count(CNT_VETOES, 1);
          count(CNT_LOST_MOVES, 1);
        end
      end
      if (later != null)
        foreach (later.outcome[i]) begin
          if (later.uncertain.exists(i)) add_track(uncertain, later.word[i]);
          else if (later.outcome[i] == MOVED_PREVIOUS) moved_back.push_back(later.word[i]);
        end
      uncertain.maximum = uncertain.words.size();
      if (uncertain.maximum > 0) e.pools.push_back(uncertain);

      // fill the region of 32 entries in group order
      filled = 0;
      for (int g = 0; g < 3; g++) begin
        bit [63:0] group[$];
        group = (g == 0) ? moved_in : (g == 1) ? kept : moved_back;
        if (filled + group.size() <= REGION_ENTRIES) begin
          foreach (group[k]) e.certain.push_back(group[k]);
          filled += group.size();
        end else begin
          mta_pool overflow = new();
          int room = REGION_ENTRIES - filled;
          if (uncertain.maximum > 0) error("bench mixes uncertain results with a full region");
          foreach (group[k]) begin
            overflow.words.push_back(group[k]);
            overflow.track_only.push_back(0);
          end
          overflow.minimum = room;
          overflow.maximum = room;
          e.pools.push_back(overflow);
          count(CNT_ROB_DROPS, group.size() - room);
          filled = REGION_ENTRIES;
        end
      end
      return e;
    endfunction

    function void add_track(mta_pool pool, bit [63:0] word);
      pool.words.push_back(word);
      pool.track_only.push_back(1);
    endfunction

    // Compare one closed crossing
    function void release_crossing(int p, int bx, bit [63:0] seen[$]);
      mta_expected e;
      bit [63:0] remaining[$];
      int latency;
      e = expect_next(p);
      if (e == null) return;
      if (bx != e.bx)
        error($sformatf("out_bx %0d, expected %0d (tag %0d)", bx, e.bx, e.tag));
      remaining = seen;
      foreach (e.certain[k]) begin
        int found[$];
        found = remaining.find_first_index(x) with (x == e.certain[k]);
        if (found.size() == 0)
          error($sformatf("crossing %0d: missing word %h", e.bx, e.certain[k]));
        else
          remaining.delete(found[0]);
      end
      foreach (remaining[r]) begin
        bit matched = 0;
        foreach (e.pools[q]) begin
          if (!matched)
            foreach (e.pools[q].words[k]) begin
              if (!matched && (e.pools[q].track_only[k] ?
                               remaining[r][32:0] == e.pools[q].words[k][32:0] :
                               remaining[r] == e.pools[q].words[k])) begin
                matched = 1;
                e.pools[q].found++;
                e.pools[q].words.delete(k);
                e.pools[q].track_only.delete(k);
                break;
              end
            end
        end
        if (!matched) error($sformatf("crossing %0d: unexpected word %h", e.bx, remaining[r]));
      end
      foreach (e.pools[q]) begin
        if (e.pools[q].found < e.pools[q].minimum || e.pools[q].found > e.pools[q].maximum)
          error($sformatf("crossing %0d: %0d words of a pool, expected %0d to %0d", e.bx,
                          e.pools[q].found, e.pools[q].minimum, e.pools[q].maximum));
      end

      // counters of released words
      foreach (seen[k]) begin
        count(CNT_RESULTS, 1);
        if (seen[k][63]) count(CNT_SLOW, 1);
      end
      latency = p - e.last_input_period;
      if (e.measured) begin
        if (!e.legal) error($sformatf("crossing %0d is measured but its inputs are not traffic without contention", e.bx));
        if (latency > max_latency) max_latency = latency;
        latencies.push_back(latency);
        if (seen.size() < min_fits) min_fits = seen.size();
        if (latency_limit > 0 && latency > latency_limit) begin
          over_limit++;
          $display("BENCH note: crossing %0d latency %0d cycles, budget %0d", e.bx, latency, latency_limit);
        end
      end
      released_crossings++;

      // free the region
      previous_released = frames[0];
      frames[0].released = 1;
      void'(frames.pop_front());
      region_busy[e.tag] = 0;
      region_freed_period[e.tag] = p;
      if (p - refused_period[e.tag] < 4)
        error($sformatf("bx_start refused too close to the release of tag %0d", e.tag));
    endfunction

    function bit all_released();
      return frames.size() == 0;
    endfunction
  endclass

endpackage
