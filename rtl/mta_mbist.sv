// March C- controller over every SRAM of the block.
module mta_mbist #(
  parameter int LANES = 6
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      start,
  output logic                      busy,
  output logic                      done,
  output logic [6 + 3 * LANES + 3:0] fail,
  output logic                      bist_mode,
  output logic                      bist_read,
  output logic                      bist_write,
  output logic [7:0]                bist_addr,
  output logic                      bist_data,
  input  logic [5:0]                calib_fail,
  input  logic [LANES-1:0][2:0]     lane_fail,
  input  logic [3:0]                rob_fail
);

  localparam int FAILS = 6 + 3 * LANES + 4;

  logic             clk_gated;
  logic             active;
  logic             running;
  logic [1:0]       drain;            // cycles left for the last compares
  logic [2:0]       element;
  logic [FAILS-1:0] sram_fail;
  logic             down;
  logic             pass_end;
  logic             advance;
  logic [2:0]       next_element;
  logic [7:0]       next_addr;
  logic             next_read;
  logic             next_write;
  logic             next_running;
  logic             next_data;

  // FAIL BIT ORDER
  always_comb begin
    sram_fail[5:0] = calib_fail;
    for (int l = 0; l < LANES; l++) begin
      sram_fail[6 + 2 * l] = lane_fail[l][0];
      sram_fail[7 + 2 * l] = lane_fail[l][1];
      sram_fail[6 + 2 * LANES + l] = lane_fail[l][2];
    end
    sram_fail[FAILS-1 -: 4] = rob_fail;
  end

  // CLOCK GATE
  assign busy = running | (drain != 2'd0);
  assign active = start | busy | ~rst_n;

  mta_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gclk        (clk_gated)
  );

  // MARCH SEQUENCE
  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0.
  assign down = (element == 3'd3) | (element == 3'd4);
  assign pass_end = down ? bist_addr == 8'h00 : bist_addr == 8'hFF;
  assign advance = bist_write | (element == 3'd5);

  always_comb begin
    next_element = element;
    next_addr = bist_addr;
    next_read = 1'b0;
    next_write = 1'b1;
    next_running = 1'b1;
    if (advance && !pass_end) begin
      next_addr = down ? bist_addr - 8'd1 : bist_addr + 8'd1;
      next_read = element != 3'd0;
      next_write = element == 3'd0;
    end else if (advance) begin
      next_element = element + 3'd1;
      next_addr = (element == 3'd2) | (element == 3'd3) ? 8'hFF : 8'h00;
      next_read = 1'b1;
      next_write = 1'b0;
      next_running = element != 3'd5;
    end
  end

  // A write puts element[0] and a read expects what the previous element wrote
  assign next_data = next_read ^ next_element[0];

  // CONTROL
  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      running <= 1'b0;
      drain <= 2'd0;
      done <= 1'b0;
      fail <= '0;
      bist_mode <= 1'b0;
      bist_read <= 1'b0;
      bist_write <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      drain <= 2'd0;
      done <= 1'b0;
      fail <= '0;
      bist_mode <= 1'b1;
      bist_read <= 1'b0;
      bist_write <= 1'b1;
    end else begin
      if (running) begin
        running <= next_running;
        bist_mode <= next_running;
        bist_read <= next_read & next_running;
        bist_write <= next_write & next_running;
      end
      if (running && !next_running) begin
        drain <= 2'd2;
      end else if (drain != 2'd0) begin
        drain <= drain - 2'd1;
      end
      if (drain == 2'd1) begin
        done <= 1'b1;
      end
      if (busy) begin
        fail <= fail | sram_fail;
      end
    end
  end

  // ADDRESS AND DATA
  always_ff @(posedge clk_gated) begin
    if (start) begin
      element <= 3'd0;
      bist_addr <= 8'h00;
      bist_data <= 1'b0;
    end else if (running) begin
      element <= next_element;
      bist_addr <= next_addr;
      bist_data <= next_data;
    end
  end

endmodule
