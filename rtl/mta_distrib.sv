// Broadcast of the calibrated stream to the lanes, one register stage a band of two lanes.
module mta_distrib #(
  parameter int LANES = 6
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [5:0]                    cal_stub_valid,
  input  logic [5:0][2:0]               cal_stub_lane,
  input  logic [5:0][1:0]               cal_stub_slot,
  input  logic [5:0][3:0]               cal_stub_station,
  input  logic [5:0][31:0]              cal_stub_word,
  input  logic [1:0]                    cal_cand_valid,
  input  logic [1:0][2:0]               cal_cand_lane,
  input  logic [1:0][1:0]               cal_cand_slot,
  input  logic [1:0][45:0]              cal_cand_header,
  input  logic [2:0]                    cal_tag,
  input  logic                          cal_frame_end_pulse,
  input  logic [2:0]                    cal_frame_end_tag,

  output logic [LANES-1:0][5:0]         dist_stub_valid,
  output logic [LANES-1:0][5:0][2:0]    dist_stub_lane,
  output logic [LANES-1:0][5:0][1:0]    dist_stub_slot,
  output logic [LANES-1:0][5:0][3:0]    dist_stub_station,
  output logic [LANES-1:0][5:0][31:0]   dist_stub_word,
  output logic [LANES-1:0][1:0]         dist_cand_valid,
  output logic [LANES-1:0][1:0][2:0]    dist_cand_lane,
  output logic [LANES-1:0][1:0][1:0]    dist_cand_slot,
  output logic [LANES-1:0][1:0][45:0]   dist_cand_header,
  output logic [LANES-1:0][2:0]         dist_tag,
  output logic [LANES-1:0]              dist_frame_end_pulse,
  output logic [LANES-1:0][2:0]         dist_frame_end_tag
);

  localparam int BANDS = (LANES + 1) / 2;

  // Constant bits of the bank word and header are not registered.
  logic unused_constant;
  assign unused_constant = ^{cal_stub_word[0][31], cal_stub_word[1][31], cal_stub_word[2][31],
                             cal_stub_word[3][31], cal_stub_word[4][31], cal_stub_word[5][31],
                             cal_cand_header[0][45:38], cal_cand_header[1][45:38]};

  // BAND REGISTERS
  logic [BANDS-1:0][5:0]       band_stub_valid;
  logic [BANDS-1:0][5:0][2:0]  band_stub_lane;
  logic [BANDS-1:0][5:0][1:0]  band_stub_slot;
  logic [BANDS-1:0][5:0][3:0]  band_stub_station;
  logic [BANDS-1:0][5:0][30:0] band_stub_word;
  logic [BANDS-1:0][1:0]       band_cand_valid;
  logic [BANDS-1:0][1:0][2:0]  band_cand_lane;
  logic [BANDS-1:0][1:0][1:0]  band_cand_slot;
  logic [BANDS-1:0][1:0][37:0] band_cand_fields;
  logic [BANDS-1:0][2:0]       band_tag;
  logic [BANDS-1:0]            band_frame_end_pulse;
  logic [BANDS-1:0][2:0]       band_frame_end_tag;

  for (genvar b = 0; b < BANDS; b++) begin : g_band
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        band_stub_valid[b] <= '0;
        band_cand_valid[b] <= '0;
        band_frame_end_pulse[b] <= 1'b0;
      end else begin
        band_stub_valid[b] <= cal_stub_valid;
        band_cand_valid[b] <= cal_cand_valid;
        band_frame_end_pulse[b] <= cal_frame_end_pulse;
      end
    end

    always_ff @(posedge clk) begin
      band_stub_lane[b] <= cal_stub_lane;
      band_stub_slot[b] <= cal_stub_slot;
      band_stub_station[b] <= cal_stub_station;
      for (int k = 0; k < 6; k++) begin
        band_stub_word[b][k] <= cal_stub_word[k][30:0];
      end
      band_cand_lane[b] <= cal_cand_lane;
      band_cand_slot[b] <= cal_cand_slot;
      for (int k = 0; k < 2; k++) begin
        band_cand_fields[b][k] <= cal_cand_header[k][37:0];
      end
      band_tag[b] <= cal_tag;
      band_frame_end_tag[b] <= cal_frame_end_tag;
    end
  end

  // LANE OUTPUTS
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      dist_stub_valid[l] = band_stub_valid[l / 2];
      dist_stub_lane[l] = band_stub_lane[l / 2];
      dist_stub_slot[l] = band_stub_slot[l / 2];
      dist_stub_station[l] = band_stub_station[l / 2];
      for (int k = 0; k < 6; k++) begin
        dist_stub_word[l][k] = {1'b0, band_stub_word[l / 2][k]};
      end
      dist_cand_valid[l] = band_cand_valid[l / 2];
      dist_cand_lane[l] = band_cand_lane[l / 2];
      dist_cand_slot[l] = band_cand_slot[l / 2];
      for (int k = 0; k < 2; k++) begin
        dist_cand_header[l][k] = {8'b0, band_cand_fields[l / 2][k]};
      end
      dist_tag[l] = band_tag[l / 2];
      dist_frame_end_pulse[l] = band_frame_end_pulse[l / 2];
      dist_frame_end_tag[l] = band_frame_end_tag[l / 2];
    end
  end

endmodule
