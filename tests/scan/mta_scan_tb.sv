// Every scan chain of the netlist must pass a shifted stream to its scan_out after as many cycles as it has flops.
module mta_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA_CYCLES = 100;
  localparam int MIN_WINDOW = 32;
  localparam realtime SCAN_PERIOD = 10.0;

  // CLOCK
  logic scan_clk = 0;

  initial forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  // PORTS
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [1:0] out_valid;
  logic [127:0] out_data;
  logic out_last;
  logic [11:0] out_bx;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;

  mta u_mta (
    .clk         (1'b0),
    .rst_n       (1'b1),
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
    .hclk        (1'b0),
    .hresetn     (1'b1),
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
    .scan_clk    (scan_clk),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CHAIN LENGTHS
  // Each line of the chain file names one flop: its chain, then the instance, in shift order.
  int lengths[CHAINS];

  function automatic void read_chains(string path);
    int file;
    int line_number;
    int chain;
    int fields;
    string line;
    string name;
    string rest;

    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot read the chain file %s", path);
    while ($fgets(line, file)) begin
      line_number++;
      fields = $sscanf(line, "%d %s %s", chain, name, rest);
      if (fields != 2 || chain < 0 || chain >= CHAINS)
        $fatal(1, "%s:%0d: unparsed line: %s", path, line_number, line);
      lengths[chain]++;
    end
    $fclose(file);

    foreach (lengths[index]) begin
      if (lengths[index] == 0) $fatal(1, "chain %0d has no flops in %s", index, path);
      if (lengths[index] > MAX_LENGTH) $fatal(1, "chain %0d has %0d flops, more than %0d", index, lengths[index], MAX_LENGTH);
    end
  endfunction

  // STREAMS
  // One 32-bit LFSR per chain, each from its own seed, so that no chain's stream repeats another's.
  logic sent[CHAINS][MAX_LENGTH + EXTRA_CYCLES];
  logic received[CHAINS][MAX_LENGTH + EXTRA_CYCLES];
  logic [31:0] lfsr[CHAINS];

  function automatic logic next_bit(int chain);
    logic out;
    out = lfsr[chain][0];
    lfsr[chain] = (lfsr[chain] >> 1) ^ (out ? 32'h8020_0003 : 32'h0);
    return out;
  endfunction

  // COMPARISON
  // A chain of length L shows at cycle t what was sent at cycle t - L, either as sent or inverted
  // throughout; the polarity is taken from the first compared cycle.
  function automatic bit follows(int chain, int lag, int cycles, output bit inverted);
    logic polarity;
    polarity = received[chain][lag] ^ sent[chain][0];
    if ($isunknown(polarity)) return 0;
    for (int cycle = lag; cycle < cycles; cycle++)
      if (received[chain][cycle] !== (sent[chain][cycle - lag] ^ polarity)) return 0;
    inverted = polarity;
    return 1;
  endfunction

  function automatic int seen_length(int chain, int cycles, output bit inverted);
    for (int lag = 1; lag <= cycles - MIN_WINDOW; lag++)
      if (follows(chain, lag, cycles, inverted)) return lag;
    return 0;
  endfunction

  // SHIFT AND CHECK
  // scan_in changes and scan_out is sampled on the falling edge, half a period from either rising edge.
  initial begin
    string path;
    int longest;
    int cycles;
    int shortest;
    int failures;
    int seen;
    bit inverted;

    $timeformat(-9, 3, " ns", 10);
    if (!$value$plusargs("scan_chains=%s", path)) $fatal(1, "no chain file given as +scan_chains=FILE");
    read_chains(path);

    shortest = MAX_LENGTH;
    foreach (lengths[chain]) begin
      longest = lengths[chain] > longest ? lengths[chain] : longest;
      shortest = lengths[chain] < shortest ? lengths[chain] : shortest;
      lfsr[chain] = 32'hACE1_2468 ^ (32'h9E37_79B9 * (chain + 1));
    end
    cycles = longest + EXTRA_CYCLES;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = next_bit(chain);
        scan_in[chain] = sent[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (follows(chain, lengths[chain], cycles, inverted)) begin
        $display("chain %2d: %4d flops, seen %4d, %s", chain, lengths[chain], lengths[chain],
                 inverted ? "inverted" : "not inverted");
        continue;
      end
      failures++;
      seen = seen_length(chain, cycles, inverted);
      if (seen == 0)
        $display("chain %2d: %4d flops, stream not seen at any length from 1 to %0d", chain, lengths[chain],
                 cycles - MIN_WINDOW);
      else
        $display("chain %2d: %4d flops, seen %4d, %s", chain, lengths[chain], seen, inverted ? "inverted" : "not inverted");
      $error("chain %0d does not shift as %0d flops", chain, lengths[chain]);
    end

    if (failures > 0) begin
      $fatal(1, "%0d of %0d chains broken", failures, CHAINS);
    end else begin
      $display("scan shift passed: %0d chains of %0d to %0d flops, %0d cycles shifted", CHAINS, shortest, longest, cycles);
    end
    $finish;
  end

  initial begin
    #(SCAN_PERIOD * (MAX_LENGTH + EXTRA_CYCLES + 10));
    $fatal(1, "the run did not end by %t", $realtime);
  end

endmodule
