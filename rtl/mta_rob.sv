// Result collector, reorder regions and release of the crossings in tag order.
module mta_rob #(
  parameter int LANES = 6
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic [LANES-1:0]         result_valid,
  input  logic [LANES-1:0][63:0]   result_word,
  input  logic [LANES-1:0][2:0]    result_tag,
  output logic [LANES-1:0]         result_ready,
  input  logic [LANES-1:0]         done_pulse,
  input  logic [LANES-1:0][2:0]    done_tag,

  input  logic                     frame_open_pulse,
  input  logic [2:0]               frame_open_tag,
  input  logic [11:0]              frame_open_bx,
  input  logic                     frame_open_chained,
  input  logic                     chain_end_pulse,
  input  logic [2:0]               chain_end_tag,

  input  logic                     bist_mode,
  input  logic                     bist_read,
  input  logic                     bist_write,
  input  logic [7:0]               bist_addr,
  input  logic                     bist_data,
  output logic [3:0]               bist_fail,

  output logic [1:0]               out_valid,
  output logic [127:0]             out_data,
  output logic                     out_last,
  output logic [11:0]              out_bx,

  output logic [7:0]               region_free,
  output logic                     idle,
  output logic [3:0]               ev_lost_moves,
  output logic [2:0]               ev_rob_drops,
  output logic [1:0]               ev_slow,
  output logic [1:0]               ev_results
);

  // CLOCK GATE
  logic gclk;
  logic busy;
  logic clock_enable;

  assign clock_enable = ~rst_n | bist_mode | frame_open_pulse | chain_end_pulse | (|result_valid)
                      | (|done_pulse) | busy;

  mta_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // REGION STATE
  logic [7:0]             open;
  logic [7:0][5:0]        count;      // entries taken
  logic [7:0][11:0]       region_bx;
  logic [7:0][LANES-1:0]  finished;   // lanes done with the region's crossing
  logic [7:0]             followed;   // the next region holds this crossing's next neighbour
  logic [7:0]             chain_last; // this crossing gets no next neighbour

  // NEIGHBOUR CHECK
  // A move to a crossing that is not a neighbour is lost at the hand-over and takes no entry, so
  // the allocation sees only results that are stored. Neither the target region nor its link
  // changes while a result waits in the ROB.
  logic [7:0]              reach_next;      // open, and the next neighbour of the region before
  logic [7:0]              reach_previous;  // open, and the previous neighbour of the region after
  logic [LANES-1:0]        handover;
  logic [LANES-1:0]        reachable;
  logic [LANES-1:0]        lost;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      reach_next[r] = open[r] & followed[(r + 7) % 8];
      reach_previous[r] = open[r] & followed[r];
    end
    for (int l = 0; l < LANES; l++) begin
      case (result_word[l][62:61])
        2'd1:    reachable[l] = reach_next[result_tag[l]];
        2'd2:    reachable[l] = reach_previous[result_tag[l]];
        default: reachable[l] = open[result_tag[l]];
      endcase
    end
  end

  assign handover = result_valid & result_ready;
  assign lost = handover & ~reachable;

  // COLLECTOR BUFFERS
  // Ready comes from the buffer register alone, so a lane sees no path through the allocation.
  logic [LANES-1:0]        buffer_valid;
  logic [LANES-1:0][63:0]  buffer_word;
  logic [LANES-1:0][2:0]   buffer_tag;
  logic [LANES-1:0]        taken;
  logic [LANES-1:0]        bypass;       // handed over straight to the output stage

  assign result_ready = ~buffer_valid;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      buffer_valid <= '0;
    end else begin
      buffer_valid <= (buffer_valid & ~taken) | (handover & reachable & ~bypass);
    end
  end

  // A lost result is written too and left invalid, which keeps the neighbour check off the enable.
  always_ff @(posedge gclk) begin
    for (int l = 0; l < LANES; l++) begin
      if (handover[l] && !bypass[l]) begin
        buffer_word[l] <= result_word[l];
        buffer_tag[l] <= result_tag[l];
      end
    end
  end

  // ALLOCATION
  // One region is served a cycle: the region being released if a result waits for it, since
  // its out_last depends on it, else the target of the lowest waiting lane. Its first four
  // results take consecutive entries, which fall on four different SRAMs. Entry numbers and
  // region counts are formed for every lane and region at once, so that the choice of region
  // only selects among them.
  logic [2:0]                   release_tag;
  logic [LANES-1:0]             release_match;
  logic                         release_waits;
  logic [LANES-1:0]             first;        // lowest waiting lane
  logic                         earlier;
  logic [LANES-1:0][LANES-1:0]  same_region;
  logic [LANES-1:0]             lowest_match;
  logic [2:0]                   lowest_region;
  logic [2:0]                   serve_region;
  logic [4:0]                   serve_first;  // first entry written this cycle
  logic [LANES-1:0]             match;
  logic [LANES-1:0][3:0]        ahead;
  logic [LANES-1:0][1:0]        bank;         // SRAM of the lane's entry
  logic [7:0][3:0]              near_full;    // bit k: a result k places behind the first is dropped
  logic [LANES-1:0]             full;
  logic [LANES-1:0]             stored;
  logic [LANES-1:0]             dropped;
  logic [3:0]                   lost_count;
  logic [2:0]                   dropped_count;
  logic [7:0][3:0]              waiting_count;
  logic [7:0][2:0]              region_waiting;
  logic [7:0][6:0]              region_sum;
  logic [7:0][5:0]              region_count;

  // Region choice
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      release_match[l] = buffer_valid[l] & (buffer_tag[l] == release_tag);
      for (int j = 0; j < LANES; j++) begin
        same_region[l][j] = buffer_tag[l] == buffer_tag[j];
      end
    end
    earlier = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      first[l] = buffer_valid[l] & ~earlier;
      earlier = earlier | buffer_valid[l];
    end
    lowest_region = '0;
    for (int l = 0; l < LANES; l++) begin
      lowest_region = lowest_region | (first[l] ? buffer_tag[l] : 3'd0);
      lowest_match[l] = buffer_valid[l] & (|(first & same_region[l]));
    end
  end

  assign release_waits = |release_match;
  assign serve_region = release_waits ? release_tag : lowest_region;
  assign match = release_waits ? release_match : lowest_match;
  assign serve_first = count[serve_region][4:0];

  // Entries
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      ahead[l] = '0;
      for (int j = 0; j < l; j++) begin
        ahead[l] = ahead[l] + 4'(buffer_valid[j] & same_region[l][j]);
      end
    end
    for (int r = 0; r < 8; r++) begin
      for (int k = 0; k < 4; k++) begin
        near_full[r][k] = count[r] >= 6'(32 - k);
      end
    end
    for (int l = 0; l < LANES; l++) begin
      bank[l] = count[buffer_tag[l]][1:0] + ahead[l][1:0];
      full[l] = near_full[buffer_tag[l]][ahead[l][1:0]];
      taken[l] = match[l] & (ahead[l] < 4'd4);
      stored[l] = taken[l] & ~full[l];
      dropped[l] = taken[l] & full[l];
    end
  end

  always_comb begin
    lost_count = '0;
    dropped_count = '0;
    for (int l = 0; l < LANES; l++) begin
      lost_count = lost_count + 4'(lost[l]);
      dropped_count = dropped_count + 3'(dropped[l]);
    end
  end

  // Count of every region if it were served: four results at most, 32 entries at most
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      waiting_count[r] = '0;
      for (int l = 0; l < LANES; l++) begin
        waiting_count[r] = waiting_count[r] + 4'(buffer_valid[l] & (buffer_tag[l] == 3'(r)));
      end
      region_waiting[r] = (waiting_count[r] > 4'd4) ? 3'd4 : waiting_count[r][2:0];
      region_sum[r] = {1'b0, count[r]} + {4'b0, region_waiting[r]};
      region_count[r] = (region_sum[r] > 7'd32) ? 6'd32 : region_sum[r][5:0];
    end
  end

  // Write
  // The SRAMs are written from the allocation itself, so a result can be read the cycle after
  // it is chosen. The data select takes every taken lane, full or not: taken lanes hold
  // distinct banks, and the enable alone keeps a dropped result out of the SRAM, off the
  // slower full check.
  logic [3:0]              write_enable;
  logic [3:0][5:0]         write_address;
  logic [3:0][63:0]        write_word;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_enable[b] = 1'b0;
      write_word[b] = '0;
      write_address[b] = {serve_region, serve_first[4:2] + 3'(2'(b) < serve_first[1:0])};
      for (int l = 0; l < LANES; l++) begin
        write_enable[b] = write_enable[b] | (stored[l] & (bank[l] == 2'(b)));
        if (taken[l] && bank[l] == 2'(b)) begin
          write_word[b] = write_word[b] | buffer_word[l];
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      ev_lost_moves <= '0;
      ev_rob_drops <= '0;
    end else begin
      ev_lost_moves <= lost_count;
      ev_rob_drops <= dropped_count;
    end
  end

  // MEMORIES
  logic [3:0]        read_enable;
  logic [3:0][5:0]   read_address;
  logic [3:0][63:0]  read_word;

  for (genvar b = 0; b < 4; b++) begin : g_memory
    mta_sram_64x64 u_memory (
      .clk        (gclk),
      .wen        (write_enable[b]),
      .waddr      (write_address[b]),
      .wdata      (write_word[b]),
      .ren        (read_enable[b]),
      .raddr      (read_address[b]),
      .rdata      (read_word[b]),
      .bist_mode  (bist_mode),
      .bist_read  (bist_read),
      .bist_write (bist_write),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_fail  (bist_fail[b])
    );
  end

  // RELEASE
  logic [2:0]             following;
  logic [2:0]             after_following;
  logic [5:0]             read_pointer;
  logic [5:0]             available;
  logic [1:0]             read_count;
  logic [LANES-1:0]       arriving;     // handed over this cycle for the region being released
  logic [LANES-1:0]       release_reach;
  logic [LANES-1:0]       following_done;
  logic [LANES-1:0]       release_done;
  logic                   waiting;
  logic                   closed;
  logic                   empty;        // every entry written so far is read
  logic                   finish;
  logic                   stage_last;

  // The state of the released and the following region is also kept in registers of its own,
  // so that out_last and out_bx do not wait for a select by tag.
  logic                   release_open;
  logic                   release_followed;
  logic                   release_chain_last;
  logic [LANES-1:0]       release_finished;
  logic [LANES-1:0]       following_finished;
  logic [11:0]            release_bx;

  assign after_following = following + 3'd1;
  assign available = count[release_tag] - read_pointer;

  always_comb begin
    if (!release_open) begin
      read_count = 2'd0;
    end else if (available >= 6'd2) begin
      read_count = 2'd2;
    end else begin
      read_count = available[1:0];
    end
  end

  // Region closes when its next neighbour is complete, or, where it has none, when its own
  // crossing is. A done pulse and a hand-over count in their own cycle, so a region can close as
  // its last lane finishes.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      arriving[l] = handover[l] & (result_tag[l] == release_tag);
      following_done[l] = following_finished[l] | (done_pulse[l] & (done_tag[l] == following));
      release_done[l] = release_finished[l] | (done_pulse[l] & (done_tag[l] == release_tag));
    end
  end

  assign waiting = (|release_match) | (|arriving);

  // BYPASS
  // A result handed over for the region being released, while every entry written to it so far
  // is read and nothing for it waits in the collector, goes straight to the output stage: the
  // lowest two such lanes a cycle. Each still takes its entry, so count and read pointer step
  // together and the region's 32-entry limit holds as before; a region within two entries of
  // it takes the SRAM path, where drops are decided. The region cannot close in the cycle of a
  // hand-over (arriving holds it open), so out_last follows the bypassed words at the earliest
  // one cycle later, from the output stage.
  logic             bypass_allowed;
  logic [1:0]       bypass_count;
  logic [1:0][63:0] bypass_word;
  logic [1:0]       bypass_seen;

  assign bypass_allowed = release_open & (available == 6'd0) & ~release_waits
                        & (count[release_tag] <= 6'd30);

  // The neighbour check of a result for the region being released needs no select by tag. A move
  // into it from the crossing before can no longer come, so only kept results and moves back from
  // a followed region are bypassed. A lost move still holds the region open for its cycle.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      release_reach[l] = (result_word[l][62:61] != 2'd1)
                       & ((result_word[l][62:61] != 2'd2) | release_followed);
    end
  end

  always_comb begin
    bypass_seen = '0;
    bypass_word = '0;
    for (int l = 0; l < LANES; l++) begin
      bypass[l] = bypass_allowed & arriving[l] & release_reach[l] & ~bypass_seen[1];
      if (bypass[l]) begin
        bypass_word[bypass_seen[0]] = bypass_word[bypass_seen[0]] | result_word[l];
      end
      bypass_seen = bypass[l] ? {bypass_seen[0], 1'b1} : bypass_seen;
    end
    bypass_count = {1'b0, bypass_seen[0]} + {1'b0, bypass_seen[1]};
  end

  assign closed = release_open & ~waiting
                & ((release_followed & (&following_done)) | (release_chain_last & (&release_done)));

  // An empty region sends out_last at once, unless one went out behind a read the cycle before.
  assign finish = closed & (available <= 6'd2) & ~(empty & stage_last);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_enable[b] = ((read_count != 2'd0) && read_pointer[1:0] == 2'(b))
                     | ((read_count == 2'd2) && read_pointer[1:0] + 2'd1 == 2'(b));
      read_address[b] = {release_tag, read_pointer[4:2] + 3'(b == 0 && read_pointer[1:0] == 2'd3)};
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      release_tag <= 3'd0;
      following <= 3'd1;
      read_pointer <= '0;
    end else if (finish) begin
      release_tag <= following;
      following <= after_following;
      read_pointer <= '0;
    end else begin
      read_pointer <= read_pointer + {4'b0, read_count} + {4'b0, bypass_count};
    end
  end

  // Empty is held in a register, so that out_last of an empty region does not wait for the
  // count and pointer arithmetic. It is cleared for a cycle where it cannot be known in time:
  // at a change of region and while results for the region wait in the collector.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      empty <= 1'b0;
    end else begin
      empty <= ~finish & ~release_waits & (release_open ? available <= 6'd2 : available == 6'd0);
    end
  end

  // Region updates
  // The next state leaves out the close of the released region, which only open itself takes.
  logic [7:0]             opening;
  logic [7:0]             open_next;
  logic [7:0][LANES-1:0]  finished_next;
  logic [7:0]             followed_next;
  logic [7:0]             chain_last_next;
  logic [7:0][11:0]       bx_next;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      opening[r] = frame_open_pulse & (frame_open_tag == 3'(r));
      open_next[r] = open[r] | opening[r];
      bx_next[r] = opening[r] ? frame_open_bx : region_bx[r];
      chain_last_next[r] = ~opening[r] & (chain_last[r] | (chain_end_pulse & (chain_end_tag == 3'(r))));
      for (int l = 0; l < LANES; l++) begin
        finished_next[r][l] = ~opening[r] & (finished[r][l] | (done_pulse[l] & (done_tag[l] == 3'(r))));
      end
    end
    for (int r = 0; r < 8; r++) begin
      followed_next[r] = ~opening[r] & (followed[r] | (opening[(r + 1) % 8] & frame_open_chained));
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      open <= '0;
      count <= '0;
      finished <= '0;
      followed <= '0;
      chain_last <= '0;
    end else begin
      open <= open_next & ~({7'b0, finish} << release_tag);
      finished <= finished_next;
      followed <= followed_next;
      chain_last <= chain_last_next;
      if (open[serve_region]) begin
        count[serve_region] <= region_count[serve_region];
      end
      if (|bypass) begin
        count[release_tag] <= count[release_tag] + {4'b0, bypass_count};
      end
      if (frame_open_pulse) begin
        count[frame_open_tag] <= '0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (frame_open_pulse) begin
      region_bx[frame_open_tag] <= frame_open_bx;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      release_open <= 1'b0;
      release_followed <= 1'b0;
      release_chain_last <= 1'b0;
      release_finished <= '0;
      following_finished <= '0;
    end else if (finish) begin
      release_open <= open_next[following];
      release_followed <= followed_next[following];
      release_chain_last <= chain_last_next[following];
      release_finished <= finished_next[following];
      following_finished <= finished_next[after_following];
    end else begin
      release_open <= open_next[release_tag];
      release_followed <= followed_next[release_tag];
      release_chain_last <= chain_last_next[release_tag];
      release_finished <= finished_next[release_tag];
      following_finished <= finished_next[following];
    end
  end

  always_ff @(posedge gclk) begin
    release_bx <= finish ? bx_next[following] : bx_next[release_tag];
  end

  // OUTPUT STAGE
  // SRAM data arrive the cycle after the read; the stage carries what goes with them. The
  // out_last of an empty region skips the stage.
  logic [1:0]  stage_valid;
  logic [11:0] stage_bx;
  logic [1:0]  stage_bank;
  logic        stage_bypass;
  logic [1:0][63:0] stage_word;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_last <= 1'b0;
      stage_bypass <= 1'b0;
    end else begin
      stage_bypass <= |bypass;
      stage_valid <= {read_count == 2'd2 || bypass_count == 2'd2, read_count != 2'd0 || bypass_count != 2'd0};
      stage_last <= finish & ~empty;
    end
  end

  always_ff @(posedge gclk) begin
    stage_bank <= read_pointer[1:0];
    if (|bypass) begin
      stage_word <= bypass_word;
    end
    if (finish) begin
      stage_bx <= release_bx;
    end
  end

  assign out_valid = stage_valid;
  assign out_last = stage_last | (closed & empty);
  assign out_bx = stage_last ? stage_bx : release_bx;
  assign out_data = stage_bypass ? {stage_word[1], stage_word[0]}
                                  : {read_word[stage_bank + 2'd1], read_word[stage_bank]};
  assign ev_results = {1'b0, stage_valid[0]} + {1'b0, stage_valid[1]};

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      ev_slow <= '0;
    end else begin
      ev_slow <= {1'b0, stage_valid[0] & out_data[63]} + {1'b0, stage_valid[1] & out_data[127]};
    end
  end

  // STATUS
  assign region_free = ~open;
  assign idle = ~(|open) & ~(|buffer_valid) & ~(|stage_valid) & ~stage_last;
  assign busy = ~idle | (|ev_slow) | (|ev_lost_moves) | (|ev_rob_drops);

endmodule
