// Muon timing arbiter: input, calibration, fit lanes, reorder and release, register access.
module mta #(
  parameter int LANES = 6
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         bx_start,
  input  logic         bx_bc0,
  input  logic [1:0]   cand_valid,
  input  logic [95:0]  cand_data,
  input  logic [1:0]   stub0_valid,
  input  logic [79:0]  stub0_data,
  input  logic [1:0]   stub1_valid,
  input  logic [79:0]  stub1_data,
  input  logic [1:0]   stub2_valid,
  input  logic [79:0]  stub2_data,

  output logic [1:0]   out_valid,
  output logic [127:0] out_data,
  output logic         out_last,
  output logic [11:0]  out_bx,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [31:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int FAILS = 6 + 3 * LANES + 4;

  // CLOCKS AND RESET
  logic core_clk;
  logic host_clk;
  logic core_rst_n;

  mta_clock_mux u_core_clock_mux (
    .clk0    (clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (core_clk)
  );

  mta_clock_mux u_host_clock_mux (
    .clk0    (hclk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (host_clk)
  );

  mta_reset_sync u_reset_sync (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  // Scan chains are stitched after placement; the ports stay unused in the RTL.
  assign scan_out = '0;

  // Address bits outside the map and the ignored AHB fields.
  logic unused_host;
  assign unused_host = ^{haddr[31:16], haddr[1:0], hburst, hprot, scan_in};

  // REGISTER ACCESS
  logic                host_start;
  logic                host_write;
  logic                host_word;
  logic [15:2]         host_addr;
  logic [31:0]         host_wdata;
  logic                host_done;
  logic                host_error;
  logic [31:0]         host_rdata;
  logic                req_valid;
  logic                req_write;
  logic [15:2]         req_addr;
  logic [31:0]         req_wdata;
  logic                rsp_valid;
  logic                rsp_error;
  logic [31:0]         rsp_rdata;

  mta_ahb u_ahb (
    .hclk       (host_clk),
    .hresetn    (hresetn),
    .scan_en    (scan_en),
    .hsel       (hsel),
    .haddr      (haddr[15:2]),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .host_start (host_start),
    .host_write (host_write),
    .host_word  (host_word),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .host_done  (host_done),
    .host_error (host_error),
    .host_rdata (host_rdata)
  );

  mta_bridge u_bridge (
    .hclk       (host_clk),
    .hresetn    (hresetn),
    .host_start (host_start),
    .host_write (host_write),
    .host_word  (host_word),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .host_done  (host_done),
    .host_error (host_error),
    .host_rdata (host_rdata),
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .req_valid  (req_valid),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .rsp_valid  (rsp_valid),
    .rsp_error  (rsp_error),
    .rsp_rdata  (rsp_rdata)
  );

  // Register outputs
  logic                run;
  logic [31:0]         weight0;
  logic [31:0]         weight1;
  logic [31:0]         weight2;
  logic [10:0]         t0_keep;
  logic [10:0]         t0_move;
  logic [11:0]         beta_min;
  logic [11:0]         beta_max;
  logic [11:0]         beta_slow;
  logic                mbist_start;
  logic                tbl_req;
  logic                tbl_write;
  logic [1:0]          tbl_subsystem;
  logic [7:0]          tbl_addr;
  logic [31:0]         tbl_wdata;
  logic                tbl_ack;
  logic [31:0]         tbl_rdata;

  // MEMORY TEST
  logic                mbist_busy;
  logic                mbist_done;
  logic [FAILS-1:0]    mbist_fail;
  logic                bist_mode;
  logic                bist_read;
  logic                bist_write;
  logic [7:0]          bist_addr;
  logic                bist_data;
  logic [5:0]          calib_fail;
  logic [LANES-1:0][2:0] lane_fail;
  logic [3:0]          rob_fail;

  mta_mbist #(.LANES(LANES)) u_mbist (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .start      (mbist_start),
    .busy       (mbist_busy),
    .done       (mbist_done),
    .fail       (mbist_fail),
    .bist_mode  (bist_mode),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .calib_fail (calib_fail),
    .lane_fail  (lane_fail),
    .rob_fail   (rob_fail)
  );

  // INPUT
  logic [7:0]          region_free;
  logic [5:0]          in_stub_valid;
  logic [5:0][2:0]     in_stub_lane;
  logic [5:0][1:0]     in_stub_slot;
  logic [5:0][3:0]     in_stub_station;
  logic [5:0][7:0]     in_stub_chamber;
  logic [5:0][2:0]     in_stub_quality;
  logic [5:0][15:0]    in_stub_time;
  logic [1:0]          in_cand_valid;
  logic [1:0][2:0]     in_cand_lane;
  logic [1:0][1:0]     in_cand_slot;
  logic [1:0][45:0]    in_cand_header;
  logic [2:0]          in_tag;
  logic                frame_open_pulse;
  logic [2:0]          frame_open_tag;
  logic [11:0]         frame_open_bx;
  logic                frame_open_chained;
  logic                chain_end_pulse;
  logic [2:0]          chain_end_tag;
  logic                frame_end_pulse;
  logic [2:0]          frame_end_tag;
  logic                frame_active;
  logic [3:0]          ev_index_drops;
  logic                ev_frame_errors;
  logic                ev_overruns;
  logic [3:0]          ev_outside;

  mta_input #(.LANES(LANES)) u_input (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .run              (run),
    .region_free      (region_free),
    .bx_start         (bx_start),
    .bx_bc0           (bx_bc0),
    .cand_valid       (cand_valid),
    .cand_data        (cand_data),
    .stub0_valid      (stub0_valid),
    .stub0_data       (stub0_data),
    .stub1_valid      (stub1_valid),
    .stub1_data       (stub1_data),
    .stub2_valid      (stub2_valid),
    .stub2_data       (stub2_data),
    .in_stub_valid    (in_stub_valid),
    .in_stub_lane     (in_stub_lane),
    .in_stub_slot     (in_stub_slot),
    .in_stub_station  (in_stub_station),
    .in_stub_chamber  (in_stub_chamber),
    .in_stub_quality  (in_stub_quality),
    .in_stub_time     (in_stub_time),
    .in_cand_valid    (in_cand_valid),
    .in_cand_lane     (in_cand_lane),
    .in_cand_slot     (in_cand_slot),
    .in_cand_header   (in_cand_header),
    .in_tag           (in_tag),
    .frame_open_pulse (frame_open_pulse),
    .frame_open_tag   (frame_open_tag),
    .frame_open_bx    (frame_open_bx),
    .frame_open_chained (frame_open_chained),
    .chain_end_pulse  (chain_end_pulse),
    .chain_end_tag    (chain_end_tag),
    .frame_end_pulse  (frame_end_pulse),
    .frame_end_tag    (frame_end_tag),
    .frame_active     (frame_active),
    .ev_index_drops   (ev_index_drops),
    .ev_frame_errors  (ev_frame_errors),
    .ev_overruns      (ev_overruns),
    .ev_outside       (ev_outside)
  );

  // CALIBRATION
  logic [5:0]          cal_stub_valid;
  logic [5:0][2:0]     cal_stub_lane;
  logic [5:0][1:0]     cal_stub_slot;
  logic [5:0][3:0]     cal_stub_station;
  logic [5:0][31:0]    cal_stub_word;
  logic [1:0]          cal_cand_valid;
  logic [1:0][2:0]     cal_cand_lane;
  logic [1:0][1:0]     cal_cand_slot;
  logic [1:0][45:0]    cal_cand_header;
  logic [2:0]          cal_tag;
  logic                cal_frame_end_pulse;
  logic [2:0]          cal_frame_end_tag;

  mta_calib u_calib (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .in_stub_valid       (in_stub_valid),
    .in_stub_lane        (in_stub_lane),
    .in_stub_slot        (in_stub_slot),
    .in_stub_station     (in_stub_station),
    .in_stub_chamber     (in_stub_chamber),
    .in_stub_quality     (in_stub_quality),
    .in_stub_time        (in_stub_time),
    .in_cand_valid       (in_cand_valid),
    .in_cand_lane        (in_cand_lane),
    .in_cand_slot        (in_cand_slot),
    .in_cand_header      (in_cand_header),
    .in_tag              (in_tag),
    .in_frame_end_pulse  (frame_end_pulse),
    .in_frame_end_tag    (frame_end_tag),
    .weight0             (weight0),
    .weight1             (weight1),
    .weight2             (weight2),
    .tbl_req             (tbl_req),
    .tbl_write           (tbl_write),
    .tbl_subsystem       (tbl_subsystem),
    .tbl_addr            (tbl_addr),
    .tbl_wdata           (tbl_wdata),
    .tbl_ack             (tbl_ack),
    .tbl_rdata           (tbl_rdata),
    .bist_mode           (bist_mode),
    .bist_read           (bist_read),
    .bist_write          (bist_write),
    .bist_addr           (bist_addr),
    .bist_data           (bist_data),
    .bist_fail           (calib_fail),
    .cal_stub_valid      (cal_stub_valid),
    .cal_stub_lane       (cal_stub_lane),
    .cal_stub_slot       (cal_stub_slot),
    .cal_stub_station    (cal_stub_station),
    .cal_stub_word       (cal_stub_word),
    .cal_cand_valid      (cal_cand_valid),
    .cal_cand_lane       (cal_cand_lane),
    .cal_cand_slot       (cal_cand_slot),
    .cal_cand_header     (cal_cand_header),
    .cal_tag             (cal_tag),
    .cal_frame_end_pulse (cal_frame_end_pulse),
    .cal_frame_end_tag   (cal_frame_end_tag)
  );

  // DISTRIBUTION
  logic [LANES-1:0][5:0]       dist_stub_valid;
  logic [LANES-1:0][5:0][2:0]  dist_stub_lane;
  logic [LANES-1:0][5:0][1:0]  dist_stub_slot;
  logic [LANES-1:0][5:0][3:0]  dist_stub_station;
  logic [LANES-1:0][5:0][31:0] dist_stub_word;
  logic [LANES-1:0][1:0]       dist_cand_valid;
  logic [LANES-1:0][1:0][2:0]  dist_cand_lane;
  logic [LANES-1:0][1:0][1:0]  dist_cand_slot;
  logic [LANES-1:0][1:0][45:0] dist_cand_header;
  logic [LANES-1:0][2:0]       dist_tag;
  logic [LANES-1:0]            dist_frame_end_pulse;
  logic [LANES-1:0][2:0]       dist_frame_end_tag;

  mta_distrib #(.LANES(LANES)) u_distrib (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .cal_stub_valid       (cal_stub_valid),
    .cal_stub_lane        (cal_stub_lane),
    .cal_stub_slot        (cal_stub_slot),
    .cal_stub_station     (cal_stub_station),
    .cal_stub_word        (cal_stub_word),
    .cal_cand_valid       (cal_cand_valid),
    .cal_cand_lane        (cal_cand_lane),
    .cal_cand_slot        (cal_cand_slot),
    .cal_cand_header      (cal_cand_header),
    .cal_tag              (cal_tag),
    .cal_frame_end_pulse  (cal_frame_end_pulse),
    .cal_frame_end_tag    (cal_frame_end_tag),
    .dist_stub_valid      (dist_stub_valid),
    .dist_stub_lane       (dist_stub_lane),
    .dist_stub_slot       (dist_stub_slot),
    .dist_stub_station    (dist_stub_station),
    .dist_stub_word       (dist_stub_word),
    .dist_cand_valid      (dist_cand_valid),
    .dist_cand_lane       (dist_cand_lane),
    .dist_cand_slot       (dist_cand_slot),
    .dist_cand_header     (dist_cand_header),
    .dist_tag             (dist_tag),
    .dist_frame_end_pulse (dist_frame_end_pulse),
    .dist_frame_end_tag   (dist_frame_end_tag)
  );

  // LANES
  logic [LANES-1:0]            result_valid;
  logic [LANES-1:0][63:0]      result_word;
  logic [LANES-1:0][2:0]       result_tag;
  logic [LANES-1:0]            result_ready;
  logic [LANES-1:0]            done_pulse;
  logic [LANES-1:0][2:0]       done_tag;
  logic [LANES-1:0]            lane_idle;
  logic [LANES-1:0][1:0]       lane_ev_cands;
  logic [LANES-1:0][2:0]       lane_ev_stubs;
  logic [LANES-1:0][2:0]       lane_ev_queue_drops;
  logic [LANES-1:0][2:0]       lane_ev_dup_stubs;
  logic [LANES-1:0][1:0]       lane_ev_dup_cands;
  logic [LANES-1:0][1:0]       lane_ev_header_drops;
  logic [LANES-1:0]            lane_ev_vetoes;
  logic [LANES-1:0]            lane_ev_moves;
  logic [LANES-1:0]            lane_ev_slow;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    mta_lane #(.LANES(LANES), .LANE(l)) u_lane (
      .clk             (core_clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .stub_valid      (dist_stub_valid[l]),
      .stub_lane       (dist_stub_lane[l]),
      .stub_slot       (dist_stub_slot[l]),
      .stub_station    (dist_stub_station[l]),
      .stub_word       (dist_stub_word[l]),
      .cand_valid      (dist_cand_valid[l]),
      .cand_lane       (dist_cand_lane[l]),
      .cand_slot       (dist_cand_slot[l]),
      .cand_header     (dist_cand_header[l]),
      .tag             (dist_tag[l]),
      .frame_end_pulse (dist_frame_end_pulse[l]),
      .frame_end_tag   (dist_frame_end_tag[l]),
      .t0_keep         (t0_keep),
      .t0_move         (t0_move),
      .beta_min        (beta_min),
      .beta_max        (beta_max),
      .beta_slow       (beta_slow),
      .result_ready    (result_ready[l]),
      .bist_mode       (bist_mode),
      .bist_read       (bist_read),
      .bist_write      (bist_write),
      .bist_addr       (bist_addr),
      .bist_data       (bist_data),
      .result_valid    (result_valid[l]),
      .result_word     (result_word[l]),
      .result_tag      (result_tag[l]),
      .done_pulse      (done_pulse[l]),
      .done_tag        (done_tag[l]),
      .idle            (lane_idle[l]),
      .ev_cands        (lane_ev_cands[l]),
      .ev_stubs        (lane_ev_stubs[l]),
      .ev_queue_drops  (lane_ev_queue_drops[l]),
      .ev_dup_stubs    (lane_ev_dup_stubs[l]),
      .ev_dup_cands    (lane_ev_dup_cands[l]),
      .ev_header_drops (lane_ev_header_drops[l]),
      .ev_vetoes       (lane_ev_vetoes[l]),
      .ev_moves        (lane_ev_moves[l]),
      .ev_slow         (lane_ev_slow[l]),
      .bist_fail       (lane_fail[l])
    );
  end

  // Slow words are counted at release, where the reorder buffer sees them.
  logic unused_lane_slow;
  assign unused_lane_slow = ^lane_ev_slow;

  // REORDER AND RELEASE
  logic [1:0]          rob_valid;
  logic [127:0]        rob_data;
  logic                rob_last;
  logic [11:0]         rob_bx;
  logic                rob_idle;
  logic [3:0]          rob_ev_lost_moves;
  logic [2:0]          rob_ev_rob_drops;
  logic [1:0]          rob_ev_slow;
  logic [1:0]          rob_ev_results;

  mta_rob #(.LANES(LANES)) u_rob (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .result_valid     (result_valid),
    .result_word      (result_word),
    .result_tag       (result_tag),
    .result_ready     (result_ready),
    .done_pulse       (done_pulse),
    .done_tag         (done_tag),
    .frame_open_pulse (frame_open_pulse),
    .frame_open_tag   (frame_open_tag),
    .frame_open_bx    (frame_open_bx),
    .frame_open_chained (frame_open_chained),
    .chain_end_pulse  (chain_end_pulse),
    .chain_end_tag    (chain_end_tag),
    .bist_mode        (bist_mode),
    .bist_read        (bist_read),
    .bist_write       (bist_write),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_fail        (rob_fail),
    .out_valid        (rob_valid),
    .out_data         (rob_data),
    .out_last         (rob_last),
    .out_bx           (rob_bx),
    .region_free      (region_free),
    .idle             (rob_idle),
    .ev_lost_moves    (rob_ev_lost_moves),
    .ev_rob_drops     (rob_ev_rob_drops),
    .ev_slow          (rob_ev_slow),
    .ev_results       (rob_ev_results)
  );

  mta_output u_output (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .rob_valid (rob_valid),
    .rob_data  (rob_data),
    .rob_last  (rob_last),
    .rob_bx    (rob_bx),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_last  (out_last),
    .out_bx    (out_bx)
  );

  // REGISTERS
  mta_regs #(.LANES(LANES)) u_regs (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .req_valid            (req_valid),
    .req_write            (req_write),
    .req_addr             (req_addr),
    .req_wdata            (req_wdata),
    .rsp_valid            (rsp_valid),
    .rsp_error            (rsp_error),
    .rsp_rdata            (rsp_rdata),
    .run                  (run),
    .weight0              (weight0),
    .weight1              (weight1),
    .weight2              (weight2),
    .t0_keep              (t0_keep),
    .t0_move              (t0_move),
    .beta_min             (beta_min),
    .beta_max             (beta_max),
    .beta_slow            (beta_slow),
    .frame_active         (frame_active),
    .lane_idle            (lane_idle),
    .rob_idle             (rob_idle),
    .ev_index_drops       (ev_index_drops),
    .ev_frame_errors      (ev_frame_errors),
    .ev_overruns          (ev_overruns),
    .ev_outside           (ev_outside),
    .lane_ev_cands        (lane_ev_cands),
    .lane_ev_stubs        (lane_ev_stubs),
    .lane_ev_queue_drops  (lane_ev_queue_drops),
    .lane_ev_dup_stubs    (lane_ev_dup_stubs),
    .lane_ev_dup_cands    (lane_ev_dup_cands),
    .lane_ev_header_drops (lane_ev_header_drops),
    .lane_ev_vetoes       (lane_ev_vetoes),
    .lane_ev_moves        (lane_ev_moves),
    .rob_ev_lost_moves    (rob_ev_lost_moves),
    .rob_ev_rob_drops     (rob_ev_rob_drops),
    .rob_ev_slow          (rob_ev_slow),
    .rob_ev_results       (rob_ev_results),
    .mbist_start          (mbist_start),
    .mbist_busy           (mbist_busy),
    .mbist_done           (mbist_done),
    .mbist_fail           (mbist_fail),
    .tbl_req              (tbl_req),
    .tbl_write            (tbl_write),
    .tbl_subsystem        (tbl_subsystem),
    .tbl_addr             (tbl_addr),
    .tbl_wdata            (tbl_wdata),
    .tbl_ack              (tbl_ack),
    .tbl_rdata            (tbl_rdata)
  );

endmodule
