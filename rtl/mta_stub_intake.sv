// Stub intake of a lane: picks the lane's stubs of a cycle and packs them into six columns for its two stub queues.
module mta_stub_intake #(
  parameter int LANE = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [5:0]          stub_valid,
  input  logic [5:0][2:0]     stub_lane,
  input  logic [5:0][1:0]     stub_slot,
  input  logic [5:0][3:0]     stub_station,
  input  logic [5:0][31:0]    stub_word,
  input  logic [2:0]          tag,
  input  logic [1:0][4:0]     space,          // entries a queue can take this cycle
  output logic [5:0]          column_valid,
  output logic [5:0][37:0]    column_data,    // repeat flag, slot, station, word[30:0]
  output logic [2:0]          column_start,   // column of the first stub
  output logic                row_wrap,       // the stubs run past the last column into the next row
  output logic [1:0]          lead_slot,      // slot of the first stub taken
  output logic [2:0]          accepted_count,
  output logic                cut,            // more stubs than space
  output logic [2:0]          taken,
  output logic [2:0]          repeats,        // taken stubs that repeat a station of the crossing
  output logic [2:0]          dropped
);

  logic [5:0]        accepted;
  logic [5:0][2:0]   rank;
  logic [5:0]        take;
  logic [5:0][37:0]  incoming;
  logic [2:0]        frame_tag;
  logic              opening;
  logic [3:0][15:0]  seen;            // stations of the crossing taken so far, a row a slot
  logic [3:0][15:0]  seen_next;
  logic [5:0]        repeated;
  logic [5:0]        taken_last;      // last cycle's taken stubs, not yet in the set
  logic [5:0][1:0]   slot_last;
  logic [5:0][3:0]   station_last;
  logic [5:0]        repeated_last;
  logic [4:0]        limit;
  logic [2:0]        write_column;
  logic [3:0]        column_sum;
  logic [3:0]        column_next;
  logic [5:0][2:0]   column_rank;

  // SELECTION
  // Every stub of a cycle carries the open frame's tag, so they all go to the queue of bank tag[0].
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      accepted[i] = stub_valid[i] && stub_lane[i] == 3'(LANE);
      incoming[i] = {repeated[i], stub_slot[i], stub_station[i], stub_word[i][30:0]};
    end
  end

  // REPEATED STATIONS
  // A stub whose index and station the crossing already has is flagged here and taken into its queue
  // as an entry that is never live, so the head, the direct feed and the drain deadline never spend a
  // cycle on it. Earlier in the cycle means a lower stream position. The set is cleared when a frame
  // opens, since one frame brings all of a crossing's stubs. Taken stubs join the set a cycle late
  // and are compared from registers until then, which keeps the set's 64 bits off the take signals
  // that drive the entries' clock gates.
  assign opening = tag != frame_tag;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      repeated[i] = seen[stub_slot[i]][stub_station[i]];
      for (int k = 0; k < 6; k++) begin
        if (taken_last[k] && slot_last[k] == stub_slot[i] && station_last[k] == stub_station[i]) begin
          repeated[i] = 1'b1;
        end
      end
      repeated[i] = repeated[i] && !opening;
      for (int j = 0; j < i; j++) begin
        if (accepted[j] && stub_slot[j] == stub_slot[i] && stub_station[j] == stub_station[i]) begin
          repeated[i] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    seen_next = seen;
    for (int k = 0; k < 6; k++) begin
      if (taken_last[k]) begin
        seen_next[slot_last[k]][station_last[k]] = 1'b1;
      end
    end
    if (opening) begin
      seen_next = '0;
    end
  end

  // DUP_STUBS counts a cycle late, from registers.
  assign repeats = 3'($countones(repeated_last));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_tag <= 3'd7;
      seen <= '0;
      taken_last <= '0;
      repeated_last <= '0;
    end else begin
      frame_tag <= tag;
      seen <= seen_next;
      taken_last <= take;
      repeated_last <= take & repeated;
    end
  end

  always_ff @(posedge clk) begin
    slot_last <= stub_slot;
    station_last <= stub_station;
  end

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      rank[i] = 3'($countones(accepted & ((6'd1 << i) - 6'd1)));
    end
  end

  // The count comes from the accepted stubs and the space, not from the taken ones, to keep the path short.
  assign limit = space[tag[0]];
  assign accepted_count = 3'($countones(accepted));
  assign cut = 5'(accepted_count) > limit;
  assign taken = cut ? limit[2:0] : accepted_count;
  assign dropped = accepted_count - taken;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      take[i] = accepted[i] && 5'(rank[i]) < limit;
    end
  end

  always_comb begin
    lead_slot = '0;
    for (int i = 5; i >= 0; i--) begin
      if (accepted[i]) begin
        lead_slot = stub_slot[i];
      end
    end
  end

  // ROTATION INTO SIX COLUMNS
  // Both queues share the column phase. A queue only takes stubs of one crossing, in that crossing's frame,
  // so the other queue's stubs never come between two of its own; an empty queue restarts at the phase.
  always_comb begin
    for (int c = 0; c < 6; c++) begin
      column_sum = 4'(c) + 4'd6 - 4'(write_column);
      column_rank[c] = column_sum >= 4'd6 ? 3'(column_sum - 4'd6) : 3'(column_sum);
      column_valid[c] = 1'b0;
      column_data[c] = '0;
      for (int i = 0; i < 6; i++) begin
        if (take[i] && rank[i] == column_rank[c]) begin
          column_valid[c] = 1'b1;
          column_data[c] = column_data[c] | incoming[i];
        end
      end
    end
  end

  assign column_start = write_column;
  assign column_next = 4'(write_column) + 4'(taken);
  assign row_wrap = column_next >= 4'd6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_column <= '0;
    end else if (row_wrap) begin
      write_column <= 3'(column_next - 4'd6);
    end else begin
      write_column <= 3'(column_next);
    end
  end

endmodule
