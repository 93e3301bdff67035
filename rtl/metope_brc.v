// Metope-BRC top: clocks, resets, APB control and output packing around four lanes.
module metope_brc (
  input  wire         clk_s,
  input  wire         rst_n,
  input  wire [11:0]  band0_data,
  input  wire [11:0]  band1_data,
  input  wire [11:0]  band2_data,
  input  wire [11:0]  band3_data,
  input  wire         band0_ovr,
  input  wire         band1_ovr,
  input  wire         band2_ovr,
  input  wire         band3_ovr,
  output wire [95:0]  trig_data,
  output wire         trig_phase,
  output wire [191:0] acq_data,
  output wire         acq_phase,
  input  wire         pclk,
  input  wire         presetn,
  input  wire         psel,
  input  wire         penable,
  input  wire         pwrite,
  input  wire [15:0]  paddr,
  input  wire [31:0]  pwdata,
  output wire [31:0]  prdata,
  output wire         pready,
  output wire         pslverr,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [19:0]  scan_in,
  output wire [19:0]  scan_out
);

  wire         clk_h;
  wire         clk_q;
  wire         phase_load;
  wire [3:0]   rst_s_n;
  wire         rst_h_n;
  wire         rst_q_n;
  wire         sample_ready;

  wire         request;
  wire         acknowledge;
  wire [15:2]  hold_addr;
  wire [31:0]  hold_wdata;
  wire         hold_write;
  wire [31:0]  response_rdata;
  wire         response_error;
  wire         access_valid;
  wire [15:2]  access_addr;
  wire [31:0]  access_wdata;
  wire         access_write;
  wire         access_busy;
  wire         access_done;
  wire [31:0]  access_rdata;
  wire         access_error;

  wire         switch_write;
  wire [23:0]  switch_set;
  wire         switch_pending;
  wire         capture_write;
  wire         capture_busy;
  wire         capture_done;
  wire [23:0]  active_set;
  wire [31:0]  frame_count;
  wire         output_valid;

  wire [3:0]   cfg_sel;
  wire         cfg_write;
  wire [9:0]   cfg_addr;
  wire [31:0]  cfg_wdata;
  wire [127:0] cfg_rdata;
  wire [3:0]   cfg_ready;
  wire         ctl_frame;
  wire         ctl_switch;
  wire [23:0]  ctl_set;
  wire         ctl_capture;
  wire [3:0]   lane_capture_busy;
  wire [3:0]   lane_ovr;

  wire [255:0] prod0;
  wire [255:0] prod1;
  wire [255:0] prod2;
  wire [255:0] prod3;
  wire [95:0]  sum_data;

  // CLOCKS AND RESETS
  brc_clock_gen u_clock_gen (
    .clk_s      (clk_s),
    .phase_load (phase_load),
    .test_mode  (test_mode),
    .clk_h      (clk_h),
    .clk_q      (clk_q)
  );

  brc_reset_gen u_reset_gen (
    .clk_s        (clk_s),
    .clk_h        (clk_h),
    .clk_q        (clk_q),
    .rst_n        (rst_n),
    .phase_load   (phase_load),
    .rst_s_n      (rst_s_n),
    .rst_h_n      (rst_h_n),
    .rst_q_n      (rst_q_n),
    .sample_ready (sample_ready)
  );

  // APB AND BRIDGE
  brc_apb_slave u_apb_slave (
    .pclk           (pclk),
    .presetn        (presetn),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .scan_en        (scan_en),
    .sample_ready   (sample_ready),
    .request        (request),
    .acknowledge    (acknowledge),
    .hold_addr      (hold_addr),
    .hold_wdata     (hold_wdata),
    .hold_write     (hold_write),
    .response_rdata (response_rdata),
    .response_error (response_error)
  );

  brc_bridge_q u_bridge_q (
    .clk_q          (clk_q),
    .rst_q_n        (rst_q_n),
    .scan_en        (scan_en),
    .presetn        (presetn),
    .request        (request),
    .hold_addr      (hold_addr),
    .hold_wdata     (hold_wdata),
    .hold_write     (hold_write),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .access_valid   (access_valid),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_write   (access_write),
    .access_busy    (access_busy),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .access_error   (access_error)
  );

  // CONTROL
  brc_csr u_csr (
    .clk_q          (clk_q),
    .rst_q_n        (rst_q_n),
    .scan_en        (scan_en),
    .access_valid   (access_valid),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_write   (access_write),
    .access_busy    (access_busy),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .access_error   (access_error),
    .switch_pending (switch_pending),
    .capture_busy   (capture_busy),
    .capture_done   (capture_done),
    .active_set     (active_set),
    .frame_count    (frame_count),
    .switch_set     (switch_set),
    .switch_write   (switch_write),
    .capture_write  (capture_write),
    .lane_ovr       (lane_ovr),
    .cfg_sel        (cfg_sel),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .cfg_ready      (cfg_ready)
  );

  brc_frame_ctrl u_frame_ctrl (
    .clk_q             (clk_q),
    .rst_q_n           (rst_q_n),
    .scan_en           (scan_en),
    .switch_write      (switch_write),
    .switch_set        (switch_set),
    .capture_write     (capture_write),
    .lane_capture_busy (lane_capture_busy),
    .ctl_frame         (ctl_frame),
    .ctl_switch        (ctl_switch),
    .ctl_set           (ctl_set),
    .ctl_capture       (ctl_capture),
    .switch_pending    (switch_pending),
    .capture_busy      (capture_busy),
    .capture_done      (capture_done),
    .active_set        (active_set),
    .frame_count       (frame_count),
    .output_valid      (output_valid)
  );

  // LANES
  brc_lane u_lane0 (
    .clk_s            (clk_s),
    .clk_h            (clk_h),
    .clk_q            (clk_q),
    .rst_s_n          (rst_s_n[0]),
    .rst_h_n          (rst_h_n),
    .rst_q_n          (rst_q_n),
    .smp_data         (band0_data),
    .smp_ovr          (band0_ovr),
    .prod_data        (prod0),
    .cfg_sel          (cfg_sel[0]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata[31:0]),
    .cfg_ready        (cfg_ready[0]),
    .ctl_frame        (ctl_frame),
    .ctl_switch       (ctl_switch),
    .ctl_set          (ctl_set[5:0]),
    .ctl_capture      (ctl_capture),
    .ctl_capture_busy (lane_capture_busy[0]),
    .ctl_ovr          (lane_ovr[0]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0])
  );

  brc_lane u_lane1 (
    .clk_s            (clk_s),
    .clk_h            (clk_h),
    .clk_q            (clk_q),
    .rst_s_n          (rst_s_n[1]),
    .rst_h_n          (rst_h_n),
    .rst_q_n          (rst_q_n),
    .smp_data         (band1_data),
    .smp_ovr          (band1_ovr),
    .prod_data        (prod1),
    .cfg_sel          (cfg_sel[1]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata[63:32]),
    .cfg_ready        (cfg_ready[1]),
    .ctl_frame        (ctl_frame),
    .ctl_switch       (ctl_switch),
    .ctl_set          (ctl_set[11:6]),
    .ctl_capture      (ctl_capture),
    .ctl_capture_busy (lane_capture_busy[1]),
    .ctl_ovr          (lane_ovr[1]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4])
  );

  brc_lane u_lane2 (
    .clk_s            (clk_s),
    .clk_h            (clk_h),
    .clk_q            (clk_q),
    .rst_s_n          (rst_s_n[2]),
    .rst_h_n          (rst_h_n),
    .rst_q_n          (rst_q_n),
    .smp_data         (band2_data),
    .smp_ovr          (band2_ovr),
    .prod_data        (prod2),
    .cfg_sel          (cfg_sel[2]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata[95:64]),
    .cfg_ready        (cfg_ready[2]),
    .ctl_frame        (ctl_frame),
    .ctl_switch       (ctl_switch),
    .ctl_set          (ctl_set[17:12]),
    .ctl_capture      (ctl_capture),
    .ctl_capture_busy (lane_capture_busy[2]),
    .ctl_ovr          (lane_ovr[2]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8])
  );

  brc_lane u_lane3 (
    .clk_s            (clk_s),
    .clk_h            (clk_h),
    .clk_q            (clk_q),
    .rst_s_n          (rst_s_n[3]),
    .rst_h_n          (rst_h_n),
    .rst_q_n          (rst_q_n),
    .smp_data         (band3_data),
    .smp_ovr          (band3_ovr),
    .prod_data        (prod3),
    .cfg_sel          (cfg_sel[3]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata[127:96]),
    .cfg_ready        (cfg_ready[3]),
    .ctl_frame        (ctl_frame),
    .ctl_switch       (ctl_switch),
    .ctl_set          (ctl_set[23:18]),
    .ctl_capture      (ctl_capture),
    .ctl_capture_busy (lane_capture_busy[3]),
    .ctl_ovr          (lane_ovr[3]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12])
  );

  // SUMMATION AND PACKING
  brc_sum u_sum (
    .clk_h    (clk_h),
    .prod0    (prod0),
    .prod1    (prod1),
    .prod2    (prod2),
    .prod3    (prod3),
    .sum_data (sum_data)
  );

  brc_trig_pack u_trig_pack (
    .clk_h        (clk_h),
    .rst_h_n      (rst_h_n),
    .output_valid (output_valid),
    .sum_data     (sum_data),
    .trig_data    (trig_data),
    .trig_phase   (trig_phase)
  );

  brc_acq_pack u_acq_pack (
    .clk_q        (clk_q),
    .rst_q_n      (rst_q_n),
    .output_valid (output_valid),
    .trig_data    (trig_data),
    .sum_data     (sum_data),
    .acq_data     (acq_data),
    .acq_phase    (acq_phase)
  );

  // Top chains 16 to 19 are stitched after placement.
  assign scan_out[19:16] = 4'd0;

endmodule
