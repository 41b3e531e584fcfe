// Lane reader: hit and header-valid bits, crossing walk, stub bank reads and crossing completion.
module mta_lane_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_end_pulse,
  input  logic [2:0]  frame_end_tag,
  output logic [2:0]  check_tag,
  input  logic        stub_holds,
  input  logic        header_holds,
  input  logic        stub_written,
  input  logic [2:0]  stub_tag,
  input  logic [1:0]  stub_slot,
  input  logic [3:0]  stub_station,
  input  logic        header_written,
  input  logic [4:0]  header_address,
  input  logic [1:0]  resolve_count,  // results handed over or vetoed this cycle
  output logic        duplicate_stub,
  output logic        duplicate_header,
  output logic [1:0]  bank_read,
  output logic [7:0]  read_address,
  output logic        token_valid,
  output logic        token_first,
  output logic        token_last,
  output logic [2:0]  context_tag,
  output logic [1:0]  context_slot,
  output logic        done_pulse,
  output logic [2:0]  done_tag,
  output logic        busy
);

  logic [7:0][3:0][15:0] hit;
  logic [7:0][3:0]       header_valid;
  logic [7:0]            ended;

  logic                  tag_active;
  logic [2:0]            tag_current;
  logic [3:0]            slots_left;
  logic [1:0]            slot_current;
  logic                  candidate_live;
  logic                  candidate_first;
  logic [2:0]            spacing;         // cycles since the last closing token, held at 7
  logic [3:0]            started;
  logic [3:0]            resolved;
  logic [3:0]            outstanding;

  logic [15:0]           remaining;       // stations of the current candidate not yet read
  logic [15:0]           slot_hits;
  logic [3:0]            station;
  logic [15:0]           station_bit;
  logic                  more;
  logic                  credit;
  logic                  issue;
  logic                  issue_stub;
  logic                  issue_last;
  logic                  issue_first;
  logic                  ending;          // the frame of tag_current has ended, this cycle or before
  logic                  start;
  logic                  finish;
  logic [3:0]            slot_source;
  logic [1:0]            slot_next;
  logic                  take_slot;

  logic [1:0]            done_count;
  logic [1:0]            done_count_next;
  logic [1:0][3:0]       done_mark;
  logic [1:0][3:0]       done_mark_next;
  logic [3:0]            resolved_next;
  logic [3:0]            done_pending;
  logic                  done_ready;         // done in the next cycle
  logic [2:0]            done_next;

  // HIT AND HEADER-VALID BITS
  assign duplicate_stub = stub_written && hit[stub_tag][stub_slot][stub_station];
  assign duplicate_header = header_written && header_valid[header_address[4:2]][header_address[1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit <= '0;
      header_valid <= '0;
    end else begin
      if (finish) begin
        hit[tag_current] <= '0;
        header_valid[tag_current] <= '0;
      end
      if (stub_written) begin
        hit[stub_tag][stub_slot][stub_station] <= 1'b1;
      end
      if (header_written) begin
        header_valid[header_address[4:2]][header_address[1:0]] <= 1'b1;
      end
    end
  end

  // CANDIDATE WALK
  always_comb begin
    station = '0;
    for (int s = 15; s >= 0; s--) begin
      if (remaining[s]) begin
        station = 4'(s);
      end
    end
  end

  assign station_bit = 16'(1) << station;
  assign more = (remaining & ~station_bit) != 16'd0;
  assign outstanding = started - resolved;
  assign credit = outstanding < 4'd4;
  // The closing token of a candidate starts the solver, so closing tokens come at least eight cycles apart.
  assign issue = tag_active && candidate_live && (!candidate_first || credit) && (more || spacing == 3'd7);
  assign issue_stub = issue && remaining != 16'd0;
  assign issue_last = issue && !more;
  assign issue_first = issue && candidate_first;

  assign check_tag = tag_current;
  assign ending = ended[tag_current] || (frame_end_pulse && frame_end_tag == tag_current);
  assign start = !tag_active && ending && !stub_holds && !header_holds;
  assign finish = tag_active && slots_left == 4'd0 && (!candidate_live || issue_last) && done_count != 2'd2;

  assign slot_source = tag_active ? slots_left : header_valid[tag_current];

  always_comb begin
    slot_next = '0;
    for (int k = 3; k >= 0; k--) begin
      if (slot_source[k]) begin
        slot_next = 2'(k);
      end
    end
  end

  assign take_slot = slot_source != 4'd0 && (tag_active ? !candidate_live || issue_last : start);

  // A candidate's hit bits are copied when its slot is taken, which keeps the hit-bit multiplexer out of the
  // path to the bank read. A stub written in the start cycle is not yet in the hit bits, so it is added here.
  always_comb begin
    slot_hits = hit[tag_current][slot_next];
    if (stub_written && stub_tag == tag_current && stub_slot == slot_next) begin
      slot_hits[stub_station] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ended <= '0;
      tag_active <= 1'b0;
      tag_current <= '0;
      slots_left <= '0;
      candidate_live <= 1'b0;
      candidate_first <= 1'b0;
      spacing <= 3'd7;
      started <= '0;
      resolved <= '0;
    end else begin
      if (frame_end_pulse) begin
        ended[frame_end_tag] <= 1'b1;
      end
      if (start) begin
        ended[tag_current] <= 1'b0;
        tag_active <= 1'b1;
      end
      if (finish) begin
        tag_active <= 1'b0;
        tag_current <= tag_current + 3'd1;
      end
      if (take_slot) begin
        slots_left <= slot_source & ~(4'(1) << slot_next);
        candidate_live <= 1'b1;
        candidate_first <= 1'b1;
      end else begin
        if (start) begin
          slots_left <= '0;
        end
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
    if (take_slot) begin
      slot_current <= slot_next;
      remaining <= slot_hits;
    end else if (issue) begin
      remaining <= remaining & ~station_bit;
    end
    if (issue_last) begin
      context_tag <= tag_current;
      context_slot <= slot_current;
    end
  end

  // BANK READ AND TOKEN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read <= '0;
      token_valid <= 1'b0;
    end else begin
      bank_read[0] <= issue_stub && !tag_current[0];
      bank_read[1] <= issue_stub && tag_current[0];
      token_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= {tag_current[2:1], slot_current, station};
    token_first <= candidate_first;
    token_last <= !more;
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

  assign done_pending = done_mark_next[0] - resolved_next;
  assign done_ready = done_count_next != 2'd0 && (done_pending == 4'd0 || done_pending[3]);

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

  assign busy = tag_active || ended != 8'd0 || outstanding != 4'd0 || done_count != 2'd0;

endmodule
