// Port registers, frame control and index mapping of the input streams.
module mta_input #(
  parameter int LANES = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             run,
  input  logic [7:0]       region_free,

  input  logic             bx_start,
  input  logic             bx_bc0,
  input  logic [1:0]       cand_valid,
  input  logic [95:0]      cand_data,
  input  logic [1:0]       stub0_valid,
  input  logic [79:0]      stub0_data,
  input  logic [1:0]       stub1_valid,
  input  logic [79:0]      stub1_data,
  input  logic [1:0]       stub2_valid,
  input  logic [79:0]      stub2_data,

  output logic [5:0]       in_stub_valid,
  output logic [5:0][2:0]  in_stub_lane,
  output logic [5:0][1:0]  in_stub_slot,
  output logic [5:0][3:0]  in_stub_station,
  output logic [5:0][7:0]  in_stub_chamber,
  output logic [5:0][2:0]  in_stub_quality,
  output logic [5:0][15:0] in_stub_time,
  output logic [1:0]       in_cand_valid,
  output logic [1:0][2:0]  in_cand_lane,
  output logic [1:0][1:0]  in_cand_slot,
  output logic [1:0][45:0] in_cand_header,
  output logic [2:0]       in_tag,

  output logic             frame_open_pulse,
  output logic [2:0]       frame_open_tag,
  output logic [11:0]      frame_open_bx,
  output logic             frame_open_chained,  // the frame is the next neighbour of the one before
  output logic             chain_end_pulse,
  output logic [2:0]       chain_end_tag,       // this frame gets no next neighbour
  output logic             frame_end_pulse,
  output logic [2:0]       frame_end_tag,
  output logic             frame_active,

  output logic [3:0]       ev_index_drops,
  output logic             ev_frame_errors,
  output logic             ev_overruns,
  output logic [3:0]       ev_outside
);

  localparam logic [5:0] SLOT1_START = 6'(LANES);
  localparam logic [5:0] SLOT2_START = 6'(2 * LANES);
  localparam logic [5:0] SLOT3_START = 6'(3 * LANES);
  localparam logic [5:0] INDEX_LIMIT = 6'(4 * LANES);
  localparam logic [11:0] LAST_BX = 12'd3563;
  localparam logic [5:0] FRAME_LAST = 6'd34;

  // Index to slot by comparison with the slot boundaries.
  function automatic logic [1:0] index_slot(input logic [4:0] index);
    logic [5:0] wide;
    wide = {1'b0, index};
    if (wide >= SLOT3_START) begin
      return 2'd3;
    end
    if (wide >= SLOT2_START) begin
      return 2'd2;
    end
    if (wide >= SLOT1_START) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  // Index to lane: the index less the first index of its slot.
  function automatic logic [2:0] index_lane(input logic [4:0] index);
    logic [5:0] wide;
    logic [5:0] start;
    wide = {1'b0, index};
    if (wide >= SLOT3_START) begin
      start = SLOT3_START;
    end else if (wide >= SLOT2_START) begin
      start = SLOT2_START;
    end else if (wide >= SLOT1_START) begin
      start = SLOT1_START;
    end else begin
      start = '0;
    end
    return 3'(wide - start);
  endfunction

  // PORT REGISTERS
  logic             port_bx_start;
  logic             port_bx_bc0;
  logic [1:0]       port_cand_valid;
  logic [1:0][37:0] port_cand;
  logic [5:0]       port_stub_valid;
  logic [5:0][35:0] port_stub;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_bx_start <= 1'b0;
      port_cand_valid <= '0;
      port_stub_valid <= '0;
    end else begin
      port_bx_start <= bx_start;
      port_cand_valid <= cand_valid;
      port_stub_valid <= {stub2_valid, stub1_valid, stub0_valid};
    end
  end

  always_ff @(posedge clk) begin
    port_bx_bc0 <= bx_bc0;
    port_cand[0] <= cand_data[37:0];
    port_cand[1] <= cand_data[85:48];
    port_stub[0] <= stub0_data[35:0];
    port_stub[1] <= stub0_data[75:40];
    port_stub[2] <= stub1_data[35:0];
    port_stub[3] <= stub1_data[75:40];
    port_stub[4] <= stub2_data[35:0];
    port_stub[5] <= stub2_data[75:40];
  end

  // Reserved word bits are not registered.
  logic unused_reserved;
  assign unused_reserved = ^{cand_data[47:38], cand_data[95:86],
                             stub0_data[39:36], stub0_data[79:76],
                             stub1_data[39:36], stub1_data[79:76],
                             stub2_data[39:36], stub2_data[79:76]};

  // FRAME CONTROL
  logic [2:0]  tag;          // tag of the last accepted frame
  logic [11:0] bx;           // crossing number of the last bx_start while running
  logic        chained;      // the last accepted frame can still be followed by its neighbour
  logic        open;         // the frame goes on into this cycle
  logic [5:0]  frame_cycle;  // cycle of the open frame, 1 to 34
  logic        closing;      // the previous cycle was the frame's 35th
  logic [2:0]  next_tag;
  logic [11:0] next_bx;
  logic        accept;
  logic        overrun;
  logic        in_frame;
  logic        frame_ends;
  logic        frame_error;
  logic        chain_ends;

  assign next_tag = tag + 3'd1;
  assign accept = port_bx_start & run & region_free[next_tag];
  assign overrun = port_bx_start & run & ~region_free[next_tag];
  assign in_frame = accept | open;
  assign frame_ends = closing | (accept & open);
  assign frame_error = (accept & open) | (closing & run & ~port_bx_start);
  assign chain_ends = chained & (overrun | ~run);

  always_comb begin
    if (port_bx_bc0 || bx == LAST_BX) begin
      next_bx = '0;
    end else begin
      next_bx = bx + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag <= 3'd7;
      bx <= '0;
      open <= 1'b0;
      frame_cycle <= '0;
      closing <= 1'b0;
      chained <= 1'b0;
    end else begin
      closing <= open & ~accept & (frame_cycle == FRAME_LAST);
      chained <= accept | (chained & ~chain_ends);
      if (port_bx_start && run) begin
        bx <= next_bx;
      end
      if (accept) begin
        tag <= next_tag;
        open <= 1'b1;
        frame_cycle <= 6'd1;
      end else if (open) begin
        if (frame_cycle == FRAME_LAST) begin
          open <= 1'b0;
        end
        frame_cycle <= frame_cycle + 6'd1;
      end
    end
  end

  // INDEX MAPPING
  logic [5:0] stub_taken;
  logic [5:0] stub_dropped;
  logic [5:0] stub_outside;
  logic [1:0] cand_taken;
  logic [1:0] cand_dropped;
  logic [1:0] cand_outside;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      stub_taken[k] = port_stub_valid[k] & in_frame & ({1'b0, port_stub[k][4:0]} < INDEX_LIMIT);
      stub_dropped[k] = port_stub_valid[k] & in_frame & ({1'b0, port_stub[k][4:0]} >= INDEX_LIMIT);
      stub_outside[k] = port_stub_valid[k] & ~in_frame;
    end
    for (int k = 0; k < 2; k++) begin
      cand_taken[k] = port_cand_valid[k] & in_frame & ({1'b0, port_cand[k][4:0]} < INDEX_LIMIT);
      cand_dropped[k] = port_cand_valid[k] & in_frame & ({1'b0, port_cand[k][4:0]} >= INDEX_LIMIT);
      cand_outside[k] = port_cand_valid[k] & ~in_frame;
    end
  end

  // Event counts
  logic [3:0] dropped_count;
  logic [3:0] outside_count;

  always_comb begin
    dropped_count = '0;
    outside_count = '0;
    for (int k = 0; k < 6; k++) begin
      dropped_count = dropped_count + 4'(stub_dropped[k]);
      outside_count = outside_count + 4'(stub_outside[k]);
    end
    for (int k = 0; k < 2; k++) begin
      dropped_count = dropped_count + 4'(cand_dropped[k]);
      outside_count = outside_count + 4'(cand_outside[k]);
    end
  end

  // INPUT STAGE
  logic [1:0][37:0] cand_fields;

  assign in_cand_header[0] = {8'b0, cand_fields[0]};
  assign in_cand_header[1] = {8'b0, cand_fields[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_stub_valid <= '0;
      in_cand_valid <= '0;
      frame_open_pulse <= 1'b0;
      chain_end_pulse <= 1'b0;
      frame_end_pulse <= 1'b0;
      frame_active <= 1'b0;
      ev_index_drops <= '0;
      ev_frame_errors <= 1'b0;
      ev_overruns <= 1'b0;
      ev_outside <= '0;
    end else begin
      in_stub_valid <= stub_taken;
      in_cand_valid <= cand_taken;
      frame_open_pulse <= accept;
      chain_end_pulse <= chain_ends;
      frame_end_pulse <= frame_ends;
      frame_active <= in_frame;
      ev_index_drops <= dropped_count;
      ev_frame_errors <= frame_error;
      ev_overruns <= overrun;
      ev_outside <= outside_count;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 6; k++) begin
      in_stub_lane[k] <= index_lane(port_stub[k][4:0]);
      in_stub_slot[k] <= index_slot(port_stub[k][4:0]);
      in_stub_station[k] <= port_stub[k][8:5];
      in_stub_chamber[k] <= port_stub[k][16:9];
      in_stub_quality[k] <= port_stub[k][19:17];
      in_stub_time[k] <= port_stub[k][35:20];
    end
    for (int k = 0; k < 2; k++) begin
      in_cand_lane[k] <= index_lane(port_cand[k][4:0]);
      in_cand_slot[k] <= index_slot(port_cand[k][4:0]);
      cand_fields[k] <= {port_cand[k][4:0], port_cand[k][37:5]};
    end
    in_tag <= accept ? next_tag : tag;
    frame_open_tag <= next_tag;
    frame_open_bx <= next_bx;
    frame_open_chained <= chained;
    chain_end_tag <= tag;
    frame_end_tag <= tag;
  end

endmodule
