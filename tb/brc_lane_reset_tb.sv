`timescale 1ns/100fs

module brc_lane_reset_tb;

  // DESIGN CONSTANTS

  localparam int READY_EDGES = 32;               // all three domain resets first sampled high at R+32
  localparam int FIRST_FETCH_EDGES = 40;

  // BENCH LIMITS

  localparam int READY_TIMEOUT = 16;             // clk_q cycles
  localparam int SETS = 3;
  localparam int MAX_ERRORS = 40;

  // PORTS

  logic clk_s = 1'b0;
  logic clk_h = 1'b0;
  logic clk_q = 1'b0;
  logic rst_s_n = 1'b0;
  logic rst_h_n = 1'b0;
  logic rst_q_n = 1'b0;
  wire [255:0] prod_data;
  logic cfg_sel = 1'b0;
  logic cfg_write = 1'b0;
  logic [9:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire [31:0] cfg_rdata;
  wire cfg_ready;
  logic ctl_switch = 1'b0;
  wire ctl_capture_busy;
  wire ctl_ovr;
  wire [3:0] scan_out;

  brc_lane dut (
    .clk_s(clk_s),
    .clk_h(clk_h),
    .clk_q(clk_q),
    .rst_s_n(rst_s_n),
    .rst_h_n(rst_h_n),
    .rst_q_n(rst_q_n),
    .smp_data(12'd0),
    .smp_ovr(1'b0),
    .prod_data(prod_data),
    .cfg_sel(cfg_sel),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .cfg_ready(cfg_ready),
    .ctl_frame(1'b0),
    .ctl_switch(ctl_switch),
    .ctl_set(6'd0),
    .ctl_capture(1'b0),
    .ctl_capture_busy(ctl_capture_busy),
    .ctl_ovr(ctl_ovr),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out)
  );

  // CLOCKS

  // The three clocks change in one time step, as the divided clocks of the
  // top do: clk_q rises at edges 4k and clk_h at edges 2k.
  real period_ns = 0.88889;
  realtime half_period = 0.0;
  longint cycle = 0;                             // number of the last clk_s rising edge

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period = $floor(period_ns * 5000.0 + 0.5) / 10000.0;
    forever begin
      #(half_period);
      cycle = cycle + 1;
      clk_s = 1'b1;
      clk_h = cycle % 2 == 0;
      clk_q = cycle % 4 < 2;
      #(half_period);
      clk_s = 1'b0;
    end
  end

  // ERRORS

  string test_name = "staging_reset";
  int error_count = 0;
  int unsigned rounds = 0;
  int unsigned reads_checked = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("ERROR at %0.1f ns, clk_s edge %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void finish_bench();
    $display("SUMMARY test=%s rounds=%0d reads_checked=%0d", test_name, rounds, reads_checked);
    if (error_count > 0)
      $display("BENCH FAIL: %0d errors", error_count);
    else
      $display("BENCH PASS");
    $finish;
  endfunction

  // RANDOM NUMBERS

  int unsigned test_state = 32'hBB67_AE85;

  function automatic int unsigned test_random();
    test_state ^= test_state << 13;
    test_state ^= test_state >> 17;
    test_state ^= test_state << 5;
    return test_state;
  endfunction

  function automatic logic [9:0] coef_address(int set, int word);
    return {1'b0, 6'(set), 3'(word)};
  endfunction

  // CLK_Q CYCLES

  // Inputs change after the falling clk_s edge that follows a clk_q edge,
  // where the outputs of that edge are read.
  task automatic next_q_edge();
    do
      @(negedge clk_s);
    while (cycle % 4 != 0);
  endtask

  task automatic wait_edge(longint e);
    while (cycle < e)
      next_q_edge();
  endtask

  // cfg_ready only answers a request presented up to its edge, and never
  // comes while the lane samples rst_q_n low.
  bit watching = 1'b0;
  bit sel_before = 1'b0;
  bit reset_before = 1'b0;

  always @(posedge clk_s)
    if (cycle % 4 == 0) begin
      sel_before = cfg_sel;
      reset_before = !rst_q_n;
    end

  always @(negedge clk_s)
    if (watching && cycle % 4 == 0) begin
      if (cfg_ready !== 1'b0 && cfg_ready !== 1'b1)
        fail($sformatf("cfg_ready is %b after clk_q edge %0d", cfg_ready, cycle));
      else if (cfg_ready && reset_before)
        fail($sformatf("cfg_ready after clk_q edge %0d, which sampled rst_q_n low", cycle));
      else if (cfg_ready && !sel_before)
        fail($sformatf("cfg_ready after clk_q edge %0d with cfg_sel low", cycle));
    end

  // CONFIGURATION REQUESTS

  function automatic void idle_request();
    cfg_sel = 1'b0;
    cfg_write = 1'(test_random());
    cfg_addr = 10'(test_random());
    cfg_wdata = test_random();
  endfunction

  task automatic lane_request(input bit write, input logic [9:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    int cycles;
    cfg_sel = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cycles = 0;
    do begin
      next_q_edge();
      cycles++;
      if (cycles > READY_TIMEOUT) begin
        fail($sformatf("no cfg_ready for the request to 0x%03h in %0d clk_q cycles", addr, READY_TIMEOUT));
        finish_bench();
      end
    end while (cfg_ready !== 1'b1);
    rdata = cfg_rdata;
    idle_request();
    next_q_edge();
  endtask

  task automatic write_word(input int set, input int word, input logic [31:0] data);
    logic [31:0] rdata;
    lane_request(1'b1, coef_address(set, word), data, rdata);
  endtask

  task automatic check_set(input int set, input logic [255:0] expected, input string label);
    logic [31:0] rdata;
    for (int w = 0; w < 8; w++) begin
      lane_request(1'b0, coef_address(set, w), '0, rdata);
      reads_checked++;
      if (rdata !== expected[32 * w +: 32])
        fail($sformatf("%s: set %0d word %0d seen %h expected %h", label, set, w, rdata, expected[32 * w +: 32]));
    end
  endtask

  // RESETS

  // All three domain resets go low after clk_q edge R-4, and leave reset in
  // the top's order: rst_q_n driven high after R+28, rst_h_n after R+30 and
  // rst_s_n after R+31, so that all three are first sampled high at R+32.
  // The initial fetch follows at R+40.
  task automatic release_reset(input longint release_at);
    wait_edge(release_at + 28);
    rst_q_n = 1'b1;
    while (cycle < release_at + 30)
      @(negedge clk_s);
    rst_h_n = 1'b1;
    while (cycle < release_at + 31)
      @(negedge clk_s);
    rst_s_n = 1'b1;
    wait_edge(release_at + FIRST_FETCH_EDGES);
    ctl_switch = 1'b1;
    next_q_edge();
    ctl_switch = 1'b0;
    next_q_edge();
  endtask

  task automatic boot();
    idle_request();
    wait_edge(64);
    release_reset(64);
    watching = 1'b1;
  endtask

  // TEST: STAGING_RESET

  // A staging write raised in the clk_q cycle in which the resets fall, and
  // held through the first clk_q edge that samples rst_q_n low, must not
  // reach the staging register.
  task automatic reset_round(input int set, input int word);
    logic [255:0] old_set;
    logic [255:0] expected;
    logic [31:0] refused;
    longint low_at;
    string label;
    label = $sformatf("set %0d word %0d", set, word);
    for (int w = 0; w < 8; w++)
      old_set[32 * w +: 32] = test_random();
    refused = test_random();
    if (refused == old_set[32 * word +: 32])
      refused = ~refused;

    // known contents, staged and stored
    for (int w = 0; w < 8; w++)
      write_word(set, w, old_set[32 * w +: 32]);
    check_set(set, old_set, {label, ", before the reset"});

    // the write presented only in reset
    low_at = cycle;
    rst_s_n = 1'b0;
    rst_h_n = 1'b0;
    rst_q_n = 1'b0;
    cfg_sel = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = coef_address(set, word);
    cfg_wdata = refused;
    next_q_edge();
    idle_request();
    release_reset(low_at + 4);

    // store, then the word must be the one staged before
    expected = old_set;
    expected[255:224] = test_random();
    write_word(set, 7, expected[255:224]);
    check_set(set, expected, $sformatf("%s, after a write of %h presented in reset", label, refused));
    rounds++;
  endtask

  task automatic test_staging_reset();
    boot();
    for (int s = 0; s < SETS; s++)
      for (int k = 0; k < 7; k++)
        reset_round(s * 29 + 5, k);
    if (rounds != 7 * SETS)
      fail($sformatf("%0d rounds, not %0d", rounds, 7 * SETS));
  endtask

  // RUN

  realtime watchdog_ns = 40000.0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_bench();
      end
    join_none
    wait (half_period > 0.0);
    $display("test %s, clk_s period %0.4f ns", test_name, 2.0 * half_period);
    case (test_name)
      "staging_reset": test_staging_reset();
      default: fail({"unknown test ", test_name});
    endcase
    wait_edge(cycle + 40);
    finish_bench();
  end

endmodule
