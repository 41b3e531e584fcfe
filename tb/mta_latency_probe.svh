// Event lines for the latency budget, read by scripts/latency_steps.py.

  always @(posedge clk) if (rst_n) begin
    if (bx_start) $display("PROBE %0d start %0d", period, bx_bc0);
    if (|cand_valid || |stub0_valid || |stub1_valid || |stub2_valid) $display("PROBE %0d input", period);
    if (out_last) $display("PROBE %0d out_last %0d", period, out_bx);
  end

  for (genvar l = 0; l < LANES; l++) begin : g_probe
    always @(posedge clk) if (rst_n) begin
      if (dut.g_lane[l].u_lane.frame_end_pulse)
        $display("PROBE %0d lane %0d frame_end %0d", period, l, dut.g_lane[l].u_lane.frame_end_tag);
      if (dut.g_lane[l].u_lane.u_reader.issue)
        $display("PROBE %0d lane %0d issue %0d", period, l, dut.g_lane[l].u_lane.u_reader.tag_current);
      if (dut.g_lane[l].u_lane.result_push)
        $display("PROBE %0d lane %0d push %0d", period, l, dut.g_lane[l].u_lane.fit_tag);
      if (dut.g_lane[l].u_lane.g_queue[0].u_stub_queue.urgent || dut.g_lane[l].u_lane.g_queue[1].u_stub_queue.urgent)
        $display("PROBE %0d lane %0d urgent", period, l);
    end
  end
