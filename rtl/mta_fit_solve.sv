// Fit solver: sum resolution, determinant and numerators, and the two divisions.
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

  logic [18:6]        valid;

  logic [7:0]         weight_sum;
  logic [18:0]        path_sum;
  logic signed [23:0] time_sum;
  logic [29:0]        square_sum;
  logic signed [34:0] cross_sum;
  logic [4:0]         front_count;
  logic [2:0]         front_tag;
  logic [1:0]         front_slot;

  logic [23:0]        path_wide;
  logic signed [6:0]  weight_chunk;
  logic signed [6:0]  path_chunk;
  logic signed [6:0]  time_chunk;

  logic [35:0]        weight_square;
  logic [24:0]        path_path;
  logic signed [36:0] time_square;
  logic signed [40:0] path_cross;
  logic signed [40:0] weight_cross;
  logic signed [29:0] path_time;

  logic [37:0]        determinant;
  logic signed [54:0] time_numerator;
  logic signed [43:0] beta_numerator;
  logic [37:0]        determinant_shifted;
  logic [54:0]        time_shifted;
  logic [43:0]        beta_shifted;

  logic [53:0]        time_magnitude;
  logic [42:0]        beta_magnitude;

  logic [37:0]        divisor;
  logic [39:0]        divisor_triple;
  logic               load;
  logic [1:0]         back_slot;

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[17:6], sums_valid};
    end
  end

  // SUM RESOLUTION
  // The sums are held through the four passes of the products below.
  always_ff @(posedge clk) begin
    if (sums_valid) begin
      weight_sum <= weight_save + weight_carry;
      path_sum <= path_save + path_carry;
      time_sum <= time_save + time_carry;
      square_sum <= square_save + square_carry;
      cross_sum <= cross_save + cross_carry;
      front_count <= count;
      front_tag <= sums_tag;
      front_slot <= sums_slot;
    end
  end

  // SOLVER PRODUCTS
  // Each product takes its short factor in four chunks of six bits, most significant first, one chunk a cycle.
  assign path_wide = {5'b0, path_sum};

  always_comb begin
    weight_chunk = '0;
    path_chunk = '0;
    time_chunk = '0;
    if (valid[6]) begin
      path_chunk = {1'b0, path_wide[23:18]};
      time_chunk = {time_sum[23], time_sum[23:18]};
    end
    if (valid[7]) begin
      path_chunk = {1'b0, path_wide[17:12]};
      time_chunk = {1'b0, time_sum[17:12]};
    end
    if (valid[8]) begin
      weight_chunk = {5'b0, weight_sum[7:6]};
      path_chunk = {1'b0, path_wide[11:6]};
      time_chunk = {1'b0, time_sum[11:6]};
    end
    if (valid[9]) begin
      weight_chunk = {1'b0, weight_sum[5:0]};
      path_chunk = {1'b0, path_wide[5:0]};
      time_chunk = {1'b0, time_sum[5:0]};
    end
  end

  always_ff @(posedge clk) begin
    weight_square <= square_sum * weight_chunk[5:0];
    path_path <= path_sum * path_chunk[5:0];
    time_square <= $signed({1'b0, square_sum}) * time_chunk;
    path_cross <= cross_sum * path_chunk;
    weight_cross <= cross_sum * weight_chunk;
    path_time <= time_sum * path_chunk;
  end

  // DETERMINANT AND NUMERATORS
  assign determinant_shifted = valid[7] ? '0 : {determinant[31:0], 6'b0};
  assign time_shifted = valid[7] ? '0 : {time_numerator[48:0], 6'b0};
  assign beta_shifted = valid[7] ? '0 : {beta_numerator[37:0], 6'b0};

  always_ff @(posedge clk) begin
    determinant <= determinant_shifted + 38'(weight_square) - 38'(path_path);
    time_numerator <= $signed(time_shifted) + 55'(time_square) - 55'(path_cross);
    beta_numerator <= $signed(beta_shifted) + 44'(weight_cross) - 44'(path_time);
  end

  // DIVIDER LOAD
  // The quotient is twelve bits; a dividend at or above 4096 times the divisor saturates.
  assign time_magnitude = time_numerator[54] ? 54'(-time_numerator) : time_numerator[53:0];
  assign beta_magnitude = beta_numerator[43] ? 43'(-beta_numerator) : beta_numerator[42:0];
  assign load = valid[11];

  always_ff @(posedge clk) begin
    if (load) begin
      divisor <= determinant;
      divisor_triple <= {2'b0, determinant} + {1'b0, determinant, 1'b0};
      time_overflow <= time_magnitude[53:12] >= {4'b0, determinant};
      beta_overflow <= beta_magnitude[42:4] >= {1'b0, determinant};
      time_negative <= time_numerator[54];
      beta_negative <= beta_numerator[43];
      degenerate <= front_count < 5'd2 || determinant == 38'd0;
      fit_count <= front_count;
      fit_tag <= front_tag;
      back_slot <= front_slot;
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
  assign header_read = valid[17];
  assign header_address = {fit_tag, back_slot};
  assign fit_valid = valid[18];

endmodule
