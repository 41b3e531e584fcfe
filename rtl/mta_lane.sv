// Fit lane: stub and header queues, stub banks, reader, fit and arbitration of four slots.
module mta_lane #(
  parameter int LANES = 6,
  parameter int LANE  = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [5:0]       stub_valid,
  input  logic [5:0][2:0]  stub_lane,
  input  logic [5:0][1:0]  stub_slot,
  input  logic [5:0][3:0]  stub_station,
  input  logic [5:0][31:0] stub_word,
  input  logic [1:0]       cand_valid,
  input  logic [1:0][2:0]  cand_lane,
  input  logic [1:0][1:0]  cand_slot,
  input  logic [1:0][45:0] cand_header,
  input  logic [2:0]       tag,
  input  logic             frame_end_pulse,
  input  logic [2:0]       frame_end_tag,
  input  logic [10:0]      t0_keep,
  input  logic [10:0]      t0_move,
  input  logic [11:0]      beta_min,
  input  logic [11:0]      beta_max,
  input  logic [11:0]      beta_slow,
  input  logic             result_ready,
  input  logic             bist_mode,
  input  logic             bist_read,
  input  logic             bist_write,
  input  logic [7:0]       bist_addr,
  input  logic             bist_data,
  output logic             result_valid,
  output logic [63:0]      result_word,
  output logic [2:0]       result_tag,
  output logic             done_pulse,
  output logic [2:0]       done_tag,
  output logic             idle,
  output logic [1:0]       ev_cands,
  output logic [2:0]       ev_stubs,
  output logic [2:0]       ev_queue_drops,
  output logic [2:0]       ev_dup_stubs,
  output logic [1:0]       ev_dup_cands,
  output logic [1:0]       ev_header_drops,
  output logic             ev_vetoes,
  output logic             ev_moves,
  output logic             ev_slow,
  output logic [2:0]       bist_fail
);

  logic        gclk;
  logic        arrival;
  logic        work;
  logic [1:0]  work_tail;

  logic [1:0]       queue_write_first;
  logic [1:0]       queue_write;
  logic [1:0]       queue_write_void;
  logic [1:0]       bank_write;
  logic [1:0][7:0]  queue_address;
  logic [1:0][30:0] queue_word;
  logic [1:0][2:0]  queue_tag;
  logic [1:0][1:0]  queue_slot;
  logic [1:0][3:0]  queue_station;
  logic [1:0]       queue_feed_valid;
  logic [1:0]       queue_feed_more;
  logic [1:0][30:0] queue_feed_word;
  logic [1:0]       queue_empty;
  logic [1:0][4:0]  queue_space;
  logic [5:0]       column_valid;
  logic [5:0][37:0] column_data;
  logic [2:0]       column_start;
  logic             row_wrap;
  logic [1:0]       lead_slot;
  logic [2:0]       accepted_count;
  logic             intake_cut;
  logic [2:0]       stubs_taken;
  logic [2:0]       stubs_dropped;
  logic [2:0]       stubs_repeated;
  logic             reader_held;
  logic             reader_finish;
  logic [3:0]       reader_opened;
  logic [3:0]       reader_pending;
  logic [1:0]       queue_feed_take;

  logic        header_empty;
  logic [1:0]  header_take;
  logic        header_write;
  logic [4:0]  header_write_address;
  logic [37:0] header_write_data;
  logic [1:0]  headers_taken;
  logic [1:0]  headers_dropped;
  logic [45:0] header_read_data;
  logic        unused_header;

  logic [2:0]  reader_tag;
  logic        reader_open;
  logic [1:0]  reader_slot;
  logic [1:0]  bank_read;
  logic [7:0]  read_address;
  logic        feed_take;
  logic [1:0]  bank_enable;
  logic [1:0][7:0]  bank_address;
  logic [1:0][31:0] bank_data;
  logic        token_valid;
  logic        token_first;
  logic        token_last;
  logic [1:0]  select_bank;
  logic        select_feed;
  logic [2:0]  context_tag;
  logic [1:0]  context_slot;
  logic [1:0]  duplicate_headers;
  logic        reader_busy;
  logic [1:0]  resolve_count;

  logic        sums_valid;
  logic [7:0]  weight_save;
  logic [7:0]  weight_carry;
  logic [18:0] path_save;
  logic [18:0] path_carry;
  logic [23:0] time_save;
  logic [23:0] time_carry;
  logic [29:0] square_save;
  logic [29:0] square_carry;
  logic [34:0] cross_save;
  logic [34:0] cross_carry;
  logic [4:0]  count;

  logic        header_read;
  logic [4:0]  header_read_address;
  logic        fit_valid;
  logic [11:0] time_quotient;
  logic [11:0] beta_quotient;
  logic        time_negative;
  logic        beta_negative;
  logic        time_overflow;
  logic        beta_overflow;
  logic        degenerate;
  logic [4:0]  fit_count;
  logic [2:0]  fit_tag;

  logic        result_push;
  logic [63:0] push_word;
  logic [2:0]  push_tag;
  logic        veto;
  logic        move;
  logic        slow;
  logic        handover;

  // PARAMETERS
  initial assert (LANE < LANES && LANES <= 8);

  // CLOCK GATE
  // The gate stays open two cycles past the last work, so that event pulses and BIST compares settle.
  always_comb begin
    arrival = frame_end_pulse;
    for (int i = 0; i < 6; i++) begin
      arrival = arrival || (stub_valid[i] && stub_lane[i] == 3'(LANE));
    end
    for (int j = 0; j < 2; j++) begin
      arrival = arrival || (cand_valid[j] && cand_lane[j] == 3'(LANE));
    end
  end

  assign work = !rst_n || bist_mode || arrival || !idle;

  always_ff @(posedge gclk) begin
    work_tail <= {work_tail[0], work};
  end

  mta_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (work || work_tail != 2'b00),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // QUEUES
  // One stub queue a bank; the reader's crossing is in the queue of bank tag[0].
  mta_stub_intake #(
    .LANE (LANE)
  ) u_stub_intake (
    .clk          (gclk),
    .rst_n        (rst_n),
    .stub_valid   (stub_valid),
    .stub_lane    (stub_lane),
    .stub_slot    (stub_slot),
    .stub_station (stub_station),
    .stub_word    (stub_word),
    .tag          (tag),
    .space        (queue_space),
    .column_valid (column_valid),
    .column_data  (column_data),
    .column_start (column_start),
    .row_wrap     (row_wrap),
    .lead_slot    (lead_slot),
    .accepted_count (accepted_count),
    .cut          (intake_cut),
    .taken        (stubs_taken),
    .repeats      (stubs_repeated),
    .dropped      (stubs_dropped)
  );

  for (genvar b = 0; b < 2; b++) begin : g_queue
    assign queue_feed_take[b] = feed_take && reader_tag[0] == 1'(b);

    mta_stub_queue #(
      .BANK (b)
    ) u_stub_queue (
      .clk             (gclk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .tag             (tag),
      .column_valid    (column_valid),
      .column_data     (column_data),
      .column_start    (column_start),
      .row_wrap        (row_wrap),
      .lead_slot       (lead_slot),
      .accepted_count  (accepted_count),
      .cut             (intake_cut),
      .taken           (stubs_taken),
      .frame_end_pulse (frame_end_pulse),
      .frame_end_tag   (frame_end_tag),
      .reader_tag      (reader_tag),
      .reader_open     (reader_open),
      .reader_slot     (reader_slot),
      .reader_read     (bank_read[b]),
      .reader_held     (reader_held),
      .reader_finish   (reader_finish),
      .reader_opened   (reader_opened),
      .reader_pending  (reader_pending),
      .feed_take       (queue_feed_take[b]),
      .space           (queue_space[b]),
      .write_first     (queue_write_first[b]),
      .write_enable    (queue_write[b]),
      .write_void      (queue_write_void[b]),
      .write_address   (queue_address[b]),
      .write_word      (queue_word[b]),
      .written_tag     (queue_tag[b]),
      .written_slot    (queue_slot[b]),
      .written_station (queue_station[b]),
      .feed_valid      (queue_feed_valid[b]),
      .feed_more       (queue_feed_more[b]),
      .feed_word       (queue_feed_word[b]),
      .empty           (queue_empty[b])
    );
  end

  mta_header_queue #(
    .LANE (LANE)
  ) u_header_queue (
    .clk           (gclk),
    .rst_n         (rst_n),
    .cand_valid    (cand_valid),
    .cand_lane     (cand_lane),
    .cand_slot     (cand_slot),
    .cand_header   (cand_header),
    .tag           (tag),
    .take          (header_take),
    .empty         (header_empty),
    .write_enable  (header_write),
    .write_address (header_write_address),
    .write_header  (header_write_data),
    .taken         (headers_taken),
    .dropped       (headers_dropped)
  );

  // STUB BANKS
  // The queue and the reader never want one bank in the same cycle: the reader waits while the queue holds
  // a newer crossing or is past its drain deadline, and otherwise the queue does.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_enable[b] = bank_read[b] || bank_write[b];
      bank_address[b] = bank_read[b] ? read_address : queue_address[b];
    end
  end

  mta_sram_256x32 u_bank0 (
    .clk        (gclk),
    .ce         (bank_enable[0]),
    .we         (bank_write[0]),
    .addr       (bank_address[0]),
    .wdata      ({1'b0, queue_word[0]}),
    .rdata      (bank_data[0]),
    .bist_mode  (bist_mode),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fail  (bist_fail[0])
  );

  mta_sram_256x32 u_bank1 (
    .clk        (gclk),
    .ce         (bank_enable[1]),
    .we         (bank_write[1]),
    .addr       (bank_address[1]),
    .wdata      ({1'b0, queue_word[1]}),
    .rdata      (bank_data[1]),
    .bist_mode  (bist_mode),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fail  (bist_fail[1])
  );

  // HEADER SRAM
  mta_sram_32x46 u_headers (
    .clk        (gclk),
    .wen        (header_write),
    .waddr      (header_write_address),
    .wdata      ({8'b0, header_write_data}),
    .ren        (header_read),
    .raddr      (header_read_address),
    .rdata      (header_read_data),
    .bist_mode  (bist_mode),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fail  (bist_fail[2])
  );

  // READER
  assign resolve_count = 2'(handover) + 2'(veto);

  mta_lane_reader u_reader (
    .clk               (gclk),
    .rst_n             (rst_n),
    .tag               (tag),
    .frame_end_pulse   (frame_end_pulse),
    .frame_end_tag     (frame_end_tag),
    .header_take       (header_take),
    .header_slot       (cand_slot),
    .stub_written      (queue_write),
    .stub_tag          (queue_tag),
    .stub_slot         (queue_slot),
    .stub_station      (queue_station),
    .write_void        (queue_write_void),
    .bank_write        (bank_write),
    .write_first       (queue_write_first),
    .feed_valid        (queue_feed_valid[reader_tag[0]]),
    .feed_more         (queue_feed_more[reader_tag[0]]),
    .resolve_count     (resolve_count),
    .reader_tag        (reader_tag),
    .reader_open       (reader_open),
    .reader_slot       (reader_slot),
    .reader_held       (reader_held),
    .reader_finish     (reader_finish),
    .reader_opened     (reader_opened),
    .reader_pending    (reader_pending),
    .bank_read         (bank_read),
    .read_address      (read_address),
    .feed_take         (feed_take),
    .token_valid       (token_valid),
    .token_first       (token_first),
    .token_last        (token_last),
    .select_bank       (select_bank),
    .select_feed       (select_feed),
    .context_tag       (context_tag),
    .context_slot      (context_slot),
    .duplicate_headers (duplicate_headers),
    .done_pulse        (done_pulse),
    .done_tag          (done_tag),
    .busy              (reader_busy)
  );

  // FIT
  mta_fit_accum u_accum (
    .clk          (gclk),
    .rst_n        (rst_n),
    .select_bank  (select_bank),
    .select_feed  (select_feed),
    .feed_word    (queue_feed_word[reader_tag[0]]),
    .token_valid  (token_valid),
    .token_first  (token_first),
    .token_last   (token_last),
    .bank0_data   (bank_data[0]),
    .bank1_data   (bank_data[1]),
    .sums_valid   (sums_valid),
    .weight_save  (weight_save),
    .weight_carry (weight_carry),
    .path_save    (path_save),
    .path_carry   (path_carry),
    .time_save    (time_save),
    .time_carry   (time_carry),
    .square_save  (square_save),
    .square_carry (square_carry),
    .cross_save   (cross_save),
    .cross_carry  (cross_carry),
    .count        (count)
  );

  mta_fit_solve u_solve (
    .clk            (gclk),
    .rst_n          (rst_n),
    .sums_valid     (sums_valid),
    .weight_save    (weight_save),
    .weight_carry   (weight_carry),
    .path_save      (path_save),
    .path_carry     (path_carry),
    .time_save      (time_save),
    .time_carry     (time_carry),
    .square_save    (square_save),
    .square_carry   (square_carry),
    .cross_save     (cross_save),
    .cross_carry    (cross_carry),
    .count          (count),
    .sums_tag       (context_tag),
    .sums_slot      (context_slot),
    .header_read    (header_read),
    .header_address (header_read_address),
    .fit_valid      (fit_valid),
    .time_quotient  (time_quotient),
    .beta_quotient  (beta_quotient),
    .time_negative  (time_negative),
    .beta_negative  (beta_negative),
    .time_overflow  (time_overflow),
    .beta_overflow  (beta_overflow),
    .degenerate     (degenerate),
    .fit_count      (fit_count),
    .fit_tag        (fit_tag)
  );

  // ARBITRATION AND RESULTS
  // The stored index and spare bits of a header are not part of the result.
  assign unused_header = ^header_read_data[45:33];

  mta_lane_arbiter u_arbiter (
    .fit_valid     (fit_valid),
    .time_quotient (time_quotient),
    .beta_quotient (beta_quotient),
    .time_negative (time_negative),
    .beta_negative (beta_negative),
    .time_overflow (time_overflow),
    .beta_overflow (beta_overflow),
    .degenerate    (degenerate),
    .fit_count     (fit_count),
    .fit_tag       (fit_tag),
    .track         (header_read_data[32:0]),
    .t0_keep       (t0_keep),
    .t0_move       (t0_move),
    .beta_min      (beta_min),
    .beta_max      (beta_max),
    .beta_slow     (beta_slow),
    .result_push   (result_push),
    .result_word   (push_word),
    .result_tag    (push_tag),
    .veto          (veto),
    .move          (move),
    .slow          (slow)
  );

  mta_result_queue u_results (
    .clk          (gclk),
    .rst_n        (rst_n),
    .push         (result_push),
    .push_word    (push_word),
    .push_tag     (push_tag),
    .result_ready (result_ready),
    .result_valid (result_valid),
    .result_word  (result_word),
    .result_tag   (result_tag),
    .handover     (handover)
  );

  // EVENTS
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      ev_cands <= '0;
      ev_stubs <= '0;
      ev_queue_drops <= '0;
      ev_dup_stubs <= '0;
      ev_dup_cands <= '0;
      ev_header_drops <= '0;
      ev_vetoes <= 1'b0;
      ev_moves <= 1'b0;
      ev_slow <= 1'b0;
    end else begin
      ev_cands <= headers_taken;
      ev_stubs <= stubs_taken;
      ev_queue_drops <= stubs_dropped;
      ev_dup_stubs <= stubs_repeated;
      ev_dup_cands <= duplicate_headers;
      ev_header_drops <= headers_dropped;
      ev_vetoes <= veto;
      ev_moves <= move;
      ev_slow <= slow;
    end
  end

  assign idle = queue_empty == 2'b11 && header_empty && !reader_busy;

endmodule
