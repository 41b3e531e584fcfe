// Result queue of a lane, holding results until the collector takes them.
module mta_result_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [63:0] push_word,
  input  logic [2:0]  push_tag,
  input  logic        result_ready,
  output logic        result_valid,
  output logic [63:0] result_word,
  output logic [2:0]  result_tag,
  output logic        handover
);

  // Four entries cover every candidate the reader lets into the pipeline, so a push always finds room.
  logic [66:0] entry [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= {push_tag, push_word};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer <= read_pointer + 2'(handover);
      count <= count + 3'(push) - 3'(handover);
    end
  end

  assign result_valid = count != 3'd0;
  assign handover = result_valid && result_ready;
  assign result_word = entry[read_pointer][63:0];
  assign result_tag = entry[read_pointer][66:64];

endmodule
