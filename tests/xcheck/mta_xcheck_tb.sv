// Control outputs of the block must be known from the end of reset on, with every flop started at X.
module mta_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_HOST_CYCLES = 8;
  localparam int IDLE_CYCLES = 200;
  localparam int REPORTS = 10;

  // CLOCKS
  logic clk = 0;
  logic hclk = 0;

  initial forever #(0.7127 / 2.0) clk = ~clk;
  initial forever #1.25 hclk = ~hclk;

  // PORTS
  logic rst_n = 0;
  logic hresetn = 0;
  logic [1:0] out_valid;
  logic [127:0] out_data;
  logic out_last;
  logic [11:0] out_bx;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic [15:0] scan_out;

  mta u_mta (
    .clk         (clk),
    .rst_n       (rst_n),
    .bx_start    (1'b0),
    .bx_bc0      (1'b0),
    .cand_valid  (2'b00),
    .cand_data   (96'h0),
    .stub0_valid (2'b00),
    .stub0_data  (80'h0),
    .stub1_valid (2'b00),
    .stub1_data  (80'h0),
    .stub2_valid (2'b00),
    .stub2_data  (80'h0),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_last    (out_last),
    .out_bx      (out_bx),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (1'b0),
    .haddr       (32'h0),
    .htrans      (2'b00),
    .hwrite      (1'b0),
    .hsize       (3'b010),
    .hburst      (3'b000),
    .hprot       (4'h0),
    .hwdata      (32'h0),
    .hready      (1'b1),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .scan_clk    (1'b0),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (16'h0),
    .scan_out    (scan_out)
  );

  // CHECKS
  // scan_out is tied low in the RTL only; the layout stitches the chains to it.
  bit check_scan_out;
  bit core_released;
  bit host_released;
  int core_samples;
  int host_samples;
  int unknowns;

  function automatic void report_unknown(string port, string value);
    unknowns++;
    if (unknowns <= REPORTS) $display("%t: %s is %s after reset", $realtime, port, value);
  endfunction

  always @(negedge clk) begin
    if (core_released) begin
      core_samples++;
      if ($isunknown(out_valid)) report_unknown("out_valid", $sformatf("%b", out_valid));
      if ($isunknown(out_last)) report_unknown("out_last", $sformatf("%b", out_last));
      if (check_scan_out && $isunknown(scan_out)) report_unknown("scan_out", $sformatf("%b", scan_out));
    end
  end

  always @(negedge hclk) begin
    if (host_released) begin
      host_samples++;
      if ($isunknown(hreadyout)) report_unknown("hreadyout", $sformatf("%b", hreadyout));
      if ($isunknown(hresp)) report_unknown("hresp", $sformatf("%b", hresp));
    end
  end

  // RESET AND IDLE
  // hresetn is synchronous to hclk, so it rises on a falling hclk edge; rst_n on a falling clk edge.
  initial begin
    $timeformat(-9, 3, " ns", 10);
    check_scan_out = $test$plusargs("check_scan_out");

    repeat (RESET_HOST_CYCLES) @(negedge hclk);
    hresetn = 1;
    host_released = 1;
    @(negedge clk);
    rst_n = 1;
    core_released = 1;

    repeat (IDLE_CYCLES) @(negedge clk);

    if (core_samples == 0 || host_samples == 0) begin
      $error("no samples after reset");
    end else if (unknowns > 0) begin
      $error("%0d unknown control output samples after reset", unknowns);
    end else begin
      $display("xcheck passed: %0d core and %0d host samples after reset, no unknown control output%s",
               core_samples, host_samples, check_scan_out ? ", scan_out included" : "");
    end
    $finish;
  end

  initial begin
    #1us;
    $error("the run did not end by %t", $realtime);
    $finish;
  end

endmodule
