// Register file of 32 by 46 bits with its test multiplexer and compare.
module mta_sram_32x46 (
  input  logic        clk,
  input  logic        wen,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata,
  input  logic        ren,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata,
  input  logic        bist_mode,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic        bist_fail
);

  logic        in_range;
  logic        sram_wen;
  logic        sram_ren;
  logic [4:0]  sram_waddr;
  logic [4:0]  sram_raddr;
  logic [45:0] sram_wdata;
  logic        check;
  logic        expected;

  // TEST MULTIPLEXER
  assign in_range = bist_addr[7:5] == 3'd0;
  assign sram_wen = bist_mode ? bist_write & in_range : wen;
  assign sram_ren = bist_mode ? bist_read & in_range : ren;
  assign sram_waddr = bist_mode ? bist_addr[4:0] : waddr;
  assign sram_raddr = bist_mode ? bist_addr[4:0] : raddr;
  assign sram_wdata = bist_mode ? {46{bist_data}} : wdata;

  fakeregfile_32x46 u_sram (
    .rdata_out (rdata),
    .wdata_in  (sram_wdata),
    .raddr_in  (sram_raddr),
    .waddr_in  (sram_waddr),
    .wmask_in  ({46{1'b1}}),
    .wen_in    (sram_wen),
    .ren_in    (sram_ren),
    .wclk      (clk),
    .rclk      (clk)
  );

  // COMPARE
  always_ff @(posedge clk) begin
    check <= bist_mode & bist_read & in_range;
    expected <= bist_data;
    bist_fail <= check & (rdata != {46{expected}});
  end

endmodule
