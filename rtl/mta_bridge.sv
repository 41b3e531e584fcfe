// Four-phase register request and acknowledge between hclk and clk.
module mta_bridge (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        host_start,
  input  logic        host_write,
  input  logic        host_word,
  input  logic [15:2] host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_done,
  output logic        host_error,
  output logic [31:0] host_rdata,
  input  logic        clk,
  input  logic        rst_n,
  output logic        req_valid,
  output logic        req_write,
  output logic [15:2] req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_valid,
  input  logic        rsp_error,
  input  logic [31:0] rsp_rdata
);

  logic        request;           // hclk: held up until the acknowledge is seen
  logic        open;              // hclk: a started transfer has no answer yet
  logic        acknowledge_host;
  logic        core_ready_host;
  logic        pending;
  logic        launch;
  logic        refuse;
  logic        abort;
  logic        answer;
  logic        request_core;
  logic        hresetn_held;      // hclk: hresetn registered for the core half
  logic        hresetn_core;
  logic        core_ready_echo;
  logic        core_ready;        // clk: the hclk half has seen the last core reset
  logic        armed;             // clk: the request was seen low since the last accept or reset
  logic        busy;
  logic        abandoned;
  logic        acknowledge;
  logic        size_error;
  logic        accept;
  logic        response;
  logic        drop;
  logic        held_error;
  logic [31:0] held_rdata;

  // SYNCHRONIZERS
  mta_sync u_sync_acknowledge (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_host)
  );

  mta_sync u_sync_core_ready (
    .clk (hclk),
    .d   (core_ready),
    .q   (core_ready_host)
  );

  mta_sync u_sync_request (
    .clk (clk),
    .d   (request),
    .q   (request_core)
  );

  mta_sync u_sync_hresetn (
    .clk (clk),
    .d   (hresetn_held),
    .q   (hresetn_core)
  );

  mta_sync u_sync_core_ready_echo (
    .clk (clk),
    .d   (core_ready_host),
    .q   (core_ready_echo)
  );

  // HCLK HALF
  // The core half sees the AHB reset from this register, not from the port, so that the port's
  // input budget does not fall inside the crossing's bound.
  always_ff @(posedge hclk) begin
    hresetn_held <= hresetn;
  end

  assign pending = host_start | open;
  assign launch = pending & ~request & ~acknowledge_host & core_ready_host;
  assign refuse = pending & ~request & ~core_ready_host;
  assign abort = request & ~core_ready_host;
  assign answer = request & acknowledge_host & core_ready_host;
  assign host_done = refuse | abort | answer;
  assign host_error = ~core_ready_host | held_error;
  assign host_rdata = held_rdata;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request <= 1'b0;
      open <= 1'b0;
    end else begin
      if (launch) begin
        request <= 1'b1;
      end else if (abort || answer) begin
        request <= 1'b0;
      end
      if (host_done) begin
        open <= 1'b0;
      end else if (host_start) begin
        open <= 1'b1;
      end
    end
  end

  // CLK HALF
  assign accept = ~busy & ~acknowledge & core_ready & armed & request_core & hresetn_core;
  assign response = busy & (rsp_valid | size_error);
  assign drop = abandoned | ~request_core | ~hresetn_core;

  // A core reset holds core_ready low until the hclk half has seen it, so that a short reset still ends the transfer in flight.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      armed <= 1'b0;
      busy <= 1'b0;
      abandoned <= 1'b0;
      acknowledge <= 1'b0;
      req_valid <= 1'b0;
    end else begin
      if (!core_ready_echo) begin
        core_ready <= 1'b1;
      end
      if (accept || !hresetn_core) begin
        armed <= 1'b0;
      end else if (!request_core) begin
        armed <= 1'b1;
      end
      req_valid <= accept & host_word;
      if (accept) begin
        busy <= 1'b1;
      end else if (response) begin
        busy <= 1'b0;
      end
      if (accept) begin
        abandoned <= 1'b0;
      end else if (busy && (!request_core || !hresetn_core)) begin
        abandoned <= 1'b1;
      end
      if (response && !drop) begin
        acknowledge <= 1'b1;
      end else if (!request_core || !hresetn_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // REQUEST AND RESPONSE REGISTERS
  always_ff @(posedge clk) begin
    if (accept) begin
      req_write <= host_write;
      req_addr <= host_addr;
      req_wdata <= host_wdata;
      size_error <= ~host_word;
    end
    if (response) begin
      held_error <= size_error | rsp_error;
      held_rdata <= rsp_rdata;
    end
  end

endmodule
