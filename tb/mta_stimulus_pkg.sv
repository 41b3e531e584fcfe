// Stimulus for the arbiter bench: cycle records, words, muons and frame layouts.
package mta_stimulus_pkg;

  localparam int FRAME = 35;

  // One input cycle as the bench drives it.
  typedef struct packed {
    bit measure;
    bit uncertain;
    bit bx_start;
    bit bx_bc0;
    bit [1:0] cand_valid;
    bit [95:0] cand_data;
    bit [5:0] stub_valid;
    bit [239:0] stub_data;
  } cycle_t;

  typedef struct {
    int stream;
    bit [39:0] word;
  } stub_t;

  // The words of one stream, in list order.
  function automatic void stream_words(input stub_t list[$], input int stream, output bit [39:0] words[$]);
    /* verilator no_inline_task */
    words.delete();
    foreach (list[i]) if (list[i].stream == stream) words.push_back(list[i].word);
  endfunction

  // WORDS
  function automatic bit [47:0] candidate_word(int index, bit [32:0] track, bit [9:0] reserved = 0);
    /* verilator no_inline_task */
    return {reserved, track, index[4:0]};
  endfunction

  function automatic bit [39:0] stub_word(int index, int station, int chamber, int quality, int time_value,
                                          bit [3:0] reserved = 0);
    /* verilator no_inline_task */
    bit [15:0] t = time_value[15:0];
    return {reserved, t, quality[2:0], chamber[7:0], station[3:0], index[4:0]};
  endfunction

  // A track value that names the crossing and candidate, so words are unique.
  function automatic bit [32:0] track_of(int crossing, int index, int extra = 0);
    /* verilator no_inline_task */
    bit [32:0] t;
    t[4:0] = index[4:0];
    t[16:5] = crossing[11:0];
    t[32:17] = extra[15:0];
    return t;
  endfunction

  function automatic cycle_t idle_cycle();
    /* verilator no_inline_task */
    cycle_t c;
    c = '0;
    return c;
  endfunction

  // A frame of n idle cycles, the first with bx_start.
  function automatic void new_frame(ref cycle_t f[$], input int cycles = FRAME, input bit bc0 = 0,
                                    input bit measure = 0);
    /* verilator no_inline_task */
    f.delete();
    for (int i = 0; i < cycles; i++) f.push_back(idle_cycle());
    f[0].bx_start = 1;
    f[0].bx_bc0 = bc0;
    f[0].measure = measure;
  endfunction

  // PLACEMENT
  function automatic bit put_candidate(ref cycle_t f[$], input int cycle, input bit [47:0] word);
    /* verilator no_inline_task */
    while (f.size() <= cycle) f.push_back(idle_cycle());
    if (!f[cycle].cand_valid[0]) begin
      f[cycle].cand_valid[0] = 1;
      f[cycle].cand_data[47:0] = word;
      return 1;
    end
    if (!f[cycle].cand_valid[1]) begin
      f[cycle].cand_valid[1] = 1;
      f[cycle].cand_data[95:48] = word;
      return 1;
    end
    return 0;
  endfunction

  function automatic bit put_stub(ref cycle_t f[$], input int stream, input int cycle, input bit [39:0] word);
    /* verilator no_inline_task */
    while (f.size() <= cycle) f.push_back(idle_cycle());
    for (int w = 0; w < 2; w++)
      if (!f[cycle].stub_valid[2*stream+w]) begin
        f[cycle].stub_valid[2*stream+w] = 1;
        f[cycle].stub_data[80*stream+40*w +: 40] = word;
        return 1;
      end
    return 0;
  endfunction

  // Stubs of one stream, two a cycle from a start cycle, in the given order.
  function automatic int pack_stream(ref cycle_t f[$], input int stream, input bit [39:0] words[$],
                                     input int start, input int per_cycle = 2);
    /* verilator no_inline_task */
    int cycle = start;
    int in_cycle = 0;
    foreach (words[i]) begin
      void'(put_stub(f, stream, cycle, words[i]));
      in_cycle++;
      if (in_cycle == per_cycle) begin
        in_cycle = 0;
        cycle++;
      end
    end
    return (in_cycle == 0) ? cycle - 1 : cycle;
  endfunction

  // CALIBRATION TABLE OF THE BENCH
  class calibration;
    bit [31:0] word[3][256];
    int chamber_list[3][256];
    int chamber_count[3];

    function new();
      for (int s = 0; s < 3; s++) chamber_count[s] = 0;
    endfunction

    function void add(int subsystem, int chamber, int offset, int path);
      bit [15:0] o = offset[15:0];
      bit [15:0] p = path[15:0];
      word[subsystem][chamber] = {p, o};
      chamber_list[subsystem][chamber_count[subsystem]] = chamber;
      chamber_count[subsystem]++;
    endfunction

    function int count(int subsystem);
      return chamber_count[subsystem];
    endfunction

    // entry i of a subsystem's chambers, counted from the first loaded
    function int at(int subsystem, int i);
      return chamber_list[subsystem][i % chamber_count[subsystem]];
    endfunction

    function int path_of(int subsystem, int chamber);
      int p = word[subsystem][chamber][31:16];
      return (p > 2047) ? 2047 : p;
    endfunction

    function int offset_of(int subsystem, int chamber);
      bit signed [15:0] o = word[subsystem][chamber][15:0];
      return o;
    endfunction
  endclass

  // RANDOM NUMBERS
  // A generator of its own, so a seed gives the same traffic in every simulator. Take each draw in a
  // statement of its own, since the simulators evaluate the arguments of one call in different orders.
  // Draws that were once arguments of one call are taken last argument first, the order Verilator gave
  // them, so that the sign-off's traffic stays as it was.
  class random;
    bit [63:0] state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    // uniform in low .. high
    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // MUONS
  // Stubs of a muon on a line t = t0 + inv_beta L / 256, spread by noise.
  function automatic void make_muon(calibration cal, random rng, input int index, input int stubs,
                                    input int t0, input int inv_beta, input int noise,
                                    input int stream_base, output stub_t list[$],
                                    input int quality_low = 1, input int quality_high = 7);
    bit used[16];
    list.delete();
    for (int i = 0; i < 16; i++) used[i] = 0;
    for (int j = 0; j < stubs && j < 16; j++) begin
      stub_t s;
      int station, chamber, path, t_cal, raw, quality;
      s.stream = (stream_base + j) % 3;
      do station = rng.range(0, 15); while (used[station]);
      used[station] = 1;
      chamber = cal.at(s.stream, rng.range(0, cal.count(s.stream) - 1));
      path = cal.path_of(s.stream, chamber);
      t_cal = t0 + (inv_beta * path) / 256 + ((noise > 0) ? rng.range(-noise, noise) : 0);
      raw = t_cal - cal.offset_of(s.stream, chamber);
      if (raw > 32767) raw = 32767;
      if (raw < -32768) raw = -32768;
      quality = rng.range(quality_low, quality_high);
      s.word = stub_word(index, station, chamber, quality, raw, rng.range(0, 15));
      list.push_back(s);
    end
  endfunction

endpackage
