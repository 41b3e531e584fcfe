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
  logic signed [19:0] weight_time_2;
  logic [25:0]        weight_square_2;
  logic signed [30:0] weight_cross_2;

  logic [7:0]         add_weight;
  logic [18:0]        add_path;
  logic [23:0]        add_time;
  logic [29:0]        add_square;
  logic [34:0]        add_cross;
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

  // SECOND PRODUCTS
  assign weight_time_2 = $signed({1'b0, weight_2}) * time_2;
  assign weight_square_2 = weight_path_2 * path_2;
  assign weight_cross_2 = $signed({1'b0, weight_path_2}) * time_2;

  // CARRY-SAVE SUMS
  // Each stub's terms go through one full-adder level into a sum and a carry vector, so the loop holds no
  // carry chain. Both vectors wrap at the width of their sum, which is exact since the resolved sum fits.
  assign add_weight = 8'(weight_2);
  assign add_path = 19'(weight_path_2);
  assign add_time = 24'(weight_time_2);
  assign add_square = 30'(weight_square_2);
  assign add_cross = 35'(weight_cross_2);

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
    time_save <= keep_time_save ^ keep_time_carry ^ add_time;
    time_carry <= {(keep_time_save[22:0] & keep_time_carry[22:0]) | (keep_time_save[22:0] & add_time[22:0]) | (keep_time_carry[22:0] & add_time[22:0]), 1'b0};
    square_save <= keep_square_save ^ keep_square_carry ^ add_square;
    square_carry <= {(keep_square_save[28:0] & keep_square_carry[28:0]) | (keep_square_save[28:0] & add_square[28:0]) | (keep_square_carry[28:0] & add_square[28:0]), 1'b0};
    cross_save <= keep_cross_save ^ keep_cross_carry ^ add_cross;
    cross_carry <= {(keep_cross_save[33:0] & keep_cross_carry[33:0]) | (keep_cross_save[33:0] & add_cross[33:0]) | (keep_cross_carry[33:0] & add_cross[33:0]), 1'b0};
    count <= (first[3] ? 5'd0 : count) + 5'(weight_2 != 4'd0);
  end

endmodule
