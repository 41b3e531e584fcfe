// Lane reader: hit and header-valid bits, slot-by-slot fitting from the bank and the queue, crossing completion.
module mta_lane_reader (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [2:0]      tag,
  input  logic            frame_end_pulse,
  input  logic [2:0]      frame_end_tag,
  input  logic [1:0]      header_take,     // headers taken by the header queue this cycle
  input  logic [1:0][1:0] header_slot,
  input  logic [1:0]      stub_written,    // one write port a bank
  input  logic [1:0][2:0] stub_tag,
  input  logic [1:0][1:0] stub_slot,
  input  logic [1:0][3:0] stub_station,
  input  logic [1:0]      write_void,      // a queue write of a stub without a header, kept out of the bank
  output logic [1:0]      bank_write,      // a queue write of a stub with a header
  input  logic [1:0]      write_first,
  input  logic            feed_valid,
  input  logic            feed_more,
  input  logic [1:0]      resolve_count,   // results handed over or vetoed this cycle
  output logic [2:0]      reader_tag,
  output logic            reader_open,
  output logic [1:0]      reader_slot,
  output logic            reader_held,     // the open slot waits for solver credit
  output logic            reader_finish,
  output logic [3:0]      reader_opened,   // slots opened in the reader's crossing
  output logic [3:0]      reader_pending,  // slots with a header that the reader has still to open
  output logic [1:0]      bank_read,       // address at the bank this cycle
  output logic [7:0]      read_address,
  output logic            feed_take,
  output logic            token_valid,
  output logic            token_first,
  output logic            token_last,
  output logic [1:0]      select_bank,
  output logic            select_feed,
  output logic [2:0]      context_tag,
  output logic [1:0]      context_slot,
  output logic [1:0]      duplicate_headers,
  output logic            done_pulse,
  output logic [2:0]      done_tag,
  output logic            busy
);

  logic [7:0][3:0][15:0] hit;
  logic [7:0][3:0]       header_valid;
  logic [7:0]            ended;
  logic [2:0]            tag_seen;
  logic                  opening;

  logic [2:0]            tag_current;
  logic [3:0]            opened;
  logic [1:0]            slot_current;
  logic                  candidate_live;
  logic                  candidate_first;
  logic [2:0]            spacing;         // cycles since the last closing token, held at 7
  logic [3:0]            started;
  logic [3:0]            resolved;
  logic [3:0]            outstanding;
  logic [15:0]           remaining;       // stored stations of the open slot not yet read

  logic [15:0]           slot_hits;
  logic [1:0]            set_valid;       // hit bits set one cycle after the bank write
  logic [1:0][2:0]       set_tag;
  logic [1:0][1:0]       set_slot;
  logic [1:0][3:0]       set_station;
  logic [3:0]            station;
  logic [15:0]           station_bit;
  logic                  more_read;
  logic                  credit;
  logic                  go;
  logic                  complete;
  logic                  issue_read;
  logic                  issue_feed;
  logic                  feed_issued;
  logic                  left_after;
  logic                  token_only;
  logic                  issue;
  logic                  issue_last;
  logic                  issue_first;
  logic                  finish;
  logic [3:0]            slot_source;
  logic [1:0]            slot_next;
  logic                  take_slot;
  logic [2:0]            tag_following;
  logic [3:0]            next_source;
  logic [1:0]            next_slot;
  logic                  take_next;       // the next crossing's first slot opens as this one finishes
  logic [15:0]           next_hits;
  logic [1:0]            open_write;      // the queue writes a stub of the open slot
  logic [15:0]           open_bits;
  logic                  header_pair;

  logic [1:0]            done_count;
  logic [1:0]            done_count_next;
  logic [1:0][3:0]       done_mark;
  logic [1:0][3:0]       done_mark_next;
  logic [3:0]            resolved_next;
  logic                  done_ready;         // done in the next cycle
  logic [1:0]            done_kept;          // crossings still waiting after this cycle's pulse
  logic [3:0]            kept_mark;
  logic [3:0]            kept_pending;
  logic                  kept_ready;
  logic [3:0]            start_pending;
  logic [3:0]            first_pending;
  logic                  finish_ready;
  logic [2:0]            done_next;

  // HIT AND HEADER-VALID BITS
  // Repeated stations never leave the intake, so every write is a new station. A hit bit is set a cycle
  // after its write, which keeps the write's fanout to 512 bits off the port path; the copy at slot open
  // sees that pending write.
  // A tag's hit bits are cleared when its frame opens, which also removes stubs of slots without a header
  // that were written after the reader finished the tag. Header-valid bits are set when the header queue
  // takes a header, so the reader knows every header of a frame one cycle after the frame's last word.
  assign opening = tag != tag_seen;
  assign header_pair = header_take == 2'b11 && header_slot[0] == header_slot[1];

  // A queue under its drain deadline writes a stub of the open slot while the reader waits for credit.
  // Its station is added to the slot's stations in the next cycle.
  always_comb begin
    open_bits = '0;
    for (int b = 0; b < 2; b++) begin
      open_write[b] = stub_written[b] && candidate_live && stub_tag[b] == tag_current
                   && stub_slot[b] == slot_current;
      bank_write[b] = stub_written[b] && !write_void[b];
      if (open_write[b]) begin
        open_bits = open_bits | 16'(1) << stub_station[b];
      end
    end
    duplicate_headers = 2'(header_take[0] && header_valid[tag][header_slot[0]])
                      + 2'(header_take[1] && (header_valid[tag][header_slot[1]] || header_pair));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit <= '0;
      header_valid <= '0;
      tag_seen <= 3'd7;
    end else begin
      tag_seen <= tag;
      if (opening) begin
        hit[tag] <= '0;
      end
      if (finish) begin
        header_valid[tag_current] <= '0;
      end
      for (int b = 0; b < 2; b++) begin
        if (set_valid[b]) begin
          hit[set_tag[b]][set_slot[b]][set_station[b]] <= 1'b1;
        end
      end
      for (int j = 0; j < 2; j++) begin
        if (header_take[j]) begin
          header_valid[tag][header_slot[j]] <= 1'b1;
        end
      end
    end
  end

  // SLOT WALK
  // Slots are opened in index order as their headers come; a slot without a header is never opened. A slot
  // is complete once its frame has ended, so a stream that sends out of index order loses nothing.
  assign complete = ended[tag_current] || (frame_end_pulse && frame_end_tag == tag_current);
  assign slot_source = header_valid[tag_current] & ~opened;

  always_comb begin
    slot_next = '0;
    next_slot = '0;
    for (int k = 3; k >= 0; k--) begin
      if (slot_source[k]) begin
        slot_next = 2'(k);
      end
      if (next_source[k]) begin
        next_slot = 2'(k);
      end
    end
  end

  // The first slot of the next crossing is found ahead, so that it can open in the cycle of this
  // crossing's last closing token.
  assign tag_following = tag_current + 3'd1;
  assign next_source = header_valid[tag_following];

  always_comb begin
    station = '0;
    for (int s = 15; s >= 0; s--) begin
      if (remaining[s]) begin
        station = 4'(s);
      end
    end
  end

  // ISSUE
  // Each cycle the reader takes a queued stub of the open slot, else reads a stored station, else closes
  // a complete slot with a token of its own. Queued stubs go first because each one empties a queue
  // entry without the bank port, which the queue then has for its head. The closing token rides on the
  // slot's last stub when eight cycles have passed since the previous one; a stub is never held back
  // for that spacing.
  assign station_bit = 16'(1) << station;
  assign more_read = (remaining & ~station_bit) != 16'd0;
  assign outstanding = started - resolved;
  assign credit = outstanding < 4'd4;
  assign go = candidate_live && (!candidate_first || credit);
  assign issue_read = go && remaining != 16'd0 && !feed_valid && !write_first[tag_current[0]];
  assign issue_feed = go && feed_valid;
  assign left_after = issue_read ? more_read || feed_valid : feed_more || remaining != 16'd0;
  assign token_only = go && complete && remaining == 16'd0 && !feed_valid && spacing == 3'd7;
  assign issue = issue_read || issue_feed || token_only;
  assign issue_last = token_only || ((issue_read || issue_feed) && complete && !left_after && spacing == 3'd7);
  assign issue_first = issue && candidate_first;

  assign select_feed = feed_issued;

  assign take_slot = slot_source != 4'd0 && (!candidate_live || issue_last);
  assign finish = complete && slot_source == 4'd0 && (!candidate_live || issue_last) && done_count != 2'd2;
  assign take_next = finish && next_source != 4'd0;

  // The slot's hit bits are copied when it opens, which keeps the hit-bit multiplexer out of the path to the
  // bank address. A stub that its queue writes in that cycle is not yet in the hit bits, so it is added here.
  always_comb begin
    slot_hits = hit[tag_current][slot_next];
    for (int b = 0; b < 2; b++) begin
      if (set_valid[b] && set_tag[b] == tag_current && set_slot[b] == slot_next) begin
        slot_hits[set_station[b]] = 1'b1;
      end
      if (stub_written[b] && stub_tag[b] == tag_current && stub_slot[b] == slot_next) begin
        slot_hits[stub_station[b]] = 1'b1;
      end
    end
  end

  always_comb begin
    next_hits = hit[tag_following][next_slot];
    for (int b = 0; b < 2; b++) begin
      if (set_valid[b] && set_tag[b] == tag_following && set_slot[b] == next_slot) begin
        next_hits[set_station[b]] = 1'b1;
      end
      if (stub_written[b] && stub_tag[b] == tag_following && stub_slot[b] == next_slot) begin
        next_hits[stub_station[b]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ended <= '0;
      tag_current <= '0;
      opened <= '0;
      candidate_live <= 1'b0;
      candidate_first <= 1'b0;
      spacing <= 3'd7;
      started <= '0;
      resolved <= '0;
    end else begin
      if (frame_end_pulse) begin
        ended[frame_end_tag] <= 1'b1;
      end
      if (finish) begin
        ended[tag_current] <= 1'b0;
        tag_current <= tag_following;
        opened <= take_next ? 4'(1) << next_slot : 4'd0;
      end
      if (take_slot) begin
        opened[slot_next] <= 1'b1;
      end
      if (take_slot || take_next) begin
        candidate_live <= 1'b1;
        candidate_first <= 1'b1;
      end else begin
        if (issue_last) begin
          candidate_live <= 1'b0;
        end
        if (issue) begin
          candidate_first <= 1'b0;
        end
      end
      if (issue_last) begin
        spacing <= '0;
      end else if (spacing != 3'd7) begin
        spacing <= spacing + 3'd1;
      end
      started <= started + 4'(issue_first);
      resolved <= resolved_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take_next) begin
      slot_current <= next_slot;
      remaining <= next_hits;
    end else if (take_slot) begin
      slot_current <= slot_next;
      remaining <= slot_hits;
    end else begin
      remaining <= (issue_read ? remaining & ~station_bit : remaining) | open_bits;
    end
    for (int b = 0; b < 2; b++) begin
      set_tag[b] <= stub_tag[b];
      set_slot[b] <= stub_slot[b];
      set_station[b] <= stub_station[b];
    end
    if (issue_last) begin
      context_tag <= tag_current;
      context_slot <= slot_current;
    end
  end

  // BANK ADDRESS AND TOKEN
  // The address goes to the SRAM in the issue cycle; the SRAM's own address register is the pipeline stage.
  assign bank_read[0] = issue_read && !tag_current[0];
  assign bank_read[1] = issue_read && tag_current[0];
  assign read_address = {tag_current[2:1], slot_current, station};
  assign feed_take = issue_feed;
  assign reader_tag = tag_current;
  assign reader_open = candidate_live;
  assign reader_slot = slot_current;
  assign reader_held = candidate_live && candidate_first && !credit;
  assign reader_finish = finish;
  assign reader_opened = opened;
  assign reader_pending = slot_source;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
      set_valid <= '0;
      select_bank <= '0;
      feed_issued <= 1'b0;
    end else begin
      token_valid <= issue;
      set_valid <= stub_written;
      select_bank <= bank_read;
      feed_issued <= issue_feed;
    end
  end

  always_ff @(posedge clk) begin
    token_first <= candidate_first;
    token_last <= issue_last;
  end

  // CROSSING DONE
  // A finished crossing is done once every candidate started up to its end is resolved. The test runs
  // on the next state, so that done_pulse comes from a register in the cycle the crossing is done.
  assign resolved_next = resolved + 4'(resolve_count);
  assign done_count_next = done_count + 2'(finish) - 2'(done_pulse);

  always_comb begin
    done_mark_next = done_mark;
    if (done_pulse) begin
      done_mark_next[0] = done_mark[1];
    end
    if (finish && done_count == 2'(done_pulse)) begin
      done_mark_next[0] = started + 4'(issue_first);
    end else if (finish) begin
      done_mark_next[1] = started + 4'(issue_first);
    end
  end

  // The late finish and first-issue signals only pick one of the tests formed ahead of them, which
  // keeps the issue logic off the path to done_pulse.
  assign done_kept = done_count - 2'(done_pulse);
  assign kept_mark = done_pulse ? done_mark[1] : done_mark[0];
  assign kept_pending = kept_mark - resolved_next;
  assign kept_ready = done_kept != 2'd0 && (kept_pending == 4'd0 || kept_pending[3]);
  assign start_pending = started - resolved_next;
  assign first_pending = started + 4'd1 - resolved_next;
  assign finish_ready = done_kept != 2'd0 ? kept_ready
                      : issue_first ? first_pending == 4'd0 || first_pending[3]
                      : start_pending == 4'd0 || start_pending[3];
  assign done_ready = finish ? finish_ready : kept_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_count <= '0;
      done_next <= '0;
      done_pulse <= 1'b0;
    end else begin
      done_count <= done_count_next;
      done_next <= done_next + 3'(done_pulse);
      done_pulse <= done_ready;
    end
  end

  always_ff @(posedge clk) begin
    done_mark <= done_mark_next;
  end

  assign done_tag = done_next;

  assign busy = opening || candidate_live || slot_source != 4'd0 || ended != 8'd0 || outstanding != 4'd0
             || done_count != 2'd0;

endmodule
