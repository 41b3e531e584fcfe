// Lane arbiter: saturation, time and velocity windows, outcome and result word.
module mta_lane_arbiter (
  input  logic        fit_valid,
  input  logic [11:0] time_quotient,
  input  logic [11:0] beta_quotient,
  input  logic        time_negative,
  input  logic        beta_negative,
  input  logic        time_overflow,
  input  logic        beta_overflow,
  input  logic        degenerate,
  input  logic [4:0]  fit_count,
  input  logic [2:0]  fit_tag,
  input  logic [32:0] track,
  input  logic [10:0] t0_keep,
  input  logic [10:0] t0_move,
  input  logic [11:0] beta_min,
  input  logic [11:0] beta_max,
  input  logic [11:0] beta_slow,
  output logic        result_push,
  output logic [63:0] result_word,
  output logic [2:0]  result_tag,
  output logic        veto,
  output logic        move,
  output logic        slow
);

  logic [11:0]        time_magnitude;
  logic [11:0]        beta_magnitude;
  logic [11:0]        time_value;
  logic signed [12:0] beta_value;
  logic               time_positive;
  logic               outside;
  logic               keep;
  logic [1:0]         outcome;
  logic [3:0]         stubs;

  // SATURATION
  // A magnitude of 2048 stays only on the negative side.
  always_comb begin
    if (time_overflow || (time_quotient[11] && (!time_negative || time_quotient[10:0] != 11'd0))) begin
      time_magnitude = time_negative ? 12'd2048 : 12'd2047;
    end else begin
      time_magnitude = time_quotient;
    end
    if (beta_overflow || (beta_quotient[11] && (!beta_negative || beta_quotient[10:0] != 11'd0))) begin
      beta_magnitude = beta_negative ? 12'd2048 : 12'd2047;
    end else begin
      beta_magnitude = beta_quotient;
    end
  end

  assign time_value = time_negative ? 12'd0 - time_magnitude : time_magnitude;
  assign beta_value = beta_negative ? 13'sd0 - $signed({1'b0, beta_magnitude}) : $signed({1'b0, beta_magnitude});
  assign time_positive = !time_negative && time_magnitude != 12'd0;

  // WINDOWS AND OUTCOME
  assign outside = degenerate
                || time_magnitude > {1'b0, t0_move}
                || beta_value < $signed({1'b0, beta_min})
                || beta_value > $signed({1'b0, beta_max});
  assign keep = time_magnitude <= {1'b0, t0_keep};
  assign outcome = keep ? 2'd0 : time_positive ? 2'd1 : 2'd2;
  assign stubs = fit_count[4] ? 4'd15 : fit_count[3:0];

  assign veto = fit_valid && outside;
  assign result_push = fit_valid && !outside;
  assign move = result_push && !keep;
  assign slow = result_push && beta_value > $signed({1'b0, beta_slow});
  assign result_word = {beta_value > $signed({1'b0, beta_slow}), outcome, stubs, beta_value[11:0], time_value, track};
  assign result_tag = keep ? fit_tag : time_positive ? fit_tag + 3'd1 : fit_tag - 3'd1;

endmodule
