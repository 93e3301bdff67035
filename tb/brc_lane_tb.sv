`timescale 1ns/100fs

module brc_lane_tb;

  // DESIGN CONSTANTS

  localparam int TAPS = 5;                       // equal to the TAPS default of brc_lane
  localparam int MAX_TAPS = 6;
  localparam int FRAME_EDGES = 1024;
  localparam int WINDOW_OFFSET = 512;
  localparam int READY_EDGES = 32;
  localparam int FIRST_FETCH_EDGES = 40;
  localparam int FIRST_FRAME_EDGES = 64;
  localparam int PRODUCT_LATENCY = 14;
  localparam int LAST_WRITE_EDGES = 1028;        // last capture word written at F_c + 1028

  // BENCH LIMITS

  localparam int RING = 4096;
  localparam int RESET_EDGES = 40;               // from the assertion to the release of rst_q_n
  localparam int READY_TIMEOUT = 16;             // clk_q cycles
  localparam int OVR_WINDOW = 16;
  localparam int MAX_ERRORS = 40;
  localparam longint NEVER = 64'h4000_0000_0000_0000;

  // PORTS

  logic clk_s = 1'b0;
  logic clk_h = 1'b0;
  logic clk_q = 1'b0;
  logic rst_s_n = 1'b0;
  logic rst_h_n = 1'b0;
  logic rst_q_n = 1'b0;
  logic [11:0] smp_data = '0;
  logic smp_ovr = 1'b0;
  wire [255:0] prod_data;
  logic cfg_sel = 1'b0;
  logic cfg_write = 1'b0;
  logic [9:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire [31:0] cfg_rdata;
  wire cfg_ready;
  logic ctl_frame = 1'b0;
  logic ctl_switch = 1'b0;
  logic [5:0] ctl_set = '0;
  logic ctl_capture = 1'b0;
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
    .smp_data(smp_data),
    .smp_ovr(smp_ovr),
    .prod_data(prod_data),
    .cfg_sel(cfg_sel),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .cfg_ready(cfg_ready),
    .ctl_frame(ctl_frame),
    .ctl_switch(ctl_switch),
    .ctl_set(ctl_set),
    .ctl_capture(ctl_capture),
    .ctl_capture_busy(ctl_capture_busy),
    .ctl_ovr(ctl_ovr),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out)
  );

  // CLOCKS

  // The three clocks change in one time step, as the divided clocks of the
  // top do. clk_q rises at edges 4k and clk_h at edges 2k, so every reset
  // release R below is a multiple of four.
  // divided_lag moves clk_h and clk_q behind clk_s. Up to the 100 ps that the
  // divider alignment allows, no clk_h or clk_q register may then see a clk_s
  // register change at its own edge.
  real period_ns = 0.88889;
  realtime half_period = 0.0;
  realtime divided_lag = 0.0;
  longint cycle = 0;                             // number of the last clk_s rising edge

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period = $floor(period_ns * 5000.0 + 0.5) / 10000.0;
    forever begin
      realtime lag;
      lag = divided_lag;
      #(half_period);
      cycle = cycle + 1;
      clk_s = 1'b1;
      if (lag > 0.0)
        #(lag);
      clk_h = cycle % 2 == 0;
      clk_q = cycle % 4 < 2;
      #(half_period - lag);
      clk_s = 1'b0;
    end
  end

  // ERRORS

  string test_name = "config";
  bit verbose = 1'b0;
  int error_count = 0;
  int unsigned pairs_compared = 0;
  int unsigned pairs_unknown = 0;
  int unsigned requests_done = 0;
  int unsigned reads_checked = 0;
  int unsigned collisions = 0;
  int unsigned capture_words_checked = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("ERROR at %0.1f ns, clk_s edge %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void finish_bench();
    $display("SUMMARY test=%s pairs_compared=%0d pairs_unknown=%0d requests=%0d reads_checked=%0d collisions=%0d capture_words=%0d",
             test_name, pairs_compared, pairs_unknown, requests_done, reads_checked, collisions,
             capture_words_checked);
    if (error_count > 0)
      $display("BENCH FAIL: %0d errors", error_count);
    else
      $display("BENCH PASS");
    $finish;
  endfunction

  function automatic void require(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  // RANDOM NUMBERS

  int unsigned stimulus_state = 32'h2545_F491;
  int unsigned test_state = 32'h9E37_79B9;

  function automatic int unsigned stimulus_random();
    stimulus_state ^= stimulus_state << 13;
    stimulus_state ^= stimulus_state >> 17;
    stimulus_state ^= stimulus_state << 5;
    return stimulus_state;
  endfunction

  function automatic int unsigned test_random();
    test_state ^= test_state << 13;
    test_state ^= test_state >> 17;
    test_state ^= test_state << 5;
    return test_state;
  endfunction

  // REFERENCE ARITHMETIC

  function automatic longint round_shift(longint value, int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint clamp(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic longint tap_of(logic [255:0] set, int index);
    logic signed [17:0] tap;
    tap = set[74 + 18 * index +: 18];
    return longint'(tap);
  endfunction

  function automatic longint weight_of(logic [255:0] set, int phase);
    logic signed [15:0] weight;
    weight = set[16 * phase +: 16];
    return longint'(weight);
  endfunction

  function automatic longint mu_of(logic [255:0] set);
    logic signed [9:0] code;
    code = {~set[73], set[72:64]};
    return longint'(code);
  endfunction

  // x[k] is the lane sample x[n-k]
  function automatic void lane_products(int taps, logic [255:0] set, int x [MAX_TAPS], output longint product [4]);
    longint branch_sum [3];
    longint v [3];
    longint mu;
    longint horner;
    longint a;
    longint y;
    int half;
    int even;
    half = taps / 2;
    even = (taps + 1) / 2;
    for (int m = 0; m < 3; m++)
      branch_sum[m] = 0;

    // pre-add and branch sums
    for (int k = 0; k < half; k++) begin
      longint pair_sum;
      longint pair_difference;
      pair_sum = longint'(x[k]) + longint'(x[taps - 1 - k]);
      pair_difference = longint'(x[k]) - longint'(x[taps - 1 - k]);
      branch_sum[0] += pair_sum * tap_of(set, k);
      branch_sum[1] += pair_difference * tap_of(set, even + k);
      branch_sum[2] += pair_sum * tap_of(set, even + half + k);
    end
    if (taps % 2 == 1) begin
      branch_sum[0] += longint'(x[half]) * tap_of(set, half);
      branch_sum[2] += longint'(x[half]) * tap_of(set, even + 2 * half);
    end
    for (int m = 0; m < 3; m++)
      v[m] = clamp(round_shift(branch_sum[m], 13), 18);

    // Horner
    mu = mu_of(set);
    horner = v[2] * mu + (v[1] <<< 9);
    a = clamp(round_shift(horner, 9), 18);
    horner = a * mu + (v[0] <<< 9);
    y = clamp(round_shift(horner, 11), 16);

    // weights
    for (int j = 0; j < 4; j++)
      product[j] = y * weight_of(set, j);
  endfunction

  // COEFFICIENT SETS

  function automatic logic [255:0] random_set();
    logic [255:0] bits;
    for (int i = 0; i < 8; i++)
      bits[32 * i +: 32] = test_random();
    return bits;
  endfunction

  // Full-scale weights and mu at an end of its range, with taps that either
  // stay small or reach the rails, so every rounding and clamp is exercised.
  function automatic logic [255:0] extreme_set(bit rails);
    logic [255:0] set;
    set = random_set();
    for (int j = 0; j < 4; j++)
      set[16 * j +: 16] = test_random() % 2 != 0 ? 16'h7FFF : 16'h8000;
    set[73:64] = test_random() % 2 != 0 ? 10'd1023 : 10'd0;
    for (int i = 0; i < 2 * ((TAPS + 1) / 2) + TAPS / 2; i++)
      if (rails)
        set[74 + 18 * i +: 18] = test_random() % 2 != 0 ? 18'h1FFFF : 18'h20000;
      else
        set[74 + 18 * i +: 18] = 18'(int'(test_random() % 6000) - 3000);
    return set;
  endfunction

  function automatic logic [9:0] coef_address(int set, int word);
    return {1'b0, 6'(set), 3'(word)};
  endfunction

  function automatic logic [9:0] capture_address(int word, int half);
    return {1'b1, 8'(word), 1'(half)};
  endfunction

  // MODEL STATE

  longint release_edge = 64;                     // R; the domain resets are first sampled high at R+32
  bit in_reset = 1'b1;
  longint check_from = NEVER;                    // first sample whose products are compared
  longint first_frame = NEVER;
  bit frames_on = 1'b0;

  logic [255:0] sram [64];
  bit sram_known [64];
  longint sram_stored_at [64];
  logic [255:0] staging;
  logic [7:0] staging_known = '0;
  logic [255:0] shadow;
  bit shadow_known = 1'b0;
  logic [255:0] active = '0;
  bit active_known = 1'b1;

  int sample_x [RING];
  bit sample_ovr [RING];
  longint product_ref [RING][4];
  bit product_known [RING];

  // capture
  longint capture_start = -1;
  logic [12:0] capture_samples [1024];
  logic [63:0] capture_ram [256];
  bit capture_known [256];
  longint capture_end = -1;

  // over-range
  longint last_ovr_sample = -1000;
  longint first_unanswered = -1;                 // oldest over-range sample not yet seen on ctl_ovr

  // STIMULUS CONTROLS

  int ovr_rate = 0;                              // one over-range sample in ovr_rate, 0 for none
  bit full_scale = 1'b0;
  longint switch_edge = -1;                      // clk_q edge after which ctl_switch is raised
  logic [5:0] switch_set = '0;
  longint reset_at = -1;                         // clk_q edge after which the resets are asserted

  // DOMAIN RESETS ALONE
  // One domain reset goes low after clk_q edge alone_at and is first sampled
  // high again at the clk_q edge alone_end, while the other two stay high.
  typedef enum int {ALONE_NONE, ALONE_S, ALONE_H, ALONE_Q} alone_t;

  alone_t alone = ALONE_NONE;
  longint alone_at = -1;
  longint alone_end = -1;
  int unsigned alone_zero_words = 0;             // prod_data words checked zero in rst_h_n
  int unsigned alone_first_checks = 0;           // first word or request after a release, checked

  // CONFIGURATION MASTER

  typedef enum int {K_READ, K_STAGE, K_STORE, K_CAPTURE} kind_t;

  typedef struct {
    bit write;
    logic [9:0] addr;
    logic [31:0] wdata;
    int gap;                                     // idle clk_q cycles before it
    bit with_switch;                             // ctl_switch raised in its first cycle
    logic [5:0] set;
  } request_t;

  request_t requests [$];
  request_t current;
  bit cfg_active = 1'b0;
  int presented = 0;                             // clk_q edges since it was raised
  longint raised_edge = 0;
  int idle_cycles = 0;
  bit ready_last = 1'b0;
  logic [31:0] rdata_last = '0;
  int base_latency [4] = '{default: 0};
  int longest_latency [4] = '{default: 0};

  function automatic kind_t kind_of(request_t request);
    if (request.addr[9])
      return K_CAPTURE;
    if (!request.write)
      return K_READ;
    return request.addr[2:0] == 3'd7 ? K_STORE : K_STAGE;
  endfunction

  function automatic string kind_name(kind_t kind);
    case (kind)
      K_READ: return "coefficient read";
      K_STAGE: return "staging write";
      K_STORE: return "store";
      default: return "capture read";
    endcase
  endfunction

  function automatic void complete_request();
    kind_t kind;
    int set;
    int word;
    string what;
    kind = kind_of(current);
    set = int'(current.addr[8:3]);
    word = int'(current.addr[2:0]);
    what = $sformatf("%s of 0x%03h raised after edge %0d", kind_name(kind), current.addr, raised_edge);
    requests_done++;
    if (verbose) begin
      string note;
      note = current.with_switch ? " against a fetch" : "";
      $display("cfg %s %h, %0d cycles%s", what, current.write ? current.wdata : rdata_last, presented, note);
    end

    // latency against the same kind of access without a fetch
    if (current.with_switch) begin
      if (base_latency[kind] == 0)
        fail($sformatf("bench: %s met a fetch before any plain access of its kind", what));
      else if (presented <= base_latency[kind])
        fail($sformatf("%s met a fetch and completed in %0d cycles, not later than without one (%0d)", what,
                       presented, base_latency[kind]));
    end
    else if (base_latency[kind] == 0 || presented < base_latency[kind])
      base_latency[kind] = presented;
    if (presented > longest_latency[kind])
      longest_latency[kind] = presented;

    case (kind)
      K_READ:
        if (sram_known[set]) begin
          reads_checked++;
          if (rdata_last !== sram[set][32 * word +: 32])
            fail($sformatf("%s: set %0d word %0d seen %h expected %h", what, set, word, rdata_last,
                           sram[set][32 * word +: 32]));
        end
      K_CAPTURE: begin
        int index;
        index = int'(current.addr[8:1]);
        if (capture_known[index]) begin
          reads_checked++;
          if (rdata_last !== capture_ram[index][32 * current.addr[0] +: 32])
            fail($sformatf("%s: capture word %0d half %0d seen %h expected %h", what, index, current.addr[0],
                           rdata_last, capture_ram[index][32 * current.addr[0] +: 32]));
        end
      end
      K_STAGE: begin
        staging[32 * word +: 32] = current.wdata;
        staging_known[word] = 1'b1;
      end
      default: begin
        staging[255:224] = current.wdata;
        staging_known[7] = 1'b1;
        sram[set] = staging;
        sram_known[set] = &staging_known;
        sram_stored_at[set] = raised_edge;
      end
    endcase
    if (alone == ALONE_Q && raised_edge == alone_end - 4)
      alone_first_checks++;
    cfg_active = 1'b0;
    idle_cycles = 0;
  endfunction

  // Called at every clk_q edge t. The cycle that ended at t is judged from
  // the values seen after the previous clk_q edge, as a clk_q register in
  // the top would see them at t.
  function automatic bit q_alone_low(longint t);
    return alone == ALONE_Q && t > alone_at && t < alone_end;
  endfunction

  function automatic void cfg_edge(longint t);
    // rst_q_n alone: the top's own clk_q registers drop the request with it,
    // so a response after alone_at is lost, and none may come while the lane
    // samples rst_q_n low. The next request meets the first edge out of reset.
    if (alone == ALONE_Q && t >= alone_at && t <= alone_end) begin
      if (t == alone_at && cfg_active) begin
        presented++;
        if (ready_last && presented >= 2)
          complete_request();
        else if (current.write)
          fail("bench: rst_q_n alone met a write");
        cfg_active = 1'b0;
      end
      else if (t > alone_at + 4 && ready_last)
        fail($sformatf("cfg_ready after clk_q edge %0d, which sampled rst_q_n low", t - 4));
      if (t < alone_end - 4) begin
        cfg_sel = 1'b0;
        return;
      end
    end
    if (cfg_active)
      presented++;
    if (ready_last) begin
      if (!cfg_active)
        fail("cfg_ready while cfg_sel was low");
      else if (presented < 2)
        fail($sformatf("cfg_ready in the first cycle of the request to 0x%03h, before the lane could see it",
                       current.addr));
      else
        complete_request();
    end
    else if (cfg_active && presented > READY_TIMEOUT) begin
      fail($sformatf("no cfg_ready for the request to 0x%03h in %0d clk_q cycles", current.addr, READY_TIMEOUT));
      cfg_active = 1'b0;
    end

    // the next request, raised in this cycle or after its gap
    if (!cfg_active && requests.size() > 0 && !in_reset) begin
      if (idle_cycles >= requests[0].gap || (alone == ALONE_Q && t == alone_end - 4)) begin
        current = requests.pop_front();
        cfg_active = 1'b1;
        presented = 0;
        raised_edge = t;
        if (current.with_switch) begin
          switch_edge = t;
          switch_set = current.set;
          collisions++;
        end
      end
      else
        idle_cycles++;
    end

    // address and data are random while no request is presented
    cfg_sel = cfg_active;
    cfg_write = cfg_active ? current.write : 1'(stimulus_random());
    cfg_addr = cfg_active ? current.addr : 10'(stimulus_random());
    cfg_wdata = cfg_active ? current.wdata : stimulus_random();
  endfunction

  // FRAMES, FETCHES AND CAPTURE

  function automatic void fetch(longint t, logic [5:0] set);
    if (sram_stored_at[set] > t - 12 && sram_stored_at[set] < t)
      fail($sformatf("bench: set %0d was stored next to its fetch after edge %0d", set, t));
    shadow = sram[set];
    shadow_known = sram_known[set];
    if (verbose)
      $display("fetch of set %0d after edge %0d%s", set, t, shadow_known ? "" : ", contents unknown");
  endfunction

  function automatic void control_edge(longint t);
    bit starts;
    starts = frames_on && t >= first_frame && (t - first_frame) % FRAME_EDGES == 0;

    // frame start: the sample captured at t is the first with the new set
    ctl_frame = starts;
    if (starts) begin
      active = shadow;
      active_known = shadow_known;
    end

    // fetch, raised for one clk_q cycle
    ctl_switch = t == switch_edge;
    if (ctl_switch) begin
      ctl_set = switch_set;
      fetch(t, switch_set);
    end
    else
      ctl_set = 6'(stimulus_random());

    // capture of a whole frame
    ctl_capture = capture_start >= 0 && t >= capture_start && t < capture_start + FRAME_EDGES;
  endfunction

  // RESETS

  function automatic void enter_reset(longint t);
    in_reset = 1'b1;
    rst_s_n = 1'b0;
    rst_h_n = 1'b0;
    rst_q_n = 1'b0;
    frames_on = 1'b0;
    check_from = NEVER;
    first_frame = NEVER;
    active = '0;
    active_known = 1'b1;
    shadow_known = 1'b0;
    staging_known = '0;
    first_unanswered = -1;
    if (capture_start >= 0 && capture_end < 0)
      capture_start = -1;
    cfg_active = 1'b0;
    requests.delete();
    release_edge = t + RESET_EDGES - 28;
  endfunction

  // The domain resets leave reset as the top's registers release them: rst_q_n
  // at the clk_q edge R+28, rst_h_n at R+30 and rst_s_n at R+31, so that all
  // three are first sampled high at R+32.
  // rst_s_n alone clears the active coefficients. The samples in the
  // pipeline at that edge meet cleared and active registers at once, so
  // their products are left unknown, and later ones are zero until the set
  // loads at the frame start alone_end.
  function automatic void alone_edge(longint t);
    case (alone)
      ALONE_S: begin
        if (t == alone_at) begin
          rst_s_n = 1'b0;
          for (longint e = t - PRODUCT_LATENCY - 4; e <= t; e++)
            product_known[int'(e % RING)] = 1'b0;
          active = '0;
          active_known = 1'b1;
        end
        if (t == alone_end - 1)
          rst_s_n = 1'b1;
      end
      ALONE_H: begin
        if (t == alone_at)
          rst_h_n = 1'b0;
        if (t == alone_end - 2)
          rst_h_n = 1'b1;
      end
      ALONE_Q: begin
        if (t == alone_at)
          rst_q_n = 1'b0;
        if (t == alone_end - 4)
          rst_q_n = 1'b1;
      end
      default: ;
    endcase
  endfunction

  function automatic void release_edges(longint t);
    if (!in_reset)
      return;
    if (t == release_edge + 28)
      rst_q_n = 1'b1;
    if (t == release_edge + 30)
      rst_h_n = 1'b1;
    if (t == release_edge + 31) begin
      rst_s_n = 1'b1;
      in_reset = 1'b0;
      check_from = release_edge + READY_EDGES;
      first_frame = release_edge + FIRST_FRAME_EDGES;
      frames_on = 1'b1;
      switch_edge = release_edge + FIRST_FETCH_EDGES;
      switch_set = '0;
    end
  endfunction

  // SAMPLES AND PRODUCTS

  function automatic void sample_edge(longint t);
    int slot;
    int x [MAX_TAPS];
    longint product [4];
    slot = int'(t % RING);
    for (int k = 0; k < MAX_TAPS; k++)
      x[k] = sample_x[int'((t - k) % RING)];
    lane_products(TAPS, active, x, product);
    for (int j = 0; j < 4; j++)
      product_ref[slot][j] = product[j];
    product_known[slot] = active_known;

    if (capture_start >= 0 && t >= capture_start && t < capture_start + FRAME_EDGES)
      capture_samples[int'(t - capture_start)] = {sample_ovr[slot], 12'(sample_x[slot])};
    if (capture_start >= 0 && t == capture_start + FRAME_EDGES - 1) begin
      for (int w = 0; w < 256; w++) begin
        for (int i = 0; i < 4; i++)
          capture_ram[w][16 * i +: 16] = {3'b000, capture_samples[4 * w + i]};
        capture_known[w] = 1'b1;
      end
    end
    if (sample_ovr[slot]) begin
      last_ovr_sample = t;
      if (first_unanswered < 0)
        first_unanswered = t;
    end
  endfunction

  function automatic void drive_sample(longint t);
    int slot;
    int x;
    slot = int'((t + 1) % RING);
    if (full_scale)
      case (stimulus_random() % 4)
        0: x = -2048;
        1: x = 2047;
        default: x = int'($signed(12'(stimulus_random())));
      endcase
    else
      x = int'($signed(12'(stimulus_random())));
    smp_data = 12'(x);
    smp_ovr = ovr_rate > 0 && stimulus_random() % ovr_rate == 0 && !in_reset && t >= release_edge + READY_EDGES;
    sample_x[slot] = x;
    sample_ovr[slot] = smp_ovr;
  endfunction

  // PORT CHECKS

  function automatic void check_products(longint t);
    longint first;
    logic [255:0] expected;
    first = t - PRODUCT_LATENCY;
    if (first < check_from)
      return;
    if (alone == ALONE_H && t > alone_at && t < alone_end) begin
      alone_zero_words++;
      if (prod_data !== '0)
        fail($sformatf("prod_data %h after clk_h edge %0d, which sampled rst_h_n low", prod_data, t));
      return;
    end
    if ((alone == ALONE_H && t == alone_end) || (alone == ALONE_S && first == alone_end))
      alone_first_checks++;
    if (!product_known[int'(first % RING)] || !product_known[int'((first + 1) % RING)]) begin
      pairs_unknown++;
      return;
    end
    for (int s = 0; s < 2; s++)
      for (int j = 0; j < 4; j++)
        expected[128 * s + 32 * j +: 32] = 32'(product_ref[int'((first + s) % RING)][j]);
    pairs_compared++;
    if (prod_data !== expected) begin
      string text;
      text = "";
      for (int i = 0; i < 8; i++)
        if (prod_data[32 * i +: 32] !== expected[32 * i +: 32])
          text = {text, $sformatf(" P_%0d of sample %0d seen %0d expected %0d;", i % 4, first + i / 4,
                                  $signed(prod_data[32 * i +: 32]), $signed(expected[32 * i +: 32]))};
      fail($sformatf("prod_data after clk_h edge %0d (R+%0d), samples %0d and %0d:%s", t, t - release_edge,
                     first, first + 1, text));
    end
  endfunction

  // Busy is high while capture words are written: from the first clk_q edge
  // that samples ctl_capture (F_c+4, either level) to the last write at F_c+1028.
  function automatic void check_busy(longint t);
    bit expected;
    if (in_reset || t < release_edge + READY_EDGES)
      return;
    expected = 1'b0;
    if (capture_start >= 0 && t >= capture_start + 4 && t < capture_start + LAST_WRITE_EDGES) begin
      if (t == capture_start + 4)
        return;
      expected = 1'b1;
    end
    if (ctl_capture_busy !== expected)
      fail($sformatf("ctl_capture_busy %b after clk_q edge %0d, F_c+%0d, expected %b", ctl_capture_busy, t,
                     capture_start >= 0 ? t - capture_start : -1, expected));
  endfunction

  // ctl_ovr is checked within a window: high only after an over-range
  // sample, and high at least once after every one.
  function automatic void check_ovr(longint t);
    if (in_reset || t < release_edge + READY_EDGES)
      return;
    if (q_alone_low(t)) begin
      if (ctl_ovr !== 1'b0)
        fail($sformatf("ctl_ovr %b after clk_q edge %0d, which sampled rst_q_n low", ctl_ovr, t));
      if (t == alone_end - 4)
        first_unanswered = -1;
      return;
    end
    if (ctl_ovr === 1'b1) begin
      if (last_ovr_sample < t - OVR_WINDOW)
        fail($sformatf("ctl_ovr high after clk_q edge %0d, last over-range sample at edge %0d", t,
                       last_ovr_sample));
      first_unanswered = -1;
    end
    else if (ctl_ovr !== 1'b0)
      fail($sformatf("ctl_ovr is %b after clk_q edge %0d", ctl_ovr, t));
    else if (first_unanswered >= 0 && t > first_unanswered + OVR_WINDOW) begin
      fail($sformatf("over-range sample at edge %0d never showed on ctl_ovr", first_unanswered));
      first_unanswered = -1;
    end
  endfunction

  // EDGE PROCESS

  always @(negedge clk_s) begin
    longint t;
    t = cycle;

    // outputs after edge t
    if (t % 2 == 0)
      check_products(t);
    if (t % 4 == 0) begin
      check_busy(t);
      check_ovr(t);
    end

    // model of edge t, then inputs for the edges after it
    release_edges(t);
    if (t % 4 == 0) begin
      if (t == reset_at)
        enter_reset(t);
      cfg_edge(t);
      control_edge(t);
      ready_last = cfg_ready;
      rdata_last = cfg_rdata;
    end
    sample_edge(t);
    alone_edge(t);
    drive_sample(t);
  end

  always @(posedge clk_s)
    if (error_count >= MAX_ERRORS) begin
      $display("stopping after %0d errors", error_count);
      finish_bench();
    end

  // BENCH TASKS

  task automatic wait_edge(longint e);
    while (cycle < e)
      @(posedge clk_s);
  endtask

  task automatic wait_edges(longint n);
    wait_edge(cycle + n);
  endtask

  task automatic wait_idle();
    while (requests.size() > 0 || cfg_active)
      @(posedge clk_s);
  endtask

  function automatic longint frame_start(longint k);
    return first_frame + k * FRAME_EDGES;
  endfunction

  function automatic longint next_frame();
    return cycle < first_frame ? 0 : (cycle - first_frame) / FRAME_EDGES + 1;
  endfunction

  function automatic void request(bit write, logic [9:0] addr, logic [31:0] wdata, int gap);
    request_t item;
    item.write = write;
    item.addr = addr;
    item.wdata = wdata;
    item.gap = gap;
    item.with_switch = 1'b0;
    item.set = '0;
    requests.push_back(item);
  endfunction

  function automatic void request_with_fetch(bit write, logic [9:0] addr, logic [31:0] wdata, logic [5:0] set);
    request_t item;
    item.write = write;
    item.addr = addr;
    item.wdata = wdata;
    item.gap = 1;
    item.with_switch = 1'b1;
    item.set = set;
    requests.push_back(item);
  endfunction

  function automatic int random_gap();
    case (test_random() % 6)
      0, 1, 2: return 0;
      3: return 1;
      4: return 2;
      default: return 3;
    endcase
  endfunction

  function automatic void write_set(int set, logic [255:0] value);
    for (int w = 0; w < 8; w++)
      request(1'b1, coef_address(set, w), value[32 * w +: 32], random_gap());
  endfunction

  function automatic void read_set(int set);
    for (int w = 0; w < 8; w++)
      request(1'b0, coef_address(set, w), '0, random_gap());
  endfunction

  // A fetch for the window of the next frame, and the frame that applies it.
  task automatic switch_at_window(logic [5:0] set);
    longint k;
    k = next_frame();
    if (frame_start(k) - FRAME_EDGES + WINDOW_OFFSET - 8 <= cycle)
      k++;
    wait_edge(frame_start(k) - FRAME_EDGES + WINDOW_OFFSET - 8);
    switch_set = set;
    switch_edge = frame_start(k) - FRAME_EDGES + WINDOW_OFFSET;
  endtask

  task automatic boot();
    wait_edge(64 + FIRST_FRAME_EDGES + 8);
  endtask

  task automatic pulse_reset();
    longint t;
    wait_idle();
    t = (cycle / 4 + 2) * 4;
    reset_at = t;
    wait_edge(t + RESET_EDGES + 8);
  endtask

  // One domain reset alone, low from the edge after alone_at for the given
  // clk_q cycles and first sampled high at a clk_q edge. Only rst_s_n may
  // start between clk_q edges.
  task automatic alone_reset(alone_t domain, longint start, int cycles);
    alone_at = domain == ALONE_S ? start : (start + 3) / 4 * 4;
    alone_end = (alone_at + 4 * cycles + 4) / 4 * 4;
    wait_edge(alone_at - 2);
    alone = domain;
    wait_edge(alone_end + PRODUCT_LATENCY + 4);
  endtask

  // TEST: CONFIG

  // Requests of every kind with gaps of zero to three cycles, then fetches
  // raised in the same cycle as a read, a store to another set, a staging
  // write and a store to the fetched set itself, each applied at the next
  // frame start so that the products show what it fetched.
  task automatic test_config();
    logic [255:0] sets [8];
    logic [255:0] newer [2];
    boot();
    for (int s = 0; s < 8; s++)
      sets[s] = random_set();
    for (int s = 0; s < 8; s++) begin
      write_set(s, sets[s]);
      read_set(s);
    end
    for (int i = 0; i < 40; i++)
      request(1'b0, coef_address(int'(test_random() % 8), int'(test_random() % 8)), '0, random_gap());
    for (int i = 0; i < 12; i++)
      request(1'b0, capture_address(int'(test_random() % 256), i % 2), '0, random_gap());
    wait_idle();
    switch_at_window(6'd0);
    wait_edge(frame_start(next_frame()) + 40);

    // a read against the fetch of set 1
    request(1'b0, coef_address(3, 2), '0, 0);
    request_with_fetch(1'b0, coef_address(3, 4), '0, 6'd1);
    request(1'b0, coef_address(3, 5), '0, 0);
    wait_idle();
    wait_edge(frame_start(next_frame()) + 40);

    // a store of new contents to set 5 against the fetch of set 2
    newer[0] = random_set();
    for (int w = 0; w < 7; w++)
      request(1'b1, coef_address(5, w), newer[0][32 * w +: 32], 0);
    wait_idle();
    wait_edges(16);
    request_with_fetch(1'b1, coef_address(5, 7), newer[0][255:224], 6'd2);
    read_set(5);
    wait_idle();
    wait_edge(frame_start(next_frame()) + 40);

    // a staging write against the fetch of set 3
    newer[1] = random_set();
    request_with_fetch(1'b1, coef_address(6, 0), newer[1][31:0], 6'd3);
    for (int w = 1; w < 7; w++)
      request(1'b1, coef_address(6, w), newer[1][32 * w +: 32], random_gap());
    wait_idle();
    wait_edge(frame_start(next_frame()) + 40);

    // the store of set 6 against its own fetch: the fetch takes the old set,
    // and the new one applies only after a later fetch
    request_with_fetch(1'b1, coef_address(6, 7), newer[1][255:224], 6'd6);
    request(1'b0, coef_address(6, 7), '0, 0);
    request(1'b0, coef_address(6, 0), '0, 0);
    wait_idle();
    wait_edge(frame_start(next_frame()) + 40);
    switch_at_window(6'd6);
    wait_edge(frame_start(next_frame()) + 40);

    // back-to-back reads of both memories, then a quiet spell
    for (int i = 0; i < 24; i++)
      request(1'b0, i % 3 == 0 ? capture_address(i, 1) : coef_address(i % 8, i % 7), '0, 0);
    wait_idle();
    wait_edges(80);
    $display("latency in clk_q cycles, plain and longest: read %0d %0d, staging %0d %0d, store %0d %0d, capture read %0d %0d",
             base_latency[K_READ], longest_latency[K_READ], base_latency[K_STAGE], longest_latency[K_STAGE],
             base_latency[K_STORE], longest_latency[K_STORE], base_latency[K_CAPTURE], longest_latency[K_CAPTURE]);
    require(collisions == 4, $sformatf("bench: %0d fetches met an access, not 4", collisions));
    require(reads_checked > 100, "too few reads checked");
    require(pairs_compared > 2500, "too few product pairs compared");
  endtask

  // TEST: PRODUCTS

  // Switches at the window over random and extreme sets, full-scale samples,
  // and a reset in mid-frame after which set 0 applies again from frame 0.
  task automatic test_products();
    logic [255:0] sets [6];
    longint k;
    boot();
    ovr_rate = 300;
    sets[0] = random_set();
    sets[1] = ~sets[0];
    sets[2] = extreme_set(1'b0);
    sets[3] = extreme_set(1'b1);
    sets[4] = extreme_set(1'b0);
    sets[5] = random_set();
    for (int s = 0; s < 6; s++)
      write_set(s, sets[s]);
    wait_idle();
    pulse_reset();
    wait_edge(first_frame + 200);
    for (int i = 1; i < 6; i++) begin
      full_scale = i % 2 == 0;
      switch_at_window(6'(i));
      read_set(i);
      wait_edge(frame_start(next_frame()) + 300);
    end
    full_scale = 1'b0;
    pulse_reset();
    wait_edge(first_frame + 600);
    switch_at_window(6'd4);
    wait_edge(frame_start(next_frame()) + 200);

    // each domain reset alone in mid-traffic, then a word or request at the
    // first edge that samples it high
    for (int i = 0; i < 4; i++)
      read_set(i);
    alone_reset(ALONE_Q, cycle + 40, 5);
    wait_idle();
    alone_reset(ALONE_H, cycle + 40, 3);
    // rst_s_n for two edges while the load wave of a frame start runs, then
    // from such a point to the next frame start, where the set must load
    k = next_frame();
    if (frame_start(k) - 20 < cycle)
      k++;
    alone_reset(ALONE_S, frame_start(k) + 1, 0);
    alone_reset(ALONE_S, frame_start(k + 1) + 4, FRAME_EDGES / 4 - 2);
    require(alone_end == frame_start(k + 2), "bench: the second rst_s_n pulse does not end at a frame start");
    wait_edge(alone_end + 200);
    alone = ALONE_NONE;
    $display("domain resets alone: %0d zero words in rst_h_n, %0d first words or requests after a release checked",
             alone_zero_words, alone_first_checks);
    require(alone_zero_words == 7, $sformatf("%0d prod_data words checked in rst_h_n, not 7", alone_zero_words));
    require(alone_first_checks == 4, $sformatf("%0d of the 4 first words or requests after a domain reset checked",
                                               alone_first_checks));
    require(pairs_compared > 3000, "too few product pairs compared");
  endtask

  // TEST: CAPTURE

  // Two captures with over-range samples, every word of the first read back,
  // and coefficient traffic during the second, then a third with clk_h and
  // clk_q late.
  task automatic test_capture();
    longint k;
    int unsigned lagged_before;
    boot();
    write_set(0, random_set());
    wait_idle();
    switch_at_window(6'd0);
    ovr_rate = 12;
    k = next_frame();
    capture_start = frame_start(k);
    wait_edge(capture_start + LAST_WRITE_EDGES + 8);
    capture_end = capture_start + LAST_WRITE_EDGES;
    for (int w = 0; w < 256; w++)
      for (int half = 0; half < 2; half++)
        request(1'b0, capture_address(w, half), '0, w % 5 == 0 ? random_gap() : 0);
    wait_idle();
    capture_words_checked = reads_checked;

    k = next_frame();
    if (frame_start(k) - cycle < 300)
      k++;
    wait_edge(frame_start(k) - 200);
    capture_end = -1;
    capture_start = frame_start(k);
    write_set(9, random_set());
    read_set(9);
    wait_edge(capture_start + LAST_WRITE_EDGES + 8);
    capture_end = capture_start + LAST_WRITE_EDGES;
    ovr_rate = 0;
    for (int i = 0; i < 64; i++)
      request(1'b0, capture_address(int'(test_random() % 256), i % 2), '0, random_gap());
    request(1'b0, capture_address(255, 1), '0, 0);
    request(1'b0, capture_address(0, 0), '0, 0);
    wait_idle();
    wait_edges(100);

    // a third capture with clk_h and clk_q 100 ps behind clk_s
    divided_lag = 0.1;
    k = next_frame();
    if (frame_start(k) - cycle < 300)
      k++;
    wait_edge(frame_start(k) - 200);
    capture_end = -1;
    capture_start = frame_start(k);
    ovr_rate = 12;
    wait_edge(capture_start + LAST_WRITE_EDGES + 8);
    capture_end = capture_start + LAST_WRITE_EDGES;
    ovr_rate = 0;
    lagged_before = reads_checked;
    for (int w = 0; w < 256; w += 3)
      request(1'b0, capture_address(w, w % 2), '0, 0);
    request(1'b0, capture_address(255, 1), '0, 0);
    wait_idle();
    divided_lag = 0.0;
    wait_edges(100);
    $display("capture with clk_h and clk_q 100 ps late: %0d halves checked", reads_checked - lagged_before);
    require(capture_words_checked == 512, $sformatf("%0d capture halves checked, not 512", capture_words_checked));
    require(reads_checked - lagged_before == 87, "the capture with late divided clocks was not read back");
    require(reads_checked > 660, "too few reads checked");
  endtask

  // RUN

  realtime watchdog_ns;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    case (test_name)
      "config": watchdog_ns = 15000.0;
      "products": watchdog_ns = 15000.0;
      "capture": watchdog_ns = 20000.0;
      default: watchdog_ns = 1000.0;
    endcase
    for (int s = 0; s < 64; s++) begin
      sram_known[s] = 1'b0;
      sram_stored_at[s] = -1000;
    end
    for (int w = 0; w < 256; w++)
      capture_known[w] = 1'b0;
    for (int i = 0; i < RING; i++) begin
      sample_x[i] = 0;
      sample_ovr[i] = 1'b0;
      product_known[i] = 1'b0;
    end
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_bench();
      end
    join_none
    wait (half_period > 0.0);
    $display("test %s, clk_s period %0.4f ns, TAPS %0d", test_name, 2.0 * half_period, TAPS);
    case (test_name)
      "config": test_config();
      "products": test_products();
      "capture": test_capture();
      default: fail({"unknown test ", test_name});
    endcase
    wait_edges(40);
    finish_bench();
  end

endmodule
