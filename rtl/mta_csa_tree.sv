// Carry-save adder tree: reduces ROWS vectors of WIDTH bits to a save and a carry vector whose sum
// equals the sum of the rows modulo 2**WIDTH. One level takes the rows in groups of three through a
// full adder on each bit, so three rows become two, and hands the rest to the next level; no level
// propagates a carry, and the depth grows with the logarithm of ROWS.
module mta_csa_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] save,
  output logic [WIDTH-1:0] carry
);

  localparam int GROUPS = ROWS / 3;
  localparam int NEXT   = 2 * GROUPS + ROWS % 3;

  if (ROWS <= 2) begin : done
    assign save = rows[0];
    assign carry = ROWS == 2 ? rows[ROWS - 1] : '0;
  end else begin : level
    logic [WIDTH-1:0] next_rows [NEXT];

    for (genvar g = 0; g < GROUPS; g++) begin : group
      assign next_rows[2 * g] = rows[3 * g] ^ rows[3 * g + 1] ^ rows[3 * g + 2];
      assign next_rows[2 * g + 1] = {(rows[3 * g][WIDTH-2:0] & rows[3 * g + 1][WIDTH-2:0])
                                     | (rows[3 * g][WIDTH-2:0] & rows[3 * g + 2][WIDTH-2:0])
                                     | (rows[3 * g + 1][WIDTH-2:0] & rows[3 * g + 2][WIDTH-2:0]), 1'b0};
    end
    for (genvar r = 0; r < ROWS % 3; r++) begin : rest
      assign next_rows[2 * GROUPS + r] = rows[3 * GROUPS + r];
    end

    mta_csa_tree #(.ROWS(NEXT), .WIDTH(WIDTH)) u_next (
      .rows  (next_rows),
      .save  (save),
      .carry (carry)
    );
  end

endmodule
