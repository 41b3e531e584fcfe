// Single-port SRAM of 256 by 32 bits with its test multiplexer and compare.
module mta_sram_256x32 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic        bist_mode,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic        bist_fail
);

  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [31:0] sram_wdata;
  logic        check;
  logic        expected;

  // TEST MULTIPLEXER
  assign sram_ce = bist_mode ? bist_read | bist_write : ce;
  assign sram_we = bist_mode ? bist_write : we;
  assign sram_addr = bist_mode ? bist_addr : addr;
  assign sram_wdata = bist_mode ? {32{bist_data}} : wdata;

  fakeram7_256x32 u_sram (
    .clk     (clk),
    .ce_in   (sram_ce),
    .we_in   (sram_we),
    .addr_in (sram_addr),
    .wd_in   (sram_wdata),
    .rd_out  (rdata)
  );

  // COMPARE
  always_ff @(posedge clk) begin
    check <= bist_mode & bist_read;
    expected <= bist_data;
    bist_fail <= check & (rdata != {32{expected}});
  end

endmodule
