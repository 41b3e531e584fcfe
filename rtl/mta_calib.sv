// Calibration of the stub times and path lengths from the chamber tables.
module mta_calib (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [5:0]        in_stub_valid,
  input  logic [5:0][2:0]   in_stub_lane,
  input  logic [5:0][1:0]   in_stub_slot,
  input  logic [5:0][3:0]   in_stub_station,
  input  logic [5:0][7:0]   in_stub_chamber,
  input  logic [5:0][2:0]   in_stub_quality,
  input  logic [5:0][15:0]  in_stub_time,
  input  logic [1:0]        in_cand_valid,
  input  logic [1:0][2:0]   in_cand_lane,
  input  logic [1:0][1:0]   in_cand_slot,
  input  logic [1:0][45:0]  in_cand_header,
  input  logic [2:0]        in_tag,
  input  logic              in_frame_end_pulse,
  input  logic [2:0]        in_frame_end_tag,

  input  logic [31:0]       weight0,
  input  logic [31:0]       weight1,
  input  logic [31:0]       weight2,

  input  logic              tbl_req,
  input  logic              tbl_write,
  input  logic [1:0]        tbl_subsystem,
  input  logic [7:0]        tbl_addr,
  input  logic [31:0]       tbl_wdata,
  output logic              tbl_ack,
  output logic [31:0]       tbl_rdata,

  input  logic              bist_mode,
  input  logic              bist_read,
  input  logic              bist_write,
  input  logic [7:0]        bist_addr,
  input  logic              bist_data,
  output logic [5:0]        bist_fail,

  output logic [5:0]        cal_stub_valid,
  output logic [5:0][2:0]   cal_stub_lane,
  output logic [5:0][1:0]   cal_stub_slot,
  output logic [5:0][3:0]   cal_stub_station,
  output logic [5:0][31:0]  cal_stub_word,
  output logic [1:0]        cal_cand_valid,
  output logic [1:0][2:0]   cal_cand_lane,
  output logic [1:0][1:0]   cal_cand_slot,
  output logic [1:0][45:0]  cal_cand_header,
  output logic [2:0]        cal_tag,
  output logic              cal_frame_end_pulse,
  output logic [2:0]        cal_frame_end_tag
);

  // Header bits 45:38 are zero and are not carried.
  logic unused_header;
  assign unused_header = ^{in_cand_header[0][45:38], in_cand_header[1][45:38]};

  // WEIGHT PICK
  logic [2:0][31:0] weights;
  logic [5:0][3:0]  weight;

  assign weights = {weight2, weight1, weight0};

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      weight[k] = weights[k / 2][{in_stub_quality[k], 2'b00} +: 4];
    end
  end

  // TABLES
  // Table k serves stub word k; a table access owns every table while it lasts.
  logic [5:0]       table_ce;
  logic [5:0]       table_we;
  logic [5:0][7:0]  table_addr;
  logic [5:0][31:0] table_rdata;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      if (tbl_req) begin
        table_ce[k] = (tbl_subsystem == 2'(k / 2)) & (tbl_write | (k % 2 == 0));
        table_we[k] = (tbl_subsystem == 2'(k / 2)) & tbl_write;
        table_addr[k] = tbl_addr;
      end else begin
        table_ce[k] = in_stub_valid[k];
        table_we[k] = 1'b0;
        table_addr[k] = in_stub_chamber[k];
      end
    end
  end

  for (genvar k = 0; k < 6; k++) begin : g_table
    mta_sram_256x32 u_table (
      .clk        (clk),
      .ce         (table_ce[k]),
      .we         (table_we[k]),
      .addr       (table_addr[k]),
      .wdata      (tbl_wdata),
      .rdata      (table_rdata[k]),
      .bist_mode  (bist_mode),
      .bist_read  (bist_read),
      .bist_write (bist_write),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_fail  (bist_fail[k])
    );
  end

  // Table access response
  logic       table_pending;
  logic [1:0] table_subsystem;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_pending <= 1'b0;
      tbl_ack <= 1'b0;
    end else begin
      table_pending <= tbl_req;
      tbl_ack <= table_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_req) begin
      table_subsystem <= tbl_subsystem;
    end
    if (table_pending) begin
      case (table_subsystem)
        2'd1: tbl_rdata <= table_rdata[2];
        2'd2: tbl_rdata <= table_rdata[4];
        default: tbl_rdata <= table_rdata[0];
      endcase
    end
  end

  // READ STAGE
  logic [5:0]       read_stub_valid;
  logic [5:0][2:0]  read_stub_lane;
  logic [5:0][1:0]  read_stub_slot;
  logic [5:0][3:0]  read_stub_station;
  logic [5:0][3:0]  read_stub_weight;
  logic [5:0][15:0] read_stub_time;
  logic [1:0]       read_cand_valid;
  logic [1:0][2:0]  read_cand_lane;
  logic [1:0][1:0]  read_cand_slot;
  logic [1:0][37:0] read_cand_fields;
  logic [2:0]       read_tag;
  logic             read_frame_end_pulse;
  logic [2:0]       read_frame_end_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stub_valid <= '0;
      read_cand_valid <= '0;
      read_frame_end_pulse <= 1'b0;
    end else begin
      read_stub_valid <= in_stub_valid;
      read_cand_valid <= in_cand_valid;
      read_frame_end_pulse <= in_frame_end_pulse;
    end
  end

  always_ff @(posedge clk) begin
    read_stub_lane <= in_stub_lane;
    read_stub_slot <= in_stub_slot;
    read_stub_station <= in_stub_station;
    read_stub_weight <= weight;
    read_stub_time <= in_stub_time;
    read_cand_lane <= in_cand_lane;
    read_cand_slot <= in_cand_slot;
    read_cand_fields[0] <= in_cand_header[0][37:0];
    read_cand_fields[1] <= in_cand_header[1][37:0];
    read_tag <= in_tag;
    read_frame_end_tag <= in_frame_end_tag;
  end

  // OFFSET ADD AND PATH CLIP
  logic [5:0][16:0] time_sum;
  logic [5:0][15:0] time_sat;
  logic [5:0][10:0] path;
  logic [5:0][30:0] word;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      time_sum[k] = {read_stub_time[k][15], read_stub_time[k]} + {table_rdata[k][15], table_rdata[k][15:0]};
      if (time_sum[k][16] != time_sum[k][15]) begin
        time_sat[k] = time_sum[k][16] ? 16'h8000 : 16'h7fff;
      end else begin
        time_sat[k] = time_sum[k][15:0];
      end
      path[k] = (|table_rdata[k][31:27]) ? 11'h7ff : table_rdata[k][26:16];
      word[k] = {read_stub_weight[k], path[k], time_sat[k]};
    end
  end

  // CALIBRATED STAGE
  logic [5:0][30:0] cal_word;
  logic [1:0][37:0] cal_cand_fields;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cal_stub_valid <= '0;
      cal_cand_valid <= '0;
      cal_frame_end_pulse <= 1'b0;
    end else begin
      cal_stub_valid <= read_stub_valid;
      cal_cand_valid <= read_cand_valid;
      cal_frame_end_pulse <= read_frame_end_pulse;
    end
  end

  always_ff @(posedge clk) begin
    cal_stub_lane <= read_stub_lane;
    cal_stub_slot <= read_stub_slot;
    cal_stub_station <= read_stub_station;
    cal_word <= word;
    cal_cand_lane <= read_cand_lane;
    cal_cand_slot <= read_cand_slot;
    cal_cand_fields <= read_cand_fields;
    cal_tag <= read_tag;
    cal_frame_end_tag <= read_frame_end_tag;
  end

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      cal_stub_word[k] = {1'b0, cal_word[k]};
    end
    for (int k = 0; k < 2; k++) begin
      cal_cand_header[k] = {8'b0, cal_cand_fields[k]};
    end
  end

endmodule
