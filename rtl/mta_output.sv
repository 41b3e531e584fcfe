// Output port registers at the east edge.
module mta_output (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   rob_valid,
  input  logic [127:0] rob_data,
  input  logic         rob_last,
  input  logic [11:0]  rob_bx,

  output logic [1:0]   out_valid,
  output logic [127:0] out_data,
  output logic         out_last,
  output logic [11:0]  out_bx
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
      out_last <= 1'b0;
    end else begin
      out_valid <= rob_valid;
      out_last <= rob_last;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= rob_data;
    out_bx <= rob_bx;
  end

endmodule
