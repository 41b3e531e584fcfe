// Stub queue of one bank of a lane: holds one crossing, writes its stubs into the bank and offers those of the open slot to the reader.
module mta_stub_queue #(
  parameter int BANK = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [2:0]       tag,
  input  logic [5:0]       column_valid,
  input  logic [5:0][37:0] column_data,   // repeat flag, slot, station, word[30:0]
  input  logic [2:0]       column_start,
  input  logic [1:0]       lead_slot,     // slot of the cycle's first stub
  input  logic             row_wrap,
  input  logic [2:0]       taken,
  input  logic [2:0]       accepted_count,
  input  logic             cut,
  input  logic             frame_end_pulse,
  input  logic [2:0]       frame_end_tag,
  input  logic [2:0]       reader_tag,    // crossing that the reader fits
  input  logic             reader_open,   // the reader has a slot open
  input  logic [1:0]       reader_slot,
  input  logic             reader_read,   // the reader reads this bank this cycle
  input  logic             reader_held,   // the reader's open slot waits for solver credit
  input  logic             reader_finish, // the reader finishes its crossing this cycle
  input  logic [3:0]       reader_opened,
  input  logic [3:0]       reader_pending, // slots with a header that the reader has still to open
  input  logic             feed_take,     // the reader takes the offered stub this cycle
  output logic [4:0]       space,
  output logic             write_first,   // the queue holds another crossing and owns the port
  output logic             write_enable,  // the head leaves for the bank
  output logic             write_void,    // and it has no header after the frame end, so no bank write is made
  output logic [7:0]       write_address,
  output logic [30:0]      write_word,
  output logic [2:0]       written_tag,
  output logic [1:0]       written_slot,
  output logic [3:0]       written_station,
  output logic             feed_valid,    // a stub of the open slot is offered
  output logic             feed_more,     // and at least one more is queued
  output logic [30:0]      feed_word,
  output logic             empty
);

  localparam int DEPTH = 30;
  localparam int COLUMNS = 6;
  localparam int ROWS = 5;
  localparam int WIDTH = 37;

  logic                     selected;
  logic [2:0]               write_row;
  logic [2:0]               next_row;
  logic [COLUMNS-1:0][2:0]  column_row;
  logic [4:0]               tail_pointer;

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0]         entry_write;
  logic [DEPTH-1:0]         entry_live;    // written and not a repeat
  logic [DEPTH-1:0]         entry_clock;
  logic [DEPTH-1:0]         live;
  logic [DEPTH-1:0]         live_next;
  logic [4:0]               head_pointer;
  logic                     vacant;        // no entry is live, whatever the head has still to pass
  logic [4:0]               occupied;
  logic [4:0]               span;
  logic [4:0]               added;         // entries taken in, modulo 32
  logic [4:0]               passed;        // entries that the head has passed, modulo 32
  logic [4:0]               added_next;
  logic [4:0]               passed_offset;
  logic [4:0]               passed_landing;
  logic [4:0]               live_count;    // live entries after the frame end
  logic [4:0]               live_next_count;
  logic [4:0]               live_total;
  logic                     head_taken;    // the head leaves as a live entry this cycle
  logic [4:0]               live_less_one;
  logic [4:0]               live_less_two;
  logic [2:0]               held_tag;
  logic [5:0]               left;          // cycles to the drain deadline, 63 when none runs
  logic                     urgent;
  logic                     holds_reader;  // live stubs of the reader's crossing
  logic                     finished;      // the reader has finished the held crossing
  logic [3:0]               finished_slots;
  logic [DEPTH-1:0]         head_select;   // the head pointer, one-hot
  logic                     head_live;
  logic                     head_open;
  logic                     head_match;
  logic                     head_writable;
  logic                     head_orphan;   // a stub whose slot has no header once the frame has ended
  logic [1:0]               head_slot;     // slot of the head entry, kept in a register beside the pointer
  logic [1:0]               first_slot;
  logic [1:0]               tail_slot;
  logic [3:0]               head_station;
  logic                     pop;
  logic [DEPTH-1:0]         upper_after;   // entries above the head
  logic [DEPTH-1:0]         landing_upper;
  logic [DEPTH-1:0]         tail_select;
  logic [DEPTH-1:0]         tail_upper;
  logic [DEPTH-1:0]         beyond;        // live entries other than the head
  logic [DEPTH-1:0]         first_after;   // the first live entry after the head, one-hot
  logic [4:0]               first_pointer;

  logic [DEPTH-1:0]         match;
  logic [DEPTH-1:0]         chosen;
  logic [DEPTH-1:0]         upper;
  logic [DEPTH-1:0]         match_upper;
  logic [DEPTH-1:0]         below;
  logic [DEPTH-1:0]         below_upper;
  logic [WIDTH-1:0]         feed_data;
  logic [30:0]              head_data;

  // Every bit of the result is the OR of the argument's bits at and below it, in five levels.
  function automatic logic [DEPTH-1:0] prefix(input logic [DEPTH-1:0] bits);
    logic [DEPTH-1:0] result;
    result = bits;
    for (int d = 1; d < DEPTH; d = 2 * d) begin
      result = result | (result << d);
    end
    return result;
  endfunction

  // The lowest set bit
  function automatic logic [DEPTH-1:0] lowest(input logic [DEPTH-1:0] bits);
    return bits & ~(prefix(bits) << 1);
  endfunction

  // The entries above a position
  function automatic logic [DEPTH-1:0] above(input logic [4:0] position);
    logic [DEPTH-1:0] result;
    for (int e = 0; e < DEPTH; e++) begin
      result[e] = 5'(e) > position;
    end
    return result;
  endfunction

  // SPACE
  // A queue that still holds an older crossing takes nothing, which only a frame shorter than 35 cycles
  // leads to. The space leaves out this cycle's pop, which keeps the port grant out of the intake path.
  // The queue holds the entries that it took in and its head has not passed. Both counts run in registers
  // of their own, so that the late pop only picks the next passed count and the space needs one
  // subtraction.
  assign vacant = live == '0;
  assign span = added - passed;
  assign occupied = vacant ? 5'd0 : span;
  assign space = (occupied != 5'd0 && held_tag != tag) ? 5'd0 : 5'(DEPTH) - occupied;
  assign selected = tag[0] == 1'(BANK);

  // ENTRIES
  // Each entry has its own clock gate, which takes the place of a hold multiplexer on each of its 37 bits.
  assign next_row = write_row == 3'(ROWS - 1) ? 3'd0 : write_row + 3'd1;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      column_row[c] = 3'(c) < column_start ? next_row : write_row;
      for (int r = 0; r < ROWS; r++) begin
        entry_write[r*COLUMNS+c] = selected && column_valid[c] && column_row[c] == 3'(r);
        entry_live[r*COLUMNS+c] = entry_write[r*COLUMNS+c] && !column_data[c][WIDTH];
      end
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    mta_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gclk        (entry_clock[e])
    );

    always_ff @(posedge entry_clock[e]) begin
      entry[e] <= column_data[e % COLUMNS][WIDTH-1:0];
    end
  end

  // HEAD
  // A stub of the slot that the reader fits is never written, since the reader copied that slot's hit bits
  // when it opened it; it leaves by direct feed. A repeat is never live, so the head passes it with the
  // emptied entries.
  assign head_live = (live & head_select) != '0;
  assign holds_reader = !vacant && held_tag == reader_tag;

  always_comb begin
    head_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_data = head_data | (entry[e][30:0] & {31{head_select[e]}});
    end
  end

  always_comb begin
    head_station = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (head_select[e]) begin
        head_station = entry[e][WIDTH-3:31];
      end
    end
  end

  assign head_open = head_live && holds_reader && reader_open && head_slot == reader_slot;
  assign head_match = head_open;
  // A stub whose slot has no header once the frame has ended is never read, so it leaves without the
  // port. A stub of a slot that the reader has still to open is written in any cycle in which the reader
  // leaves the port idle.
  assign head_orphan = head_live
                    && ((left != '1 && holds_reader && !reader_pending[head_slot] && !reader_opened[head_slot])
                        || (finished && !finished_slots[head_slot]));
  assign head_writable = head_live && !head_orphan && !reader_read
                      && (!head_open || (urgent && reader_held));
  assign write_first = head_live && !head_orphan && (held_tag != reader_tag || urgent);

  // DRAIN DEADLINE
  // The bank's next crossing can bring stubs 35 cycles after this one's frame end. From the cycle in
  // which the live entries reach the cycles left, the head takes a live entry in every cycle: it wins
  // the port, and a stub of the open slot that the reader cannot take is written. No cycle of margin is
  // kept. A head that rests on an entry that the reader fed in the same cycle spends a cycle to pass it,
  // but it rests there only after a cycle in which two entries left.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left <= '1;
    end else if (frame_end_pulse && frame_end_tag[0] == 1'(BANK)) begin
      left <= 6'd34;
    end else if (occupied == 5'd0) begin
      left <= '1;
    end else if (left != 6'd0 && left != '1) begin
      left <= left - 6'd1;
    end
  end

  assign urgent = occupied != 5'd0 && {1'b0, live_count} >= left;

  // A finished crossing's queue passes the stubs of its slots without a header.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished <= 1'b0;
    end else if (reader_finish && holds_reader) begin
      finished <= 1'b1;
    end else if (occupied == 5'd0) begin
      finished <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reader_finish && holds_reader) begin
      finished_slots <= reader_opened;
    end
  end

  // DIRECT FEED
  // The oldest stub of the open slot is offered, searched from the head round the ring, so that of two
  // stubs with one station the first to arrive is fitted.
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      match[e] = live[e] && entry[e][WIDTH-1:WIDTH-2] == reader_slot;
      upper[e] = upper_after[e] || head_select[e];
    end
  end

  assign match_upper = match & upper;
  assign below_upper = prefix(match_upper) << 1;
  assign below = prefix(match) << 1;
  assign chosen = match_upper != '0 ? match_upper & ~below_upper : match & ~below;
  assign feed_more = (match & below) != '0;

  // FEED MULTIPLEXER
  assign feed_valid = holds_reader && reader_open && match != '0;

  always_comb begin
    feed_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      feed_data = feed_data | (entry[e] & {WIDTH{chosen[e]}});
    end
  end

  assign feed_word = feed_data[30:0];

  // BANK WRITE
  // The head writes in the same cycle as a direct feed elsewhere in the queue.
  assign write_enable = head_writable || head_orphan;
  assign write_void = head_orphan;
  assign write_address = {held_tag[2:1], head_slot, head_station};
  assign write_word = head_data;
  assign written_tag = held_tag;
  assign written_slot = head_slot;
  assign written_station = head_station;

  // ENTRY STATE
  // A pop moves the head past every emptied entry up to the next live one, found round the ring from the
  // registered live bits, so that fed entries cost the queue no cycles of their own. The head is held as a pointer,
  // one-hot and as the mask of the entries above it, and its slot is kept beside it, which keeps the
  // decoders and the slot multiplexer off the search and the head's tests.
  assign pop = occupied != 5'd0 && (!head_live || write_enable || (feed_take && head_match));

  assign beyond = live & ~head_select;
  assign first_after = (beyond & upper_after) != '0 ? lowest(beyond & upper_after) : lowest(beyond & ~upper_after);

  always_comb begin
    first_pointer = '0;
    first_slot = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (first_after[e]) begin
        first_pointer = 5'(e);
      end
      first_slot = first_slot | (entry[e][WIDTH-1:WIDTH-2] & {2{first_after[e]}});
    end
  end

  // A head that moves to the tail rests on the first stub that comes in there, whose slot the intake
  // gives ahead of its column rotation.
  assign tail_slot = lead_slot;

  assign landing_upper = above(first_pointer);
  // The passed count at the landing is the head's own offset plus the landing's position, with one
  // lap more where the search went round the ring, so that a single adder follows the search.
  assign passed_offset = (beyond & upper_after) != '0 ? passed - head_pointer
                                                     : passed - head_pointer + 5'(DEPTH);
  assign passed_landing = first_after == '0 ? added : passed_offset + first_pointer;

  // The count after the intake comes from the accepted stubs, not the taken ones, to keep the path short.
  // A cut fills the queue, unless it holds another crossing and takes nothing.
  always_comb begin
    if (!selected) begin
      added_next = occupied;
    end else if (cut) begin
      added_next = space == 5'd0 ? occupied : 5'(DEPTH);
    end else begin
      added_next = occupied + 5'(accepted_count);
    end
  end
  assign tail_select = DEPTH'(1) << tail_pointer;
  assign tail_upper = above(tail_pointer);

  assign tail_pointer = 5'(write_row) * 5'(COLUMNS) + 5'(column_start);

  always_comb begin
    live_next = live;
    if (feed_take) begin
      live_next = live_next & ~chosen;
    end
    if (pop) begin
      live_next = live_next & ~head_select;
    end
    live_next = live_next | entry_live;
  end

  // The live count leaves out the stubs that came in during the last cycle, which keeps the intake off its
  // path. It is read only after the frame end, when no more stubs come.
  always_comb begin
    live_total = '0;
    for (int e = 0; e < DEPTH; e++) begin
      live_total = live_total + 5'(live[e]);
    end
  end

  // The late take signals only pick one of three counts formed ahead of them.
  assign head_taken = head_live && write_enable;
  assign live_less_one = live_total - 5'd1;
  assign live_less_two = live_total - 5'd2;
  assign live_next_count = feed_take && head_taken ? live_less_two
                         : feed_take || head_taken ? live_less_one : live_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
      live_count <= '0;
      added <= '0;
      passed <= '0;
      head_pointer <= '0;
      head_select <= DEPTH'(1);
      head_slot <= '0;
      upper_after <= ~DEPTH'(1);
      write_row <= '0;
      held_tag <= '0;
    end else begin
      live <= live_next;
      live_count <= live_next_count;
      if (occupied == 5'd0) begin
        added <= added_next;
        passed <= '0;
      end else begin
        added <= added_next + passed;
        passed <= pop ? passed_landing : passed;
      end
      if (occupied == 5'd0 || (pop && first_after == '0)) begin
        head_pointer <= tail_pointer;
        head_select <= tail_select;
        upper_after <= tail_upper;
        head_slot <= tail_slot;
      end else if (pop) begin
        head_pointer <= first_pointer;
        head_select <= first_after;
        upper_after <= landing_upper;
        head_slot <= first_slot;
      end
      if (selected) begin
        if (row_wrap) begin
          write_row <= next_row;
        end
        if (taken != 3'd0) begin
          held_tag <= tag;
        end
      end
    end
  end

  assign empty = occupied == 5'd0;

endmodule
