// Control and status registers, event counters and table access on the core clock.
module mta_regs #(
  parameter int LANES = 6
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      req_valid,
  input  logic                      req_write,
  input  logic [15:2]               req_addr,
  input  logic [31:0]               req_wdata,
  output logic                      rsp_valid,
  output logic                      rsp_error,
  output logic [31:0]               rsp_rdata,
  output logic                      run,
  output logic [31:0]               weight0,
  output logic [31:0]               weight1,
  output logic [31:0]               weight2,
  output logic [10:0]               t0_keep,
  output logic [10:0]               t0_move,
  output logic [11:0]               beta_min,
  output logic [11:0]               beta_max,
  output logic [11:0]               beta_slow,
  input  logic                      frame_active,
  input  logic [LANES-1:0]          lane_idle,
  input  logic                      rob_idle,
  input  logic [3:0]                ev_index_drops,
  input  logic                      ev_frame_errors,
  input  logic                      ev_overruns,
  input  logic [3:0]                ev_outside,
  input  logic [LANES-1:0][1:0]     lane_ev_cands,
  input  logic [LANES-1:0][2:0]     lane_ev_stubs,
  input  logic [LANES-1:0][2:0]     lane_ev_queue_drops,
  input  logic [LANES-1:0][2:0]     lane_ev_dup_stubs,
  input  logic [LANES-1:0][1:0]     lane_ev_dup_cands,
  input  logic [LANES-1:0][1:0]     lane_ev_header_drops,
  input  logic [LANES-1:0]          lane_ev_vetoes,
  input  logic [LANES-1:0]          lane_ev_moves,
  input  logic [3:0]                rob_ev_lost_moves,
  input  logic [2:0]                rob_ev_rob_drops,
  input  logic [1:0]                rob_ev_slow,
  input  logic [1:0]                rob_ev_results,
  output logic                      mbist_start,
  input  logic                      mbist_busy,
  input  logic                      mbist_done,
  input  logic [6 + 3 * LANES + 3:0] mbist_fail,
  output logic                      tbl_req,
  output logic                      tbl_write,
  output logic [1:0]                tbl_subsystem,
  output logic [7:0]                tbl_addr,
  output logic [31:0]               tbl_wdata,
  input  logic                      tbl_ack,
  input  logic [31:0]               tbl_rdata
);

  localparam logic [31:0] ID = 32'h4D54_4100 + 32'(LANES);
  localparam logic [31:0] WEIGHT_RESET = 32'hFDB9_7530;
  localparam int COUNTERS = 16;

  logic                       idle;
  logic                       stopped;
  logic                       mbist_pass;
  logic [63:0]                fail_bits;
  logic                       clear;
  logic                       table_wait;

  // DECODE
  logic                       select_ctrl;
  logic                       select_table;
  logic                       select_counter;
  logic                       known;
  logic                       writable;
  logic                       error;
  logic                       write_done;
  logic [31:0]                read_data;

  // EVENT PIPELINE
  logic [3:0]                 index_drops_q;
  logic                       frame_errors_q;
  logic                       overruns_q;
  logic [3:0]                 outside_q;
  logic [LANES-1:0][1:0]      cands_q;
  logic [LANES-1:0][2:0]      stubs_q;
  logic [LANES-1:0][2:0]      queue_drops_q;
  logic [LANES-1:0][2:0]      dup_stubs_q;
  logic [LANES-1:0][1:0]      dup_cands_q;
  logic [LANES-1:0][1:0]      header_drops_q;
  logic [LANES-1:0]           vetoes_q;
  logic [LANES-1:0]           moves_q;
  logic [3:0]                 lost_moves_q;
  logic [2:0]                 rob_drops_q;
  logic [1:0]                 slow_q;
  logic [1:0]                 results_q;
  logic [COUNTERS-1:0][7:0]   sum;
  logic [COUNTERS-1:0][16:0]  total;
  logic [COUNTERS-1:0][15:0]  counter;

  // STATUS
  assign stopped = ~run & idle;
  assign mbist_pass = mbist_done & ~|mbist_fail;
  assign fail_bits = 64'(mbist_fail);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= ~run & ~frame_active & (&lane_idle) & rob_idle;
    end
  end

  // DECODE
  assign select_ctrl = req_addr == 14'h001;
  assign select_table = (req_addr[15:12] == 4'h1) & (req_addr[11:10] != 2'd3);
  assign select_counter = req_addr[15:6] == 10'h001;

  always_comb begin
    read_data = 32'h0;
    known = 1'b1;
    writable = 1'b1;
    case (req_addr)
      14'h000: begin
        read_data = ID;
        writable = 1'b0;
      end
      14'h001: read_data = {31'h0, run};
      14'h002: begin
        read_data = {27'h0, mbist_pass, mbist_done, mbist_busy, idle, run};
        writable = 1'b0;
      end
      14'h003: begin
        read_data = fail_bits[31:0];
        writable = 1'b0;
      end
      14'h004: begin
        read_data = fail_bits[63:32];
        writable = 1'b0;
      end
      14'h005: read_data = weight0;
      14'h006: read_data = weight1;
      14'h007: read_data = weight2;
      14'h008: read_data = {21'h0, t0_keep};
      14'h009: read_data = {21'h0, t0_move};
      14'h00A: read_data = {20'h0, beta_min};
      14'h00B: read_data = {20'h0, beta_max};
      14'h00C: read_data = {20'h0, beta_slow};
      default: begin
        known = select_table;
        if (select_counter) begin
          read_data = {16'h0, counter[req_addr[5:2]]};
          known = 1'b1;
          writable = 1'b0;
        end
      end
    endcase
  end

  // RUN is refused while MBIST runs or starts with it, and MBIST_START while the block is not stopped.
  assign error = ~known
               | (req_write & ~writable)
               | (select_table & ~stopped)
               | (select_ctrl & req_write & req_wdata[1] & ~stopped)
               | (select_ctrl & req_write & req_wdata[0] & (mbist_busy | req_wdata[1]));

  assign write_done = req_valid & req_write & ~error;

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      mbist_start <= 1'b0;
      clear <= 1'b0;
      weight0 <= WEIGHT_RESET;
      weight1 <= WEIGHT_RESET;
      weight2 <= WEIGHT_RESET;
      t0_keep <= 11'd199;
      t0_move <= 11'd598;
      beta_min <= 12'd192;
      beta_max <= 12'd1024;
      beta_slow <= 12'd282;
    end else begin
      mbist_start <= write_done & select_ctrl & req_wdata[1];
      clear <= write_done & select_ctrl & req_wdata[2];
      if (write_done && select_ctrl) begin
        run <= req_wdata[0];
      end
      if (write_done && req_addr == 14'h005) begin
        weight0 <= req_wdata;
      end
      if (write_done && req_addr == 14'h006) begin
        weight1 <= req_wdata;
      end
      if (write_done && req_addr == 14'h007) begin
        weight2 <= req_wdata;
      end
      if (write_done && req_addr == 14'h008) begin
        t0_keep <= req_wdata[10:0];
      end
      if (write_done && req_addr == 14'h009) begin
        t0_move <= req_wdata[10:0];
      end
      if (write_done && req_addr == 14'h00A) begin
        beta_min <= req_wdata[11:0];
      end
      if (write_done && req_addr == 14'h00B) begin
        beta_max <= req_wdata[11:0];
      end
      if (write_done && req_addr == 14'h00C) begin
        beta_slow <= req_wdata[11:0];
      end
    end
  end

  // RESPONSE AND TABLE ACCESS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      tbl_req <= 1'b0;
      table_wait <= 1'b0;
    end else begin
      rsp_valid <= (req_valid & (error | ~select_table)) | (table_wait & tbl_ack);
      tbl_req <= req_valid & select_table & ~error;
      if (req_valid && select_table && !error) begin
        table_wait <= 1'b1;
      end else if (tbl_ack) begin
        table_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      rsp_error <= error;
      rsp_rdata <= read_data;
    end else if (table_wait && tbl_ack) begin
      rsp_error <= 1'b0;
      rsp_rdata <= tbl_rdata;
    end
    if (req_valid && select_table) begin
      tbl_write <= req_write;
      tbl_subsystem <= req_addr[11:10];
      tbl_addr <= req_addr[9:2];
      tbl_wdata <= req_wdata;
    end
  end

  // EVENT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_drops_q <= '0;
      frame_errors_q <= 1'b0;
      overruns_q <= 1'b0;
      outside_q <= '0;
      cands_q <= '0;
      stubs_q <= '0;
      queue_drops_q <= '0;
      dup_stubs_q <= '0;
      dup_cands_q <= '0;
      header_drops_q <= '0;
      vetoes_q <= '0;
      moves_q <= '0;
      lost_moves_q <= '0;
      rob_drops_q <= '0;
      slow_q <= '0;
      results_q <= '0;
    end else begin
      index_drops_q <= ev_index_drops;
      frame_errors_q <= ev_frame_errors;
      overruns_q <= ev_overruns;
      outside_q <= ev_outside;
      cands_q <= lane_ev_cands;
      stubs_q <= lane_ev_stubs;
      queue_drops_q <= lane_ev_queue_drops;
      dup_stubs_q <= lane_ev_dup_stubs;
      dup_cands_q <= lane_ev_dup_cands;
      header_drops_q <= lane_ev_header_drops;
      vetoes_q <= lane_ev_vetoes;
      moves_q <= lane_ev_moves;
      lost_moves_q <= rob_ev_lost_moves;
      rob_drops_q <= rob_ev_rob_drops;
      slow_q <= rob_ev_slow;
      results_q <= rob_ev_results;
    end
  end

  // EVENT SUMS
  always_comb begin
    sum = '0;
    for (int l = 0; l < LANES; l++) begin
      sum[0] = sum[0] + 8'(cands_q[l]);
      sum[1] = sum[1] + 8'(stubs_q[l]);
      sum[3] = sum[3] + 8'(queue_drops_q[l]);
      sum[4] = sum[4] + 8'(dup_stubs_q[l]);
      sum[5] = sum[5] + 8'(dup_cands_q[l]);
      sum[6] = sum[6] + 8'(header_drops_q[l]);
      sum[7] = sum[7] + 8'(vetoes_q[l]);
      sum[8] = sum[8] + 8'(moves_q[l]);
    end
    sum[2] = 8'(index_drops_q);
    sum[7] = sum[7] + 8'(lost_moves_q);
    sum[9] = 8'(slow_q);
    sum[10] = 8'(lost_moves_q);
    sum[11] = 8'(rob_drops_q);
    sum[12] = 8'(frame_errors_q);
    sum[13] = 8'(overruns_q);
    sum[14] = 8'(outside_q);
    sum[15] = 8'(results_q);
  end

  // COUNTERS
  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      total[i] = 17'(counter[i]) + 17'(sum[i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!rst_n || clear) begin
        counter[i] <= 16'h0;
      end else if (total[i][16]) begin
        counter[i] <= 16'hFFFF;
      end else begin
        counter[i] <= total[i][15:0];
      end
    end
  end

endmodule
