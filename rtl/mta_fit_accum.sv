// Fit accumulator: bank select, per-stub products and the five sums in carry-save form.
module mta_fit_accum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  select_bank,    // bank word of a read issued in the previous cycle
  input  logic        select_feed,    // direct-fed word of the previous cycle
  input  logic [30:0] feed_word,      // direct-fed word, in its issue cycle
  input  logic        token_valid,
  input  logic        token_first,
  input  logic        token_last,
  input  logic [31:0] bank0_data,
  input  logic [31:0] bank1_data,
  output logic        sums_valid,     // sums of the last candidate, this cycle only
  output logic [7:0]  weight_save,
  output logic [7:0]  weight_carry,
  output logic [18:0] path_save,
  output logic [18:0] path_carry,
  output logic [23:0] time_save,
  output logic [23:0] time_carry,
  output logic [29:0] square_save,
  output logic [29:0] square_carry,
  output logic [34:0] cross_save,
  output logic [34:0] cross_carry,
  output logic [4:0]  count
);

  logic [3:2]         valid;
  logic [3:2]         first;
  logic [3:2]         last;
  logic [30:0]        feed_hold;
  logic [30:0]        word;

  logic [3:0]         weight_1;
  logic [10:0]        path_1;
  logic signed [15:0] time_1;

  logic [3:0]         weight_2;
  logic [10:0]        path_2;
  logic signed [15:0] time_2;
  logic [14:0]        weight_path_2;

  logic [7:0]         add_weight;
  logic [18:0]        add_path;
  logic [23:0]        time_rows [6];
  logic [29:0]        square_rows [13];
  logic [34:0]        cross_rows [17];
  logic [23:0]        next_time_save;
  logic [23:0]        next_time_carry;
  logic [29:0]        next_square_save;
  logic [29:0]        next_square_carry;
  logic [34:0]        next_cross_save;
  logic [34:0]        next_cross_carry;
  logic [7:0]         keep_weight_save;
  logic [7:0]         keep_weight_carry;
  logic [18:0]        keep_path_save;
  logic [18:0]        keep_path_carry;
  logic [23:0]        keep_time_save;
  logic [23:0]        keep_time_carry;
  logic [29:0]        keep_square_save;
  logic [29:0]        keep_square_carry;
  logic [34:0]        keep_cross_save;
  logic [34:0]        keep_cross_carry;

  logic               unused_spare;

  // Bit 31 of a bank word is always zero.
  assign unused_spare = bank0_data[31] ^ bank1_data[31];

  // TOKEN PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      sums_valid <= 1'b0;
    end else begin
      valid <= {valid[2], token_valid};
      sums_valid <= valid[3] && last[3];
    end
  end

  always_ff @(posedge clk) begin
    first <= {first[2], token_first};
    last <= {last[2], token_last};
    feed_hold <= feed_word;
  end

  // BANK SELECT
  // A token without a stub selects nothing, so its weight and all its products are zero.
  assign word = (bank0_data[30:0] & {31{select_bank[0]}}) | (bank1_data[30:0] & {31{select_bank[1]}})
              | (feed_hold & {31{select_feed}});

  always_ff @(posedge clk) begin
    weight_1 <= word[30:27];
    path_1 <= word[26:16];
    time_1 <= word[15:0];
  end

  // FIRST PRODUCTS
  always_ff @(posedge clk) begin
    weight_2 <= weight_1;
    path_2 <= path_1;
    time_2 <= time_1;
    weight_path_2 <= weight_1 * path_1;
  end

  // CARRY-SAVE SUMS
  // The weight and path terms go through one full-adder level into a sum and a carry vector. The
  // three products w t, w L L and w L t are not resolved: their partial products enter a carry-save
  // tree together with the sum's two vectors (mta_csa_tree), so the loop holds no carry chain. All
  // vectors wrap at the width of their sum, which is exact since the resolved sum fits.
  assign add_weight = 8'(weight_2);
  assign add_path = 19'(weight_path_2);

  // w t: a row of the signed time for each bit of the weight.
  for (genvar i = 0; i < 4; i++) begin : g_time_row
    assign time_rows[i] = weight_2[i] ? 24'(time_2) << i : '0;
  end
  assign time_rows[4] = keep_time_save;
  assign time_rows[5] = keep_time_carry;

  // w L L: a row of the weighted path for each bit of the path.
  for (genvar i = 0; i < 11; i++) begin : g_square_row
    assign square_rows[i] = path_2[i] ? 30'(weight_path_2) << i : '0;
  end
  assign square_rows[11] = keep_square_save;
  assign square_rows[12] = keep_square_carry;

  // w L t: a row of the signed time for each bit of the weighted path.
  for (genvar i = 0; i < 15; i++) begin : g_cross_row
    assign cross_rows[i] = weight_path_2[i] ? 35'(time_2) << i : '0;
  end
  assign cross_rows[15] = keep_cross_save;
  assign cross_rows[16] = keep_cross_carry;

  mta_csa_tree #(.ROWS(6), .WIDTH(24)) u_time_tree (
    .rows  (time_rows),
    .save  (next_time_save),
    .carry (next_time_carry)
  );

  mta_csa_tree #(.ROWS(13), .WIDTH(30)) u_square_tree (
    .rows  (square_rows),
    .save  (next_square_save),
    .carry (next_square_carry)
  );

  mta_csa_tree #(.ROWS(17), .WIDTH(35)) u_cross_tree (
    .rows  (cross_rows),
    .save  (next_cross_save),
    .carry (next_cross_carry)
  );

  assign keep_weight_save = weight_save & {8{!first[3]}};
  assign keep_weight_carry = weight_carry & {8{!first[3]}};
  assign keep_path_save = path_save & {19{!first[3]}};
  assign keep_path_carry = path_carry & {19{!first[3]}};
  assign keep_time_save = time_save & {24{!first[3]}};
  assign keep_time_carry = time_carry & {24{!first[3]}};
  assign keep_square_save = square_save & {30{!first[3]}};
  assign keep_square_carry = square_carry & {30{!first[3]}};
  assign keep_cross_save = cross_save & {35{!first[3]}};
  assign keep_cross_carry = cross_carry & {35{!first[3]}};

  always_ff @(posedge clk) begin
    weight_save <= keep_weight_save ^ keep_weight_carry ^ add_weight;
    weight_carry <= {(keep_weight_save[6:0] & keep_weight_carry[6:0]) | (keep_weight_save[6:0] & add_weight[6:0]) | (keep_weight_carry[6:0] & add_weight[6:0]), 1'b0};
    path_save <= keep_path_save ^ keep_path_carry ^ add_path;
    path_carry <= {(keep_path_save[17:0] & keep_path_carry[17:0]) | (keep_path_save[17:0] & add_path[17:0]) | (keep_path_carry[17:0] & add_path[17:0]), 1'b0};
    time_save <= next_time_save;
    time_carry <= next_time_carry;
    square_save <= next_square_save;
    square_carry <= next_square_carry;
    cross_save <= next_cross_save;
    cross_carry <= next_cross_carry;
    count <= (first[3] ? 5'd0 : count) + 5'(weight_2 != 4'd0);
  end

endmodule
