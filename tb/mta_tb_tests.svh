// Test sequences of the arbiter bench, included in mta_tb.

  // SHARED STEPS
  function automatic bit [39:0] line_stub(int stream, int index, int station, int chamber, int quality,
                                          int t0, int inv_beta = 256, int noise = 0);
    int path = cal.path_of(stream, chamber);
    int raw = t0 + (inv_beta * path) / 256 + noise - cal.offset_of(stream, chamber);
    if (raw > 32767) raw = 32767;
    if (raw < -32768) raw = -32768;
    return stub_word(index, station, chamber, quality, raw);
  endfunction

  // Track of the last candidate with this index in a frame.
  function automatic bit [32:0] track_in(cycle_t f[$], int index);
    bit [32:0] track = 0;
    foreach (f[c])
      for (int w = 0; w < 2; w++)
        if (f[c].cand_valid[w] && f[c].cand_data[48*w +: 5] == index[4:0]) track = f[c].cand_data[48*w+5 +: 33];
    return track;
  endfunction

  // Chamber number of entry i of a subsystem's loaded list.
  function automatic int chamber(int stream, int i);
    return cal.at(stream, i);
  endfunction

  // Stubs of one muon on chosen streams, all at one cycle or spread from a start cycle.
  function automatic void put_muon_stubs(ref cycle_t f[$], input int index, input int stubs, input int t0,
                                         input int inv_beta, input int cycle, input int per_cycle = 6,
                                         input int first_station = 0);
    int c = cycle;
    int in_cycle = 0;
    for (int j = 0; j < stubs; j++) begin
      int stream = j % 3;
      int station = (first_station + j) % 16;
      if (!put_stub(f, stream, c, line_stub(stream, index, station, chamber(stream, j), 3 + j % 5, t0, inv_beta)))
        begin
          c++;
          in_cycle = 0;
          void'(put_stub(f, stream, c, line_stub(stream, index, station, chamber(stream, j), 3 + j % 5, t0,
                                                 inv_beta)));
        end
      in_cycle++;
      if (in_cycle == per_cycle) begin
        in_cycle = 0;
        c++;
      end
    end
  endfunction

  // Stubs of several muons packed six a cycle, two a stream, from a start cycle.
  function automatic void burst_stubs(ref cycle_t f[$], input int indices[$], input int stubs, input int start);
    int position = 0;
    foreach (indices[i])
      for (int j = 0; j < stubs; j++) begin
        int stream = (position % 6) / 2;
        void'(put_stub(f, stream, start + position / 6,
                       line_stub(stream, indices[i], j, chamber(stream, j), 3 + j % 5, 10 * i - 20)));
        position++;
      end
  endfunction

  // First or last cycle of a frame with a stub for the lane, or -1.
  function automatic int lane_stub_cycle(cycle_t f[$], int lane, bit last);
    int found = -1;
    foreach (f[c])
      for (int w = 0; w < 6; w++)
        if (f[c].stub_valid[w] && int'(f[c].stub_data[40*w +: 5]) % LANES == lane && (last || found < 0))
          found = c;
    return found;
  endfunction

  // Stubs lost so far to the queue, then the counters cleared for the next part.
  task automatic settle_part(string where);
    bit [31:0] drops;
    read_register(ADDR_COUNTER + 4 * CNT_QUEUE_DROPS, drops);
    if (drops != 0) begin
      lost_stubs += drops;
      lost_parts = {lost_parts, (lost_parts == "") ? "" : ", ", $sformatf("%0d in %s", drops, where)};
    end
    clear_counters();
  endtask

  // The worst measured latency as the figure; legal traffic that lost a stub or went over the budget
  // stops the run.
  function automatic void judge_legal_traffic();
    string text = "";
    $display("FIGURE latency_cycles %0d", model.max_latency);
    if (lost_stubs > 0) text = $sformatf("%0d stubs of legal traffic lost (%s)", lost_stubs, lost_parts);
    if (model.over_limit > 0)
      text = {text, (text == "") ? "" : "; ", $sformatf("%0d crossings over the latency budget of %0d cycles, worst %0d",
                                                          model.over_limit, LATENCY_BUDGET, model.max_latency)};
    if (text != "") fail_now(text);
  endfunction

  // Fills a stream's cycles in index order with gaps, within the frame.
  function automatic void pack_stream_random(ref cycle_t f[$], input int stream, input bit [39:0] words[$]);
    int i = 0;
    for (int c = 0; c < FRAME && i < words.size(); c++) begin
      int left = words.size() - i;
      int room = 2 * (FRAME - c);
      int n = (left >= room - 1) ? 2 : rng.range(0, 2);
      if (rng.chance(50)) n = 2;
      for (int k = 0; k < n && i < words.size(); k++) begin
        void'(put_stub(f, stream, c, words[i]));
        i++;
      end
    end
    if (i < words.size()) fail("bench: stream does not fit its frame");
  endfunction

  // Fisher-Yates shuffle with the bench's generator. The queue's own shuffle() draws from each
  // simulator's generator, so one seed would give the candidates a different order in each.
  function automatic void shuffle_indices(ref int indices[$]);
    for (int i = indices.size() - 1; i > 0; i--) begin
      int j;
      int held;
      j = rng.range(0, i);
      held = indices[i];
      indices[i] = indices[j];
      indices[j] = held;
    end
  endfunction

  // A random crossing without contention: at most 32 stubs a lane, streams in index order.
  function automatic void random_crossing(ref cycle_t f[$], input int wild_percent = 0);
    stub_t all[$];
    int lane_stubs[LANES];
    int indices[$];
    new_frame(f, FRAME, rng.chance(8), 0);
    crossing_id++;
    for (int l = 0; l < LANES; l++) lane_stubs[l] = 0;
    for (int k = 0; k < INDEX_LIMIT; k++) if (rng.chance(70)) indices.push_back(k);
    shuffle_indices(indices);
    foreach (indices[i]) begin
      int c;
      int tries = 0;
      bit [31:0] reserved;
      bit [31:0] extra;
      do begin
        c = rng.range(0, FRAME - 1);
        tries++;
      end while (f[c].cand_valid == 2'b11 && tries < 100);
      reserved = rng.next();
      extra = rng.next();
      void'(put_candidate(f, c, candidate_word(indices[i], track_of(crossing_id, indices[i], extra), reserved)));
    end
    indices.sort();
    foreach (indices[i]) begin
      stub_t list[$];
      int k = indices[i];
      int n = rng.range(0, 9);
      int t0, inv_beta, noise;
      int kind = rng.range(0, 99);
      if (n > 32 - lane_stubs[k % LANES]) n = 32 - lane_stubs[k % LANES];
      if (rng.chance(5)) n = (32 - lane_stubs[k % LANES] < 16) ? 32 - lane_stubs[k % LANES] : 16;
      lane_stubs[k % LANES] += n;
      if (kind < wild_percent) begin
        t0 = rng.range(-40000, 40000);
        inv_beta = rng.range(-3000, 9000);
        noise = rng.range(0, 3000);
      end else if (kind < 45) begin
        t0 = rng.range(-190, 190);
        inv_beta = rng.range(200, 1000);
        noise = rng.range(0, 20);
      end else if (kind < 80) begin
        t0 = rng.chance(50) ? rng.range(205, 590) : -rng.range(205, 590);
        inv_beta = rng.range(200, 1000);
        noise = rng.range(0, 10);
      end else begin
        t0 = rng.range(-900, 900);
        inv_beta = rng.range(0, 1500);
        noise = rng.range(0, 60);
      end
      make_muon(cal, rng, k, n, t0, inv_beta, noise, rng.range(0, 2), list, 0, 7);
      all = {all, list};
    end
    for (int s = 0; s < 3; s++) begin
      bit [39:0] words[$];
      stream_words(all, s, words);
      pack_stream_random(f, s, words);
    end
  endfunction

  // Chambers with offsets and paths over their whole ranges.
  task automatic wide_tables(int per_subsystem);
    cal = new();
    for (int s = 0; s < 3; s++)
      for (int i = 0; i < per_subsystem; i++) begin
        int offset = rng.chance(20) ? (rng.chance(50) ? 32767 - rng.range(0, 99) : -32768 + rng.range(0, 99))
                                    : rng.range(-6000, 6000);
        int path = rng.chance(15) ? rng.range(2040, 65535) : rng.range(0, 2047);
        cal.add(s, 7 * i + 3 * s + 2, offset, path);
      end
  endtask

  task automatic random_weights();
    for (int s = 0; s < 3; s++) begin
      bit [31:0] w = rng.next();
      w[3:0] = 0;
      write_register(ADDR_WEIGHT0 + 4 * s, w);
    end
  endtask

  // SUSTAINED AND VIRUS
  // The virus's words, tables, weights and thresholds come from scripts/power_virus.py (make virus).
  `include "mta_virus_vectors.svh"

  task automatic virus_tables();
    cal = new();
    for (int i = 0; i < VIRUS_TABLE_WORDS; i++)
      cal.add(VIRUS_TABLE[i][0], VIRUS_TABLE[i][1], VIRUS_TABLE[i][2], VIRUS_TABLE[i][3]);
  endtask

  task automatic virus_registers();
    for (int s = 0; s < 3; s++) write_register(ADDR_WEIGHT0 + 4 * s, VIRUS_WEIGHTS[s]);
    set_thresholds(VIRUS_THRESHOLDS[0], VIRUS_THRESHOLDS[1], VIRUS_THRESHOLDS[2], VIRUS_THRESHOLDS[3],
                   VIRUS_THRESHOLDS[4]);
  endtask

  function automatic void virus_crossing(ref cycle_t f[$], input int n);
    new_frame(f, FRAME, 0, 1);
    foreach (f[c]) begin
      bit [345:0] v = VIRUS_CYCLES[n * FRAME + c];
      f[c].bx_start = v[345];
      f[c].bx_bc0 = v[344];
      f[c].cand_valid = v[343:342];
      f[c].cand_data = v[341:246];
      f[c].stub_valid = v[245:240];
      f[c].stub_data = v[239:0];
    end
  endfunction

  // Register reads while the virus runs, each register read back as written. They stop at the twelfth
  // frame, so that the write that clears RUN is not queued behind them.
  task automatic virus_reads();
    bit [31:0] address[9] = '{ADDR_ID, ADDR_WEIGHT0, ADDR_T0_KEEP, ADDR_WEIGHT0 + 4, ADDR_T0_MOVE,
                              ADDR_WEIGHT0 + 8, ADDR_BETA_MIN, ADDR_BETA_MAX, ADDR_BETA_SLOW};
    bit [31:0] expected[9] = '{ID_VALUE, VIRUS_WEIGHTS[0], VIRUS_THRESHOLDS[0], VIRUS_WEIGHTS[1],
                               VIRUS_THRESHOLDS[1], VIRUS_WEIGHTS[2], VIRUS_THRESHOLDS[2], VIRUS_THRESHOLDS[3],
                               VIRUS_THRESHOLDS[4]};
    int starts = 0;
    int reads = 0;
    fork
      while (starts < 12) begin
        @(posedge clk);
        if (bx_start) starts++;
      end
    join_none
    while (starts < 1) @(posedge clk);
    while (starts < 12) begin
      expect_register(address[reads % 9], expected[reads % 9], "register read while running");
      reads++;
    end
    $display("virus: %0d register reads while running", reads);
  endtask

  // Power window: from the fourth frame, when every lane pipeline is busy, to the end of the twelfth.
  task automatic window_figures();
    int starts = 0;
    while (starts < 13) begin
      @(posedge clk);
      if (bx_start) begin
        starts++;
        if (starts == 4) $display("FIGURE window_start_ns %0d", int'($realtime));
        if (starts == 13) $display("FIGURE window_end_ns %0d", int'($realtime));
      end
    end
  endtask

  task automatic test_sustained(bit virus);
    cycle_t frames[$];
    cycle_t f[$];
    fork
      window_figures();
    join_none
    if (virus)
      fork
        virus_reads();
      join_none
    wait_bridge();
    if (virus) virus_tables();
    else make_tables(16);
    load_tables();
    if (virus) virus_registers();
    model.latency_limit = virus ? 0 : LATENCY_BUDGET;
    for (int n = 0; n < 12; n++) begin
      if (virus) virus_crossing(f, n);
      else full_crossing(f, 1 + rng.range(0, 2), 1);
      frames = {frames, f};
    end
    run_frames(frames);
    finish_run(virus ? "virus" : "sustained");
    if (model.released_crossings != 13) fail($sformatf("%0d crossings released", model.released_crossings));
    $display("FIGURE fits_per_crossing %0d", model.min_fits);
    if (!virus) begin
      settle_part("sustained");
      judge_legal_traffic();
    end
  endtask

  // SPARSE THEN FULL
  // A crossing with two candidates and all its inputs in the first cycle.
  function automatic void sparse_crossing(ref cycle_t f[$], input int first, input int second);
    int index[2] = '{(first < second) ? first : second, (first < second) ? second : first};
    new_frame(f, FRAME, 0, 1);
    crossing_id++;
    for (int w = 0; w < 2; w++) begin
      int k = index[w];
      void'(put_candidate(f, 0, candidate_word(k, track_of(crossing_id, k))));
      for (int s = 0; s < 3; s++)
        void'(put_stub(f, s, 0, line_stub(s, k, 4 * s + w, chamber(s, 3 * w + s), 4, rng.range(-50, 50))));
    end
  endfunction

  // Stubs of one candidate in each cycle of a frame.
  function automatic void candidate_stub_cycles(cycle_t f[$], input int index, output int per_cycle[$]);
    per_cycle.delete();
    foreach (f[c]) begin
      int n = 0;
      for (int w = 0; w < 6; w++) if (f[c].stub_valid[w] && int'(f[c].stub_data[40*w +: 5]) == index) n++;
      per_cycle.push_back(n);
    end
  endfunction

  localparam int LATENCY_BUILT = 124;  // cycles, the specification's hold for the cases of sparse_full

  task automatic test_sparse_full();
    cycle_t frames[$];
    cycle_t f[$];
    int sparse_index[4][2] = '{'{23, 17}, '{18, 12}, '{21, 9}, '{22, 4}};
    wait_bridge();
    make_tables(16);
    load_tables();
    model.latency_limit = LATENCY_BUDGET;

    // full crossings, the last candidate's stubs in the last two cycles
    for (int r = 0; r < 4; r++) begin
      int per_cycle[$];
      sparse_crossing(f, sparse_index[r][0], sparse_index[r][1]);
      frames = {frames, f};
      full_crossing(f, 3, 1);
      candidate_stub_cycles(f, INDEX_LIMIT - 1, per_cycle);
      if (per_cycle[FRAME - 2] == 0 || per_cycle[FRAME - 1] + per_cycle[FRAME - 2] != 8)
        fail("bench: last candidate of the full crossing not split over the frame's last two cycles");
      frames = {frames, f};
    end

    // one lane's 32 stubs last in the frame, its last candidate's split over the last two cycles;
    // the lower candidate indices of the other lanes come first. An empty frame between the two
    // rounds puts each lane's case once into each of its banks.
    for (int round = 0; round < 2; round++)
    for (int lane = 0; lane < LANES; lane++) begin
      int per_cycle[$];
      if (round == 1 && lane == 0) begin
        new_frame(f);
        frames = {frames, f};
      end
      sparse_crossing(f, sparse_index[lane % 4][0], sparse_index[lane % 4][1]);
      frames = {frames, f};
      new_frame(f, FRAME, 0, 1);
      crossing_id++;
      for (int k = 0; k < lane; k++) begin
        int t0;
        int inv_beta;
        void'(put_candidate(f, k / 2, candidate_word(k, track_of(crossing_id, k))));
        inv_beta = rng.range(240, 300);
        t0 = rng.range(-100, 100);
        put_muon_stubs(f, k, 8, t0, inv_beta, 2 + 4 * k, 2);
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        int k = lane + LANES * slot;
        void'(put_candidate(f, 3 + slot / 2, candidate_word(k, track_of(crossing_id, k))));
      end
      lane_burst(f, lane, 0, 1);
      candidate_stub_cycles(f, lane + LANES * (SLOTS - 1), per_cycle);
      if (f.size() != FRAME || per_cycle[FRAME - 2] == 0 || per_cycle[FRAME - 1] + per_cycle[FRAME - 2] != 8)
        fail($sformatf("bench: lane %0d: last candidate not split over the frame's last two cycles", lane));
      for (int other = 0; other < LANES; other++)
        if (other != lane && lane_stub_cycle(f, other, 1) >= lane_stub_cycle(f, lane, 0))
          fail($sformatf("bench: lane %0d: stubs of lane %0d after its first", lane, other));
      frames = {frames, f};
    end
    run_frames(frames);
    finish_run("sparse_full");
    settle_part("sparse_full");
    judge_legal_traffic();
    if (model.max_latency > LATENCY_BUILT)
      fail_now($sformatf("sparse_full: worst latency %0d cycles, the specification holds its built cases to %0d",
                         model.max_latency, LATENCY_BUILT));
  endtask

  // RANDOM TRAFFIC
  // Candidate pairs of one lane in one cycle, every ordered slot pair in every lane.
  function automatic void slot_pair_crossing(ref cycle_t f[$], input int c);
    int pairs[6][4] = '{'{0, 1, 2, 3}, '{1, 0, 3, 2}, '{0, 2, 1, 3}, '{2, 0, 3, 1}, '{0, 3, 1, 2}, '{3, 0, 2, 1}};
    muon_t muons[$];
    int starts[3] = '{4, 4, 4};
    for (int l = 0; l < LANES; l++) begin
      int g = (c + l) % 6;
      for (int p = 0; p < 4; p++) begin
        muon_t m;
        int t0;
        int inv_beta;
        inv_beta = rng.range(200, 900);
        t0 = rng.range(-500, 500);
        m = muon(l + LANES * pairs[g][p], 4, t0, inv_beta, 4);
        m.cycle = 2 * l + p / 2;
        muons.push_back(m);
      end
    end
    build_crossing(f, muons, -1, starts);
  endfunction

  task automatic test_random();
    cycle_t frames[$];
    cycle_t f[$];
    int t0_keep;
    int beta_slow;
    wait_bridge();
    wide_tables(12);
    load_tables();
    model.latency_limit = 128;

    // slot pairs, default registers
    for (int c = 0; c < 6; c++) begin
      slot_pair_crossing(f, c);
      frames = {frames, f};
    end
    run_frames(frames);
    finish_run("random slot pairs");

    // mixed traffic, moves both ways and bx_bc0
    random_weights();
    frames.delete();
    for (int c = 0; c < 24; c++) begin
      random_crossing(f);
      frames = {frames, f};
    end
    run_frames(frames);
    finish_run("random traffic");

    // wide values with open windows, so the arithmetic shows in the words
    beta_slow = rng.range(0, 4095);
    t0_keep = rng.range(0, 300);
    set_thresholds(t0_keep, 2047, 0, 4095, beta_slow);
    frames.delete();
    for (int c = 0; c < 12; c++) begin
      random_crossing(f, 60);
      frames = {frames, f};
    end
    run_frames(frames);
    finish_run("random wide");
  endtask

  // LIMITS AND ERRORS
  task automatic limits_words();
    cycle_t frames[$];
    cycle_t f[$];
    new_frame(f);
    crossing_id++;

    // index drops
    void'(put_candidate(f, 0, candidate_word(24, track_of(crossing_id, 24))));
    void'(put_candidate(f, 1, candidate_word(31, track_of(crossing_id, 31))));
    void'(put_stub(f, 0, 1, line_stub(0, 25, 1, chamber(0, 0), 4, 0)));
    void'(put_stub(f, 2, 2, line_stub(2, 30, 2, chamber(2, 0), 4, 0)));

    // duplicate stub in another cycle of the frame
    void'(put_candidate(f, 2, candidate_word(0, track_of(crossing_id, 0))));
    put_muon_stubs(f, 0, 4, 30, 256, 3, 2);
    void'(put_stub(f, 1, 20, line_stub(1, 0, 1, chamber(1, 3), 6, 80)));

    // duplicate stubs in one cycle: stream 0 word 0 and 1, stream 2 word 0
    void'(put_candidate(f, 2, candidate_word(1, track_of(crossing_id, 1))));
    put_muon_stubs(f, 1, 3, -20, 256, 8, 3, 9);
    void'(put_stub(f, 0, 12, line_stub(0, 1, 7, chamber(0, 1), 5, -20)));
    void'(put_stub(f, 0, 12, line_stub(0, 1, 7, chamber(0, 2), 5, 60)));
    void'(put_stub(f, 2, 12, line_stub(2, 1, 7, chamber(2, 3), 7, -100)));

    // duplicate candidates in two cycles and in one cycle
    void'(put_candidate(f, 3, candidate_word(2, track_of(crossing_id, 2, 1))));
    void'(put_candidate(f, 6, candidate_word(2, track_of(crossing_id, 2, 2))));
    put_muon_stubs(f, 2, 5, 10, 256, 14);
    void'(put_candidate(f, 7, candidate_word(3, track_of(crossing_id, 3, 1))));
    void'(put_candidate(f, 7, candidate_word(3, track_of(crossing_id, 3, 2))));
    put_muon_stubs(f, 3, 5, -10, 300, 16);

    // stubs without candidate, candidate without stubs
    put_muon_stubs(f, 4, 4, 0, 256, 18);
    void'(put_candidate(f, 8, candidate_word(5, track_of(crossing_id, 5))));

    // one weighted stub among stubs of weight 0; equal path lengths
    void'(put_candidate(f, 9, candidate_word(6, track_of(crossing_id, 6))));
    void'(put_stub(f, 0, 20, line_stub(0, 6, 0, chamber(0, 0), 4, 0)));
    void'(put_stub(f, 1, 21, line_stub(1, 6, 1, chamber(1, 0), 0, 0)));
    void'(put_stub(f, 2, 21, line_stub(2, 6, 2, chamber(2, 1), 0, 50)));
    void'(put_candidate(f, 9, candidate_word(7, track_of(crossing_id, 7))));
    for (int j = 0; j < 3; j++) void'(put_stub(f, 0, 22 + j, line_stub(0, 7, j, chamber(0, 2), 5, 10 * j)));

    // all sixteen stations
    void'(put_candidate(f, 10, candidate_word(8, track_of(crossing_id, 8))));
    put_muon_stubs(f, 8, 16, 25, 270, 26);
    frames = {frames, f};

    // the same tag eight frames on: the orphan stubs' hit bits are gone
    for (int i = 0; i < 7; i++) begin
      new_frame(f);
      frames = {frames, f};
    end
    new_frame(f);
    crossing_id++;
    void'(put_candidate(f, 3, candidate_word(4, track_of(crossing_id, 4))));
    void'(put_candidate(f, 4, candidate_word(10, track_of(crossing_id, 10))));
    put_muon_stubs(f, 10, 6, 5, 256, 5);
    frames = {frames, f};
    run_frames(frames);
    finish_run("limits words");
    clear_counters();
  endtask

  task automatic limits_frames();
    cycle_t frames[$];
    cycle_t f[$];

    // words and a bx_start before RUN
    for (int i = 0; i < 6; i++) schedule.push_back(idle_cycle());
    new_frame(f, 10);
    void'(put_candidate(f, 2, candidate_word(0, track_of(crossing_id, 0))));
    void'(put_stub(f, 1, 3, line_stub(1, 0, 1, chamber(1, 0), 4, 0)));
    void'(put_stub(f, 2, 4, line_stub(2, 0, 2, chamber(2, 0), 4, 0)));
    foreach (f[i]) schedule.push_back(f[i]);
    while (schedule.size() > 0) @(negedge clk);

    // normal, early, missing and late bx_start, words in the gap
    new_frame(f);
    crossing_id++;
    void'(put_candidate(f, 1, candidate_word(0, track_of(crossing_id, 0))));
    put_muon_stubs(f, 0, 4, 20, 256, 2, 2);
    frames = {frames, f};
    new_frame(f, 20);
    crossing_id++;
    void'(put_candidate(f, 1, candidate_word(1, track_of(crossing_id, 1))));
    put_muon_stubs(f, 1, 4, -30, 256, 2, 2);
    frames = {frames, f};
    new_frame(f);
    crossing_id++;
    void'(put_candidate(f, 1, candidate_word(2, track_of(crossing_id, 2))));
    put_muon_stubs(f, 2, 4, 50, 256, 20, 2);
    for (int i = 0; i < 10; i++) f.push_back(idle_cycle());
    void'(put_candidate(f, 37, candidate_word(3, track_of(crossing_id, 3))));
    void'(put_stub(f, 0, 38, line_stub(0, 3, 1, chamber(0, 0), 4, 0)));
    void'(put_stub(f, 0, 38, line_stub(0, 3, 2, chamber(0, 1), 4, 0)));
    frames = {frames, f};
    new_frame(f);
    crossing_id++;
    void'(put_candidate(f, 1, candidate_word(3, track_of(crossing_id, 3))));
    put_muon_stubs(f, 3, 4, 0, 256, 2, 2);
    frames = {frames, f};
    run_frames(frames);

    // words after the run
    new_frame(f, 8);
    void'(put_candidate(f, 3, candidate_word(5, track_of(crossing_id, 5))));
    foreach (f[i]) schedule.push_back(f[i]);
    while (schedule.size() > 0) @(negedge clk);
    finish_run("limits frames");
    if (model.count_min[CNT_FRAME_ERRORS] != 2) fail("bench: frame error cases not reached");
    clear_counters();
  endtask

  task automatic limits_overrun();
    cycle_t frames[$];
    cycle_t f[$];
    // a full crossing keeps its region busy well past the refused bx_start, and the next frame comes
    // well after the release, so neither meets the region's release in the same few cycles
    full_crossing(f, 2);
    frames = {frames, f};
    for (int i = 0; i < 8; i++) begin
      new_frame(f, 1);
      frames = {frames, f};
    end
    for (int i = 0; i < FRAME - 1 + 200; i++) frames.push_back(idle_cycle());
    new_frame(f);
    crossing_id++;
    void'(put_candidate(f, 1, candidate_word(3, track_of(crossing_id, 3))));
    put_muon_stubs(f, 3, 4, 0, 256, 2, 2);
    frames = {frames, f};
    run_frames(frames);
    finish_run("limits overrun");
    if (model.count_min[CNT_OVERRUNS] == 0) fail("bench: overrun case not reached");
    clear_counters();
  endtask

  task automatic limits_headers();
    cycle_t frames[$];
    cycle_t f[$];
    int value[COUNTERS];
    new_frame(f);
    crossing_id++;
    for (int c = 0; c < 10; c++)
      for (int w = 0; w < 2; w++)
        void'(put_candidate(f, c, candidate_word(0, track_of(crossing_id, 0, 2 * c + w))));
    void'(put_candidate(f, 25, candidate_word(0, track_of(crossing_id, 0, 99))));
    put_muon_stubs(f, 0, 4, 15, 256, 2, 2);
    void'(put_candidate(f, 26, candidate_word(1, track_of(crossing_id, 1))));
    put_muon_stubs(f, 1, 4, -15, 256, 5, 2);
    frames = {frames, f};
    run_frames(frames);
    model.count_min[CNT_CANDIDATES] -= 20;
    model.count_min[CNT_DUP_CANDS] -= 20;
    model.count_max[CNT_HEADER_DROPS] += 20;
    model.count_min[CNT_HEADER_DROPS] += 1;
    finish_run("limits header queue");
    read_counters(value);
    if (value[CNT_CANDIDATES] + value[CNT_HEADER_DROPS] != 22 &&
        value[CNT_CANDIDATES] != 22)
      fail($sformatf("header queue: %0d candidates and %0d drops of 22", value[CNT_CANDIDATES],
                     value[CNT_HEADER_DROPS]));
    clear_counters();
  endtask

  // Six cycles of two candidates for each lane in turn overflow its five-entry header queue. A
  // late candidate for each slot, after the queue has drained, gives the header of the result.
  task automatic limits_header_overflow();
    cycle_t frames[$];
    cycle_t f[$];
    int value[COUNTERS];
    longint candidates_expected;
    for (int half = 0; half < 2; half++) begin
      new_frame(f);
      crossing_id++;
      for (int b = 0; b < 3; b++) begin
        int lane = 3 * half + b;
        for (int c = 0; c < 6; c++)
          for (int w = 0; w < 2; w++) begin
            int k = lane + LANES * ((2 * c + w) % SLOTS);
            void'(put_candidate(f, 6 * b + c, candidate_word(k, track_of(crossing_id, k, 100 + 2 * c + w))));
          end
        for (int slot = 0; slot < SLOTS; slot++) begin
          int k = lane + LANES * slot;
          void'(put_candidate(f, 22 + 4 * b + slot, candidate_word(k, track_of(crossing_id, k, 7 + slot))));
          put_muon_stubs(f, k, 3, 30 * slot - 40, 240 + 20 * b, 2 + 6 * b + slot, 3, 3 * slot);
        end
      end
      frames = {frames, f};
    end
    run_frames(frames);
    candidates_expected = model.count_min[CNT_CANDIDATES];
    model.count_min[CNT_CANDIDATES] -= 2 * LANES;
    model.count_min[CNT_DUP_CANDS] -= 2 * LANES;
    model.count_min[CNT_HEADER_DROPS] += LANES;
    model.count_max[CNT_HEADER_DROPS] += 2 * LANES;
    finish_run("limits header overflow in every lane");
    read_counters(value);
    if (candidates_expected != 16 * LANES || value[CNT_CANDIDATES] + value[CNT_HEADER_DROPS] != candidates_expected)
      fail($sformatf("header overflow: %0d candidates and %0d drops of %0d", value[CNT_CANDIDATES],
                     value[CNT_HEADER_DROPS], candidates_expected));
    clear_counters();
  endtask

  // A frame of three cycles after one lane's 32 stubs at the end of crossing A: the first stubs of A+2
  // find that lane's queue still holding A. They are dropped and counted, and A is fitted whole.
  task automatic limits_queue_crossing();
    cycle_t frames[$];
    cycle_t f[$];
    for (int lane = 0; lane < LANES; lane++) begin
      new_frame(f);
      crossing_id++;
      for (int slot = 0; slot < SLOTS; slot++) begin
        int k = lane + LANES * slot;
        void'(put_candidate(f, FRAME - 2 + slot / 2, candidate_word(k, track_of(crossing_id, k, rng.next()))));
      end
      lane_burst(f, lane, 0, 1);
      frames = {frames, f};
      new_frame(f, 3);
      crossing_id++;
      frames = {frames, f};
      new_frame(f);
      crossing_id++;
      void'(put_candidate(f, 5, candidate_word(lane, track_of(crossing_id, lane, rng.next()))));
      f[5].uncertain = 1;
      put_muon_stubs(f, lane, 2, 20, 256, 0, 2);
      frames = {frames, f};
    end
    run_frames(frames);
    model.count_min[CNT_STUBS] -= 2 * LANES;
    model.count_max[CNT_STUBS] -= 2 * LANES;
    model.count_min[CNT_QUEUE_DROPS] += 2 * LANES;
    model.count_max[CNT_QUEUE_DROPS] += 2 * LANES;
    finish_run("limits queue holding an older crossing");
    clear_counters();
  endtask

  task automatic limits_arithmetic();
    cycle_t frames[$];
    cycle_t f[$];
    cal.add(0, 200, 32767, 'hFFFF);
    cal.add(1, 201, -32768, 2048);
    cal.add(2, 202, 0, 2047);
    cal.add(0, 203, 100, 0);
    cal.add(1, 204, 5, 1);
    cal.add(2, 205, -7, 'h8000);
    for (int s = 0; s < 3; s++)
      for (int i = cal.count(s) - 2; i < cal.count(s); i++)
        write_register(table_address(s, cal.at(s, i)), cal.word[s][cal.at(s, i)]);
    set_thresholds(100, 2047, 0, 4095, 3000);
    new_frame(f);
    frames = {frames, f};
    new_frame(f);
    crossing_id++;
    for (int k = 0; k < 12; k++) begin
      void'(put_candidate(f, k / 2, candidate_word(k, track_of(crossing_id, k))));
      for (int j = 0; j < 3 + k % 5; j++) begin
        int s = (k + j) % 3;
        int c = cal.at(s, cal.count(s) - 1 - (j % 2));
        int times[6] = '{32767, -32768, 32000, -32000, 5000 * (k - 6), 17 * j * k};
        void'(put_stub(f, s, 1 + k * 2 + j / 2, stub_word(k, j, c, 1 + (j + k) % 7, times[(j + k) % 6])));
      end
    end
    // t0 saturated to 2047 and moved; to -2048 and vetoed
    void'(put_candidate(f, 30, candidate_word(12, track_of(crossing_id, 12))));
    void'(put_stub(f, 0, 30, stub_word(12, 0, 203, 4, 5000 - 100)));
    void'(put_stub(f, 1, 30, stub_word(12, 1, 204, 4, 5000 - 5)));
    void'(put_candidate(f, 30, candidate_word(13, track_of(crossing_id, 13))));
    void'(put_stub(f, 0, 31, stub_word(13, 0, 203, 4, -5000 - 100)));
    void'(put_stub(f, 1, 31, stub_word(13, 1, 204, 4, -5000 - 5)));
    frames = {frames, f};
    new_frame(f);
    frames = {frames, f};
    run_frames(frames);
    finish_run("limits arithmetic");
    for (int s = 0; s < 3; s++) cal.chamber_count[s] -= 2;
    default_thresholds();
    clear_counters();
  endtask

  task automatic limits_lost_moves();
    cycle_t frames[$];
    cycle_t f[$];
    muon_t muons[$];
    muons = '{muon(0, 6, -400), muon(1, 6, 30)};
    simple_crossing(f, muons);
    frames = {frames, f};
    muons = '{muon(2, 6, 400), muon(3, 6, -30)};
    simple_crossing(f, muons);
    frames = {frames, f};
    run_frames(frames, 0);
    finish_run("limits lost moves");
    if (model.count_min[CNT_LOST_MOVES] != 2)
      fail($sformatf("bench: %0d lost moves, expected 2", model.count_min[CNT_LOST_MOVES]));
    clear_counters();
  endtask

  task automatic limits_access();
    bit [31:0] value;
    bit [31:0] status;
    bit [31:0] address = table_address(1, chamber(1, 0));
    write_register(ADDR_CTRL, CTRL_RUN);
    expect_error_write(address, 32'h1234_5678, "table while running");
    expect_error_read(address, "table while running");
    expect_error_write(ADDR_CTRL, CTRL_RUN | CTRL_MBIST, "MBIST start while running");
    read_register(ADDR_STATUS, status);
    if (status[0] !== 1'b1 || status[2] !== 1'b0)
      fail($sformatf("STATUS %h after refused MBIST start", status));
    write_register(ADDR_CTRL, 0);
    wait_idle();
    read_register(address, value);
    if (value !== cal.word[1][chamber(1, 0)]) fail($sformatf("table word %h after refused write", value));
    check_counters("limits access");
  endtask

  task automatic test_limits();
    setup(8);
    limits_words();
    limits_frames();
    limits_overrun();
    limits_headers();
    limits_header_overflow();
    limits_queue_crossing();
    limits_arithmetic();
    limits_lost_moves();
    limits_access();
  endtask

  // STREAMS
  task automatic test_streams();
    cycle_t frames[$];
    cycle_t f[$];
    int value[COUNTERS];
    longint stubs_expected;
    wait_bridge();
    make_tables(12);
    load_tables();

    // every relative offset of the three streams
    model.latency_limit = LATENCY_BUDGET;
    for (int a = 0; a < 4; a++)
      for (int b = 0; b < 4; b++)
        for (int c = 0; c < 4; c++) begin
          muon_t muons[$];
          int starts[3] = '{a, b, c};
          for (int k = 0; k < INDEX_LIMIT; k++) muons.push_back(muon(k, 8, rng.range(-150, 150), 256, 4));
          build_crossing(f, muons, 0, starts, 1);
          frames = {frames, f};
        end
    run_frames(frames);
    finish_run("streams offsets");

    // a frame ending with six stubs for one lane; its stubs follow those of higher indices, so the
    // latency limit does not hold and the frame is not measured
    frames.delete();
    for (int l = 0; l < LANES; l++) begin
      new_frame(f);
      crossing_id++;
      for (int k = 0; k < INDEX_LIMIT; k++) begin
        void'(put_candidate(f, k / 2, candidate_word(k, track_of(crossing_id, k))));
        if (k != 18 + l) put_muon_stubs(f, k, 4, rng.range(-100, 100), 256, 2 + k, 2);
      end
      put_muon_stubs(f, 18 + l, 2, 40, 256, 30, 2, 10);
      put_muon_stubs(f, 18 + l, 6, 40, 256, 34, 6, 0);
      frames = {frames, f};
    end
    run_frames(frames);
    finish_run("streams six at the end");

    // one lane's 32 stubs in six cycles of one frame, and header bursts across a frame boundary
    frames.delete();
    for (int r = 0; r < 3; r++) begin
      int lane = (r == 0) ? 0 : 2;
      int indices[$];
      new_frame(f);
      crossing_id++;
      for (int slot = 0; slot < SLOTS; slot++) indices.push_back(lane + LANES * slot);
      for (int slot = 0; slot < SLOTS; slot++) begin
        int k = lane + LANES * slot;
        void'(put_candidate(f, (r == 1) ? 33 + slot / 2 : slot, candidate_word(k, track_of(crossing_id, k))));
      end
      burst_stubs(f, indices, 8, 4 + 10 * r);
      frames = {frames, f};
    end
    new_frame(f);
    crossing_id++;
    for (int slot = 0; slot < SLOTS; slot++) begin
      int k = 2 + LANES * slot;
      void'(put_candidate(f, slot / 2, candidate_word(k, track_of(crossing_id, k))));
      put_muon_stubs(f, k, 4, rng.range(-100, 100), 256, 4 + 3 * slot, 2);
    end
    frames = {frames, f};
    run_frames(frames);
    finish_run("streams single bursts");
    settle_part("streams offsets and single bursts");

    // out of order: one lane's bursts at the end of a frame and the start of the next
    model.latency_limit = 0;
    frames.delete();
    new_frame(f);
    frames = {frames, f};
    new_frame(f);
    crossing_id++;
    for (int slot = 0; slot < SLOTS; slot++) begin
      int k = LANES * slot;
      void'(put_candidate(f, slot, candidate_word(k, track_of(crossing_id, k))));
    end
    burst_stubs(f, '{0, 6, 12, 18}, 8, 29);
    frames = {frames, f};
    new_frame(f);
    crossing_id++;
    for (int slot = 0; slot < SLOTS; slot++) begin
      int k = LANES * slot;
      void'(put_candidate(f, 20 + slot, candidate_word(k, track_of(crossing_id, k))));
    end
    burst_stubs(f, '{0, 6, 12, 18}, 8, 0);
    for (int k = 1; k < INDEX_LIMIT; k++)
      if (k % LANES != 0) begin
        void'(put_candidate(f, 24 + k / 4, candidate_word(k, track_of(crossing_id, k))));
        put_muon_stubs(f, k, 4, rng.range(-100, 100), 256, 6 + k, 2);
      end
    frames = {frames, f};
    for (int i = 0; i < 2; i++) begin
      full_crossing(f, 2);
      frames = {frames, f};
    end
    run_frames(frames);
    stubs_expected = model.count_min[CNT_STUBS];
    finish_run("streams out of order");
    read_counters(value);
    if (value[CNT_STUBS] + value[CNT_QUEUE_DROPS] != stubs_expected)
      fail($sformatf("out of order: %0d stubs and %0d queue drops of %0d", value[CNT_STUBS],
                     value[CNT_QUEUE_DROPS], stubs_expected));
    $display("BENCH note: out of order run, QUEUE_DROPS %0d", value[CNT_QUEUE_DROPS]);
    clear_counters();

    model.latency_limit = LATENCY_BUDGET;
    streams_queue_phases();
    streams_header_boundary();
    streams_two_frame_burst();
    streams_reader_lag();
    streams_headerless_slot();
    judge_legal_traffic();
  endtask

  // One lane's 32 stubs in six cycles, for every lane and every column phase of its stub queue.
  // Each frame also sends one orphan stub to every other lane, which moves that lane's write
  // pointer by one, so over eight rounds each lane meets its burst at all eight phases.
  task automatic streams_queue_phases();
    cycle_t frames[$];
    cycle_t f[$];
    for (int r = 0; r < 8; r++)
      for (int lane = 0; lane < LANES; lane++) begin
        int indices[$];
        new_frame(f);
        crossing_id++;
        for (int slot = 0; slot < SLOTS; slot++) begin
          int k = lane + LANES * slot;
          indices.push_back(k);
          void'(put_candidate(f, slot / 2, candidate_word(k, track_of(crossing_id, k, rng.next()))));
        end
        burst_stubs(f, indices, 8, 2);
        for (int other = 0; other < LANES; other++)
          if (other != lane)
            void'(put_stub(f, 0, 12 + other, line_stub(0, other + LANES * (r % SLOTS), 15, chamber(0, r), 2, 0)));
        frames = {frames, f};
      end
    run_frames(frames);
    finish_run("streams queue phases");
    settle_part("streams queue phases");
  endtask

  // Eight headers of one lane in four cycles: the last two of a frame and the first two of the next.
  task automatic streams_header_boundary();
    cycle_t frames[$];
    cycle_t f[$];
    int value[COUNTERS];
    for (int j = 0; j <= LANES; j++) begin
      new_frame(f);
      crossing_id++;
      if (j > 0)
        for (int slot = 0; slot < SLOTS; slot++) begin
          int k = (j - 1) + LANES * slot;
          int t0;
          int inv_beta;
          void'(put_candidate(f, slot / 2, candidate_word(k, track_of(crossing_id, k, rng.next()))));
          inv_beta = rng.range(230, 330);
          t0 = rng.range(-150, 150);
          put_muon_stubs(f, k, 4, t0, inv_beta, 2 + 2 * slot, 2);
        end
      if (j < LANES)
        for (int slot = 0; slot < SLOTS; slot++) begin
          int k = j + LANES * slot;
          int t0;
          int inv_beta;
          void'(put_candidate(f, 33 + slot / 2, candidate_word(k, track_of(crossing_id, k, rng.next()))));
          inv_beta = rng.range(230, 330);
          t0 = rng.range(-150, 150);
          put_muon_stubs(f, k, 4, t0, inv_beta, 12 + 3 * slot, 2, 4);
        end
      frames = {frames, f};
    end
    run_frames(frames);
    finish_run("streams headers across a frame boundary");
    read_counters(value);
    if (value[CNT_HEADER_DROPS] != 0 || value[CNT_CANDIDATES] != 2 * LANES * SLOTS)
      fail($sformatf("headers across a frame boundary: %0d candidates, %0d header drops", value[CNT_CANDIDATES],
                     value[CNT_HEADER_DROPS]));
    settle_part("streams headers across a frame boundary");
  endtask

  // Stubs of four candidates of one lane, eight each as three, three and two over the streams in index order.
  function automatic void lane_burst(ref cycle_t f[$], input int lane, input int start, input bit at_end);
    int split[3] = '{3, 3, 2};
    for (int s = 0; s < 3; s++) begin
      bit [39:0] words[$];
      int first = 0;
      for (int x = 0; x < s; x++) first += split[x];
      for (int slot = 0; slot < SLOTS; slot++) begin
        int k = lane + LANES * slot;
        for (int j = 0; j < split[s]; j++)
          words.push_back(line_stub(s, k, first + j, chamber(s, first + j + slot), 3 + (j + slot) % 5,
                                    20 * slot - 30, 250 + 10 * slot));
      end
      void'(pack_stream(f, s, words, at_end ? FRAME - words.size() / 2 : start));
    end
  endfunction

  // Each lane in turn gets its four candidates and 32 stubs in the last cycles of frame N and again in
  // the first cycles of N+1. Both crossings are legal traffic and checked exactly.
  task automatic streams_two_frame_burst();
    cycle_t frames[$];
    cycle_t f[$];
    bit [31:0] drops;
    new_frame(f);
    frames = {frames, f};
    for (int lane = 0; lane < LANES; lane++)
      for (int n = 0; n < 2; n++) begin
        new_frame(f, FRAME, 0, 1);
        crossing_id++;
        for (int slot = 0; slot < SLOTS; slot++) begin
          int k = lane + LANES * slot;
          void'(put_candidate(f, (n == 0) ? FRAME - 2 + slot / 2 : slot / 2,
                              candidate_word(k, track_of(crossing_id, k, rng.next()))));
        end
        lane_burst(f, lane, 0, n == 0);
        frames = {frames, f};
      end
    run_frames(frames);
    finish_run("streams two-frame burst in every lane");
    read_register(ADDR_COUNTER + 4 * CNT_QUEUE_DROPS, drops);
    $display("FIGURE two_frame_burst_drops %0d", drops);
    settle_part("streams two-frame burst");
  endtask

  // A slot whose candidate never comes: one early stub of it and 15 in the frame's last cycles, while the
  // lane's other candidates (16 stubs, none, none) come early, F = 32. The crossing before has its inputs
  // in its first cycle, so both are measured against the limit.
  task automatic streams_headerless_slot();
    cycle_t frames[$];
    cycle_t f[$];
    int lanes[2] = '{3, 0};
    foreach (lanes[r]) begin
      int lane = lanes[r];
      sparse_crossing(f, (lane + 1) % LANES, (lane + 1) % LANES + LANES);
      frames = {frames, f};
      new_frame(f, FRAME, 0, 1);
      crossing_id++;
      for (int slot = 1; slot < SLOTS; slot++) begin
        int k = lane + LANES * slot;
        void'(put_candidate(f, 2 + slot / 2, candidate_word(k, track_of(crossing_id, k, rng.next()))));
      end
      void'(put_stub(f, 0, 0, line_stub(0, lane, 0, chamber(0, 0), 4, 10)));
      for (int station = 0; station < 16; station++)
        void'(put_stub(f, 0, 1 + station / 2, line_stub(0, lane + LANES, station, chamber(0, station), 3 + station % 5,
                                                         -20, 260)));
      for (int station = 1; station < 16; station++)
        void'(put_stub(f, 1 + station % 2, FRAME - 4 + (station - 1) / 4,
                       line_stub(1 + station % 2, lane, station, chamber(1 + station % 2, station), 4, 10)));
      frames = {frames, f};
    end
    run_frames(frames);
    finish_run("streams slot without a candidate");
    settle_part("streams slot without a candidate");
  endtask

  // A burst into the bank that the reader is still reading. Crossing A gives one lane two candidates
  // of 16 stubs in the last six cycles of its frame, A+1 gives that lane nothing, and A+2 gives it
  // four candidates with all 32 stubs in its first six cycles, into the bank of A. The single-port
  // bank is busy with A's 32 writes and 32 reads for at least 64 cycles from A's first stub, and
  // A+2's last stub comes well inside that, so the burst meets the reader on A's bank. The second
  // round is three frames on, so it uses the other bank.
  task automatic streams_reader_lag();
    cycle_t frames[$];
    cycle_t f[$];
    int lanes[2] = '{4, 1};
    foreach (lanes[r]) begin
      int lane = lanes[r];
      int first_of_a;
      int last_of_burst;

      // A
      new_frame(f, FRAME, 0, 1);
      crossing_id++;
      for (int slot = 0; slot < 2; slot++) begin
        int k = lane + LANES * slot;
        void'(put_candidate(f, 0, candidate_word(k, track_of(crossing_id, k, rng.next()))));
      end
      burst_stubs(f, '{lane, lane + LANES}, 16, FRAME - 6);
      first_of_a = frames.size() + lane_stub_cycle(f, lane, 0);
      frames = {frames, f};

      // A+1, other lanes only
      new_frame(f, FRAME, 0, 1);
      crossing_id++;
      for (int k = 0; k < LANES; k++)
        if (k != lane) begin
          int t0;
          int inv_beta;
          void'(put_candidate(f, k / 2, candidate_word(k, track_of(crossing_id, k, rng.next()))));
          inv_beta = rng.range(240, 300);
          t0 = rng.range(-100, 100);
          put_muon_stubs(f, k, 4, t0, inv_beta, 2 + 3 * k, 2);
        end
      frames = {frames, f};

      // A+2
      new_frame(f, FRAME, 0, 1);
      crossing_id++;
      for (int slot = 0; slot < SLOTS; slot++) begin
        int k = lane + LANES * slot;
        void'(put_candidate(f, slot / 2, candidate_word(k, track_of(crossing_id, k, rng.next()))));
      end
      lane_burst(f, lane, 0, 0);
      last_of_burst = frames.size() + lane_stub_cycle(f, lane, 1);
      frames = {frames, f};
      if (f.size() != FRAME || last_of_burst - first_of_a >= 2 * 32)
        fail($sformatf("bench: lane %0d: the burst ends %0d cycles after the first stub of A, not inside A's bank time",
                       lane, last_of_burst - first_of_a));
    end
    run_frames(frames);
    finish_run("streams burst against the reader");
    settle_part("streams burst against the reader");
  endtask

  // MOVES
  // A muon fitted 25.5 ns late or early is moved to the neighbour, not vetoed, with T0_MOVE at reset.
  task automatic moves_beyond_one_crossing();
    cycle_t frames[$];
    cycle_t f[$];
    muon_t muons[$];
    int value[COUNTERS];
    int base = model.crossing;
    expect_register(ADDR_T0_MOVE, 598, "T0_MOVE reset value");
    muons = '{muon(0, 5, 20)};
    simple_crossing(f, muons);
    frames = {frames, f};
    muons = '{muon(1, 5, 408), muon(2, 6, -408), muon(8, 5, 407, 300, 2), muon(9, 5, -409, 280, 2)};
    simple_crossing(f, muons);
    watch(track_in(f, 1), 1, base + 3, "t0 +25.5 ns");
    watch(track_in(f, 2), 2, base + 1, "t0 -25.5 ns");
    watch(track_in(f, 8), 1, base + 3, "t0 about +25.5 ns");
    watch(track_in(f, 9), 2, base + 1, "t0 about -25.5 ns");
    frames = {frames, f};
    muons = '{muon(3, 5, -10)};
    simple_crossing(f, muons);
    frames = {frames, f};
    run_frames(frames);
    finish_run("moves beyond one crossing");
    settle_watched();
    read_counters(value);
    if (value[CNT_MOVES] != 4 || value[CNT_VETOES] != 0)
      fail($sformatf("moves beyond one crossing: MOVES %0d, VETOES %0d, expected 4 and 0", value[CNT_MOVES],
                     value[CNT_VETOES]));
    clear_counters();
  endtask

  // A stop closes the last crossing L alone; after a restart, moves into the crossing before the
  // first one are lost, and nothing comes out under L again.
  task automatic moves_stop_restart();
    cycle_t frames[$];
    cycle_t f[$];
    muon_t muons[$];
    int value[COUNTERS];
    int base = model.crossing;
    int last;
    int released;
    muons = '{muon(0, 5, 30), muon(7, 5, -350)};
    simple_crossing(f, muons);
    watch(track_in(f, 7), -1, -1, "move out of the first crossing of a run");
    frames = {frames, f};
    muons = '{muon(1, 5, -20), muon(2, 5, 400)};
    simple_crossing(f, muons);
    watch(track_in(f, 2), -1, -1, "move out of the last crossing of a run");
    frames = {frames, f};
    run_frames(frames, 0);
    finish_run("moves up to a stop");
    last = base + 2;
    if (released_bx.size() == 0 || released_bx[$] != last)
      fail($sformatf("no out_last for crossing %0d, the last before the stop", last));

    repeat (60) @(negedge clk);
    released = released_bx.size();
    frames.delete();
    muons = '{muon(3, 5, -400), muon(4, 5, 15), muon(11, 6, -410)};
    simple_crossing(f, muons);
    watch(track_in(f, 3), -1, -1, "move before the first crossing of a run");
    watch(track_in(f, 11), -1, -1, "second move before the first crossing of a run");
    watch(track_in(f, 4), 0, last + 1, "kept in the first crossing of a run");
    frames = {frames, f};
    muons = '{muon(5, 5, -300), muon(6, 5, 5)};
    simple_crossing(f, muons);
    watch(track_in(f, 5), 2, last + 1, "move into the first crossing of a run");
    frames = {frames, f};
    run_frames(frames);
    finish_run("moves after a restart");
    settle_watched();
    for (int i = released; i < released_bx.size(); i++)
      if (released_bx[i] == last) fail($sformatf("crossing %0d released again after the restart", last));
    if (released_bx.size() - released != 3 || released_bx[released] != last + 1)
      fail($sformatf("%0d crossings after the restart, the first %0d, expected 3 from %0d",
                     released_bx.size() - released, released_bx[released], last + 1));
    read_counters(value);
    if (value[CNT_LOST_MOVES] != 4 || value[CNT_MOVES] != 5 || value[CNT_VETOES] != 4)
      fail($sformatf("stop and restart: LOST_MOVES %0d, MOVES %0d, VETOES %0d, expected 4, 5 and 4",
                     value[CNT_LOST_MOVES], value[CNT_MOVES], value[CNT_VETOES]));
  endtask

  task automatic test_moves();
    cycle_t frames[$];
    cycle_t f[$];
    muon_t muons[$];
    int outcomes[6] = '{0, 300, -300, 0, 300, -300};
    wait_bridge();
    make_tables(8);
    load_tables();
    moves_beyond_one_crossing();
    moves_stop_restart();
    clear_counters();

    // kept and moved results of one cycle on the same ROB entry numbers
    muons.delete();
    for (int k = 0; k < 4; k++) muons.push_back(muon(k, 6, 10 * k));
    simple_crossing(f, muons);
    frames = {frames, f};
    for (int r = 0; r < 3; r++) begin
      muons.delete();
      for (int l = 0; l < LANES; l++) muons.push_back(muon(l + LANES * r, 8, outcomes[(l + r) % 6]));
      simple_crossing(f, muons);
      frames = {frames, f};
    end
    new_frame(f);
    frames = {frames, f};

    // a full region: one move in, 24 kept, eight moves in from the next crossing
    muons = '{muon(5, 5, 350)};
    simple_crossing(f, muons);
    frames = {frames, f};
    muons.delete();
    for (int k = 0; k < INDEX_LIMIT; k++) muons.push_back(muon(k, 4, rng.range(-150, 150)));
    simple_crossing(f, muons);
    frames = {frames, f};
    muons.delete();
    for (int k = 0; k < 8; k++) muons.push_back(muon(k, 4, -rng.range(250, 500)));
    simple_crossing(f, muons);
    frames = {frames, f};

    // the edges of the keep and move windows on both sides
    muons = '{muon(0, 5, 199), muon(1, 5, 200), muon(2, 5, -199), muon(3, 5, -200), muon(4, 5, 598),
              muon(5, 5, 599), muon(6, 5, -598), muon(7, 5, -599)};
    simple_crossing(f, muons);
    frames = {frames, f};

    // moves both ways across bx_bc0
    muons = '{muon(0, 5, 400), muon(7, 5, -20)};
    simple_crossing(f, muons);
    frames = {frames, f};
    muons = '{muon(1, 5, -400), muon(8, 5, 20), muon(14, 5, 330)};
    simple_crossing(f, muons, 1);
    frames = {frames, f};
    muons = '{muon(2, 5, -260)};
    simple_crossing(f, muons);
    frames = {frames, f};
    run_frames(frames);
    finish_run("moves");
    if (model.count_min[CNT_ROB_DROPS] != 1) fail("bench: full region not reached");
    clear_counters();

    // the orbit wrap from 3563 to 0, short frames up to it
    frames.delete();
    new_frame(f, FRAME, 1);
    frames = {frames, f};
    for (int n = 1; n < ORBIT_LAST - 1; n++) begin
      new_frame(f, 10);
      frames = {frames, f};
    end
    muons = '{muon(3, 5, 20)};
    simple_crossing(f, muons);
    frames = {frames, f};
    muons = '{muon(4, 5, 420), muon(5, 5, -10)};
    simple_crossing(f, muons);
    frames = {frames, f};
    muons = '{muon(6, 5, -420), muon(11, 5, 380)};
    simple_crossing(f, muons);
    frames = {frames, f};
    muons = '{muon(0, 5, -300)};
    simple_crossing(f, muons);
    frames = {frames, f};
    run_frames(frames);
    finish_run("moves orbit wrap");
  endtask

  // MOVES AT THE LATENCY BUDGET
  // Crossing N has its inputs in its first cycle and N+1 fills every lane, with each lane's last
  // result moved back into N. The output ports show N's region in release order and its out_last,
  // so a round cannot pass without its case happening.
  bit probe_on = 0;
  int start_cycles[$];
  int out_last_cycle[int];
  bit [63:0] out_region[int][$];
  bit [63:0] out_words[$];

  always @(posedge clk)
    if (probe_on) begin
      if (bx_start === 1'b1) start_cycles.push_back(period);
      if (out_valid[0] === 1'b1) out_words.push_back(out_data[63:0]);
      if (out_valid[1] === 1'b1) out_words.push_back(out_data[127:64]);
      if (out_last === 1'b1) begin
        out_last_cycle[int'(out_bx)] = period;
        out_region[int'(out_bx)] = out_words;
        out_words.delete();
      end
    end

  // Crossing N+1 of a round, by shape:
  //   0: 24 candidates of eight stubs, headers two a cycle from the first cycle
  //   1: the same stubs, each lane's four headers in two cycles of the frame's last twelve, lane 5 last
  //   2: two candidates of 16 stubs a lane, both headers of a lane in one of the last six cycles, lane 5 last
  // Stubs run in index order from the fourth cycle to the frame's last, and every lane's last candidate
  // has t0 = -300, which moves it into N.
  function automatic void moves_latency_crossing(ref cycle_t f[$], input int shape, output int last_index[LANES]);
    muon_t muons[$];
    int starts[3] = '{3, 3, 3};
    int count = (shape == 2) ? 2 * LANES : INDEX_LIMIT;
    for (int k = 0; k < count; k++) begin
      int lane = k % LANES;
      bit last = k >= count - LANES;
      int t0 = rng.range(-100, 100);
      int inv_beta = rng.range(240, 300);
      muon_t m = muon(k, (shape == 2) ? 16 : 8, last ? -300 : t0, inv_beta, 6);
      case (shape)
        0: m.cycle = k / 2;
        1: m.cycle = FRAME - 2 - 2 * (LANES - 1 - lane) + (k / LANES) / 2;
        default: m.cycle = FRAME - 1 - (LANES - 1 - lane);
      endcase
      muons.push_back(m);
      last_index[lane] = k;
    end
    build_crossing(f, muons, -1, starts, 1);
  endfunction

  // One round: N, N+1 and the run's trailing frame.
  task automatic moves_latency_round(string name, int shape, output int latency);
    cycle_t frames[$];
    cycle_t f[$];
    int last_index[LANES];
    int bx = model.crossing + 1;
    int next_id;
    int region_size;
    int frame_end;
    bit [LANES-1:0] moved;
    string text;

    // N, then N+1
    sparse_crossing(f, 23, 17);
    frames = {frames, f};
    moves_latency_crossing(f, shape, last_index);
    next_id = crossing_id;
    if (f.size() != FRAME) fail($sformatf("%s: bench: crossing N+1 is %0d cycles long", name, f.size()));
    text = "";
    for (int l = 0; l < LANES; l++) begin
      int per_cycle[$];
      int first = -1;
      int final_cycle = -1;
      candidate_stub_cycles(f, last_index[l], per_cycle);
      foreach (per_cycle[c])
        if (per_cycle[c] > 0) begin
          if (first < 0) first = c;
          final_cycle = c;
        end
      text = {text, $sformatf(" %0d:%0d-%0d", last_index[l], first, final_cycle)};
      watch(track_in(f, last_index[l]), 2, bx, $sformatf("%s: last result of lane %0d", name, l));
    end
    $display("BENCH note: %s: frame cycles of each lane's last candidate's stubs,%s", name, text);
    if (shape != 2) begin
      int per_cycle[$];
      candidate_stub_cycles(f, INDEX_LIMIT - 1, per_cycle);
      if (per_cycle[FRAME - 2] == 0 || per_cycle[FRAME - 1] + per_cycle[FRAME - 2] != 8)
        fail($sformatf("%s: bench: last candidate not split over the frame's last two cycles", name));
    end
    frames = {frames, f};

    start_cycles.delete();
    out_last_cycle.delete();
    out_region.delete();
    out_words.delete();
    probe_on = 1;
    run_frames(frames);
    finish_run(name);
    probe_on = 0;
    settle_watched();
    latency = -1;
    if (start_cycles.size() < 2 || !out_last_cycle.exists(bx) || !out_last_cycle.exists(bx + 1)) begin
      fail($sformatf("%s: %0d frames seen and no out_last of N or N+1", name, start_cycles.size()));
      return;
    end
    frame_end = start_cycles[1] + FRAME;

    // N's region ends with every lane's last result of N+1, moved
    region_size = out_region[bx].size();
    moved = '0;
    for (int e = region_size - LANES; e < region_size; e++) begin
      bit [63:0] word = (e >= 0) ? out_region[bx][e] : '0;
      if (e >= 0 && word[62:61] == 2'd2 && word[16:5] == next_id[11:0])
        for (int l = 0; l < LANES; l++)
          if (word[4:0] == last_index[l][4:0]) moved[l] = 1'b1;
    end
    if (moved != '1)
      fail($sformatf("%s: the last %0d entries of N's region hold the moved last results of lanes %b, not of all",
                     name, LANES, moved));
    latency = out_last_cycle[bx] - start_cycles[0];

    text = "";
    for (int e = 0; e < region_size; e++)
      text = {text, (out_region[bx][e][16:5] == next_id[11:0]) ? " +" : " ",
              $sformatf("%0d/%0d", out_region[bx][e][4:0], out_region[bx][e][62:61])};
    $display("BENCH note: %s: N's region in release order (+ from N+1, index/outcome):%s", name, text);
    $display("BENCH note: %s: out_last of N %0d cycles after the end of frame N+1", name,
             out_last_cycle[bx] - frame_end);
    $display("FIGURE moves_latency_%s_n %0d", name, latency);
    $display("FIGURE moves_latency_%s_n1 %0d", name, out_last_cycle[bx + 1] - (frame_end - 1));
  endtask

  task automatic test_moves_latency();
    string names[3] = '{"full", "late_headers", "long_candidates"};
    int latency[3];
    wait_bridge();
    make_tables(16);
    load_tables();
    model.latency_limit = LATENCY_BUDGET;
    for (int shape = 0; shape < 3; shape++) begin
      moves_latency_round(names[shape], shape, latency[shape]);
      settle_part(names[shape]);
    end
    judge_legal_traffic();
  endtask

  // LATENCY UNDER RANDOM LEGAL TRAFFIC
  // Each lane of a crossing gets a load (stubs per slot) and a timing for its headers and stubs. The
  // plan of the crossing being built is held here.
  localparam int LOAD_EMPTY = 0;
  localparam int LOAD_EIGHTS = 1;
  localparam int LOAD_SHORT = 2;
  localparam int LOAD_LONG = 3;
  localparam int LOAD_ORPHAN = 4;
  localparam int LOAD_LIGHT = 5;
  localparam int LOAD_MIXED = 6;
  localparam int LOAD_FIRST = 7;

  localparam int STUBS_SPREAD = 0;
  localparam int STUBS_CROWDED = 1;
  localparam int STUBS_SPLIT = 2;
  localparam int STUBS_EARLY = 3;
  localparam int STUBS_FIRST = 4;

  localparam int HEADERS_EARLY = 0;
  localparam int HEADERS_LATE = 1;
  localparam int HEADERS_LAST = 2;
  localparam int HEADERS_ANY = 3;
  localparam int HEADERS_FIRST = 4;
  localparam int HEADERS_END = 5;
  localparam int HEADERS_REVERSED = 6;

  localparam int CROSSING_SPARSE = 0;
  localparam int CROSSING_HEAVY = 1;
  localparam int CROSSING_MIXED = 2;

  int plan_stubs[LANES][SLOTS];   // -1: the slot sends nothing
  bit plan_header[LANES][SLOTS];  // 0 with stubs: stubs without a candidate
  int plan_load[LANES];
  int plan_timing[LANES];
  int plan_headers[LANES];
  int plan_crowd[LANES];          // last cycles of the frame that late stubs go to
  bit [2:0] plan_streams[LANES];  // streams that the lane's stations are drawn on
  int plan_order[$];              // lanes in the order they take their places

  typedef struct {
    int index;
    int station;
    int stream;
    int want;
    int low;
    int high;
    int cycle;
  } wanted_stub_t;

  function automatic string load_name(int load);
    case (load)
      LOAD_EMPTY: return "empty";
      LOAD_EIGHTS: return "eights";
      LOAD_SHORT: return "short";
      LOAD_LONG: return "long";
      LOAD_ORPHAN: return "orphan";
      LOAD_LIGHT: return "light";
      LOAD_MIXED: return "mixed";
      default: return "first";
    endcase
  endfunction

  function automatic string timing_name(int timing, int headers, int crowd);
    string stubs;
    string heads;
    case (timing)
      STUBS_SPREAD: stubs = "spread";
      STUBS_CROWDED: stubs = $sformatf("crowded%0d", crowd);
      STUBS_SPLIT: stubs = $sformatf("split%0d", crowd);
      STUBS_EARLY: stubs = "early";
      default: stubs = "first";
    endcase
    case (headers)
      HEADERS_EARLY: heads = "early";
      HEADERS_LATE: heads = "late";
      HEADERS_LAST: heads = "last2";
      HEADERS_ANY: heads = "any";
      HEADERS_END: heads = "end";
      HEADERS_REVERSED: heads = "reversed";
      default: heads = "first";
    endcase
    return {"stubs ", stubs, " headers ", heads};
  endfunction

  function automatic string crossing_name(int kind);
    case (kind)
      CROSSING_SPARSE: return "sparse";
      CROSSING_HEAVY: return "heavy";
      default: return "mixed";
    endcase
  endfunction

  // Slot kinds: 0 nothing, 1 candidate without stubs, 2 one to seven stubs, 3 eight, 4 nine to 16,
  // 5 stubs without a candidate. A slot takes what is left of the lane's F and stubs, or nothing.
  function automatic void plan_slot(int lane, int slot, int kind, ref int fit_time, ref int stub_count);
    int n;
    bit candidate = (kind != 5);
    case (kind)
      0: return;
      1: n = 0;
      2: n = rng.range(1, 7);
      3: n = 8;
      4: n = rng.range(9, 16);
      default: n = rng.range(1, 16);
    endcase
    if (n > 32 - stub_count) n = 32 - stub_count;
    if (candidate && n > 32 - fit_time) n = 32 - fit_time;
    if (candidate && fit_time + ((n > 8) ? n : 8) > 32) return;
    if (!candidate && n <= 0) return;
    plan_stubs[lane][slot] = n;
    plan_header[lane][slot] = candidate;
    stub_count += n;
    if (candidate) fit_time += (n > 8) ? n : 8;
  endfunction

  function automatic void plan_lane(int lane, int load, int timing, int headers);
    int slots[$] = '{0, 1, 2, 3};
    int fit_time = 0;
    int stub_count = 0;
    int long_kinds[4] = '{4, 3, 2, 1};
    int orphan_kinds[3] = '{3, 2, 4};
    for (int slot = 0; slot < SLOTS; slot++) begin
      plan_stubs[lane][slot] = -1;
      plan_header[lane][slot] = 0;
    end
    plan_load[lane] = load;
    plan_timing[lane] = timing;
    plan_headers[lane] = headers;
    plan_crowd[lane] = rng.range(6, 10);
    plan_streams[lane] = 3'b111;
    shuffle_indices(slots);
    foreach (slots[i]) begin
      int kind;
      case (load)
        LOAD_EMPTY: kind = 0;
        LOAD_EIGHTS: kind = 3;
        LOAD_SHORT: kind = 2;
        LOAD_LONG: kind = (i == 0) ? 4 : long_kinds[rng.range(0, 3)];
        LOAD_ORPHAN: kind = (i == 0) ? 5 : orphan_kinds[rng.range(0, 2)];
        LOAD_LIGHT: begin
          bit second;
          second = rng.chance(50);
          kind = (i == 0 || (i == 1 && second)) ? 2 + second : 0;
        end
        default: kind = rng.range(0, 5);
      endcase
      plan_slot(lane, slots[i], kind, fit_time, stub_count);
    end
  endfunction

  // Crossing N of the worst case: up to two indices, at most six stubs, all in the frame's first cycle.
  function automatic void plan_sparse();
    int indices[$];
    int budget = 6;
    int count;
    plan_order.delete();
    for (int l = 0; l < LANES; l++) begin
      plan_lane(l, LOAD_EMPTY, STUBS_FIRST, HEADERS_FIRST);
      plan_order.push_back(l);
    end
    for (int k = 0; k < INDEX_LIMIT; k++) indices.push_back(k);
    shuffle_indices(indices);
    count = rng.range(0, 2);
    for (int i = 0; i < count; i++) begin
      int k = indices[i];
      int n;
      n = rng.range(0, budget);
      plan_load[k % LANES] = LOAD_FIRST;
      plan_stubs[k % LANES][k / LANES] = n;
      plan_header[k % LANES][k / LANES] = rng.chance(85);
      if (n == 0) plan_header[k % LANES][k / LANES] = 1;
      budget -= n;
    end
  endfunction

  // Crossing N+1 of the worst case: one or two lanes take their places first with late headers and
  // stubs at the frame's end, the first one mostly with four candidates of eight stubs in the last six
  // to ten cycles; the others fit around them.
  function automatic void plan_heavy();
    int lanes[$];
    int focus_loads[8] = '{LOAD_EIGHTS, LOAD_EIGHTS, LOAD_EIGHTS, LOAD_EIGHTS, LOAD_ORPHAN, LOAD_ORPHAN, LOAD_LONG,
                           LOAD_MIXED};
    int other_loads[6] = '{LOAD_EMPTY, LOAD_EIGHTS, LOAD_LONG, LOAD_SHORT, LOAD_ORPHAN, LOAD_LIGHT};
    int other_timings[3] = '{STUBS_SPREAD, STUBS_EARLY, STUBS_SPLIT};
    int other_headers[3] = '{HEADERS_ANY, HEADERS_EARLY, HEADERS_LATE};
    int focus;
    focus = rng.chance(75) ? 2 : 1;
    if (LANES == 1) focus = 1;
    for (int l = 0; l < LANES; l++) lanes.push_back(l);
    shuffle_indices(lanes);
    plan_order = lanes;
    foreach (lanes[i]) begin
      int load;
      int timing;
      int headers;
      int draw;
      draw = rng.range(0, 99);
      if (i == 0 && draw < 60) begin
        load = LOAD_EIGHTS;
        timing = STUBS_CROWDED;
        draw = rng.range(0, 99);
        headers = (draw < 40) ? HEADERS_LAST : (draw < 85) ? HEADERS_END : HEADERS_LATE;
      end else if (i < focus) begin
        load = focus_loads[rng.range(0, 7)];
        draw = rng.range(0, 99);
        timing = (draw < 42) ? STUBS_SPLIT : (draw < 92) ? STUBS_CROWDED : STUBS_SPREAD;
        draw = rng.range(0, 99);
        headers = (draw < 30) ? HEADERS_LAST : (draw < 60) ? HEADERS_END : (draw < 85) ? HEADERS_REVERSED :
                  (draw < 95) ? HEADERS_LATE : HEADERS_ANY;
      end else begin
        load = other_loads[rng.range(0, 5)];
        timing = other_timings[rng.range(0, 2)];
        headers = other_headers[rng.range(0, 2)];
      end
      plan_lane(lanes[i], load, timing, headers);
      if (i < focus && timing != STUBS_CROWDED && rng.chance(50)) begin
        int unused;
        unused = rng.range(0, 2);
        plan_streams[lanes[i]] = ~(3'b001 << unused);
      end
    end
  endfunction

  function automatic void plan_mixed();
    int lanes[$];
    for (int l = 0; l < LANES; l++) lanes.push_back(l);
    shuffle_indices(lanes);
    plan_order = lanes;
    foreach (lanes[i]) begin
      int load;
      int timing;
      int headers;
      load = rng.range(LOAD_EIGHTS, LOAD_MIXED);
      if (rng.chance(25)) load = LOAD_EMPTY;
      timing = rng.range(STUBS_SPREAD, STUBS_EARLY);
      headers = rng.range(HEADERS_EARLY, HEADERS_ANY);
      plan_lane(lanes[i], load, timing, headers);
    end
  endfunction

  // Stations of a slot, distinct, the first two of either parity so that the fit has two path lengths.
  function automatic void slot_stations(int n, output int stations[$]);
    bit used[STATIONS];
    stations.delete();
    foreach (used[i]) used[i] = 0;
    for (int j = 0; j < n; j++) begin
      int station;
      do begin
        station = rng.range(0, STATIONS - 1);
        if (j < 2) station = 2 * (station / 2) + j;
      end while (used[station]);
      used[station] = 1;
      stations.push_back(station);
    end
  endfunction

  function automatic int wanted_cycle(int timing, int crowd, bit early);
    case (timing)
      STUBS_SPREAD: return rng.range(0, FRAME - 1);
      STUBS_CROWDED: return rng.range(FRAME - crowd, FRAME - 1);
      STUBS_SPLIT: return early ? rng.range(0, FRAME - 15) : rng.range(FRAME - crowd, FRAME - 1);
      STUBS_EARLY: return rng.range(0, 12);
      default: return 0;
    endcase
  endfunction

  // A lane's stubs with the cycles they want, stations on streams at random. Each stream's wanted
  // cycles rise with the slot; a split lane sends its lowest 15 to 45 percent on each stream early.
  function automatic void lane_wishes(int lane, ref wanted_stub_t wishes[$]);
    wanted_stub_t mine[$];
    for (int slot = 0; slot < SLOTS; slot++)
      if (plan_stubs[lane][slot] > 0) begin
        int stations[$];
        slot_stations(plan_stubs[lane][slot], stations);
        foreach (stations[j]) begin
          wanted_stub_t w;
          w.index = lane + LANES * slot;
          w.station = stations[j];
          do w.stream = rng.range(0, 2); while (!plan_streams[lane][w.stream]);
          w.low = 0;
          w.high = (plan_timing[lane] == STUBS_FIRST) ? 0 : FRAME - 1;
          w.want = 0;
          w.cycle = -1;
          mine.push_back(w);
        end
      end
    for (int s = 0; s < 3; s++) begin
      int times[$];
      int count = 0;
      int early;
      int next = 0;
      foreach (mine[i]) if (mine[i].stream == s) count++;
      early = (count * rng.range(15, 45) + 50) / 100;
      for (int j = 0; j < count; j++) begin
        int t;
        t = wanted_cycle(plan_timing[lane], plan_crowd[lane], j < early);
        times.push_back(t);
      end
      times.sort();
      foreach (mine[i])
        if (mine[i].stream == s) begin
          mine[i].want = times[next];
          next++;
        end
    end
    wishes = {wishes, mine};
  endfunction

  // Stubs in the lanes' order, each on the free word place nearest its wanted cycle that keeps the
  // stream in index order, on its own stream or else on another. A stub without such a place is left
  // out, which only lowers its lane's F.
  function automatic int place_stubs(wanted_stub_t wishes[$], output wanted_stub_t placed[$]);
    int used[3][FRAME];
    int left_out = 0;
    placed.delete();
    foreach (used[s, c]) used[s][c] = 0;
    foreach (wishes[i]) begin
      bit done = 0;
      for (int t = 0; t < 3 && !done; t++) begin
        int s = (wishes[i].stream + t) % 3;
        int low = wishes[i].low;
        int high = wishes[i].high;
        int best = -1;
        foreach (placed[j])
          if (placed[j].stream == s) begin
            if (placed[j].index < wishes[i].index && placed[j].cycle > low) low = placed[j].cycle;
            if (placed[j].index > wishes[i].index && placed[j].cycle < high) high = placed[j].cycle;
          end
        for (int c = low; c <= high; c++)
          if (used[s][c] < 2 &&
              (best < 0 || ((c > wishes[i].want) ? c - wishes[i].want : wishes[i].want - c) <
                           ((best > wishes[i].want) ? best - wishes[i].want : wishes[i].want - best)))
            best = c;
        if (best >= 0) begin
          wanted_stub_t w = wishes[i];
          w.stream = s;
          w.cycle = best;
          placed.push_back(w);
          used[s][best]++;
          done = 1;
        end
      end
      if (!done) left_out++;
    end
    return left_out;
  endfunction

  function automatic int header_cycle(int headers);
    case (headers)
      HEADERS_EARLY: return rng.range(0, 8);
      HEADERS_LATE: return rng.range(18, FRAME - 3);
      HEADERS_LAST: return rng.range(FRAME - 2, FRAME - 1);
      HEADERS_ANY: return rng.range(0, FRAME - 1);
      HEADERS_END: return rng.range(FRAME - 6, FRAME - 1);
      default: return 0;
    endcase
  endfunction

  // The planned crossing as a frame. Candidates keep their t0 within T0_KEEP and inv_beta below
  // BETA_SLOW; the tables give even stations path 0 and odd ones path 256.
  function automatic void plan_crossing(ref cycle_t f[$], output int left_out);
    wanted_stub_t wishes[$];
    wanted_stub_t placed[$];
    int t0[INDEX_LIMIT];
    int inv_beta[INDEX_LIMIT];
    new_frame(f, FRAME, 0, 1);
    crossing_id++;
    for (int k = 0; k < INDEX_LIMIT; k++) begin
      t0[k] = rng.range(-120, 120);
      inv_beta[k] = rng.range(236, 276);
    end

    // headers, a lane's slots in random order, or from the highest down over its last cycles
    foreach (plan_order[i]) begin
      int lane = plan_order[i];
      int slots[$] = '{0, 1, 2, 3};
      int step;
      step = rng.range(1, 2);
      if (plan_headers[lane] == HEADERS_REVERSED) slots = '{3, 2, 1, 0};
      else shuffle_indices(slots);
      foreach (slots[j])
        if (plan_header[lane][slots[j]]) begin
          int slot = slots[j];
          int k = lane + LANES * slot;
          int want;
          int high = (plan_headers[lane] == HEADERS_FIRST) ? 0 : FRAME - 1;
          int best = -1;
          bit [31:0] extra;
          bit [31:0] reserved;
          want = header_cycle(plan_headers[lane]);
          if (plan_headers[lane] == HEADERS_REVERSED) want = FRAME - 1 - step * (SLOTS - 1 - slot);
          extra = rng.next();
          reserved = rng.next();
          for (int c = 0; c <= high; c++)
            if (f[c].cand_valid != 2'b11 &&
                (best < 0 || ((c > want) ? c - want : want - c) < ((best > want) ? best - want : want - best)))
              best = c;
          if (best < 0) fail("bench: no cycle left for a header");
          else void'(put_candidate(f, best, candidate_word(k, track_of(crossing_id, k, extra), reserved)));
        end
    end

    // stubs, each stream's words of a cycle in index order
    foreach (plan_order[i]) lane_wishes(plan_order[i], wishes);
    left_out = place_stubs(wishes, placed);
    for (int s = 0; s < 3; s++)
      for (int c = 0; c < FRAME; c++) begin
        wanted_stub_t cycle_stubs[$];
        foreach (placed[j])
          if (placed[j].stream == s && placed[j].cycle == c) begin
            if (cycle_stubs.size() > 0 && cycle_stubs[0].index > placed[j].index) cycle_stubs.push_front(placed[j]);
            else cycle_stubs.push_back(placed[j]);
          end
        foreach (cycle_stubs[j]) begin
          int k = cycle_stubs[j].index;
          int entry;
          int quality;
          entry = 2 * rng.range(0, 3) + cycle_stubs[j].station % 2;
          quality = rng.range(1, 7);
          void'(put_stub(f, s, c, line_stub(s, k, cycle_stubs[j].station, chamber(s, entry), quality, t0[k],
                                            inv_beta[k])));
        end
      end
  endfunction

  // Traffic without contention, checked on the frame itself: 35 cycles, indices below the limit, no
  // repeated candidate or station, each stream in index order, and in every lane at most four
  // candidates, at most 32 stubs and F of at most 32.
  function automatic void check_without_contention(cycle_t f[$], string where);
    bit candidate[32];
    bit station_seen[32][STATIONS];
    int stations[32];
    int last_index[3] = '{0, 0, 0};
    int lane_candidates[LANES];
    int lane_stubs[LANES];
    int fit_time[LANES];
    if (f.size() != FRAME) fail($sformatf("bench: %s: frame of %0d cycles", where, f.size()));
    foreach (candidate[k]) begin
      candidate[k] = 0;
      stations[k] = 0;
      for (int st = 0; st < STATIONS; st++) station_seen[k][st] = 0;
    end
    for (int l = 0; l < LANES; l++) begin
      lane_candidates[l] = 0;
      lane_stubs[l] = 0;
      fit_time[l] = 0;
    end
    foreach (f[c]) begin
      for (int w = 0; w < 2; w++)
        if (f[c].cand_valid[w]) begin
          int k = f[c].cand_data[48*w +: 5];
          if (k >= INDEX_LIMIT || candidate[k]) fail($sformatf("bench: %s: candidate %0d dropped or repeated", where, k));
          else begin
            candidate[k] = 1;
            lane_candidates[k % LANES]++;
          end
        end
      for (int s = 0; s < 3; s++)
        for (int w = 0; w < 2; w++)
          if (f[c].stub_valid[2*s+w]) begin
            bit [39:0] word = f[c].stub_data[80*s+40*w +: 40];
            int k = word[4:0];
            int st = word[8:5];
            if (k < last_index[s]) fail($sformatf("bench: %s: stream %0d out of index order in cycle %0d", where, s, c));
            last_index[s] = k;
            if (k >= INDEX_LIMIT || station_seen[k][st])
              fail($sformatf("bench: %s: stub %0d/%0d dropped or repeated", where, k, st));
            else begin
              station_seen[k][st] = 1;
              stations[k]++;
              lane_stubs[k % LANES]++;
            end
          end
    end
    for (int k = 0; k < INDEX_LIMIT; k++)
      if (candidate[k]) fit_time[k % LANES] += (stations[k] > 8) ? stations[k] : 8;
    for (int l = 0; l < LANES; l++)
      if (lane_candidates[l] > SLOTS || lane_stubs[l] > 32 || fit_time[l] > 32)
        fail($sformatf("bench: %s: lane %0d has %0d candidates, %0d stubs, F = %0d", where, l, lane_candidates[l],
                       lane_stubs[l], fit_time[l]));
  endfunction

  // One lane of a frame as it came out: stubs a slot (o: without a candidate, -: nothing), F, the
  // header cycle of each slot and the stubs before and in the frame's last ten cycles.
  function automatic string lane_text(cycle_t f[$], int lane);
    int stubs[SLOTS];
    bit header[SLOTS];
    int header_at[SLOTS];
    string headers = "";
    int early = 0;
    int late = 0;
    int fit_time = 0;
    string text = "";
    for (int slot = 0; slot < SLOTS; slot++) begin
      stubs[slot] = 0;
      header[slot] = 0;
    end
    foreach (f[c]) begin
      for (int w = 0; w < 2; w++)
        if (f[c].cand_valid[w] && int'(f[c].cand_data[48*w +: 5]) % LANES == lane) begin
          header[int'(f[c].cand_data[48*w +: 5]) / LANES] = 1;
          header_at[int'(f[c].cand_data[48*w +: 5]) / LANES] = c;
        end
      for (int w = 0; w < 6; w++)
        if (f[c].stub_valid[w] && int'(f[c].stub_data[40*w +: 5]) % LANES == lane) begin
          stubs[int'(f[c].stub_data[40*w +: 5]) / LANES]++;
          if (c < FRAME - 10) early++;
          else late++;
        end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (header[slot]) fit_time += (stubs[slot] > 8) ? stubs[slot] : 8;
      text = {text, (slot > 0) ? "/" : "", header[slot] ? $sformatf("%0d", stubs[slot]) :
                                           (stubs[slot] > 0) ? $sformatf("o%0d", stubs[slot]) : "-"};
      headers = {headers, (slot > 0) ? "/" : "", header[slot] ? $sformatf("%0d", header_at[slot]) : "-"};
    end
    if (plan_load[lane] == LOAD_EMPTY) return $sformatf("lane %0d empty", lane);
    return $sformatf("lane %0d %s %s, F %0d, headers in %s, stubs %0d early %0d late", lane,
                     load_name(plan_load[lane]), text, fit_time, headers, early, late);
  endfunction

  function automatic string crossing_text(cycle_t f[$], int kind);
    string text = crossing_name(kind);
    foreach (plan_order[i])
      if (plan_load[plan_order[i]] != LOAD_EMPTY)
        text = {text, "; ", lane_text(f, plan_order[i]), " (", timing_name(plan_timing[plan_order[i]],
                plan_headers[plan_order[i]], plan_crowd[plan_order[i]]), ")"};
    return text;
  endfunction

  // Tables of eight chambers a subsystem, path 0 on even entries and 256 on odd ones.
  task automatic parity_tables();
    cal = new();
    for (int s = 0; s < 3; s++)
      for (int i = 0; i < 8; i++) begin
        int offset;
        offset = rng.range(-3000, 3000);
        cal.add(s, 16 * i + 5 * s + 1, offset, 256 * (i % 2));
      end
    load_tables();
  endtask

  // Crossings back to back, each sparse one followed by a heavy one, every crossing measured. A plan
  // whose stubs cannot all keep their streams in index order is drawn again, up to twelve times, and
  // the one that leaves out the fewest is taken.
  task automatic test_latency_random();
    cycle_t frames[$];
    cycle_t f[$];
    string texts[$];
    int kinds[$];
    int value[COUNTERS];
    int crossings = 80;
    int first_bx;
    int left_out = 0;
    int over = 0;
    int worst = 0;
    int worst_kind[3] = '{0, 0, 0};
    int allowed[7] = '{CNT_CANDIDATES, CNT_STUBS, CNT_VETOES, CNT_MOVES, CNT_SLOW, CNT_LOST_MOVES, CNT_RESULTS};
    wait_bridge();
    parity_tables();
    model.latency_limit = LATENCY_BUDGET;
    model.latencies.delete();
    first_bx = model.crossing + 1;

    for (int n = 0; n < crossings; n++) begin
      int kind;
      int draw;
      int missing;
      int fewest = -1;
      string text;
      draw = rng.range(0, 99);
      if (n > 0 && kinds[n - 1] == CROSSING_SPARSE) kind = CROSSING_HEAVY;
      else kind = (draw < 70 && n < crossings - 1) ? CROSSING_SPARSE : (draw < 82) ? CROSSING_HEAVY : CROSSING_MIXED;
      for (int attempt = 0; attempt < 12 && fewest != 0; attempt++) begin
        cycle_t trial[$];
        case (kind)
          CROSSING_SPARSE: plan_sparse();
          CROSSING_HEAVY: plan_heavy();
          default: plan_mixed();
        endcase
        plan_crossing(trial, missing);
        if (fewest < 0 || missing < fewest) begin
          fewest = missing;
          f = trial;
          text = crossing_text(trial, kind);
        end
      end
      left_out += fewest;
      check_without_contention(f, $sformatf("crossing %0d", first_bx + n));
      kinds.push_back(kind);
      texts.push_back(text);
      frames = {frames, f};
    end
    $display("BENCH note: latency_random: %0d crossings, %0d planned stubs left out for want of a place in index order",
             crossings, left_out);

    run_frames(frames);
    finish_run("latency_random");
    read_counters(value);
    for (int i = 0; i < COUNTERS; i++) begin
      bit listed = 0;
      foreach (allowed[a]) if (allowed[a] == i) listed = 1;
      if (!listed && value[i] != 0)
        fail($sformatf("latency_random: counter %s is %0d, traffic without contention keeps it at 0", counter_name(i),
                       value[i]));
    end

    // latency of each crossing, in release order
    if (model.latencies.size() != crossings)
      fail($sformatf("latency_random: %0d of %0d crossings measured", model.latencies.size(), crossings));
    foreach (model.latencies[i])
      if (i < crossings) begin
        int latency = model.latencies[i];
        if (latency > worst_kind[kinds[i]]) worst_kind[kinds[i]] = latency;
        if (latency > model.latencies[worst]) worst = i;
        if (latency > LATENCY_BUDGET) begin
          over++;
          $display("BENCH note: latency_random: crossing %0d, %0d cycles: %s || after it: %s", first_bx + i, latency,
                   texts[i], (i + 1 < crossings) ? texts[i + 1] : "none");
        end
      end
    if (model.latencies.size() > 0)
      $display("BENCH note: latency_random: worst crossing %0d, %0d cycles: %s || after it: %s", first_bx + worst,
               model.latencies[worst], texts[worst], (worst + 1 < crossings) ? texts[worst + 1] : "none");
    $display("FIGURE latency_random_sparse_cycles %0d", worst_kind[CROSSING_SPARSE]);
    $display("FIGURE latency_random_heavy_cycles %0d", worst_kind[CROSSING_HEAVY]);
    $display("FIGURE latency_random_mixed_cycles %0d", worst_kind[CROSSING_MIXED]);
    $display("FIGURE latency_random_over_budget %0d", over);
    settle_part("latency_random");
    judge_legal_traffic();
  endtask

  // AHB
  task automatic test_ahb();
    bit [31:0] value;
    bit error;
    bit [31:0] rw_address[8] = '{ADDR_WEIGHT0, ADDR_WEIGHT0 + 4, ADDR_WEIGHT0 + 8, ADDR_T0_KEEP, ADDR_T0_MOVE,
                                 ADDR_BETA_MIN, ADDR_BETA_MAX, ADDR_BETA_SLOW};
    bit [31:0] rw_mask[8] = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h7FF, 32'h7FF, 32'hFFF, 32'hFFF, 32'hFFF};
    bit [31:0] rw_reset[8] = '{WEIGHT_RESET, WEIGHT_RESET, WEIGHT_RESET, T0_KEEP_RESET, T0_MOVE_RESET,
                               BETA_MIN_RESET, BETA_MAX_RESET, BETA_SLOW_RESET};
    bit [31:0] outside[8] = '{32'h034, 32'h038, 32'h03C, 32'h080, 32'h0FFC, 32'h1C00, 32'h8000, 32'hFFFC};
    wait_bridge();

    // reset values
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_CTRL, 0, "CTRL");
    expect_register(ADDR_STATUS, 32'h2, "STATUS");
    expect_register(ADDR_FAIL0, 0, "MBIST_FAIL0");
    expect_register(ADDR_FAIL1, 0, "MBIST_FAIL1");
    foreach (rw_address[i]) expect_register(rw_address[i], rw_reset[i], "reset value");
    for (int i = 0; i < COUNTERS; i++) expect_register(ADDR_COUNTER + 4 * i, 0, counter_name(i));

    // read-write registers, unused bits, the map repeating every 64 KiB
    foreach (rw_address[i]) begin
      bit [31:0] data = rng.next();
      write_register(rw_address[i], data);
      expect_register(rw_address[i], data & rw_mask[i], "written value");
      write_register(rw_address[i] | 32'hA5A5_0000, ~data);
      expect_register(rw_address[i] | 32'h0001_0000, ~data & rw_mask[i], "written through an alias");
      write_register(rw_address[i], rw_reset[i]);
    end
    expect_register(ADDR_ID | 32'hFFFF_0000, ID_VALUE, "ID through an alias");

    // CTRL bits that read 0
    write_register(ADDR_CTRL, 32'hFFFF_FFF8);
    expect_register(ADDR_CTRL, 0, "CTRL unused bits");

    // counters and CLEAR
    for (int i = 0; i < 5; i++) schedule.push_back(idle_cycle());
    begin
      cycle_t c = idle_cycle();
      c.cand_valid = 2'b11;
      c.stub_valid = 6'b110101;
      schedule.push_back(c);
      schedule.push_back(c);
    end
    while (schedule.size() > 0) @(negedge clk);
    repeat (4) @(negedge clk);
    check_counters("ahb outside words");
    expect_error_write(ADDR_COUNTER + 4 * CNT_OUTSIDE, 0, "counter is read-only");
    write_register(ADDR_CTRL, CTRL_CLEAR);
    expect_register(ADDR_COUNTER + 4 * CNT_OUTSIDE, 0, "OUTSIDE after CLEAR");
    expect_register(ADDR_CTRL, 0, "CTRL after CLEAR");

    // read-only registers
    expect_error_write(ADDR_ID, 0, "ID is read-only");
    expect_error_write(ADDR_STATUS, 32'h1, "STATUS is read-only");
    expect_error_write(ADDR_FAIL0, 0, "MBIST_FAIL0 is read-only");
    expect_error_write(ADDR_FAIL1, 0, "MBIST_FAIL1 is read-only");
    for (int i = 0; i < COUNTERS; i++) expect_error_write(ADDR_COUNTER + 4 * i, 0, "counter is read-only");
    expect_register(ADDR_ID, ID_VALUE, "ID after write");
    expect_register(ADDR_STATUS, 32'h2, "STATUS after write");

    // outside the map, and sizes other than word
    foreach (outside[i]) begin
      expect_error_write(outside[i], 32'hFFFF_FFFF, "outside the map");
      expect_error_read(outside[i], "outside the map");
    end
    for (int size = 0; size < 2; size++) begin
      ahb_transfer(1, ADDR_WEIGHT0, 32'h0, value, error, size);
      if (!error) fail($sformatf("write of size %0d ends OKAY", size));
      ahb_transfer(0, ADDR_WEIGHT0, 32'h0, value, error, size);
      if (!error) fail($sformatf("read of size %0d ends OKAY", size));
      ahb_transfer(0, ADDR_ID, 32'h0, value, error, size + 3);
      if (!error) fail($sformatf("read of size %0d ends OKAY", size + 3));
    end
    expect_register(ADDR_WEIGHT0, WEIGHT_RESET, "WEIGHT0 after refused writes");

    // IDLE and BUSY get a zero-wait OKAY
    for (int t = 0; t < 2; t++) begin
      @(negedge hclk);
      hsel = 1;
      htrans = t;
      haddr = ADDR_WEIGHT0;
      hwrite = 1;
      hsize = 2;
      @(negedge hclk);
      hsel = 0;
      htrans = 0;
      hwdata = 32'hDEAD_BEEF;
      if (hreadyout !== 1'b1 || hresp !== 1'b0) fail($sformatf("htrans %0d: no zero-wait OKAY", t));
    end
    expect_register(ADDR_WEIGHT0, WEIGHT_RESET, "WEIGHT0 after IDLE and BUSY");

    // calibration tables: load, read back copy 0, alias
    make_tables(6);
    load_tables();
    for (int s = 0; s < 3; s++)
      for (int i = 0; i < cal.count(s); i++)
        expect_register(table_address(s, cal.at(s, i)), cal.word[s][cal.at(s, i)], "table word");
    for (int s = 0; s < 3; s++) begin
      write_register(table_address(s, 255) | 32'h0003_0000, 32'hC0DE_0000 + s);
      expect_register(table_address(s, 255), 32'hC0DE_0000 + s, "table word through an alias");
      write_register(table_address(s, 0), ~(32'hC0DE_0000 + s));
      expect_register(table_address(s, 0) | 32'h7000_0000, ~(32'hC0DE_0000 + s), "table word 0");
    end

    // table and MBIST while running
    write_register(ADDR_CTRL, CTRL_RUN);
    expect_register(ADDR_STATUS, 32'h1, "STATUS while running");
    expect_error_write(table_address(2, 255), 0, "table while running");
    expect_error_read(table_address(0, 0), "table while running");
    expect_error_write(ADDR_CTRL, CTRL_MBIST, "MBIST start while running");
    expect_register(ADDR_CTRL, CTRL_RUN, "CTRL after refused MBIST start");
    write_register(ADDR_CTRL, 0);
    wait_idle();
    expect_register(table_address(2, 255), 32'hC0DE_0002, "table word after refused write");

    // traffic through the loaded tables
    begin
      cycle_t frames[$];
      cycle_t f[$];
      muon_t muons[$];
      muons = '{muon(0, 5, 20), muon(9, 6, -320), muon(17, 4, 300)};
      new_frame(f);
      frames = {frames, f};
      simple_crossing(f, muons);
      frames = {frames, f};
      run_frames(frames);
      finish_run("ahb traffic");
    end
  endtask

  // CORE RESET
  // One crossing pair after a reset, with bx_bc0 in frame k and moves across it.
  task automatic orbit_after_reset(int k);
    cycle_t frames[$];
    cycle_t f[$];
    muon_t muons[$];
    for (int n = 0; n <= k + 1; n++) begin
      muons.delete();
      muons.push_back(muon(n, 5, 10 * n));
      if (n == k - 1) muons.push_back(muon(12, 5, 380));
      if (n == k) muons.push_back(muon(13, 5, -380));
      if (n == k) muons.push_back(muon(20, 5, 410));
      simple_crossing(f, muons, n == k);
      frames = {frames, f};
    end
    run_frames(frames);
    finish_run($sformatf("bx_bc0 in frame %0d after reset", k));
  endtask

  task automatic test_reset_core();
    bit [31:0] value;
    bit error;
    cycle_t frames[$];
    cycle_t f[$];
    muon_t muons[$];
    setup(8);

    // reset alone: registers back to reset values, tables kept
    write_register(ADDR_WEIGHT0 + 8, 32'h1234_5678);
    write_register(ADDR_T0_KEEP, 55);
    write_register(ADDR_BETA_SLOW, 999);
    begin
      cycle_t c = idle_cycle();
      c.stub_valid = 6'b000001;
      schedule.push_back(c);
      while (schedule.size() > 0) @(negedge clk);
      repeat (3) @(negedge clk);
    end
    core_reset();
    wait_bridge();
    expect_register(ADDR_WEIGHT0 + 8, WEIGHT_RESET, "WEIGHT2 after core reset");
    expect_register(ADDR_T0_KEEP, T0_KEEP_RESET, "T0_KEEP after core reset");
    expect_register(ADDR_BETA_SLOW, BETA_SLOW_RESET, "BETA_SLOW after core reset");
    expect_register(ADDR_STATUS, 32'h2, "STATUS after core reset");
    expect_register(ADDR_COUNTER + 4 * CNT_OUTSIDE, 0, "OUTSIDE after core reset");
    for (int s = 0; s < 3; s++)
      expect_register(table_address(s, chamber(s, 1)), cal.word[s][chamber(s, 1)], "table kept over core reset");

    // a write, then a read, in the first hclk cycle after the core reset ends
    for (int r = 0; r < 2; r++) begin
      @(negedge clk);
      rst_n = 0;
      in_core_reset = 1;
      reset_edge_seen = 0;
      model.in_reset = 1;
      model.reset_core();
      repeat (6) @(negedge clk);
      @(negedge hclk);
      rst_n = 1;
      fork
        begin
          repeat (3) @(negedge clk);
          model.in_reset = 0;
          in_core_reset = 0;
        end
      join_none
      if (r == 0) begin
        ahb_transfer(1, ADDR_T0_MOVE, 77, value, error, 2, 0);
        if (!error) fail("write in the first cycle after a core reset ends OKAY");
      end else begin
        ahb_transfer(0, ADDR_ID, 0, value, error, 2, 0);
        if (!error) fail("read in the first cycle after a core reset ends OKAY");
      end
      wait_bridge();
      expect_register(ADDR_T0_MOVE, T0_MOVE_RESET, "T0_MOVE after refused write");
    end

    // a transfer in flight when the core reset comes
    fork
      begin
        ahb_read(ADDR_ID, value, error);
        if (!error) fail("transfer in flight at a core reset ends OKAY");
      end
      begin
        @(negedge hclk);
        @(negedge hclk);
        @(negedge hclk);
        core_reset();
      end
    join
    wait_bridge();

    // stubs of tag 0 without candidate, cut by a core reset inside the frame
    frames.delete();
    new_frame(f);
    crossing_id++;
    put_muon_stubs(f, 3, 6, 0, 256, 2, 2);
    put_muon_stubs(f, 9, 6, 0, 256, 6, 2);
    void'(put_candidate(f, 1, candidate_word(15, track_of(crossing_id, 15))));
    put_muon_stubs(f, 15, 6, 0, 256, 10, 2);
    frames = {frames, f};
    write_register(ADDR_CTRL, CTRL_RUN);
    foreach (frames[i]) schedule.push_back(frames[i]);
    while (schedule.size() > 12) @(negedge clk);
    core_reset(4);
    wait_bridge();

    // streams after the reset with RUN at 0 are outside any frame
    for (int i = 0; i < 3; i++) begin
      cycle_t c = idle_cycle();
      c.bx_start = (i == 0);
      c.cand_valid = 2'b01;
      c.cand_data[4:0] = 3;
      schedule.push_back(c);
    end
    while (schedule.size() > 0) @(negedge clk);
    repeat (4) @(negedge clk);
    check_counters("streams after core reset");
    clear_counters();

    // tag 0 again: the candidates find no stubs
    frames.delete();
    new_frame(f);
    crossing_id++;
    void'(put_candidate(f, 2, candidate_word(3, track_of(crossing_id, 3))));
    void'(put_candidate(f, 3, candidate_word(9, track_of(crossing_id, 9))));
    void'(put_candidate(f, 4, candidate_word(1, track_of(crossing_id, 1))));
    put_muon_stubs(f, 1, 5, 12, 256, 6, 2);
    frames = {frames, f};
    run_frames(frames);
    finish_run("after a core reset in mid-traffic");

    // a core reset while results go out
    frames.delete();
    for (int n = 0; n < 5; n++) begin
      full_crossing(f, 2);
      frames = {frames, f};
    end
    write_register(ADDR_CTRL, CTRL_RUN);
    foreach (frames[i]) schedule.push_back(frames[i]);
    while (collected.size() < 4 && schedule.size() > 0) @(negedge clk);
    if (collected.size() < 4) fail("bench: no output before the reset");
    core_reset(7);
    wait_bridge();

    // a write meeting a one-cycle core reset at every clk step around its start, and a read right behind it
    for (int step = 0; step < 16; step++) begin
      bit [31:0] data;
      bit read_error;
      bit written = 0;
      @(negedge hclk);
      fork
        begin
          repeat (step) @(negedge clk);
          core_reset(1);
        end
        begin
          repeat (2) @(negedge hclk);
          ahb_transfer(1, ADDR_T0_KEEP, 100 + step, value, error, 2, 0);
          ahb_transfer(0, ADDR_ID, 0, data, read_error, 2, 0);
          if (!read_error && data !== ID_VALUE)
            fail($sformatf("reset step %0d: read behind the cut write returns %h with OKAY", step, data));
        end
      join
      wait_bridge();
      read_register(ADDR_T0_KEEP, data);
      if (data == 100 + step) written = 1;
      else if (data != T0_KEEP_RESET)
        fail($sformatf("reset step %0d: T0_KEEP %0d, expected %0d or %0d", step, data, T0_KEEP_RESET, 100 + step));
      if (written && error) $display("BENCH note: reset step %0d: a write that ended in ERROR was done", step);
      if (written) write_register(ADDR_T0_KEEP, T0_KEEP_RESET);
      expect_register(ADDR_ID, ID_VALUE, "ID after a cut write");
    end

    // a core reset while the lanes fit, at several depths; the next crossing reuses the tag
    for (int depth = 2; depth < 60; depth += 7) begin
      frames.delete();
      full_crossing(f, 1);
      write_register(ADDR_CTRL, CTRL_RUN);
      foreach (f[i]) schedule.push_back(f[i]);
      while (schedule.size() > 0) @(negedge clk);
      repeat (depth) @(negedge clk);
      core_reset(2);
      wait_bridge();
      full_crossing(f, 1);
      frames = {frames, f};
      run_frames(frames);
      finish_run($sformatf("after a core reset %0d cycles into the fit", depth));
      core_reset();
      wait_bridge();
    end

    // bx_bc0 in each of the first eight frames after a reset
    for (int k = 0; k < 8; k++) begin
      core_reset();
      wait_bridge();
      orbit_after_reset(k);
    end
  endtask

  // AHB RESET
  task automatic test_reset_ahb();
    bit [31:0] value;
    bit error;
    cycle_t frames[$];
    cycle_t f[$];
    setup(8);

    // reset alone: the core keeps its registers
    write_register(ADDR_WEIGHT0 + 4, 32'h0BAD_F00D);
    ahb_reset();
    expect_register(ADDR_WEIGHT0 + 4, 32'h0BAD_F00D, "WEIGHT1 after AHB reset");

    // a write, then a read, in the first hclk cycle after the AHB reset ends
    @(negedge hclk);
    hresetn = 0;
    repeat (3) @(negedge hclk);
    hresetn = 1;
    ahb_transfer(1, ADDR_BETA_MAX, 1000, value, error, 2, 0);
    if (error) fail("write in the first cycle after an AHB reset ends in ERROR");
    else follow_write(ADDR_BETA_MAX, 1000);
    expect_register(ADDR_BETA_MAX, 1000, "BETA_MAX written after AHB reset");
    @(negedge hclk);
    hresetn = 0;
    repeat (3) @(negedge hclk);
    hresetn = 1;
    ahb_transfer(0, ADDR_BETA_MAX, 0, value, error, 2, 0);
    if (error || value !== 1000) fail($sformatf("read in the first cycle after an AHB reset: %h", value));

    // transfers in flight at an AHB reset, in mid-traffic
    for (int n = 0; n < 6; n++) begin
      full_crossing(f, 2);
      frames = {frames, f};
    end
    write_register(ADDR_CTRL, CTRL_RUN);
    foreach (frames[i]) schedule.push_back(frames[i]);
    for (int r = 0; r < 4; r++) begin
      bit [31:0] address = (r % 2) ? ADDR_T0_MOVE : ADDR_ID;
      bit [31:0] data = 590 + r;
      fork
        begin
          if (r % 2) ahb_write(address, data, error);
          else ahb_read(address, value, error);
        end
        begin
          repeat (2 + r) @(negedge hclk);
          ahb_reset(2 + r);
        end
      join
      read_register(address, value);
      if (r % 2) begin
        if (value !== data && value !== T0_MOVE_RESET)
          fail($sformatf("T0_MOVE %0d after a write cut by AHB reset", value));
        write_register(ADDR_T0_MOVE, T0_MOVE_RESET);
      end else if (value !== ID_VALUE) fail($sformatf("ID reads %h after a read cut by AHB reset", value));
      repeat (30) @(negedge clk);
    end
    while (schedule.size() > 40) @(negedge clk);
    begin
      new_frame(f);
      foreach (f[i]) schedule.push_back(f[i]);
      while (schedule.size() > 34) @(negedge clk);
      write_register(ADDR_CTRL, 0);
      while (schedule.size() > 0) @(negedge clk);
    end
    finish_run("AHB resets in mid-traffic");
  endtask

  // MBIST
  task automatic test_mbist();
    bit [31:0] status;
    bit [31:0] value;
    int start;
    setup(4);
    write_register(ADDR_CTRL, CTRL_MBIST);
    start = period;
    read_register(ADDR_STATUS, status);
    if (status[2] !== 1'b1 || status[1] !== 1'b1) fail($sformatf("STATUS %h just after MBIST start", status));
    expect_error_write(ADDR_CTRL, CTRL_RUN, "RUN while MBIST runs");
    expect_register(ADDR_CTRL, 0, "CTRL while MBIST runs");
    forever begin
      read_register(ADDR_STATUS, status);
      if (status[3]) break;
      if (status[2] !== 1'b1 || status[1] !== 1'b1 || status[0] !== 1'b0)
        fail($sformatf("STATUS %h while MBIST runs", status));
      if (period - start > 60000) begin
        fail("MBIST never done");
        break;
      end
      repeat (200) @(negedge clk);
    end
    $display("BENCH note: MBIST done within %0d cycles", period - start);
    expect_register(ADDR_STATUS, 32'h1A, "STATUS after MBIST");
    expect_register(ADDR_FAIL0, 0, "MBIST_FAIL0");
    expect_register(ADDR_FAIL1, 0, "MBIST_FAIL1");
    for (int s = 0; s < 3; s++) expect_register(table_address(s, chamber(s, 0)), 0, "table after MBIST");
    model.set_table_zero();
    expect_register(ADDR_STATUS, 32'h1A, "STATUS holds after MBIST");

    // the memories work after the test
    load_tables();
    begin
      cycle_t frames[$];
      cycle_t f[$];
      for (int n = 0; n < 3; n++) begin
        full_crossing(f, 2);
        frames = {frames, f};
      end
      run_frames(frames);
      finish_run("traffic after MBIST");
    end
    expect_register(ADDR_STATUS, 32'h1A, "STATUS holds after a run");

    // a second start, then a core reset clears done and pass
    write_register(ADDR_CTRL, CTRL_MBIST);
    read_register(ADDR_STATUS, status);
    if (status[3] !== 1'b0 || status[2] !== 1'b1) fail($sformatf("STATUS %h after a second start", status));
    repeat (500) @(negedge clk);
    core_reset();
    wait_bridge();
    expect_register(ADDR_STATUS, 32'h2, "STATUS after core reset");
    expect_register(ADDR_FAIL0, 0, "MBIST_FAIL0 after core reset");
  endtask

  // QUEUE DEPTH UNDER LEGAL BURSTS
  // Stubs of one candidate on a line, stations from 0, the streams taken in turn from a list.
  function automatic void line_muon(ref stub_t all[$], input int index, input int stubs, input int streams[$],
                                    input int t0, input int inv_beta);
    for (int j = 0; j < stubs; j++) begin
      stub_t s;
      s.stream = streams[j % streams.size()];
      s.word = line_stub(s.stream, index, j, chamber(s.stream, index + j), 3 + (index + j) % 5, t0, inv_beta);
      all.push_back(s);
    end
  endfunction

  // Candidates in random order and random cycles of a window, at most two a cycle.
  function automatic void scatter_candidates(ref cycle_t f[$], input int indices[$], input int first,
                                             input int last);
    shuffle_indices(indices);
    foreach (indices[i]) begin
      int c;
      do c = rng.range(first, last); while (f[c].cand_valid == 2'b11);
      void'(put_candidate(f, c, candidate_word(indices[i], track_of(crossing_id, indices[i], rng.next()))));
    end
  endfunction

  // Lane `late` gets four candidates of eight stubs, its headers in the frame's last 12 cycles and its
  // 32 stubs on stream 2 in cycles 19 to 34. Every other lane gets four candidates of six stubs on streams
  // 0 and 1, headers and stubs from the frame's first cycle.
  function automatic void late_lane_crossing(ref cycle_t f[$], input int late);
    stub_t all[$];
    int late_indices[$];
    new_frame(f, FRAME, 0, 1);
    crossing_id++;
    for (int k = 0; k < INDEX_LIMIT; k++) begin
      int lane = k % LANES;
      int t0 = rng.range(-150, 150);
      int inv_beta = rng.range(240, 300);
      if (lane == late) late_indices.push_back(k);
      else void'(put_candidate(f, (k - k / LANES - 1) / 2, candidate_word(k, track_of(crossing_id, k, rng.next()))));
      if (lane == late) line_muon(all, k, 8, '{2}, t0, inv_beta);
      else line_muon(all, k, 6, '{0, 1}, t0, inv_beta);
    end
    scatter_candidates(f, late_indices, FRAME - 12, FRAME - 1);
    for (int s = 0; s < 3; s++) begin
      bit [39:0] words[$];
      stream_words(all, s, words);
      void'(pack_stream(f, s, words, (s == 2) ? FRAME - words.size() / 2 : 0));
    end
  endfunction

  // Candidate 3 and its two stubs, all in the first cycle.
  function automatic void single_crossing(ref cycle_t f[$]);
    stub_t all[$];
    new_frame(f, FRAME, 0, 1);
    crossing_id++;
    void'(put_candidate(f, 0, candidate_word(3, track_of(crossing_id, 3, rng.next()))));
    line_muon(all, 3, 2, '{0, 1}, rng.range(-100, 100), 256);
    foreach (all[i]) void'(put_stub(f, all[i].stream, 0, all[i].word));
  endfunction

  // Every lane four candidates of three to eight stubs (F = 32), each stream's stubs two a cycle from the
  // first cycle or up to the last. The headers come in random order in the frame's first or last 12 cycles.
  function automatic void full_lanes_crossing(ref cycle_t f[$], input bit late);
    stub_t all[$];
    int indices[$];
    new_frame(f, FRAME, 0, 1);
    crossing_id++;
    for (int k = 0; k < INDEX_LIMIT; k++) begin
      stub_t list[$];
      int t0 = rng.range(-150, 150);
      int inv_beta = rng.range(240, 300);
      int stubs = 8;
      indices.push_back(k);
      make_muon(cal, rng, k, stubs, t0, inv_beta, 4, k, list);
      all = {all, list};
    end
    scatter_candidates(f, indices, 0, FRAME - 1);
    for (int s = 0; s < 3; s++) begin
      bit [39:0] words[$];
      stream_words(all, s, words);
      void'(pack_stream(f, s, words, late ? FRAME - (words.size() + 1) / 2 : 0));
    end
  endfunction

  // A stream's words in index order on word places drawn at random over the whole frame.
  function automatic void pack_stream_spread(ref cycle_t f[$], input int stream, input bit [39:0] words[$]);
    bit taken[2 * FRAME];
    int place = 0;
    foreach (taken[i]) taken[i] = 0;
    foreach (words[i]) begin
      int p;
      do p = rng.range(0, 2 * FRAME - 1); while (taken[p]);
      taken[p] = 1;
    end
    foreach (taken[p])
      if (taken[p]) begin
        void'(put_stub(f, stream, p / 2, words[place]));
        place++;
      end
  endfunction

  // Every lane four candidates of eight stubs, candidates in random cycles, each stream in index order
  // at random places in the frame.
  function automatic void random_full_crossing(ref cycle_t f[$]);
    stub_t all[$];
    new_frame(f);
    crossing_id++;
    for (int k = 0; k < INDEX_LIMIT; k++) begin
      stub_t list[$];
      int c;
      int t0;
      int inv_beta;
      do c = rng.range(0, FRAME - 1); while (f[c].cand_valid == 2'b11);
      void'(put_candidate(f, c, candidate_word(k, track_of(crossing_id, k, rng.next()))));
      t0 = rng.range(-150, 150);
      inv_beta = rng.range(240, 300);
      make_muon(cal, rng, k, 8, t0, inv_beta, 4, k, list);
      all = {all, list};
    end
    for (int s = 0; s < 3; s++) begin
      bit [39:0] words[$];
      stream_words(all, s, words);
      pack_stream_spread(f, s, words);
    end
  endfunction

  // Lane 0 gets two candidates of 16 stubs and two without stubs (F = 48), headers in the first cycle,
  // all 32 stubs in six cycles at the frame's end or start.
  function automatic void long_lane_crossing(ref cycle_t f[$], input bit at_end);
    new_frame(f);
    crossing_id++;
    for (int slot = 0; slot < SLOTS; slot++) begin
      int k = LANES * slot;
      void'(put_candidate(f, slot / 2, candidate_word(k, track_of(crossing_id, k, rng.next()))));
    end
    burst_stubs(f, '{0, LANES}, 16, at_end ? FRAME - 6 : 0);
  endfunction

  task automatic queue_drops_part(string name, cycle_t frames[$]);
    run_frames(frames);
    finish_run(name);
    settle_part(name);
  endtask

  task automatic test_queue_drops();
    cycle_t frames[$];
    cycle_t f[$];
    int refusals;
    wait_bridge();
    make_tables(16);
    load_tables();
    model.latency_limit = LATENCY_BUDGET;

    // a late lane in N, a single candidate in N+1, the next lane late in N+2
    for (int n = 0; n < 24; n++) begin
      late_lane_crossing(f, n % LANES);
      frames = {frames, f};
      single_crossing(f);
      frames = {frames, f};
    end
    queue_drops_part("queue_drops late lane", frames);

    // every lane at F = 32, the stubs of N late and those of N+2 early
    frames.delete();
    for (int n = 0; n < 24; n++) begin
      full_lanes_crossing(f, n % 2 == 0);
      frames = {frames, f};
      single_crossing(f);
      frames = {frames, f};
    end
    queue_drops_part("queue_drops late then early", frames);

    // lane 0 at F = 48, stubs at the end of two frames, then at the start of two
    model.latency_limit = 0;
    refusals = model.refusals;
    frames.delete();
    for (int n = 0; n < 4; n++) begin
      long_lane_crossing(f, n < 2);
      frames = {frames, f};
    end
    queue_drops_part("queue_drops F = 48", frames);
    if (model.refusals != refusals) fail("bench: a bx_start of the F = 48 case was refused");

    // full load in random cycles, four runs
    for (int r = 0; r < 4; r++) begin
      frames.delete();
      for (int n = 0; n < 48; n++) begin
        random_full_crossing(f);
        frames = {frames, f};
      end
      queue_drops_part($sformatf("queue_drops random full load %0d", r), frames);
    end
    $display("FIGURE queue_drops_lost_stubs %0d", lost_stubs);
    judge_legal_traffic();
  endtask

  // READER LOAD
  // Every lane at F = 32 + extra in each crossing, in one of three shapes: 8 + extra, 8, 8 and a candidate
  // without stubs; 16, 8 + extra and one without; 8, 8 + extra, 8 and one with a single stub.
  function automatic void loaded_crossing(ref cycle_t f[$], input int extra);
    int shapes[3][4] = '{'{8, 8, 8, 0}, '{16, 8, 0, -1}, '{8, 8, 8, 1}};
    int bigger[3] = '{0, 1, 1};
    muon_t muons[$];
    int stubs[LANES][SLOTS];
    int starts[3];
    for (int l = 0; l < LANES; l++) begin
      int shape = rng.range(0, 2);
      for (int slot = 0; slot < SLOTS; slot++)
        stubs[l][slot] = shapes[shape][slot] + ((slot == bigger[shape]) ? extra : 0);
    end
    for (int k = 0; k < INDEX_LIMIT; k++) begin
      int n = stubs[k % LANES][k / LANES];
      int t0;
      int inv_beta;
      t0 = rng.range(-150, 150);
      inv_beta = rng.range(240, 300);
      if (n >= 0) muons.push_back(muon(k, n, t0, inv_beta, 6));
    end
    for (int s = 0; s < 3; s++) starts[s] = rng.range(0, 2);
    build_crossing(f, muons, 0, starts, 1);
  endfunction

  // Crossings back to back at one fit time. No bx_start may be refused, and the latency may not grow.
  task automatic sustain_part(int fit_time, int crossings);
    cycle_t frames[$];
    cycle_t f[$];
    int early = 0;
    int late = 0;
    int window = 20;
    string name = $sformatf("sustain F = %0d", fit_time);
    model.latencies.delete();
    model.refusals = 0;
    for (int n = 0; n < crossings; n++) begin
      loaded_crossing(f, fit_time - 32);
      frames = {frames, f};
    end
    run_frames(frames);
    finish_run(name);
    settle_part(name);
    if (model.refusals != 0)
      fail_now($sformatf("%s: %0d of %0d bx_start refused, the lanes fall behind", name, model.refusals, crossings));
    if (model.latencies.size() != crossings) begin
      fail($sformatf("%s: %0d of %0d crossings released", name, model.latencies.size(), crossings));
      return;
    end
    for (int i = 0; i < window; i++) begin
      early = (model.latencies[window + i] > early) ? model.latencies[window + i] : early;
      late = (model.latencies[crossings - 1 - i] > late) ? model.latencies[crossings - 1 - i] : late;
    end
    $display("FIGURE sustain_%0d_latency_early %0d", fit_time, early);
    $display("FIGURE sustain_%0d_latency_late %0d", fit_time, late);
    if (late > early + 8)
      fail_now($sformatf("%s: worst latency %0d cycles at the end against %0d early, the lanes fall behind",
                         name, late, early));
  endtask

  task automatic test_sustain_35();
    wait_bridge();
    make_tables(16);
    load_tables();
    sustain_part(35, 150);
    sustain_part(34, 150);
    sustain_part(33, 150);
    judge_legal_traffic();
  endtask

  // NUMBERING ACROSS REFUSED FRAMES
  // Every lane two candidates of 16 stubs and two without (F = 48). Slot 0 moves to the next crossing in
  // a third of the lanes and to the one before in another third, in turn over the crossings.
  function automatic void overloaded_crossing(ref cycle_t f[$], input int n);
    muon_t muons[$];
    int starts[3] = '{0, 1, 2};
    for (int k = 0; k < INDEX_LIMIT; k++) begin
      int lane = k % LANES;
      int slot = k / LANES;
      int t0;
      int inv_beta;
      t0 = rng.range(-100, 100);
      inv_beta = rng.range(240, 300);
      if (slot == 0 && (lane + n) % 3 == 1) t0 = rng.range(260, 420);
      if (slot == 0 && (lane + n) % 3 == 2) t0 = -rng.range(260, 420);
      muons.push_back(muon(k, (slot < 2) ? 16 : 0, t0, inv_beta, 6));
    end
    build_crossing(f, muons, 0, starts);
  endfunction

  // A frame of one cycle with one candidate of three stubs, kept or moved by its t0.
  function automatic void one_cycle_crossing(ref cycle_t f[$], input int index, input int t0);
    new_frame(f, 1);
    crossing_id++;
    void'(put_candidate(f, 0, candidate_word(index, track_of(crossing_id, index, rng.next()))));
    put_muon_stubs(f, index, 3, t0, 256, 0);
  endfunction

  // Crossing A at F = 48 holds its region while seven frames of one cycle take the other tags, so the
  // next two bx_start are refused well before A is released, the second with bx_bc0 in the second
  // round. The crossings on either side of them are no neighbours, and a move out of either towards
  // the refused ones is lost. The refusals are placed away from any release on purpose: with F = 48
  // frames back to back a refusal can meet a release within a cycle or two, and the ports do not
  // tell which came first.
  task automatic refused_round(int round, output int expected_lost);
    cycle_t frames[$];
    cycle_t f[$];
    int first = model.crossing + 1;
    int last_before;
    expected_lost = 0;

    // A, then empty frames of one cycle and one whose candidate moves to the next crossing. Only that
    // one uses the other bank than A, whose queues may still hold A's stubs.
    overloaded_crossing(f, round);
    frames = {frames, f};
    for (int b = 1; b < TAGS - 1; b++) begin
      new_frame(f, 1);
      frames = {frames, f};
    end
    one_cycle_crossing(f, 1, 380);
    watch(track_in(f, 1), -1, -1, $sformatf("round %0d: move into a refused crossing", round));
    frames = {frames, f};
    last_before = first + TAGS - 1;
    expected_lost++;

    // two refused bx_start, the second with bx_bc0 in the second round
    for (int r = 0; r < 2; r++) begin
      new_frame(f, 1, round == 1 && r == 1);
      frames = {frames, f};
    end

    // well after A's release: two crossings at F = 48, the first one's moves back are lost
    for (int i = 0; i < 300; i++) frames.push_back(idle_cycle());
    overloaded_crossing(f, round + 1);
    for (int k = 0; k < LANES; k++)
      if ((k + round + 1) % 3 == 2) begin
        watch(track_in(f, k), -1, -1, $sformatf("round %0d: move back into a refused crossing", round));
        expected_lost++;
      end
    frames = {frames, f};
    overloaded_crossing(f, round + 2);
    frames = {frames, f};
    run_frames(frames);
    finish_run($sformatf("refused numbering round %0d", round));
    settle_watched();
    $display("BENCH note: round %0d: crossings %0d to %0d, refused %0d and %0d, then %0d", round, first, last_before,
             last_before + 1, (round == 1) ? 0 : last_before + 2, (round == 1) ? 1 : last_before + 3);
  endtask

  task automatic test_refused_numbering();
    int value[COUNTERS];
    int lost;
    string text = "";
    setup(8);
    core_reset();
    wait_bridge();
    for (int round = 0; round < 2; round++) begin
      refused_round(round, lost);
      read_counters(value);
      if (value[CNT_OVERRUNS] != 2) fail($sformatf("round %0d: OVERRUNS %0d, expected 2", round, value[CNT_OVERRUNS]));
      if (value[CNT_LOST_MOVES] < lost)
        fail($sformatf("round %0d: LOST_MOVES %0d, expected at least %0d", round, value[CNT_LOST_MOVES], lost));
      clear_counters();
    end
    foreach (model.refused_bx[i]) text = {text, $sformatf(" %0d", model.refused_bx[i])};
    $display("BENCH note: refused crossings:%s", text);
    if (model.refusals != 4) fail($sformatf("bench: %0d bx_start refused, expected 4", model.refusals));
  endtask

  // QUICK RESTART
  // Every candidate with two stubs, all words in the first 12 cycles. The odd ones move in the given
  // direction and the even ones are kept.
  function automatic void two_stub_crossing(ref cycle_t f[$], input int direction);
    new_frame(f);
    crossing_id++;
    for (int k = 0; k < INDEX_LIMIT; k++) begin
      int t0;
      stub_t list[$];
      t0 = rng.range(-100, 100);
      if (k % 2 == 1) t0 = direction * rng.range(T0_KEEP_RESET + 11, T0_MOVE_RESET - 10);
      void'(put_candidate(f, k / 2, candidate_word(k, track_of(crossing_id, k, rng.next()))));
      if (k % 2 == 0) line_muon(list, k, 2, '{0, 1}, t0, 256);
      else line_muon(list, k, 2, '{2}, t0, 256);
      foreach (list[i]) void'(put_stub(f, list[i].stream, k / 2, list[i].word));
    end
  endfunction

  // A run stopped inside the frame of its last crossing L and set again at once, before the block is
  // idle, then the first crossing F of the new run. The odd candidates of L move to the next crossing
  // and those of F to the one before; L and F are no neighbours, so every such move is lost.
  task automatic test_quick_restart();
    cycle_t f[$];
    muon_t muons[$];
    int rounds = 16;
    int base;
    int busy_restarts = 0;
    int value[COUNTERS];
    longint lost_expected = 0;
    setup(8);
    start_cycles.delete();
    out_last_cycle.delete();
    out_region.delete();
    out_words.delete();
    probe_on = 1;
    write_register(ADDR_CTRL, CTRL_RUN);
    repeat (4) @(negedge clk);
    base = model.crossing;
    for (int r = 0; r < rounds; r++) begin
      int stop_cycle = 13 + (7 * r) % 22;
      int delay = (13 * r) % 41;
      int last = base + 3 * r + 2;
      int restarted;

      // an ordinary crossing, then L
      muons = '{muon(0, 5, 20), muon(LANES + 1, 5, -30)};
      simple_crossing(f, muons);
      foreach (f[i]) schedule.push_back(f[i]);
      two_stub_crossing(f, 1);
      for (int k = 1; k < INDEX_LIMIT; k += 2)
        watch(track_in(f, k), -1, -1, $sformatf("round %0d: move out of the last crossing %0d of a run", r, last));
      foreach (f[i]) schedule.push_back(f[i]);

      // RUN 0 from a cycle of L's frame, RUN 1 right after it
      while (schedule.size() > FRAME - stop_cycle) @(negedge clk);
      write_register(ADDR_CTRL, 0);
      write_register(ADDR_CTRL, CTRL_RUN);
      restarted = period;
      if (!out_last_cycle.exists(last)) busy_restarts++;

      // F
      repeat (delay) @(negedge clk);
      two_stub_crossing(f, -1);
      for (int k = 1; k < INDEX_LIMIT; k += 2)
        watch(track_in(f, k), -1, -1, $sformatf("round %0d: move out of the first crossing %0d of a run", r, last + 1));
      foreach (f[i]) schedule.push_back(f[i]);
      while (start_cycles.size() < 3 * r + 3) @(negedge clk);
      $display("BENCH note: round %0d: RUN 0 from cycle %0d of L (crossing %0d), RUN 1 done %0d cycles after L's start, F %0d cycles after it",
               r, stop_cycle, last, restarted - start_cycles[3 * r + 1], start_cycles[3 * r + 2] - restarted);
    end

    // one more crossing, then the run ends
    begin
      cycle_t frames[$];
      muons = '{muon(2, 5, 10)};
      simple_crossing(f, muons);
      frames = {frames, f};
      run_frames(frames, 1, 0);
    end
    model.count_min[CNT_FRAME_ERRORS] = 0;
    model.count_max[CNT_FRAME_ERRORS] += rounds;
    finish_run("quick restart");
    probe_on = 0;
    settle_watched();

    // L closes once its own lanes are done, within the latency budget of its last input in cycle 11
    for (int r = 0; r < rounds; r++) begin
      int last = base + 3 * r + 2;
      int l_start = start_cycles[3 * r + 1];
      if (!out_last_cycle.exists(last)) fail($sformatf("round %0d: no out_last for crossing %0d", r, last));
      else begin
        $display("BENCH note: round %0d: out_last of L %0d cycles after L's start, F's frame ends at %0d",
                 r, out_last_cycle[last] - l_start, start_cycles[3 * r + 2] + FRAME - l_start);
        if (out_last_cycle[last] - (l_start + 11) > LATENCY_BUDGET)
          fail($sformatf("round %0d: out_last of crossing %0d %0d cycles after its last input, it waits for F",
                         r, last, out_last_cycle[last] - (l_start + 11)));
      end
    end
    read_counters(value);
    $display("FIGURE quick_restart_busy_restarts %0d", busy_restarts);
    $display("FIGURE quick_restart_lost_moves %0d", value[CNT_LOST_MOVES]);
    $display("BENCH note: quick restart FRAME_ERRORS %0d", value[CNT_FRAME_ERRORS]);
    if (busy_restarts == 0) fail("bench: every restart came after L had closed");
  endtask

  // DRAIN DEADLINE AT THE LATENCY BUDGET
  // Crossing N has two candidates of two stubs in its first cycle, so its out_last waits for N+1. In
  // N+1 one lane gets four candidates of eight stubs (F = 32) with its headers in the frame's last two
  // cycles, and each stream sends a first part of the lane's stubs early and the rest in the last
  // cycles. The queue of N+1 then reaches its drain deadline while the reader still has stored stubs
  // of N+1 to read.
  typedef struct {
    int stream;
    int cycle;
    int word;
    int slot;
    int station;
  } drain_stub_t;

  localparam int DRAIN_SEED = 35;  // generator of the drawn placements
  localparam int DRAIN_WRITTEN = 4;
  localparam int DRAIN_DRAWN = 24;

  // N of a pair
  function automatic void drain_sparse_crossing(ref cycle_t f[$]);
    stub_t all[$];
    int t0;
    new_frame(f, FRAME, 0, 1);
    crossing_id++;
    void'(put_candidate(f, 0, candidate_word(3, track_of(crossing_id, 3))));
    void'(put_candidate(f, 0, candidate_word(10, track_of(crossing_id, 10))));
    t0 = rng.range(-100, 100);
    line_muon(all, 3, 2, '{0, 1}, t0, 256);
    t0 = rng.range(-100, 100);
    line_muon(all, 10, 2, '{1, 2}, t0, 256);
    foreach (all[i]) void'(put_stub(f, all[i].stream, 0, all[i].word));
  endfunction

  // N+1 of a pair. The headers fill the word places of the frame's last two cycles in the given slot
  // order, and every stub sits on its own word place.
  function automatic void drain_crossing(ref cycle_t f[$], input int lane, input int header_slots[4],
                                         input drain_stub_t stubs[$]);
    new_frame(f, FRAME, 0, 1);
    crossing_id++;
    foreach (header_slots[i]) begin
      int k = lane + LANES * header_slots[i];
      void'(put_candidate(f, FRAME - 2 + i / 2, candidate_word(k, track_of(crossing_id, k))));
    end
    foreach (stubs[i]) begin
      int s = stubs[i].stream;
      int place = 2 * s + stubs[i].word;
      int c = stubs[i].cycle;
      int k = lane + LANES * stubs[i].slot;
      if (f[c].stub_valid[place]) fail($sformatf("bench: two stubs on stream %0d word %0d of cycle %0d", s,
                                                 stubs[i].word, c));
      f[c].stub_valid[place] = 1;
      f[c].stub_data[40 * place +: 40] = line_stub(s, k, stubs[i].station, chamber(s, stubs[i].station),
                                                   3 + stubs[i].station % 5, 10);
    end
  endfunction

  // Written placement in lane 2: stream, cycle, word, slot, station
  function automatic void written_placement(output int lane, output int header_slots[4],
                                            output drain_stub_t stubs[$]);
    int table_rows[32][5] = '{
      '{0, 29, 0, 0, 6}, '{0, 29, 1, 2, 8}, '{0, 30, 0, 2, 6}, '{0, 30, 1, 2, 2},
      '{0, 31, 0, 2, 12}, '{0, 31, 1, 3, 0}, '{0, 32, 0, 3, 10}, '{0, 32, 1, 3, 9},
      '{0, 33, 0, 3, 12}, '{0, 33, 1, 3, 2}, '{0, 34, 0, 3, 5}, '{0, 34, 1, 3, 15},
      '{1, 3, 0, 0, 10}, '{1, 7, 0, 0, 5}, '{1, 16, 0, 0, 2}, '{1, 24, 0, 1, 15},
      '{1, 27, 0, 1, 13}, '{1, 28, 0, 1, 9}, '{1, 30, 0, 2, 0}, '{1, 30, 1, 2, 10},
      '{1, 31, 0, 2, 15}, '{1, 32, 0, 3, 1},
      '{2, 20, 0, 0, 12}, '{2, 30, 1, 0, 14}, '{2, 31, 0, 0, 0}, '{2, 31, 1, 0, 8},
      '{2, 32, 0, 1, 14}, '{2, 32, 1, 1, 3}, '{2, 33, 0, 1, 5}, '{2, 33, 1, 1, 8},
      '{2, 34, 0, 1, 7}, '{2, 34, 1, 2, 4}};
    lane = 2;
    header_slots = '{2, 1, 3, 0};
    stubs.delete();
    foreach (table_rows[i]) begin
      drain_stub_t stub;
      stub.stream = table_rows[i][0];
      stub.cycle = table_rows[i][1];
      stub.word = table_rows[i][2];
      stub.slot = table_rows[i][3];
      stub.station = table_rows[i][4];
      stubs.push_back(stub);
    end
  endfunction

  // A drawn placement of the same shape: a lane, the order of its headers with slot 0 last, eight
  // stations a slot on streams drawn one by one, and each stream's first zero to three stubs one a
  // cycle at drawn cycles, the rest two a cycle up to one of the frame's last three cycles. With slot 0
  // last the reader opens a higher slot first, as in the written placement; other orders met the
  // drain deadline in none of the draws tried.
  function automatic void drawn_placement(random draw, output int lane, output int header_slots[4],
                                          output drain_stub_t stubs[$]);
    drain_stub_t pool[$];
    int order[3] = '{1, 2, 3};
    stubs.delete();
    lane = draw.range(0, LANES - 1);
    for (int i = 2; i > 0; i--) begin
      int j;
      int held;
      j = draw.range(0, i);
      held = order[i];
      order[i] = order[j];
      order[j] = held;
    end
    header_slots = '{order[0], order[1], order[2], 0};

    // stations in slot order, each slot's in drawn order
    for (int slot = 0; slot < SLOTS; slot++) begin
      int stations[16];
      foreach (stations[i]) stations[i] = i;
      for (int i = 15; i > 0; i--) begin
        int j;
        int held;
        j = draw.range(0, i);
        held = stations[i];
        stations[i] = stations[j];
        stations[j] = held;
      end
      for (int j = 0; j < 8; j++) begin
        drain_stub_t stub;
        stub.stream = draw.range(0, 2);
        stub.slot = slot;
        stub.station = stations[j];
        stub.cycle = 0;
        stub.word = 0;
        pool.push_back(stub);
      end
    end

    // early part, then the last cycles. Verilator loses writes into queues held in an array, so each
    // stream's stubs are copied out of one queue.
    for (int s = 0; s < 3; s++) begin
      drain_stub_t mine[$];
      bit taken[FRAME];
      int early;
      int late;
      int last_cycle;
      int first_late;
      int i = 0;
      foreach (pool[k]) if (pool[k].stream == s) mine.push_back(pool[k]);
      early = draw.range(0, (mine.size() < 3) ? mine.size() : 3);
      late = mine.size() - early;
      last_cycle = FRAME - 1 - draw.range(0, 2);
      first_late = last_cycle - (late + 1) / 2 + 1;
      foreach (taken[c]) taken[c] = 0;
      for (int e = 0; e < early; e++) begin
        int c;
        do c = draw.range(0, first_late - 1); while (taken[c]);
        taken[c] = 1;
      end
      for (int c = 0; c < first_late; c++)
        if (taken[c]) begin
          drain_stub_t stub = mine[i];
          stub.cycle = c;
          stub.word = draw.range(0, 1);
          stubs.push_back(stub);
          i++;
        end
      for (int j = 0; j < late; j++) begin
        drain_stub_t stub = mine[i];
        int position = j + late % 2;
        stub.cycle = first_late + position / 2;
        stub.word = position % 2;
        stubs.push_back(stub);
        i++;
      end
    end
  endfunction

  // Frame cycle of the last word of a frame, or -1.
  function automatic int last_input_cycle(cycle_t f[$]);
    int found = -1;
    foreach (f[c]) if (|f[c].cand_valid || |f[c].stub_valid) found = c;
    return found;
  endfunction

  // WORST SHAPES, WRITTEN OUT
  // Late bursts of lane 2 in the shapes that went furthest over the budget in drawn traffic, each
  // typed in as header rows (cycle, word, slot) and stub rows (cycle, stream, word, slot, station). A
  // slot without a header row sends stubs without a candidate.
  typedef struct {
    int cycle;
    int word;
    int slot;
  } drain_header_t;

  localparam int SHAPE_LANE = 2;

  function automatic drain_stub_t shape_stub(int row[5]);
    drain_stub_t stub;
    stub.cycle = row[0];
    stub.stream = row[1];
    stub.word = row[2];
    stub.slot = row[3];
    stub.station = row[4];
    return stub;
  endfunction

  function automatic drain_header_t shape_header(int row[3]);
    drain_header_t header;
    header.cycle = row[0];
    header.word = row[1];
    header.slot = row[2];
    return header;
  endfunction

  localparam int SHAPES = 5;

  // Shapes by part: header rows (cycle, word, slot), stub rows (cycle, stream, word, slot, station)
  function automatic void shape_placement(int part, output string name, output int window,
                                          output drain_header_t headers[$], output drain_stub_t stubs[$]);
    headers.delete();
    stubs.delete();
    case (part)
      // highest slot's header first, four of eight in the last eight cycles
      0: begin
        int header_rows[4][3] = '{'{29, 0, 3}, '{31, 0, 0}, '{32, 0, 1}, '{32, 1, 2}};
        int stub_rows[32][5] = '{
          '{27, 0, 0, 0, 11}, '{27, 0, 1, 0, 5}, '{27, 1, 0, 0, 8}, '{27, 1, 1, 0, 1},
          '{27, 2, 1, 0, 7}, '{28, 0, 0, 0, 3}, '{28, 0, 1, 0, 12}, '{28, 1, 0, 0, 0},
          '{28, 2, 0, 1, 9}, '{29, 0, 0, 1, 0}, '{29, 0, 1, 1, 12}, '{29, 1, 0, 1, 15},
          '{29, 1, 1, 1, 4}, '{29, 2, 0, 1, 5}, '{29, 2, 1, 1, 7}, '{30, 0, 0, 1, 11},
          '{30, 1, 1, 2, 12}, '{31, 0, 1, 2, 5}, '{31, 1, 0, 2, 6}, '{32, 0, 0, 2, 15},
          '{32, 1, 0, 2, 1}, '{33, 0, 0, 2, 9}, '{33, 0, 1, 3, 15}, '{33, 1, 0, 2, 14},
          '{33, 1, 1, 2, 7}, '{33, 2, 0, 3, 3}, '{33, 2, 1, 3, 8}, '{34, 0, 0, 3, 9},
          '{34, 1, 0, 3, 4}, '{34, 1, 1, 3, 12}, '{34, 2, 0, 3, 7}, '{34, 2, 1, 3, 5}};
        name = "high_first";
        window = 8;
        foreach (header_rows[r]) headers.push_back(shape_header(header_rows[r]));
        foreach (stub_rows[r]) stubs.push_back(shape_stub(stub_rows[r]));
      end
      // same stubs, headers from slot 3 down over the last four cycles
      1: begin
        int header_rows[4][3] = '{'{31, 0, 3}, '{32, 0, 2}, '{33, 0, 1}, '{34, 0, 0}};
        int stub_rows[32][5] = '{
          '{27, 0, 0, 0, 11}, '{27, 0, 1, 0, 5}, '{27, 1, 0, 0, 8}, '{27, 1, 1, 0, 1},
          '{27, 2, 1, 0, 7}, '{28, 0, 0, 0, 3}, '{28, 0, 1, 0, 12}, '{28, 1, 0, 0, 0},
          '{28, 2, 0, 1, 9}, '{29, 0, 0, 1, 0}, '{29, 0, 1, 1, 12}, '{29, 1, 0, 1, 15},
          '{29, 1, 1, 1, 4}, '{29, 2, 0, 1, 5}, '{29, 2, 1, 1, 7}, '{30, 0, 0, 1, 11},
          '{30, 1, 1, 2, 12}, '{31, 0, 1, 2, 5}, '{31, 1, 0, 2, 6}, '{32, 0, 0, 2, 15},
          '{32, 1, 0, 2, 1}, '{33, 0, 0, 2, 9}, '{33, 0, 1, 3, 15}, '{33, 1, 0, 2, 14},
          '{33, 1, 1, 2, 7}, '{33, 2, 0, 3, 3}, '{33, 2, 1, 3, 8}, '{34, 0, 0, 3, 9},
          '{34, 1, 0, 3, 4}, '{34, 1, 1, 3, 12}, '{34, 2, 0, 3, 7}, '{34, 2, 1, 3, 5}};
        name = "reversed";
        window = 8;
        foreach (header_rows[r]) headers.push_back(shape_header(header_rows[r]));
        foreach (stub_rows[r]) stubs.push_back(shape_stub(stub_rows[r]));
      end
      // Same stubs with every header at the frame's start. A cycle carries two candidates, so the
      // headers take the first two cycles.
      2: begin
        int header_rows[4][3] = '{'{0, 0, 3}, '{0, 1, 2}, '{1, 0, 1}, '{1, 1, 0}};
        int stub_rows[32][5] = '{
          '{27, 0, 0, 0, 11}, '{27, 0, 1, 0, 5}, '{27, 1, 0, 0, 8}, '{27, 1, 1, 0, 1},
          '{27, 2, 1, 0, 7}, '{28, 0, 0, 0, 3}, '{28, 0, 1, 0, 12}, '{28, 1, 0, 0, 0},
          '{28, 2, 0, 1, 9}, '{29, 0, 0, 1, 0}, '{29, 0, 1, 1, 12}, '{29, 1, 0, 1, 15},
          '{29, 1, 1, 1, 4}, '{29, 2, 0, 1, 5}, '{29, 2, 1, 1, 7}, '{30, 0, 0, 1, 11},
          '{30, 1, 1, 2, 12}, '{31, 0, 1, 2, 5}, '{31, 1, 0, 2, 6}, '{32, 0, 0, 2, 15},
          '{32, 1, 0, 2, 1}, '{33, 0, 0, 2, 9}, '{33, 0, 1, 3, 15}, '{33, 1, 0, 2, 14},
          '{33, 1, 1, 2, 7}, '{33, 2, 0, 3, 3}, '{33, 2, 1, 3, 8}, '{34, 0, 0, 3, 9},
          '{34, 1, 0, 3, 4}, '{34, 1, 1, 3, 12}, '{34, 2, 0, 3, 7}, '{34, 2, 1, 3, 5}};
        name = "headers_first";
        window = 8;
        foreach (header_rows[r]) headers.push_back(shape_header(header_rows[r]));
        foreach (stub_rows[r]) stubs.push_back(shape_stub(stub_rows[r]));
      end
      // candidates of 0, 2 and 16 stubs and 14 stubs without one, in the last nine cycles
      3: begin
        int header_rows[3][3] = '{'{23, 0, 0}, '{24, 0, 2}, '{25, 0, 1}};
        int stub_rows[32][5] = '{
          '{26, 0, 0, 2, 15}, '{26, 1, 1, 1, 7}, '{27, 0, 1, 2, 8}, '{27, 2, 0, 1, 3},
          '{28, 0, 0, 2, 1}, '{28, 0, 1, 2, 9}, '{28, 1, 0, 2, 12}, '{28, 2, 1, 2, 13},
          '{29, 0, 0, 2, 2}, '{29, 0, 1, 2, 4}, '{29, 2, 0, 2, 3}, '{30, 0, 0, 2, 11},
          '{30, 0, 1, 2, 7}, '{30, 1, 0, 2, 10}, '{30, 2, 0, 2, 5}, '{30, 2, 1, 2, 6},
          '{31, 1, 0, 2, 0}, '{31, 1, 1, 2, 14}, '{31, 2, 0, 3, 10}, '{31, 2, 1, 3, 4},
          '{32, 0, 1, 3, 1}, '{32, 1, 0, 3, 5}, '{32, 1, 1, 3, 6}, '{32, 2, 1, 3, 9},
          '{33, 0, 0, 3, 13}, '{33, 0, 1, 3, 15}, '{33, 1, 0, 3, 2}, '{33, 2, 0, 3, 12},
          '{33, 2, 1, 3, 14}, '{34, 0, 0, 3, 8}, '{34, 0, 1, 3, 0}, '{34, 2, 0, 3, 3}};
        name = "orphan_crowd";
        window = 9;
        foreach (header_rows[r]) headers.push_back(shape_header(header_rows[r]));
        foreach (stub_rows[r]) stubs.push_back(shape_stub(stub_rows[r]));
      end
      // one stub, then three of eight, in the last six cycles
      4: begin
        int header_rows[4][3] = '{'{33, 0, 3}, '{33, 1, 2}, '{34, 0, 1}, '{34, 1, 0}};
        int stub_rows[25][5] = '{
          '{29, 0, 0, 1, 4}, '{29, 0, 1, 1, 0}, '{29, 1, 0, 0, 6}, '{29, 1, 1, 1, 5},
          '{29, 2, 1, 1, 12}, '{30, 0, 0, 1, 6}, '{30, 0, 1, 2, 2}, '{30, 1, 0, 1, 10},
          '{30, 1, 1, 1, 14}, '{31, 0, 0, 2, 11}, '{31, 0, 1, 3, 2}, '{31, 1, 0, 2, 4},
          '{31, 1, 1, 2, 9}, '{31, 2, 0, 1, 2}, '{31, 2, 1, 2, 5}, '{32, 0, 0, 3, 5},
          '{32, 1, 0, 2, 12}, '{33, 0, 0, 3, 7}, '{33, 1, 1, 2, 14}, '{33, 2, 0, 2, 0},
          '{34, 0, 0, 3, 13}, '{34, 0, 1, 3, 15}, '{34, 1, 0, 3, 11}, '{34, 2, 0, 3, 4},
          '{34, 2, 1, 3, 14}};
        name = "single_first";
        window = 6;
        foreach (header_rows[r]) headers.push_back(shape_header(header_rows[r]));
        foreach (stub_rows[r]) stubs.push_back(shape_stub(stub_rows[r]));
      end
      default: fail($sformatf("bench: no shape %0d", part));
    endcase
  endfunction

  // N+1 of a shape: every header and stub on the word place its row names
  function automatic void shape_crossing(ref cycle_t f[$], input drain_header_t headers[$],
                                         input drain_stub_t stubs[$]);
    new_frame(f, FRAME, 0, 1);
    crossing_id++;
    foreach (headers[i]) begin
      int k = SHAPE_LANE + LANES * headers[i].slot;
      int w = headers[i].word;
      int c = headers[i].cycle;
      if (f[c].cand_valid[w]) fail($sformatf("bench: two headers on word %0d of cycle %0d", w, c));
      f[c].cand_valid[w] = 1;
      f[c].cand_data[48*w +: 48] = candidate_word(k, track_of(crossing_id, k));
    end
    foreach (stubs[i]) begin
      int place = 2 * stubs[i].stream + stubs[i].word;
      int c = stubs[i].cycle;
      int k = SHAPE_LANE + LANES * stubs[i].slot;
      if (f[c].stub_valid[place])
        fail($sformatf("bench: two stubs on stream %0d word %0d of cycle %0d", stubs[i].stream, stubs[i].word, c));
      f[c].stub_valid[place] = 1;
      f[c].stub_data[40 * place +: 40] = line_stub(stubs[i].stream, k, stubs[i].station,
                                                   chamber(stubs[i].stream, stubs[i].station),
                                                   3 + stubs[i].station % 5, 10);
    end
  endfunction

  // The lane's F, stub count, first stub cycle and header cycles by slot
  function automatic string shape_text(cycle_t f[$], output int fit_time, output int stub_count,
                                       output int first_stub);
    int per_slot[SLOTS];
    int header_at[SLOTS];
    string text = "";
    fit_time = 0;
    stub_count = 0;
    first_stub = -1;
    foreach (per_slot[i]) begin
      per_slot[i] = 0;
      header_at[i] = -1;
    end
    foreach (f[c]) begin
      for (int w = 0; w < 2; w++)
        if (f[c].cand_valid[w] && int'(f[c].cand_data[48*w +: 5]) % LANES == SHAPE_LANE)
          header_at[int'(f[c].cand_data[48*w +: 5]) / LANES] = c;
      for (int w = 0; w < 6; w++)
        if (f[c].stub_valid[w] && int'(f[c].stub_data[40*w +: 5]) % LANES == SHAPE_LANE) begin
          per_slot[int'(f[c].stub_data[40*w +: 5]) / LANES]++;
          stub_count++;
          if (first_stub < 0) first_stub = c;
        end
    end
    foreach (per_slot[i]) begin
      if (header_at[i] >= 0) fit_time += (per_slot[i] > 8) ? per_slot[i] : 8;
      text = {text, (i > 0) ? "/" : "", (header_at[i] >= 0) ? $sformatf("%0d@%0d", per_slot[i], header_at[i]) :
                                         $sformatf("o%0d", per_slot[i])};
    end
    return text;
  endfunction

  // Each shape in its own run, played twice so that N+1 uses both banks, with three empty frames
  // between the pairs to let the lane drain. A shape's figure is the worst of N from its bx_start
  // and N+1 from its last input.
  task automatic drain_shapes();
    for (int part = 0; part < SHAPES; part++) begin
      cycle_t frames[$];
      cycle_t f[$];
      drain_header_t headers[$];
      drain_stub_t stubs[$];
      string name;
      string text;
      int window;
      int fit_time;
      int stub_count;
      int first_stub;
      int pair_frame[2];
      int last_input;
      int first_bx;
      int refusals;
      int worst = 0;
      shape_placement(part, name, window, headers, stubs);

      new_frame(f, FRAME, 0, 1);
      frames = {frames, f};
      for (int p = 0; p < 2; p++) begin
        if (p > 0)
          repeat (3) begin
            new_frame(f, FRAME, 0, 1);
            frames = {frames, f};
          end
        drain_sparse_crossing(f);
        pair_frame[p] = frames.size() / FRAME;
        frames = {frames, f};
        shape_crossing(f, headers, stubs);
        frames = {frames, f};
      end

      // shape as played
      check_without_contention(f, name);
      text = shape_text(f, fit_time, stub_count, first_stub);
      last_input = last_input_cycle(f);
      $display("BENCH note: drain_wait %s: lane %0d, stubs@header by slot %s, F %0d, %0d stubs from cycle %0d",
               name, SHAPE_LANE, text, fit_time, stub_count, first_stub);
      if (fit_time != 32 || stub_count != stubs.size() || first_stub < FRAME - window)
        fail($sformatf("bench: drain_wait %s: N+1 is not of the shape's F, stubs and last %0d cycles", name, window));

      first_bx = model.crossing + 1;
      refusals = model.refusals;
      start_cycles.delete();
      out_last_cycle.delete();
      out_region.delete();
      out_words.delete();
      probe_on = 1;
      run_frames(frames);
      finish_run({"drain_wait ", name});
      probe_on = 0;
      if (model.refusals != refusals) fail($sformatf("drain_wait %s: %0d bx_start refused", name, model.refusals - refusals));

      foreach (pair_frame[p]) begin
        int n = pair_frame[p];
        int bx = first_bx + n;
        int latency_n;
        int latency_next;
        if (start_cycles.size() < n + 2 || !out_last_cycle.exists(bx) || !out_last_cycle.exists(bx + 1)) begin
          fail($sformatf("drain_wait %s: %0d frames seen and no out_last of N or N+1", name, start_cycles.size()));
          continue;
        end
        latency_n = out_last_cycle[bx] - start_cycles[n];
        latency_next = out_last_cycle[bx + 1] - (start_cycles[n + 1] + last_input);
        $display("BENCH note: drain_wait %s, pair %0d: N %0d cycles from its bx_start, N+1 %0d from its last input",
                 name, p + 1, latency_n, latency_next);
        if (latency_n > worst) worst = latency_n;
        if (latency_next > worst) worst = latency_next;
        if (latency_n > LATENCY_BUDGET || latency_next > LATENCY_BUDGET)
          fail($sformatf("drain_wait %s, pair %0d: N %0d and N+1 %0d cycles, budget %0d", name, p + 1, latency_n,
                         latency_next, LATENCY_BUDGET));
      end
      $display("FIGURE drain_wait_%s %0d", name, worst);
      settle_part({"drain_wait ", name});
    end
  endtask

  task automatic test_drain_wait();
    cycle_t frames[$];
    cycle_t f[$];
    random draw;
    string names[$];
    int pair_frame[$];
    int last_input[$];
    int frame_count = 0;
    int first_bx;
    int refusals;
    int worst = 0;
    wait_bridge();
    make_tables(16);
    load_tables();
    model.latency_limit = LATENCY_BUDGET;
    draw = new(DRAIN_SEED);

    // written pairs, an empty frame after the second so that N+1 uses each bank twice, then drawn
    // pairs with an empty frame in front of about half of them
    for (int p = 0; p < DRAIN_WRITTEN + DRAIN_DRAWN; p++) begin
      int lane;
      int header_slots[4];
      drain_stub_t stubs[$];
      string text = "";
      if (p == 2 || (p >= DRAIN_WRITTEN && draw.chance(50))) begin
        new_frame(f, FRAME, 0, 1);
        frames = {frames, f};
        frame_count++;
      end
      if (p < DRAIN_WRITTEN) begin
        written_placement(lane, header_slots, stubs);
        names.push_back($sformatf("written_%0d", p + 1));
      end else begin
        drawn_placement(draw, lane, header_slots, stubs);
        names.push_back($sformatf("drawn_%0d", p - DRAIN_WRITTEN + 1));
      end
      drain_sparse_crossing(f);
      frames = {frames, f};
      pair_frame.push_back(frame_count);
      frame_count++;
      drain_crossing(f, lane, header_slots, stubs);
      if (f.size() != FRAME || lane_stub_cycle(f, lane, 1) < FRAME - 3 || stubs.size() != 32)
        fail($sformatf("bench: %s: N+1 is not of the pair's shape", names[p]));
      last_input.push_back(last_input_cycle(f));
      frames = {frames, f};
      frame_count++;
      for (int s = 0; s < 3; s++) begin
        int early = 0;
        foreach (stubs[i]) if (stubs[i].stream == s && stubs[i].cycle < FRAME - 6) early++;
        text = {text, $sformatf(" %0d", early)};
      end
      $display("BENCH note: drain_wait %s: lane %0d, headers of slots %0d %0d %0d %0d, stubs before cycle %0d by stream%s",
               names[p], lane, header_slots[0], header_slots[1], header_slots[2], header_slots[3], FRAME - 6, text);
    end

    first_bx = model.crossing + 1;
    refusals = model.refusals;
    start_cycles.delete();
    out_last_cycle.delete();
    out_region.delete();
    out_words.delete();
    probe_on = 1;
    run_frames(frames);
    finish_run("drain_wait");
    probe_on = 0;
    if (model.refusals != refusals) fail($sformatf("drain_wait: %0d bx_start refused", model.refusals - refusals));

    // N from its bx_start, its only input cycle, and N+1 from its last input
    foreach (pair_frame[p]) begin
      int n = pair_frame[p];
      int bx = first_bx + n;
      int latency_n;
      int latency_next;
      if (start_cycles.size() < n + 2 || !out_last_cycle.exists(bx) || !out_last_cycle.exists(bx + 1)) begin
        fail($sformatf("drain_wait %s: %0d frames seen and no out_last of N or N+1", names[p], start_cycles.size()));
        continue;
      end
      latency_n = out_last_cycle[bx] - start_cycles[n];
      latency_next = out_last_cycle[bx + 1] - (start_cycles[n + 1] + last_input[p]);
      $display("FIGURE drain_wait_%s_n %0d", names[p], latency_n);
      $display("FIGURE drain_wait_%s_n1 %0d", names[p], latency_next);
      if (latency_n > worst) worst = latency_n;
      if (latency_next > worst) worst = latency_next;
      if (latency_n > LATENCY_BUDGET)
        fail($sformatf("drain_wait %s: out_last of crossing N %0d cycles after its bx_start, budget %0d", names[p],
                       latency_n, LATENCY_BUDGET));
    end
    if (model.max_latency > worst) worst = model.max_latency;
    $display("FIGURE drain_wait_latency %0d", worst);
    settle_part("drain_wait");

    drain_shapes();
    judge_legal_traffic();
  endtask

  // QUEUE VACANCY AT SHORT FRAMES
  // In the last cycle of crossing A one lane gets a stub of slot 1 ahead of the last stub of the open
  // slot 0, so the head writes the one while the reader takes the other, and no entry is live while the
  // head still rests on the emptied one. bx_start comes again in each of the next two cycles, so A+2
  // brings its stubs to A's queue in the cycle after. The queue must count as empty and take them.
  function automatic void vacancy_frames(ref cycle_t frames[$], input int lane);
    cycle_t f[$];
    int first = lane;
    int second = lane + LANES;
    int last = 12;

    new_frame(f, last + 1);
    crossing_id++;
    void'(put_candidate(f, 0, candidate_word(first, track_of(crossing_id, first, rng.next()))));
    void'(put_candidate(f, 0, candidate_word(second, track_of(crossing_id, second, rng.next()))));
    for (int s = 0; s < 3; s++) void'(put_stub(f, s, 2, line_stub(s, first, s, chamber(s, s), 4, 30, 250)));
    void'(put_stub(f, 0, 3, line_stub(0, second, 0, chamber(0, 4), 5, -40, 270)));
    void'(put_stub(f, 0, last, line_stub(0, second, 1, chamber(0, 5), 3, -40, 270)));
    void'(put_stub(f, 1, last, line_stub(1, first, 3, chamber(1, 3), 6, 30, 250)));
    frames = {frames, f};

    new_frame(f, 1);
    crossing_id++;
    frames = {frames, f};

    new_frame(f);
    crossing_id++;
    void'(put_candidate(f, 0, candidate_word(first, track_of(crossing_id, first, rng.next()))));
    for (int j = 0; j < 4; j++)
      void'(put_stub(f, j % 3, 0, line_stub(j % 3, first, 4 + j, chamber(j % 3, j), 3 + j, -10, 260)));
    frames = {frames, f};
  endfunction

  // Two rounds a lane, three tags apart, so that each lane meets the case in both queues.
  task automatic test_short_frames();
    setup(8);
    for (int lane = 0; lane < LANES; lane++) begin
      cycle_t frames[$];
      string name = $sformatf("short_frames lane %0d", lane);
      vacancy_frames(frames, lane);
      vacancy_frames(frames, lane);
      run_frames(frames);
      finish_run(name);
      clear_counters();
    end
  endtask

  // STUBS WITHOUT A HEADER AFTER THE CROSSING
  // One lane's slot 0 is fed early, and 12 stubs of slot 2, which has no header, come in the frame's
  // last two cycles, two of them repeating a station. The reader finishes the crossing at the frame
  // end, so most of them are still queued and leave the head after it: passed without a bank write,
  // and only the two repeats counted in DUP_STUBS.
  function automatic void late_headerless_crossing(ref cycle_t f[$], input int lane);
    int fitted = lane;
    int headerless = lane + 2 * LANES;
    new_frame(f);
    crossing_id++;
    void'(put_candidate(f, 0, candidate_word(fitted, track_of(crossing_id, fitted, rng.next()))));
    for (int s = 0; s < 3; s++) void'(put_stub(f, s, 2, line_stub(s, fitted, s, chamber(s, s), 4, 20, 250)));
    for (int j = 0; j < 12; j++)
      void'(put_stub(f, j % 3, FRAME - 2 + j / 6, line_stub(j % 3, headerless, (j < 10) ? j : j - 10,
                                                          chamber(j % 3, j), 3, 0)));
  endfunction

  task automatic test_headerless_tail();
    setup(8);
    for (int lane = 0; lane < LANES; lane++) begin
      cycle_t frames[$];
      cycle_t f[$];
      string name = $sformatf("headerless_tail lane %0d", lane);
      late_headerless_crossing(f, lane);
      frames = {frames, f};
      late_headerless_crossing(f, lane);
      frames = {frames, f};
      run_frames(frames);
      finish_run(name);
      clear_counters();
    end
  endtask

  // F = 35 WITH GAPS
  // Lane 2 alone at F = 35 (11, 0, 8 and 8 stubs), its four headers in the frame's last two cycles. Slot 0
  // sends its 11 stubs in two cycles from cycle 16 in two frames and from cycle 0 in the next two, slot 2
  // its eight on stream 0 in cycles 24 to 27 and slot 3 on stream 1 in cycles 30 to 33. Even stations
  // have path 0 and odd ones 256, with t0 10, so every candidate with stubs is kept.
  localparam int GAPS_LANE = 2;
  localparam int GAPS_WRITTEN = 60;
  localparam int GAPS_DRAWN = 150;
  localparam int GAPS_EXTRAS = 150;

  // A measured frame with lane GAPS_LANE's four headers in its last two cycles
  function automatic void gaps_frame(ref cycle_t f[$]);
    new_frame(f, FRAME, 0, 1);
    crossing_id++;
    for (int slot = 0; slot < SLOTS; slot++) begin
      int k = GAPS_LANE + LANES * slot;
      void'(put_candidate(f, FRAME - 2 + slot / 2, candidate_word(k, track_of(crossing_id, k, rng.next()))));
    end
  endfunction

  // Stations 0 to count - 1 of one index, each on the first free word from a cycle on, in stream order
  // over the chosen streams
  function automatic void gaps_stubs(ref cycle_t f[$], input int index, input int count, input int cycle,
                                     input bit [2:0] streams = 3'b111);
    int c = cycle;
    int stream = 0;
    for (int station = 0; station < count; station++) begin
      while (c < FRAME && (!streams[stream] || f[c].stub_valid[2*stream +: 2] == 2'b11)) begin
        stream++;
        if (stream == 3) begin
          stream = 0;
          c++;
        end
      end
      if (c == FRAME) begin
        fail($sformatf("bench: no word place for stub %0d/%0d from cycle %0d", index, station, cycle));
        return;
      end
      void'(put_stub(f, stream, c, line_stub(stream, index, station, chamber(stream, station % 2),
                                             3 + station % 5, 10)));
    end
  endfunction

  function automatic void gaps_written_crossing(ref cycle_t f[$], input bit late);
    gaps_frame(f);
    gaps_stubs(f, GAPS_LANE, 11, late ? 16 : 0);
    gaps_stubs(f, GAPS_LANE + 2 * LANES, 8, 24, 3'b001);
    gaps_stubs(f, GAPS_LANE + 3 * LANES, 8, 30, 3'b010);
  endfunction

  // A stream's words in index order on word places drawn from a first cycle to the frame's end.
  function automatic void gaps_pack_stream(ref cycle_t f[$], input int stream, input bit [39:0] words[$],
                                           input int first);
    bit taken[2 * FRAME];
    int place = 0;
    foreach (taken[i]) taken[i] = 0;
    foreach (words[i]) begin
      int p;
      do p = rng.range(2 * first, 2 * FRAME - 1); while (taken[p]);
      taken[p] = 1;
    end
    foreach (taken[p])
      if (taken[p]) begin
        void'(put_stub(f, stream, p / 2, words[place]));
        place++;
      end
  endfunction

  // Every lane at F = 35 in one of three shapes, stubs a slot: 11, 8, 8 and a candidate without stubs;
  // 16, 11 and one without; 8, 11, 8 and one with a single stub. A lane's shape goes to its slots in
  // drawn order and its headers near drawn cycles of the whole frame, its second half or its last two
  // cycles. Each stub takes a drawn stream, and each stream's words in index order take drawn word
  // places over the frame or from a drawn cycle on. With extras, each lane also gets a drawn number of
  // stubs up to its limit of 32: repeats of a station that a slot with stubs already has, and stubs of
  // a slot without a header on distinct stations. They go into the streams with the other stubs of
  // their index.
  function automatic void gaps_drawn_crossing(ref cycle_t f[$], input bit extras = 0);
    int shapes[3][4] = '{'{11, 8, 8, 0}, '{16, 11, 0, -1}, '{8, 11, 8, 1}};
    int stubs[INDEX_LIMIT];   // -1: no candidate
    int t0[INDEX_LIMIT];
    int inv_beta[INDEX_LIMIT];
    int added[INDEX_LIMIT];
    int lanes[$];
    int used[3] = '{0, 0, 0};
    stub_t all[$];
    new_frame(f, FRAME, 0, 1);
    crossing_id++;
    for (int l = 0; l < LANES; l++) begin
      int slots[$] = '{0, 1, 2, 3};
      int shape;
      shape = rng.range(0, 2);
      shuffle_indices(slots);
      foreach (slots[j]) stubs[l + LANES * slots[j]] = shapes[shape][j];
      lanes.push_back(l);
    end
    for (int k = 0; k < INDEX_LIMIT; k++) begin
      t0[k] = rng.range(-120, 120);
      inv_beta[k] = rng.range(236, 276);
    end

    // headers, lanes and each lane's slots in drawn order
    shuffle_indices(lanes);
    foreach (lanes[i]) begin
      int slots[$] = '{0, 1, 2, 3};
      int timing;
      timing = rng.range(0, 2);
      shuffle_indices(slots);
      foreach (slots[j]) begin
        int k = lanes[i] + LANES * slots[j];
        int want;
        int best = -1;
        bit [31:0] extra;
        if (stubs[k] < 0) continue;
        case (timing)
          0: want = rng.range(0, FRAME - 1);
          1: want = rng.range(FRAME / 2, FRAME - 1);
          default: want = rng.range(FRAME - 2, FRAME - 1);
        endcase
        extra = rng.next();
        for (int c = 0; c < FRAME; c++)
          if (f[c].cand_valid != 2'b11 &&
              (best < 0 || ((c > want) ? c - want : want - c) < ((best > want) ? best - want : want - best)))
            best = c;
        void'(put_candidate(f, best, candidate_word(k, track_of(crossing_id, k, extra))));
      end
    end

    // extra stubs a lane
    foreach (added[k]) added[k] = 0;
    if (extras)
      for (int l = 0; l < LANES; l++) begin
        int room = 32;
        int fitted[$];
        int headerless[$];
        for (int slot = 0; slot < SLOTS; slot++) begin
          int k = l + LANES * slot;
          if (stubs[k] > 0) begin
            room -= stubs[k];
            fitted.push_back(k);
          end
          if (stubs[k] < 0) headerless.push_back(k);
        end
        repeat (rng.range(0, room))
          if (headerless.size() > 0 && rng.chance(50)) added[headerless[0]]++;
          else added[fitted[rng.range(0, fitted.size() - 1)]]++;
      end

    // stubs in index order, each on a drawn stream with room left
    for (int k = 0; k < INDEX_LIMIT; k++)
      if (stubs[k] > 0 || added[k] > 0) begin
        int stations[$];
        if (stubs[k] > 0) begin
          slot_stations(stubs[k], stations);
          for (int j = 0; j < added[k]; j++) stations.push_back(stations[rng.range(0, stubs[k] - 1)]);
        end else
          slot_stations(added[k], stations);
        if (added[k] > 0) shuffle_indices(stations);
        foreach (stations[j]) begin
          stub_t s;
          int entry;
          int quality;
          do s.stream = rng.range(0, 2); while (used[s.stream] == 2 * FRAME);
          used[s.stream]++;
          entry = 2 * rng.range(0, 3) + stations[j] % 2;
          quality = rng.range(1, 7);
          s.word = line_stub(s.stream, k, stations[j], chamber(s.stream, entry), quality, t0[k], inv_beta[k]);
          all.push_back(s);
        end
      end
    for (int s = 0; s < 3; s++) begin
      bit [39:0] words[$];
      int first = 0;
      stream_words(all, s, words);
      if (rng.chance(50)) first = rng.range(0, FRAME - (words.size() + 1) / 2);
      gaps_pack_stream(f, s, words, first);
    end
  endfunction

  // F of one lane in a frame, from distinct stations, with its stubs, repeated stubs and stubs of slots
  // without a header
  function automatic void lane_load(cycle_t f[$], int lane, output int fit_time, output int stub_count,
                                    output int repeats, output int headerless);
    int stations[SLOTS];
    int stubs[SLOTS];
    bit header[SLOTS];
    bit seen[SLOTS][STATIONS];
    foreach (stubs[slot]) begin
      stations[slot] = 0;
      stubs[slot] = 0;
      header[slot] = 0;
      foreach (seen[slot][station]) seen[slot][station] = 0;
    end
    stub_count = 0;
    repeats = 0;
    foreach (f[c]) begin
      for (int w = 0; w < 2; w++)
        if (f[c].cand_valid[w] && int'(f[c].cand_data[48*w +: 5]) % LANES == lane)
          header[int'(f[c].cand_data[48*w +: 5]) / LANES] = 1;
      for (int w = 0; w < 6; w++)
        if (f[c].stub_valid[w] && int'(f[c].stub_data[40*w +: 5]) % LANES == lane) begin
          int slot = int'(f[c].stub_data[40*w +: 5]) / LANES;
          int station = int'(f[c].stub_data[40*w+5 +: 4]);
          stubs[slot]++;
          stub_count++;
          if (seen[slot][station]) repeats++;
          else stations[slot]++;
          seen[slot][station] = 1;
        end
    end
    fit_time = 0;
    headerless = 0;
    foreach (stations[slot])
      if (header[slot]) fit_time += (stations[slot] > 8) ? stations[slot] : 8;
      else headerless += stubs[slot];
  endfunction

  // One run of measured crossings and the run's trailing frame: no bx_start may be refused, every
  // crossing must come out, and no counter of contention may move but the two that a refusal moves.
  // DUP_STUBS must count exactly the repeated stubs of the part.
  task automatic gaps_part(string name, cycle_t frames[$], int crossings, int repeats = 0, string load = "");
    int value[COUNTERS];
    int allowed[9] = '{CNT_CANDIDATES, CNT_STUBS, CNT_VETOES, CNT_MOVES, CNT_SLOW, CNT_LOST_MOVES, CNT_RESULTS,
                       CNT_OVERRUNS, CNT_OUTSIDE};
    int worst = 0;
    model.latencies.delete();
    model.refusals = 0;
    run_frames(frames);
    finish_run(name);
    read_counters(value);
    foreach (model.latencies[i]) if (model.latencies[i] > worst) worst = model.latencies[i];
    $display("BENCH note: %s: %0d of %0d bx_start refused, OVERRUNS %0d, %0d of %0d crossings released, worst latency %0d cycles%s",
             name, model.refusals, crossings + 1, value[CNT_OVERRUNS], model.latencies.size(), crossings, worst,
             (repeats > 0) ? $sformatf(", %s, DUP_STUBS %0d", load, value[CNT_DUP_STUBS]) : "");
    if (model.refusals != 0 || value[CNT_OVERRUNS] != 0)
      fail($sformatf("%s: %0d bx_start refused, OVERRUNS %0d, the lanes fall behind at F = 35", name, model.refusals,
                     value[CNT_OVERRUNS]));
    if (model.latencies.size() != crossings)
      fail($sformatf("%s: %0d of %0d crossings released", name, model.latencies.size(), crossings));
    // A refused frame's repeats are counted in OUTSIDE, so the part's own count holds only without
    // refusals. The model's counter check covers DUP_STUBS in either case.
    if ((repeats == 0 || model.refusals == 0) && value[CNT_DUP_STUBS] != repeats)
      fail($sformatf("%s: counter DUP_STUBS is %0d, the part has %0d repeated stubs", name, value[CNT_DUP_STUBS],
                     repeats));
    for (int i = 0; i < COUNTERS; i++) begin
      bit listed = (i == CNT_DUP_STUBS);
      foreach (allowed[a]) if (allowed[a] == i) listed = 1;
      if (!listed && value[i] != 0)
        fail($sformatf("%s: counter %s is %0d, legal traffic keeps it at 0", name, counter_name(i), value[i]));
    end
    settle_part(name);
  endtask

  task automatic test_sustain_gaps();
    cycle_t written[$];
    cycle_t drawn[$];
    cycle_t f[$];
    int fit_time;
    int stub_count;
    int repeats;
    int headerless;
    wait_bridge();
    parity_tables();

    // The parts are built before any runs. The AHB master draws from the bench's generator, so
    // traffic built after a run would follow the block's timing as well as the seed.
    for (int n = 0; n < GAPS_WRITTEN; n++) begin
      gaps_written_crossing(f, n % 4 < 2);
      lane_load(f, GAPS_LANE, fit_time, stub_count, repeats, headerless);
      if (fit_time != 35 || stub_count != 27 || repeats != 0 || headerless != 0)
        fail($sformatf("bench: sustain_gaps frame %0d: lane %0d has F = %0d and %0d stubs", n, GAPS_LANE, fit_time,
                       stub_count));
      written = {written, f};
    end
    for (int n = 0; n < GAPS_DRAWN; n++) begin
      gaps_drawn_crossing(f);
      for (int l = 0; l < LANES; l++) begin
        lane_load(f, l, fit_time, stub_count, repeats, headerless);
        if (fit_time != 35 || repeats != 0 || headerless != 0 || f.size() != FRAME)
          fail($sformatf("bench: sustain_gaps drawn crossing %0d: lane %0d has F = %0d", n, l, fit_time));
      end
      drawn = {drawn, f};
    end

    gaps_part("sustain_gaps written", written, GAPS_WRITTEN);
    gaps_part("sustain_gaps drawn", drawn, GAPS_DRAWN);
    judge_legal_traffic();
  endtask

  // F = 35 WITH REPEATS AND STUBS WITHOUT A CANDIDATE
  // The drawn crossings of sustain_gaps, each lane filled up to its 32 stubs with repeated stubs and
  // stubs of a slot without a header. Repeats keep F at 35, since F counts distinct stations.
  task automatic test_sustain_repeats();
    cycle_t extras[$];
    cycle_t f[$];
    int fit_time;
    int stub_count;
    int repeats;
    int headerless;
    int repeats_total = 0;
    int headerless_total = 0;
    int full_lanes = 0;
    wait_bridge();
    parity_tables();
    for (int n = 0; n < GAPS_EXTRAS; n++) begin
      gaps_drawn_crossing(f, 1);
      for (int l = 0; l < LANES; l++) begin
        lane_load(f, l, fit_time, stub_count, repeats, headerless);
        if (fit_time != 35 || stub_count > 32 || f.size() != FRAME)
          fail($sformatf("bench: sustain_repeats crossing %0d: lane %0d has F = %0d and %0d stubs", n, l,
                         fit_time, stub_count));
        repeats_total += repeats;
        headerless_total += headerless;
        if (stub_count == 32) full_lanes++;
      end
      extras = {extras, f};
    end
    gaps_part("sustain_repeats", extras, GAPS_EXTRAS, repeats_total,
              $sformatf("%0d repeated stubs, %0d without a header, %0d of %0d lanes at 32 stubs", repeats_total,
                        headerless_total, full_lanes, GAPS_EXTRAS * LANES));
    judge_legal_traffic();
  endtask

  // F = 35 WITH REPEATS AT THE FRAME END
  // Lane 2 at F = 35 (11, 8, 8 and 0 stations) with the headers of sustain_gaps's written part. Slot 0
  // sends its stations in cycles 0 and 1, slot 1 on stream 2 in cycles 2 to 5, and slot 2 in the frame's
  // last two cycles, where stations 0 to 3 come again after station 7. That is 31 stubs and four repeats
  // a frame, with the stub values of sustain_gaps. Both copies of a station give the same fit, so the
  // scoreboard cannot tell which of them the lane took.
  localparam int REPEATS_WRITTEN = 60;

  function automatic void repeats_written_crossing(ref cycle_t f[$]);
    gaps_frame(f);
    gaps_stubs(f, GAPS_LANE, 11, 0);
    gaps_stubs(f, GAPS_LANE + LANES, 8, 2, 3'b100);
    gaps_stubs(f, GAPS_LANE + 2 * LANES, 8, FRAME - 2);
    gaps_stubs(f, GAPS_LANE + 2 * LANES, 4, FRAME - 1);
  endfunction

  task automatic test_repeats_written();
    cycle_t frames[$];
    cycle_t f[$];
    int fit_time;
    int stub_count;
    int repeats;
    int headerless;
    wait_bridge();
    parity_tables();
    for (int n = 0; n < REPEATS_WRITTEN; n++) begin
      repeats_written_crossing(f);
      lane_load(f, GAPS_LANE, fit_time, stub_count, repeats, headerless);
      if (fit_time != 35 || stub_count != 31 || repeats != 4 || headerless != 0 || f.size() != FRAME)
        fail($sformatf("bench: repeats_written frame %0d: lane %0d has F = %0d, %0d stubs and %0d repeats", n,
                       GAPS_LANE, fit_time, stub_count, repeats));
      frames = {frames, f};
    end
    gaps_part("repeats_written", frames, REPEATS_WRITTEN, 4 * REPEATS_WRITTEN,
              $sformatf("%0d repeated stubs", 4 * REPEATS_WRITTEN));
    judge_legal_traffic();
  endtask
