// Fit solver: sum resolution, determinant and numerators by chunked products, and the two divisions.
module mta_fit_solve (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sums_valid,
  input  logic [7:0]         weight_save,
  input  logic [7:0]         weight_carry,
  input  logic [18:0]        path_save,
  input  logic [18:0]        path_carry,
  input  logic [23:0]        time_save,
  input  logic [23:0]        time_carry,
  input  logic [29:0]        square_save,
  input  logic [29:0]        square_carry,
  input  logic [34:0]        cross_save,
  input  logic [34:0]        cross_carry,
  input  logic [4:0]         count,
  input  logic [2:0]         sums_tag,
  input  logic [1:0]         sums_slot,
  output logic               header_read,    // one cycle before the quotients are out
  output logic [4:0]         header_address,
  output logic               fit_valid,
  output logic [11:0]        time_quotient,
  output logic [11:0]        beta_quotient,
  output logic               time_negative,
  output logic               beta_negative,
  output logic               time_overflow,
  output logic               beta_overflow,
  output logic               degenerate,
  output logic [4:0]         fit_count,
  output logic [2:0]         fit_tag
);

  localparam int CHUNK = 4;
  localparam int PASSES = 24 / CHUNK;
  localparam int LOAD = PASSES + 1;
  localparam int FIT = LOAD + 7;

  logic [FIT:1]             valid;
  logic [2:0]               pass;

  logic [7:0]               weight_sum;
  logic [18:0]              path_sum;
  logic signed [23:0]       time_sum;
  logic [29:0]              square_sum;
  logic signed [34:0]       cross_sum;

  logic [7:0]               weight_hold;
  logic [18:0]              path_hold;
  logic signed [23:0]       time_hold;
  logic [29:0]              square_hold;
  logic signed [34:0]       cross_hold;
  logic [4:0]               front_count;
  logic [2:0]               front_tag;
  logic [1:0]               front_slot;

  logic [23:0]              weight_digits;
  logic [23:0]              path_digits;
  logic [23:0]              time_digits;
  logic [2:0]               pass_next;
  logic [CHUNK-1:0]         weight_next;
  logic [CHUNK-1:0]         path_next;
  logic signed [CHUNK:0]    time_next;
  logic [CHUNK-1:0]         weight_chunk;
  logic [CHUNK-1:0]         path_chunk;
  logic signed [CHUNK:0]    time_chunk;

  logic [29+CHUNK:0]        weight_square;
  logic [18+CHUNK:0]        path_path;
  logic signed [31+CHUNK:0] time_square;
  logic signed [35+CHUNK:0] path_cross;
  logic signed [35+CHUNK:0] weight_cross;
  logic signed [24+CHUNK:0] path_time;

  logic [37:0]              determinant_base;
  logic signed [54:0]       time_base;
  logic signed [43:0]       beta_base;
  logic [37:0]              determinant;
  logic signed [54:0]       time_numerator;
  logic signed [43:0]       beta_numerator;

  logic [53:0]              time_magnitude;
  logic [42:0]              beta_magnitude;

  logic [37:0]              divisor;
  logic [39:0]              divisor_triple;
  logic                     load;
  logic [1:0]               back_slot;

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[FIT-1:1], sums_valid};
    end
  end

  // SUM RESOLUTION
  // The carry-save sums are resolved in the cycle they arrive, into the hold registers and the first chunks.
  assign weight_sum = weight_save + weight_carry;
  assign path_sum = path_save + path_carry;
  assign time_sum = time_save + time_carry;
  assign square_sum = square_save + square_carry;
  assign cross_sum = cross_save + cross_carry;

  // SUM HOLD
  // The reader keeps the tag and slot for eight cycles after a closing token, long enough to be taken here.
  always_ff @(posedge clk) begin
    if (sums_valid) begin
      weight_hold <= weight_sum;
      path_hold <= path_sum;
      time_hold <= time_sum;
      square_hold <= square_sum;
      cross_hold <= cross_sum;
      front_count <= count;
      front_tag <= sums_tag;
      front_slot <= sums_slot;
    end
  end

  // CHUNKS
  // The short factors go in chunks of CHUNK bits, most significant first. Each pass finds its chunks in
  // registers loaded the cycle before, so that the products start from flops.
  assign weight_digits = sums_valid ? 24'(weight_sum) : 24'(weight_hold);
  assign path_digits = sums_valid ? 24'(path_sum) : 24'(path_hold);
  assign time_digits = sums_valid ? time_sum : time_hold;
  assign pass_next = sums_valid ? 3'd0 : pass + 3'd1;

  always_comb begin
    weight_next = '0;
    path_next = '0;
    time_next = '0;
    for (int p = 0; p < PASSES; p++) begin
      if (pass_next == 3'(p)) begin
        weight_next = weight_digits[23 - CHUNK * p -: CHUNK];
        path_next = path_digits[23 - CHUNK * p -: CHUNK];
        time_next = {p == 0 && time_digits[23], time_digits[23 - CHUNK * p -: CHUNK]};
      end
    end
  end

  always_ff @(posedge clk) begin
    pass <= pass_next;
    weight_chunk <= weight_next;
    path_chunk <= path_next;
    time_chunk <= time_next;
  end

  // DETERMINANT AND NUMERATORS
  // D = S_w S_LL - S_L S_L, N_t = S_LL S_t - S_L S_Lt, N_b = S_w S_Lt - S_L S_t, each shifted by one chunk
  // and added to a pass a cycle. The registers wrap, which is exact since the final values fit.
  assign determinant_base = valid[1] ? '0 : {determinant[37-CHUNK:0], CHUNK'(0)};
  assign time_base = valid[1] ? '0 : {time_numerator[54-CHUNK:0], CHUNK'(0)};
  assign beta_base = valid[1] ? '0 : {beta_numerator[43-CHUNK:0], CHUNK'(0)};

  assign weight_square = square_hold * weight_chunk;
  assign path_path = path_hold * path_chunk;
  assign time_square = $signed({1'b0, square_hold}) * time_chunk;
  assign path_cross = cross_hold * $signed({1'b0, path_chunk});
  assign weight_cross = cross_hold * $signed({1'b0, weight_chunk});
  assign path_time = time_hold * $signed({1'b0, path_chunk});

  always_ff @(posedge clk) begin
    determinant <= determinant_base + 38'(weight_square) - 38'(path_path);
    time_numerator <= time_base + 55'(time_square) - 55'(path_cross);
    beta_numerator <= beta_base + 44'(weight_cross) - 44'(path_time);
  end

  // DIVIDER LOAD
  // The quotient is twelve bits; a dividend at or above 4096 times the divisor saturates.
  assign time_magnitude = time_numerator[54] ? 54'(-time_numerator) : time_numerator[53:0];
  assign beta_magnitude = beta_numerator[43] ? 43'(-beta_numerator) : beta_numerator[42:0];
  assign load = valid[LOAD];

  always_ff @(posedge clk) begin
    if (valid[PASSES]) begin
      fit_count <= front_count;
      fit_tag <= front_tag;
      back_slot <= front_slot;
    end
    if (load) begin
      divisor <= determinant;
      divisor_triple <= {2'b0, determinant} + {1'b0, determinant, 1'b0};
      time_overflow <= time_magnitude[53:12] >= {4'b0, determinant};
      beta_overflow <= beta_magnitude[42:4] >= {1'b0, determinant};
      time_negative <= time_numerator[54];
      beta_negative <= beta_numerator[43];
      degenerate <= fit_count < 5'd2 || determinant == 38'd0;
    end
  end

  mta_fit_divide u_time_divide (
    .clk             (clk),
    .load            (load),
    .remainder_start (time_magnitude[49:12]),
    .dividend_low    (time_magnitude[11:0]),
    .divisor         (divisor),
    .divisor_triple  (divisor_triple),
    .quotient        (time_quotient)
  );

  mta_fit_divide u_beta_divide (
    .clk             (clk),
    .load            (load),
    .remainder_start (beta_magnitude[41:4]),
    .dividend_low    ({beta_magnitude[3:0], 8'b0}),
    .divisor         (divisor),
    .divisor_triple  (divisor_triple),
    .quotient        (beta_quotient)
  );

  // RESULT SIDE
  assign header_read = valid[FIT-1];
  assign header_address = {fit_tag, back_slot};
  assign fit_valid = valid[FIT];

endmodule
