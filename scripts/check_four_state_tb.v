`timescale 1ns / 1ps

// Four-state start of metope_brc: no control output may be unknown after reset.
module check_four_state_tb;

  localparam JUDGE_FROM = 40;      // clk_s edges after R, past the release at R+32
  localparam RUN_TO     = 1200;    // past frame 0, its fetch window and frame 1
  localparam PRESET_AT  = 48;      // presetn rises this many clk_s edges after R
  localparam PLANT_AT   = 700;

  reg          clk_s = 1'b0;
  reg          pclk = 1'b0;
  reg          rst_n = 1'b0;
  reg          presetn = 1'b0;
  reg  [11:0]  band_data = 12'h155;
  reg          band0_ovr = 1'b0;
  reg          psel = 1'b0;
  reg          penable = 1'b0;
  reg          pwrite = 1'b0;
  reg  [15:0]  paddr = 16'h0000;
  reg  [31:0]  pwdata = 32'h0000_0000;
  wire [95:0]  trig_data;
  wire         trig_phase;
  wire [191:0] acq_data;
  wire         acq_phase;
  wire [31:0]  prdata;
  wire         pready;
  wire         pslverr;
  wire [19:0]  scan_out;

  // Registers start unknown, as Verilog leaves them. Nothing is randomized.
  metope_brc dut (
    .clk_s      (clk_s),
    .rst_n      (rst_n),
    .band0_data (band_data),
    .band1_data (band_data),
    .band2_data (band_data),
    .band3_data (band_data),
    .band0_ovr  (band0_ovr),
    .band1_ovr  (1'b0),
    .band2_ovr  (1'b0),
    .band3_ovr  (1'b0),
    .trig_data  (trig_data),
    .trig_phase (trig_phase),
    .acq_data   (acq_data),
    .acq_phase  (acq_phase),
    .pclk       (pclk),
    .presetn    (presetn),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (20'd0),
    .scan_out   (scan_out)
  );

  // CLOCKS
  always #0.444 clk_s = ~clk_s;
  always #5 pclk = ~pclk;

  // CONTROL OUTPUTS
  wire [3:0] cfg_ready = {dut.u_lane3.cfg_ready, dut.u_lane2.cfg_ready,
                          dut.u_lane1.cfg_ready, dut.u_lane0.cfg_ready};
  wire [3:0] capture_busy = {dut.u_lane3.ctl_capture_busy, dut.u_lane2.ctl_capture_busy,
                             dut.u_lane1.ctl_capture_busy, dut.u_lane0.ctl_capture_busy};
  wire [3:0] lane_ovr = {dut.u_lane3.ctl_ovr, dut.u_lane2.ctl_ovr,
                         dut.u_lane1.ctl_ovr, dut.u_lane0.ctl_ovr};

  integer edges = -1;    // clk_s edges since R, -1 before R
  integer judged = 0;
  integer unknowns = 0;
  integer data_unknowns = 0;
  integer data_first = -1;
  integer apb_from = -1;
  reg     judging = 1'b0;
  reg     judging_apb = 1'b0;

  always @(posedge clk_s) begin
    if (edges >= 0)
      edges = edges + 1;
    else if (dut.rst_n === 1'b1)
      edges = 0;
  end

  task report_unknown(input [8*24-1:0] name, input [31:0] value);
    begin
      unknowns = unknowns + 1;
      if (unknowns <= 10)
        $display("FOUR_STATE unknown %0s = %0b at R+%0d (%0.3f ns)", name, value, edges, $realtime);
    end
  endtask

  // Outputs are judged between clock edges, where every register has settled.
  // The APB side is judged once presetn has been released as well.
  always @(negedge clk_s) begin
    if (judging) begin
      judged = judged + 1;
      if (^trig_phase === 1'bx)   report_unknown("trig_phase", trig_phase);
      if (^acq_phase === 1'bx)    report_unknown("acq_phase", acq_phase);
      if (^cfg_ready === 1'bx)    report_unknown("lane cfg_ready", cfg_ready);
      if (^capture_busy === 1'bx) report_unknown("lane ctl_capture_busy", capture_busy);
      if (^lane_ovr === 1'bx)     report_unknown("lane ctl_ovr", lane_ovr);
      if (^{trig_data, acq_data} === 1'bx) begin
        data_unknowns = data_unknowns + 1;
        if (data_first < 0)
          data_first = edges;
      end
    end
    if (judging_apb) begin
      if (^pready === 1'bx)       report_unknown("pready", pready);
      if (^pslverr === 1'bx)      report_unknown("pslverr", pslverr);
    end
  end

  // APB
  reg [31:0] read_data;
  reg        read_error;
  integer    waits;

  task apb_read(input [15:0] address);
    begin
      @(negedge pclk);
      psel = 1'b1;
      penable = 1'b0;
      pwrite = 1'b0;
      paddr = address;
      @(negedge pclk);
      penable = 1'b1;
      waits = 0;
      while (pready !== 1'b1 && waits < 400) begin
        @(negedge pclk);
        waits = waits + 1;
      end
      read_data = prdata;
      read_error = pslverr;
      @(negedge pclk);
      psel = 1'b0;
      penable = 1'b0;
      if (waits >= 400) begin
        unknowns = unknowns + 1;
        $display("FOUR_STATE read of %h never completed, pready = %b", address, pready);
      end else begin
        $display("FOUR_STATE read %h: prdata %h pslverr %b after %0d waits", address, read_data, read_error, waits);
        if (^read_error === 1'bx)
          report_unknown("pslverr of a read", read_error);
      end
    end
  endtask

  // Identification and status words are register reads and must be known.
  task apb_read_register(input [15:0] address);
    begin
      apb_read(address);
      if (^read_data === 1'bx)
        report_unknown("prdata of a register", read_data);
    end
  endtask

  // SEQUENCE
  initial begin
    repeat (20) @(posedge clk_s);
    @(negedge clk_s);
    rst_n = 1'b1;

    wait (edges == JUDGE_FROM);
    judging = 1'b1;

    wait (edges == PRESET_AT);
    @(negedge pclk);
    presetn = 1'b1;
    repeat (3) @(posedge pclk);
    judging_apb = 1'b1;
    apb_from = edges;

    apb_read_register(16'h0000);
    apb_read_register(16'h0004);
    apb_read_register(16'h0014);
    // The coefficient SRAM was never written, so only the transfer is judged.
    apb_read(16'h4000);
    apb_read_register(16'h0004);

    if ($test$plusargs("plant_unknown")) begin
      wait (edges >= PLANT_AT);
      @(negedge clk_s);
      band0_ovr = 1'bx;
      repeat (4) @(negedge clk_s);
      band0_ovr = 1'b0;
      $display("FOUR_STATE planted an unknown band0_ovr at R+%0d", edges - 4);
    end

    wait (edges >= RUN_TO);
    judging = 1'b0;
    judging_apb = 1'b0;
    if (data_unknowns)
      $display("FOUR_STATE data outputs unknown at %0d of %0d edges, first at R+%0d (not judged)", data_unknowns, judged, data_first);
    if (unknowns == 0 && judged > 0)
      $display("FOUR_STATE PASS: control outputs known at %0d clk_s edges from R+%0d to R+%0d, APB outputs from R+%0d",
               judged, JUDGE_FROM, RUN_TO, apb_from);
    else
      $display("FOUR_STATE FAIL: %0d unknowns at %0d judged edges", unknowns, judged);
    $finish;
  end

  // WATCHDOG
  initial begin
    #5000;
    $display("FOUR_STATE FAIL: watchdog at %0t, R+%0d", $time, edges);
    $finish;
  end

endmodule
