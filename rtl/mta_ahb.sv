// AHB-Lite slave that hands every transfer to the register bridge.
module mta_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic        hsel,
  input  logic [15:2] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        host_start,
  output logic        host_write,
  output logic        host_word,
  output logic [15:2] host_addr,
  output logic [31:0] host_wdata,
  input  logic        host_done,
  input  logic        host_error,
  input  logic [31:0] host_rdata
);

  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  typedef enum logic [1:0] {
    IDLE,
    DATA,
    WAIT,
    ERROR
  } state_t;

  state_t state;
  logic   take;
  logic   active;
  logic   hclk_gated;

  assign take = hsel & hready & ((htrans == NONSEQ) | (htrans == SEQ));

  // CLOCK GATE
  assign active = ~hresetn | take | (state != IDLE) | hresp;

  mta_clock_gate u_clock_gate (
    .clk         (hclk),
    .enable      (active),
    .test_enable (scan_en),
    .gclk        (hclk_gated)
  );

  // TRANSFER STATE
  assign host_start = state == DATA;

  always_ff @(posedge hclk_gated) begin
    if (!hresetn) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          hresp <= 1'b0;
          if (take) begin
            state <= DATA;
            hreadyout <= 1'b0;
          end
        end
        DATA, WAIT: begin
          if (host_done && host_error) begin
            state <= ERROR;
            hresp <= 1'b1;
          end else if (host_done) begin
            state <= IDLE;
            hreadyout <= 1'b1;
          end else begin
            state <= WAIT;
          end
        end
        ERROR: begin
          state <= IDLE;
          hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // ADDRESS, DATA AND READ DATA
  always_ff @(posedge hclk_gated) begin
    if (take && state == IDLE) begin
      host_addr <= haddr;
      host_write <= hwrite;
      host_word <= hsize == 3'b010;
    end
    if (state == DATA) begin
      host_wdata <= hwdata;
    end
    if (host_done) begin
      hrdata <= host_error ? 32'h0 : host_rdata;
    end
  end

endmodule
