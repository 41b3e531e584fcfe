// Header queue of a lane, taking up to two candidates a cycle and writing one a cycle into the header SRAM.
module mta_header_queue #(
  parameter int LANE = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       cand_valid,
  input  logic [1:0][2:0]  cand_lane,
  input  logic [1:0][1:0]  cand_slot,
  input  logic [1:0][45:0] cand_header,
  input  logic [2:0]       tag,
  output logic [1:0]       take,
  output logic             empty,
  output logic             write_enable,
  output logic [4:0]       write_address,
  output logic [37:0]      write_header,
  output logic [1:0]       taken,
  output logic [1:0]       dropped
);

  localparam int WIDTH = 43;

  logic [1:0]             accepted;
  logic [1:0][WIDTH-1:0]  incoming;
  logic [2:0]             room;
  logic [2:0]             second_pointer;

  logic [2:0]             write_pointer;
  logic [2:0]             read_pointer;
  logic [2:0]             count;
  logic [WIDTH-1:0]       entry [5];
  logic [WIDTH-1:0]       head;
  logic                   pop;

  // INTAKE
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      accepted[j] = cand_valid[j] && cand_lane[j] == 3'(LANE);
      incoming[j] = {tag, cand_slot[j], cand_header[j][37:0]};
    end
  end

  assign pop = count != 3'd0;
  assign room = 3'd5 - count + 3'(pop);
  assign take[0] = accepted[0] && room != 3'd0;
  assign take[1] = accepted[1] && room > 3'(take[0]);
  assign taken = 2'(take[0]) + 2'(take[1]);
  assign dropped = 2'(accepted[0]) + 2'(accepted[1]) - taken;
  assign second_pointer = write_pointer == 3'd4 ? 3'd0 : write_pointer + 3'd1;

  // ENTRIES
  // Word 1 lands behind word 0, so a duplicate within a cycle keeps word 1.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 5; e++) begin
      if (take[0] && write_pointer == 3'(e)) begin
        entry[e] <= incoming[0];
      end else if (take[1] && (take[0] ? second_pointer : write_pointer) == 3'(e)) begin
        entry[e] <= incoming[1];
      end
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (take[1] && take[0]) begin
        write_pointer <= second_pointer == 3'd4 ? 3'd0 : second_pointer + 3'd1;
      end else if (take[1] || take[0]) begin
        write_pointer <= second_pointer;
      end
      if (pop) begin
        read_pointer <= read_pointer == 3'd4 ? 3'd0 : read_pointer + 3'd1;
      end
      count <= count + 3'(taken) - 3'(pop);
    end
  end

  // HEADER SRAM WRITE
  always_comb begin
    head = '0;
    for (int e = 0; e < 5; e++) begin
      if (read_pointer == 3'(e)) begin
        head = entry[e];
      end
    end
  end

  assign write_enable = pop;
  assign write_address = head[WIDTH-1:WIDTH-5];
  assign write_header = head[37:0];

  assign empty = !pop;

endmodule
