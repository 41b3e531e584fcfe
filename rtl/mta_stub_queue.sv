// Stub queue of a lane, taking up to six stubs a cycle and writing one a cycle into the stub banks.
module mta_stub_queue #(
  parameter int LANE = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [5:0]       stub_valid,
  input  logic [5:0][2:0]  stub_lane,
  input  logic [5:0][1:0]  stub_slot,
  input  logic [5:0][3:0]  stub_station,
  input  logic [5:0][31:0] stub_word,
  input  logic [2:0]       tag,
  input  logic [1:0]       bank_busy,     // the reader owns the bank's port this cycle
  input  logic [2:0]       check_tag,
  output logic             holds_tag,     // a stub of check_tag is still to be written after this cycle
  output logic             empty,
  output logic [1:0]       write_enable,
  output logic [7:0]       write_address,
  output logic [30:0]      write_word,
  output logic             written,
  output logic [2:0]       written_tag,
  output logic [1:0]       written_slot,
  output logic [3:0]       written_station,
  output logic [2:0]       taken,
  output logic [2:0]       dropped
);

  localparam int WIDTH = 40;

  logic [5:0]            accepted;
  logic [5:0][2:0]       rank;
  logic [5:0]            take;
  logic [5:0][WIDTH-1:0] incoming;
  logic [2:0]            accepted_count;
  logic [2:0]            take_count;
  logic [5:0]            room;
  logic                  cut;

  logic [4:0]            write_pointer;
  logic [4:0]            read_pointer;
  logic [5:0]            space;          // free entries, 32 when empty
  logic [7:0]            column_valid;
  logic [7:0][WIDTH-1:0] column_data;
  logic [7:0][1:0]       column_row;
  logic [WIDTH-1:0]      entry [32];
  logic [WIDTH-1:0]      head;
  logic                  pop;

  logic                  stage_valid;
  logic [WIDTH-1:0]      stage_data;
  logic                  stage_fire;

  // INTAKE
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      accepted[i] = stub_valid[i] && stub_lane[i] == 3'(LANE);
      incoming[i] = {tag, stub_slot[i], stub_station[i], stub_word[i][30:0]};
    end
  end

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      rank[i] = 3'($countones(accepted & ((6'd1 << i) - 6'd1)));
    end
  end

  // The counts come from the accepted stubs, not the taken ones, to keep the intake path short.
  assign room = space + 6'(pop);
  assign accepted_count = rank[5] + 3'(accepted[5]);
  assign cut = {3'b0, accepted_count} > room;
  assign take_count = cut ? room[2:0] : accepted_count;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      take[i] = accepted[i] && (room[5:3] != 3'd0 || rank[i] < room[2:0]);
    end
  end

  assign taken = take_count;
  assign dropped = accepted_count - take_count;

  // ROTATION INTO EIGHT COLUMNS
  // Entry e sits in column e[2:0], row e[4:3]; the k-th stub taken goes to entry write_pointer + k.
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      column_valid[c] = 1'b0;
      column_data[c] = '0;
      column_row[c] = write_pointer[4:3] + 2'(3'(c) < write_pointer[2:0]);
      for (int i = 0; i < 6; i++) begin
        if (take[i] && rank[i] == 3'(c) - write_pointer[2:0]) begin
          column_valid[c] = 1'b1;
          column_data[c] = column_data[c] | incoming[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      for (int r = 0; r < 4; r++) begin
        if (column_valid[c] && column_row[c] == 2'(r)) begin
          entry[r*8+c] <= column_data[c];
        end
      end
    end
  end

  // POINTERS
  assign head = entry[read_pointer];
  assign stage_fire = stage_valid && !bank_busy[stage_data[WIDTH-3]];
  assign pop = space != 6'd32 && (!stage_valid || stage_fire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      space <= 6'd32;
      stage_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 5'(take_count);
      read_pointer <= read_pointer + 5'(pop);
      space <= cut ? 6'd0 : room - 6'(accepted_count);
      if (pop) begin
        stage_valid <= 1'b1;
      end else if (stage_fire) begin
        stage_valid <= 1'b0;
      end
    end
  end

  // BANK WRITE STAGE
  always_ff @(posedge clk) begin
    if (pop) begin
      stage_data <= head;
    end
  end

  assign write_enable[0] = stage_fire && !stage_data[WIDTH-3];
  assign write_enable[1] = stage_fire && stage_data[WIDTH-3];
  assign write_address = {stage_data[WIDTH-1:WIDTH-2], stage_data[WIDTH-4:31]};
  assign write_word = stage_data[30:0];
  assign written = stage_fire;
  assign written_tag = stage_data[WIDTH-1:WIDTH-3];
  assign written_slot = stage_data[WIDTH-4:WIDTH-5];
  assign written_station = stage_data[WIDTH-6:31];

  // TAG CHECK
  // Stubs enter in frame order, so no stub of check_tag is queued once the oldest one carries another tag.
  // A stub written this cycle no longer counts: its hit bit is set by the time the reader looks at it.
  assign holds_tag = (stage_valid && !stage_fire && stage_data[WIDTH-1:WIDTH-3] == check_tag)
                  || (space != 6'd32 && head[WIDTH-1:WIDTH-3] == check_tag);
  assign empty = space == 6'd32 && !stage_valid;

endmodule
