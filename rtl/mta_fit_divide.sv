// Iterative restoring divider of the fit, two quotient bits a cycle.
module mta_fit_divide (
  input  logic        clk,
  input  logic        load,
  input  logic [37:0] remainder_start,  // dividend bits above the twelve quotient bits, below the divisor
  input  logic [11:0] dividend_low,
  input  logic [37:0] divisor,
  input  logic [39:0] divisor_triple,
  output logic [11:0] quotient          // valid six cycles after the load
);

  logic [37:0] remainder;
  logic [11:0] shift;                   // dividend bits still to enter, then quotient bits
  logic [39:0] partial;
  logic [40:0] less_one;
  logic [40:0] less_two;
  logic [40:0] less_three;
  logic [1:0]  digit;
  logic [37:0] remainder_next;
  logic        unused_high;

  // RADIX-4 STEP
  // All three trial subtractions run side by side; a chain of two radix-2 steps does not fit the cycle.
  assign partial = {remainder, shift[11:10]};
  assign less_one = {1'b0, partial} - {3'b0, divisor};
  assign less_two = {1'b0, partial} - {2'b0, divisor, 1'b0};
  assign less_three = {1'b0, partial} - {1'b0, divisor_triple};

  // A trial difference that is not negative lies below the divisor, so bits 39:38 are zero.
  assign unused_high = ^{less_one[39:38], less_two[39:38], less_three[39:38]};

  always_comb begin
    if (!less_three[40]) begin
      digit = 2'd3;
      remainder_next = less_three[37:0];
    end else if (!less_two[40]) begin
      digit = 2'd2;
      remainder_next = less_two[37:0];
    end else if (!less_one[40]) begin
      digit = 2'd1;
      remainder_next = less_one[37:0];
    end else begin
      digit = 2'd0;
      remainder_next = partial[37:0];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      remainder <= remainder_start;
      shift <= dividend_low;
    end else begin
      remainder <= remainder_next;
      shift <= {shift[9:0], digit};
    end
  end

  assign quotient = shift;

endmodule
