`timescale 1ns/100fs

module brc_tb;

  // DESIGN CONSTANTS

  localparam int TAPS = 5;                       // equal to the TAPS default of brc_lane
  localparam int VECTOR_TAPS = 5;                // TAPS of the committed model vectors
  localparam int MAX_TAPS = 6;
  localparam int FRAME_EDGES = 1024;
  localparam int WINDOW_OFFSET = 512;
  localparam int READY_EDGES = 32;
  localparam int FIRST_FETCH_EDGES = 40;
  localparam int FIRST_FRAME_EDGES = 64;
  localparam int CAPTURE_END_EDGES = 1032;       // busy clears and done is set at F_c + 1032
  localparam int TRIG_LATENCY = 18;
  localparam int ACQ_LATENCY = 20;
  localparam logic [31:0] ID_VALUE = 32'h4D42_5243;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_SWITCH = 16'h0008;
  localparam logic [15:0] ADDR_ACTIVE = 16'h000C;
  localparam logic [15:0] ADDR_CAPTURE = 16'h0010;
  localparam logic [15:0] ADDR_FRAME = 16'h0014;
  localparam logic [15:0] ADDR_OVR = 16'h0018;

  // BENCH LIMITS

  localparam int RING = 4096;
  localparam int RESET_GRACE = 12;               // three clk_q cycles from rst_n sampled low to zero outputs
  localparam int READY_SYNC_EDGES = 68;          // six pclk cycles for the ready level to reach pclk
  localparam int OVR_DELAY = 24;
  localparam int CAPTURE_SLACK = 48;
  localparam int REFUSE_WAITS = 4;
  localparam int APB_TIMEOUT = 400;
  localparam int MAX_REPORTS = 12;
  localparam int MAX_ERRORS = 40;

  // STAGES COUNTED FOR SATURATION

  localparam int STAGE_BRANCH = 0;
  localparam int STAGE_HORNER = 1;
  localparam int STAGE_CORRECTED = 2;
  localparam int STAGE_OUTPUT = 3;

  // PORTS

  logic clk_s = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic presetn = 1'b0;
  logic [11:0] band_data [4];
  logic band_ovr [4];
  wire [95:0] trig_data;
  wire trig_phase;
  wire [191:0] acq_data;
  wire acq_phase;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [15:0] paddr = '0;
  logic [31:0] pwdata = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire [19:0] scan_out;

  metope_brc dut (
    .clk_s(clk_s),
    .rst_n(rst_n),
    .band0_data(band_data[0]),
    .band0_ovr(band_ovr[0]),
    .band1_data(band_data[1]),
    .band1_ovr(band_ovr[1]),
    .band2_data(band_data[2]),
    .band2_ovr(band_ovr[2]),
    .band3_data(band_data[3]),
    .band3_ovr(band_ovr[3]),
    .trig_data(trig_data),
    .trig_phase(trig_phase),
    .acq_data(acq_data),
    .acq_phase(acq_phase),
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // CLOCKS

  real period_ns = 0.88889;
  realtime clk_s_half;
  realtime pclk_stretch = 0.0;                   // added once to a low phase of pclk
  longint cycle = 0;                             // number of the last clk_s rising edge

  initial begin
    for (int b = 0; b < 4; b++) begin
      band_data[b] = '0;
      band_ovr[b] = 1'b0;
    end
    void'($value$plusargs("period_ns=%f", period_ns));

    // clk_s edges fall on even multiples of 100 fs and pclk edges on odd ones,
    // so the two clocks never share a time step and no crossing is a race.
    clk_s_half = 2.0 * $floor(period_ns * 2500.0 + 0.5) / 10000.0;
    fork
      forever begin
        #(clk_s_half);
        cycle = cycle + 1;
        clk_s = 1'b1;
        #(clk_s_half);
        clk_s = 1'b0;
      end
      begin
        #3.2173;
        forever begin
          pclk = 1'b1;
          #5.0;
          pclk = 1'b0;
          #(5.0 + pclk_stretch);
          pclk_stretch = 0.0;
        end
      end
    join_none
  end

  // ERRORS AND COUNTERS

  string test_name = "workload";
  bit verbose = 1'b0;
  int error_count = 0;
  int mismatch_reports = 0;
  int unsigned words_compared = 0;
  int unsigned words_unknown = 0;
  int unsigned markers_compared = 0;
  int unsigned reads_checked = 0;
  int unsigned reads_unchecked = 0;
  int unsigned apb_transfers = 0;
  int unsigned apb_refused = 0;
  int unsigned vector_lines_compared = 0;
  int unsigned port_lines_compared = 0;
  int unsigned clamp_high [4] = '{default: 0};
  int unsigned clamp_low [4] = '{default: 0};

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("ERROR at %0.1f ns, clk_s edge %0d: %s", $realtime, cycle, message);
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

  function automatic longint clamp(longint value, int bits, int stage);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) begin
      clamp_high[stage]++;
      return high;
    end
    if (value < low) begin
      clamp_low[stage]++;
      return low;
    end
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
      v[m] = clamp(round_shift(branch_sum[m], 13), 18, STAGE_BRANCH);

    // Horner
    mu = mu_of(set);
    horner = v[2] * mu + (v[1] <<< 9);
    a = clamp(round_shift(horner, 9), 18, STAGE_HORNER);
    horner = a * mu + (v[0] <<< 9);
    y = clamp(round_shift(horner, 11), 16, STAGE_CORRECTED);

    // weights
    for (int j = 0; j < 4; j++)
      product[j] = y * weight_of(set, j);
  endfunction

  function automatic int output_sample(longint product_sum);
    return int'(clamp(round_shift(product_sum, 16), 12, STAGE_OUTPUT));
  endfunction

  // COEFFICIENT SETS

  function automatic logic [255:0] random_bits256();
    logic [255:0] bits;
    for (int i = 0; i < 8; i++)
      bits[32 * i +: 32] = test_random();
    return bits;
  endfunction

  // Fields are random with unused bits filled, so a design that reads them is caught.
  function automatic logic [255:0] random_set();
    return random_bits256();
  endfunction

  // Large first taps and weights, so an impulse always reaches the ports.
  function automatic logic [255:0] impulse_set();
    logic [255:0] set;
    set = random_bits256();
    for (int j = 0; j < 4; j++) begin
      logic [15:0] weight;
      weight = 16'h2000 + 16'(test_random() % 16'h4000);
      set[16 * j +: 16] = test_random() % 2 != 0 ? weight : -weight;
    end
    set[74 +: 18] = 18'h0C000 + 18'(test_random() % 18'h2000);
    for (int i = 1; i < 2 * ((TAPS + 1) / 2) + TAPS / 2; i++)
      set[74 + 18 * i +: 18] = 18'(int'(test_random() % 4096) - 2048);
    return set;
  endfunction

  // mu at -1 or just under +1 and full-scale weights carry a change of one in
  // a branch sum through Horner to the output, and small taps keep the
  // output mostly clear of saturation.
  function automatic logic [255:0] rounding_set(int lane);
    logic [255:0] set;
    set = random_bits256();
    for (int j = 0; j < 4; j++)
      set[16 * j +: 16] = test_random() % 2 != 0 ? 16'h7FFF : 16'h8000;
    set[73:64] = lane % 2 != 0 ? 10'd1023 : 10'd0;
    for (int i = 0; i < 2 * ((TAPS + 1) / 2) + TAPS / 2; i++)
      set[74 + 18 * i +: 18] = 18'(int'(test_random() % 6000) - 3000);
    return set;
  endfunction

  // Extreme taps and weights for saturation at every stage that can reach it.
  function automatic logic [255:0] saturating_set(int lane);
    logic [255:0] set;
    set = random_bits256();
    for (int j = 0; j < 4; j++)
      set[16 * j +: 16] = (j + lane) % 2 != 0 ? 16'h8000 : 16'h7FFF;
    set[73:64] = lane % 2 != 0 ? 10'd0 : 10'd1023;
    for (int i = 0; i < 2 * ((TAPS + 1) / 2) + TAPS / 2; i++)
      set[74 + 18 * i +: 18] = (i + lane) % 3 == 0 ? 18'h1FFFF : 18'h20000;
    return set;
  endfunction

  // MODEL STATE

  bit in_reset = 1'b0;
  bit have_release = 1'b0;
  longint reset_edge = 0;
  longint release_edge = 0;
  longint first_frame = 0;
  bit old_valid = 1'b0;
  longint old_release = 0;
  longint old_first_frame = 0;
  int resets_seen = 0;

  logic [255:0] sram [4][64];
  bit sram_known [4][64];
  logic [255:0] staging [4];
  logic [7:0] staging_known [4];

  logic [255:0] shadow_coef [4];
  bit shadow_known [4];
  logic [5:0] shadow_sel [4];
  logic [255:0] active_coef [4];
  bit active_known [4];
  logic [5:0] active_sel [4];
  logic [5:0] sel [4];
  bit requested = 1'b0;
  bit fetched = 1'b0;
  longint frame_count = 0;
  longint last_fetch_edge = -100000;
  longint last_store_end [4];
  int last_store_set [4];
  bit last_store_changed [4];

  int ref_out [RING][4];
  bit ref_known [RING];

  // capture
  bit capture_armed = 1'b0;
  longint capture_start = 0;
  bit capture_done_before = 1'b0;
  bit capture_done = 1'b0;
  bit capture_valid = 1'b0;
  logic [12:0] capture_expect [4][1024];

  // over-range
  bit [3:0] ovr_sticky = '0;
  longint ovr_either_until [4];
  longint ovr_last_sample [4];

  // register history; two bits per flag, bit 1 when it may be one and bit 0 when it may be zero
  localparam int FLAG_PENDING = 0;
  localparam int FLAG_BUSY = 1;
  localparam int FLAG_DONE = 2;
  localparam int FLAG_OVR = 3;
  logic [13:0] history_flags [RING];
  logic [31:0] history_active [RING];
  logic [31:0] history_frame [RING];

  // STIMULUS

  typedef enum int {STIM_ZERO, STIM_RANDOM, STIM_FULL_SCALE, STIM_VECTORS} stimulus_t;

  stimulus_t stimulus = STIM_ZERO;
  bit rst_hold = 1'b1;
  bit test_hold = 1'b0;
  bit ports_free = 1'b0;                         // ports unchecked until the next rst_n
  int ovr_rate = 0;                              // one over-range sample in ovr_rate, 0 for none
  bit [3:0] ovr_force = '0;
  longint impulse_edge = -1;
  int impulse_band = 0;
  int impulse_value = 0;
  longint vector_start = -1;
  int vector_set = 1;

  logic [63:0] vector_samples [4096];
  logic [259:0] vector_sets [256];
  logic [63:0] expected_set1 [4096];
  logic [63:0] expected_set62 [4096];

  int sample_x [RING][4];
  bit sample_ovr [RING][4];

  function automatic int full_scale_value();
    case (stimulus_random() % 8)
      0, 1, 2: return -2048;
      3, 4: return 2047;
      5: return 0;
      6: return stimulus_random() % 2 != 0 ? 1024 : -1024;
      default: return int'($signed(12'(stimulus_random())));
    endcase
  endfunction

  function automatic void drive_inputs(longint t);
    longint next_edge;
    int slot;
    bit ovr_allowed;
    next_edge = t + 1;
    slot = int'(next_edge % RING);
    rst_n = !rst_hold;
    test_mode = test_hold;
    ovr_allowed = !rst_hold && !in_reset && have_release && next_edge >= release_edge + FIRST_FRAME_EDGES;
    for (int b = 0; b < 4; b++) begin
      int x;
      bit ovr;
      x = 0;
      ovr = 1'b0;
      case (stimulus)
        STIM_RANDOM: begin
          x = int'($signed(12'(stimulus_random())));
          if (x == 0)
            x = 1;
        end
        STIM_FULL_SCALE:
          x = full_scale_value();
        STIM_VECTORS:
          if (vector_start >= 0 && next_edge >= vector_start && next_edge < vector_start + 4096) begin
            logic [63:0] line;
            line = vector_samples[int'(next_edge - vector_start)];
            x = int'($signed(line[13 * b +: 12]));
            ovr = line[13 * b + 12];
          end
        default: x = 0;
      endcase
      if (next_edge == impulse_edge && b == impulse_band)
        x = impulse_value;
      if (ovr_rate > 0 && stimulus_random() % ovr_rate == 0)
        ovr = 1'b1;
      if (ovr_force[b])
        ovr = 1'b1;
      if (!ovr_allowed)
        ovr = 1'b0;
      band_data[b] = 12'(x);
      band_ovr[b] = ovr;
      sample_x[slot][b] = x;
      sample_ovr[slot][b] = ovr;
    end
  endfunction

  // SAMPLE-SIDE MODEL

  function automatic logic [31:0] pack_sets(logic [5:0] sets [4]);
    return {2'b00, sets[3], 2'b00, sets[2], 2'b00, sets[1], 2'b00, sets[0]};
  endfunction

  function automatic bit running();
    return have_release && !in_reset;
  endfunction

  function automatic longint frame_start(longint k);
    return first_frame + k * FRAME_EDGES;
  endfunction

  function automatic longint frame_index(longint t);
    return (t - first_frame) / FRAME_EDGES;
  endfunction

  function automatic longint window_edge(longint k);
    return first_frame + k * FRAME_EDGES + WINDOW_OFFSET;
  endfunction

  function automatic longint next_frame_after(longint t);
    if (t < first_frame)
      return first_frame;
    return frame_start(frame_index(t) + 1);
  endfunction

  function automatic bit window_within(longint from_edge, longint to_edge);
    longint k;
    if (!running() || to_edge < first_frame + WINDOW_OFFSET)
      return 1'b0;
    k = (to_edge - first_frame - WINDOW_OFFSET) / FRAME_EDGES;
    return window_edge(k) > from_edge;
  endfunction

  function automatic bit frame_within(longint from_edge, longint to_edge);
    if (!running() || to_edge < first_frame)
      return 1'b0;
    return frame_start(frame_index(to_edge)) > from_edge;
  endfunction

  function automatic void enter_reset(longint t);
    old_valid = have_release && resets_seen > 0 && !ports_free;
    ports_free = 1'b0;
    old_release = release_edge;
    old_first_frame = first_frame;
    in_reset = 1'b1;
    have_release = 1'b0;
    reset_edge = t;
    resets_seen++;
    for (int b = 0; b < 4; b++) begin
      sel[b] = '0;
      active_sel[b] = '0;
      shadow_sel[b] = '0;
      active_coef[b] = '0;
      active_known[b] = 1'b1;
      shadow_known[b] = 1'b0;
      staging_known[b] = '0;
      ovr_either_until[b] = 0;
    end
    requested = 1'b0;
    fetched = 1'b0;
    frame_count = 0;
    ovr_sticky = '0;
    if (capture_armed)
      capture_valid = 1'b0;
    capture_armed = 1'b0;
    capture_done = 1'b0;
    capture_done_before = 1'b0;
  endfunction

  function automatic void fetch_sets(longint t, bit initial_fetch);
    for (int b = 0; b < 4; b++) begin
      logic [5:0] index;
      index = initial_fetch ? 6'd0 : sel[b];
      if (!initial_fetch && last_store_set[b] == int'(index) && last_store_changed[b] && last_store_end[b] > t - 16)
        fail($sformatf("bench: set %0d of lane %0d was stored next to the window at edge %0d", index, b, t));
      shadow_coef[b] = sram[b][index];
      shadow_known[b] = sram_known[b][index];
      shadow_sel[b] = index;
    end
    last_fetch_edge = t;
  endfunction

  function automatic void start_frame(longint t);
    if (t == first_frame || fetched) begin
      for (int b = 0; b < 4; b++) begin
        active_coef[b] = shadow_coef[b];
        active_known[b] = shadow_known[b];
        active_sel[b] = shadow_sel[b];
      end
      fetched = 1'b0;
    end
    frame_count++;
  endfunction

  function automatic void reference_edge(longint t);
    int slot;
    longint product_sum [4];
    slot = int'(t % RING);
    ref_known[slot] = 1'b1;
    for (int j = 0; j < 4; j++)
      ref_out[slot][j] = 0;
    if (!running() || t < first_frame)
      return;

    // A set that was never written holds whatever the SRAM came up with. Its
    // words are left unknown and kept out of the saturation counts.
    for (int b = 0; b < 4; b++)
      if (!active_known[b]) begin
        ref_known[slot] = 1'b0;
        return;
      end

    for (int j = 0; j < 4; j++)
      product_sum[j] = 0;
    for (int b = 0; b < 4; b++) begin
      int x [MAX_TAPS];
      longint product [4];
      for (int k = 0; k < MAX_TAPS; k++)
        x[k] = sample_x[int'((t - k) % RING)][b];
      lane_products(TAPS, active_coef[b], x, product);
      for (int j = 0; j < 4; j++)
        product_sum[j] += product[j];
    end
    for (int j = 0; j < 4; j++)
      ref_out[slot][j] = output_sample(product_sum[j]);
  endfunction

  function automatic void capture_edge(longint t);
    if (!capture_armed)
      return;
    if (t >= capture_start && t < capture_start + FRAME_EDGES)
      for (int b = 0; b < 4; b++)
        capture_expect[b][int'(t - capture_start)] = {sample_ovr[int'(t % RING)][b], 12'(sample_x[int'(t % RING)][b])};
    if (t == capture_start + CAPTURE_END_EDGES) begin
      capture_armed = 1'b0;
      capture_done = 1'b1;
      capture_valid = 1'b1;
    end
  endfunction

  function automatic void ovr_edge(longint t);
    if (!running() || t < release_edge + FIRST_FRAME_EDGES)
      return;
    for (int b = 0; b < 4; b++)
      if (sample_ovr[int'(t % RING)][b]) begin
        if (!ovr_sticky[b])
          ovr_either_until[b] = t + OVR_DELAY;
        ovr_sticky[b] = 1'b1;
        ovr_last_sample[b] = t;
      end
  endfunction

  function automatic logic [1:0] exact(bit value);
    return value ? 2'b10 : 2'b01;
  endfunction

  function automatic void record_registers(longint t);
    int slot;
    logic [13:0] flags;
    slot = int'(t % RING);

    // the initial fetch is no request, so pending is left open until frame 0
    flags[2 * FLAG_PENDING +: 2] = running() && t < first_frame ? 2'b11 : exact(requested || fetched);
    flags[2 * FLAG_BUSY +: 2] = exact(capture_armed);
    flags[2 * FLAG_DONE +: 2] = capture_armed && capture_done_before ? 2'b11 : exact(capture_done);
    for (int b = 0; b < 4; b++)
      flags[2 * (FLAG_OVR + b) +: 2] = t < ovr_either_until[b] ? 2'b11 : exact(ovr_sticky[b]);
    history_flags[slot] = flags;
    history_active[slot] = pack_sets(active_sel);
    history_frame[slot] = 32'(frame_count);
  endfunction

  function automatic void model_edge(longint t);
    if (!rst_n) begin
      if (!in_reset)
        enter_reset(t);
    end
    else if (in_reset) begin
      in_reset = 1'b0;
      have_release = 1'b1;
      release_edge = t;
      first_frame = t + FIRST_FRAME_EDGES;
    end

    if (running()) begin
      if (t == release_edge + FIRST_FETCH_EDGES)
        fetch_sets(t, 1'b1);
      if (t >= first_frame) begin
        longint offset;
        offset = (t - first_frame) % FRAME_EDGES;
        if (offset == 0)
          start_frame(t);
        if (offset == WINDOW_OFFSET && requested) begin
          fetch_sets(t, 1'b0);
          requested = 1'b0;
          fetched = 1'b1;
        end
      end
    end

    capture_edge(t);
    ovr_edge(t);
    reference_edge(t);
    record_registers(t);
  endfunction

  // EXPECTED PORTS

  function automatic void expected_trig(longint t, longint release_at, longint frame0,
                                        output logic [95:0] data, output bit phase, output bit known);
    longint word_edge;
    data = '0;
    phase = 1'b0;
    known = 1'b1;
    if (t < release_at + READY_EDGES)
      return;
    word_edge = t - (t - release_at) % 2;
    phase = (word_edge - release_at) % 4 == 2;
    if (word_edge - TRIG_LATENCY < frame0)
      return;
    for (int s = 0; s < 2; s++) begin
      int slot;
      slot = int'((word_edge - TRIG_LATENCY + s) % RING);
      if (!ref_known[slot])
        known = 1'b0;
      for (int j = 0; j < 4; j++)
        data[12 * (4 * s + j) +: 12] = 12'(ref_out[slot][j]);
    end
  endfunction

  function automatic void expected_acq(longint t, longint release_at, longint frame0,
                                       output logic [191:0] data, output bit phase, output bit known);
    longint word_edge;
    data = '0;
    phase = 1'b0;
    known = 1'b1;
    if (t < release_at + READY_EDGES)
      return;
    word_edge = t - (t - release_at) % 4;
    phase = (word_edge - release_at) % 8 == 4;
    if (word_edge - ACQ_LATENCY < frame0)
      return;
    for (int s = 0; s < 4; s++) begin
      int slot;
      slot = int'((word_edge - ACQ_LATENCY + s) % RING);
      if (!ref_known[slot])
        known = 1'b0;
      for (int j = 0; j < 4; j++)
        data[12 * (4 * s + j) +: 12] = 12'(ref_out[slot][j]);
    end
  endfunction

  function automatic string sample_differences(logic [191:0] seen, logic [191:0] expected, int samples);
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int i = 0; i < samples; i++)
      if (seen[12 * i +: 12] !== expected[12 * i +: 12] && shown < 4) begin
        text = {text, $sformatf(" sample %0d seen %0d expected %0d;", i,
                                $signed(seen[12 * i +: 12]), $signed(expected[12 * i +: 12]))};
        shown++;
      end
    return text;
  endfunction

  function automatic void report_mismatch(string port, longint t, logic [191:0] seen, logic [191:0] expected,
                                          int samples, string context_text);
    mismatch_reports++;
    if (mismatch_reports <= MAX_REPORTS)
      fail($sformatf("%s mismatch %s: seen %h expected %h;%s", port, context_text,
                     seen, expected, sample_differences(seen, expected, samples)));
    else
      error_count++;
  endfunction

  // WORKLOAD AND LATENCY PROBES

  bit count_enable = 1'b0;
  longint count_start = 0;
  int unsigned counted_words = 0;
  longint last_counted_edge = -1;

  longint probe_edge = -1;
  int probe_trig = -1;
  int probe_acq = -1;

  function automatic void check_ports(longint t);
    logic [95:0] trig_expect;
    logic [191:0] acq_expect;
    bit trig_phase_expect;
    bit acq_phase_expect;
    bit trig_known;
    bit acq_known;
    string where;

    if (resets_seen == 0 || ports_free)
      return;
    where = $sformatf("at edge %0d (R+%0d)", t, t - release_edge);

    // reset entry, where the old word or zero may show
    // An old word of a never-written set is unknown, so it is not compared.
    if (t < reset_edge + RESET_GRACE) begin
      logic [95:0] old_trig;
      logic [191:0] old_acq;
      bit old_trig_phase;
      bit old_acq_phase;
      if (!old_valid)
        return;
      expected_trig(t, old_release, old_first_frame, old_trig, old_trig_phase, trig_known);
      expected_acq(t, old_release, old_first_frame, old_acq, old_acq_phase, acq_known);
      if (trig_known && trig_data !== '0 && trig_data !== old_trig)
        report_mismatch("trig_data", t, 192'(trig_data), 192'(old_trig), 8, {where, " entering reset"});
      if (acq_known && acq_data !== '0 && acq_data !== old_acq)
        report_mismatch("acq_data", t, acq_data, old_acq, 16, {where, " entering reset"});
      if (trig_phase !== 1'b0 && trig_phase !== old_trig_phase)
        fail($sformatf("trig_phase %b entering reset %s", trig_phase, where));
      if (acq_phase !== 1'b0 && acq_phase !== old_acq_phase)
        fail($sformatf("acq_phase %b entering reset %s", acq_phase, where));
      return;
    end

    if (!running()) begin
      if (trig_data !== '0 || acq_data !== '0 || trig_phase !== 1'b0 || acq_phase !== 1'b0)
        fail($sformatf("ports not zero in reset (edge %0d, %0d edges after rst_n fell): trig %h/%b acq %h/%b",
                       t, t - reset_edge, trig_data, trig_phase, acq_data, acq_phase));
      markers_compared++;
      return;
    end

    expected_trig(t, release_edge, first_frame, trig_expect, trig_phase_expect, trig_known);
    expected_acq(t, release_edge, first_frame, acq_expect, acq_phase_expect, acq_known);

    markers_compared++;
    if (trig_phase !== trig_phase_expect)
      fail($sformatf("trig_phase seen %b expected %b %s", trig_phase, trig_phase_expect, where));
    if (acq_phase !== acq_phase_expect)
      fail($sformatf("acq_phase seen %b expected %b %s", acq_phase, acq_phase_expect, where));

    if (trig_known) begin
      words_compared++;
      if (trig_data !== trig_expect)
        report_mismatch("trig_data", t, 192'(trig_data), 192'(trig_expect), 8,
                        $sformatf("%s, samples of edges %0d and %0d", where,
                                  t - (t - release_edge) % 2 - TRIG_LATENCY,
                                  t - (t - release_edge) % 2 - TRIG_LATENCY + 1));
    end
    else
      words_unknown++;
    if (acq_known) begin
      words_compared++;
      if (acq_data !== acq_expect)
        report_mismatch("acq_data", t, acq_data, acq_expect, 16,
                        $sformatf("%s, samples of edges %0d to %0d", where,
                                  t - (t - release_edge) % 4 - ACQ_LATENCY,
                                  t - (t - release_edge) % 4 - ACQ_LATENCY + 3));
    end
    else
      words_unknown++;

    // sustained rate, counted on clk_h words at the port
    if (count_enable && (t - release_edge) % 2 == 0 && t >= release_edge + READY_EDGES)
      if (trig_known && trig_data === trig_expect && trig_data !== '0) begin
        counted_words++;
        last_counted_edge = t;
      end

    // model vectors straight from the expected files
    if (stimulus == STIM_VECTORS && TAPS == VECTOR_TAPS && vector_start >= 0 && (t - release_edge) % 2 == 0) begin
      longint first_sample;
      first_sample = t - TRIG_LATENCY - vector_start;
      if (first_sample >= 0 && first_sample + 1 < 4096) begin
        logic [95:0] file_word;
        file_word = {expected_line(vector_set, int'(first_sample) + 1), expected_line(vector_set, int'(first_sample))};
        port_lines_compared += 2;
        if (trig_data !== file_word)
          report_mismatch("trig_data", t, 192'(trig_data), 192'(file_word), 8,
                          $sformatf("%s against expected_set%0d lines %0d and %0d", where,
                                    vector_set, first_sample, first_sample + 1));
      end
    end

    // latency from the capture edge to the first nonzero word
    if (probe_edge >= 0 && t > probe_edge) begin
      if (probe_trig < 0 && trig_data !== '0)
        probe_trig = int'(t - probe_edge);
      if (probe_acq < 0 && acq_data !== '0)
        probe_acq = int'(t - probe_edge);
    end
  endfunction

  // PHASE MARKERS AFTER EACH RELEASE
  // Edges count from R, the first edge that samples rst_n high. The dividers
  // load phase 0 at R+15, so clk_h rises at R+16+2m and clk_q at R+16+4m, and
  // the ports show that phase only through the edges at which the markers
  // change.
  localparam int TRIG_FIRST_HIGH = 34;
  localparam int ACQ_FIRST_HIGH = 36;
  localparam int MARKER_SPAN = 64;

  int marker_rounds = 0;
  bit marker_open = 1'b0;
  longint marker_release = -1;
  longint trig_first_high = -1;
  longint acq_first_high = -1;
  logic trig_phase_last = 1'b0;
  logic acq_phase_last = 1'b0;

  function automatic void check_markers(longint t);
    longint offset;
    if (ports_free || !running()) begin
      marker_open = 1'b0;
      return;
    end
    if (release_edge != marker_release) begin
      marker_release = release_edge;
      marker_open = 1'b1;
      trig_first_high = -1;
      acq_first_high = -1;
    end
    if (!marker_open)
      return;
    offset = t - release_edge;

    // Before R+32 a short rst_n pulse may still show the old markers, which
    // check_ports judges.
    if (offset < READY_EDGES) begin
      trig_phase_last = trig_phase;
      acq_phase_last = acq_phase;
      return;
    end
    if (trig_phase !== trig_phase_last) begin
      if (offset < TRIG_FIRST_HIGH || offset % 2 != 0)
        fail($sformatf("trig_phase changed at R+%0d, not at an edge R+2m from R+%0d", offset, TRIG_FIRST_HIGH));
      if (trig_phase === 1'b1 && trig_first_high < 0)
        trig_first_high = offset;
    end
    if (acq_phase !== acq_phase_last) begin
      if (offset < ACQ_FIRST_HIGH || offset % 4 != 0)
        fail($sformatf("acq_phase changed at R+%0d, not at an edge R+4m from R+%0d", offset, ACQ_FIRST_HIGH));
      if (acq_phase === 1'b1 && acq_first_high < 0)
        acq_first_high = offset;
    end
    trig_phase_last = trig_phase;
    acq_phase_last = acq_phase;

    if (offset == MARKER_SPAN) begin
      marker_open = 1'b0;
      marker_rounds++;
      $display("markers after release %0d at edge %0d: trig_phase first high at R+%0d, acq_phase at R+%0d",
               marker_rounds, release_edge, trig_first_high, acq_first_high);
      if (trig_first_high != TRIG_FIRST_HIGH || acq_first_high != ACQ_FIRST_HIGH)
        fail($sformatf("markers first high at R+%0d and R+%0d, specified R+%0d and R+%0d", trig_first_high,
                       acq_first_high, TRIG_FIRST_HIGH, ACQ_FIRST_HIGH));
    end
  endfunction

  always @(negedge clk_s) begin
    model_edge(cycle);
    check_ports(cycle);
    check_markers(cycle);
    drive_inputs(cycle);
  end

  // APB MASTER

  typedef struct {
    bit write;
    logic [15:0] addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit error;
    bit abandoned;
    realtime start_time;
    longint start_edge;
    longint end_edge;
    int waits;
  } apb_result_t;

  typedef enum int {EXPECT_OK, EXPECT_ERROR, EXPECT_EITHER} outcome_t;
  typedef enum int {T_ID, T_STATUS, T_SWITCH, T_ACTIVE, T_CAPTURE, T_FRAME, T_OVR, T_COEF, T_CAPMEM, T_UNMAPPED} target_t;

  bit apb_reset_hold = 1'b1;
  bit apb_active = 1'b0;
  bit apb_in_access = 1'b0;
  int apb_duration = 80;                         // longest transfer seen, in clk_s edges
  int apb_period = 0;                            // start to start of back-to-back transfers

  function automatic target_t decode(logic [15:0] addr, output int lane, output int index, output int word);
    logic [9:0] cfg;
    lane = 0;
    index = 0;
    word = 0;
    if (addr[1:0] != 2'b00)
      return T_UNMAPPED;
    if (addr >= 16'h4000 && addr < 16'h8000) begin
      lane = int'((addr - 16'h4000) >> 12);
      cfg = addr[11:2];
      if (cfg[9]) begin
        index = int'(cfg[8:1]);
        word = int'(cfg[0]);
        return T_CAPMEM;
      end
      index = int'(cfg[8:3]);
      word = int'(cfg[2:0]);
      return T_COEF;
    end
    case (addr)
      ADDR_ID: return T_ID;
      ADDR_STATUS: return T_STATUS;
      ADDR_SWITCH: return T_SWITCH;
      ADDR_ACTIVE: return T_ACTIVE;
      ADDR_CAPTURE: return T_CAPTURE;
      ADDR_FRAME: return T_FRAME;
      ADDR_OVR: return T_OVR;
      default: return T_UNMAPPED;
    endcase
  endfunction

  function automatic logic [15:0] coef_addr(int lane, int set, int word);
    return 16'h4000 + 16'(lane) * 16'h1000 + 16'(((set << 3) | word) << 2);
  endfunction

  function automatic logic [15:0] capture_addr(int lane, int word, int half);
    return 16'h4000 + 16'(lane) * 16'h1000 + 16'((512 + (word << 1) + half) << 2);
  endfunction

  function automatic logic [1:0] flag_span(int flag, longint from_edge, longint to_edge);
    logic [1:0] span;
    span = 2'b00;
    for (longint u = from_edge + 1; u <= to_edge; u++)
      span |= history_flags[int'(u % RING)][2 * flag +: 2];
    return span;
  endfunction

  function automatic bit flag_fits(logic [1:0] span, bit value);
    return value ? span[1] : span[0];
  endfunction

  // The sample side answers only when ready; writes and reads that cross rst_n may end either way.
  function automatic outcome_t ready_outcome(longint start_edge, longint end_edge);
    if (resets_seen == 0)
      return EXPECT_EITHER;
    if (start_edge >= reset_edge) begin
      if (!running() || start_edge < release_edge + READY_EDGES)
        return EXPECT_ERROR;
      if (start_edge >= release_edge + READY_EDGES + READY_SYNC_EDGES)
        return EXPECT_OK;
      return EXPECT_EITHER;
    end
    if (end_edge <= reset_edge + READY_SYNC_EDGES)
      return EXPECT_EITHER;
    return EXPECT_ERROR;
  endfunction

  function automatic outcome_t expected_outcome(apb_result_t result, target_t target);
    outcome_t ready;
    logic [1:0] busy;
    if (target == T_UNMAPPED)
      return EXPECT_ERROR;
    if (target == T_CAPMEM && result.write)
      return EXPECT_ERROR;
    ready = ready_outcome(result.start_edge, result.end_edge);
    if (ready == EXPECT_ERROR)
      return EXPECT_ERROR;
    if ((target == T_ID || target == T_STATUS || target == T_ACTIVE || target == T_FRAME) && result.write)
      return EXPECT_EITHER;
    if (target == T_CAPMEM) begin
      busy = flag_span(FLAG_BUSY, result.start_edge, result.end_edge);
      if (busy == 2'b10)
        return EXPECT_ERROR;
      if (busy != 2'b01)
        return EXPECT_EITHER;
    end
    return ready;
  endfunction

  function automatic void check_read(apb_result_t result, target_t target, int lane, int index, int word);
    string what;
    logic [31:0] expected;
    bit checked;
    what = $sformatf("APB read 0x%04h (edges %0d to %0d)", result.addr, result.start_edge, result.end_edge);
    checked = 1'b1;
    case (target)
      T_ID:
        if (result.rdata !== ID_VALUE)
          fail($sformatf("%s ID seen %h expected %h", what, result.rdata, ID_VALUE));
      T_STATUS: begin
        logic [1:0] pending;
        logic [1:0] busy;
        logic [1:0] done;
        pending = flag_span(FLAG_PENDING, result.start_edge, result.end_edge);
        busy = flag_span(FLAG_BUSY, result.start_edge, result.end_edge);
        done = flag_span(FLAG_DONE, result.start_edge, result.end_edge);
        if (result.rdata[31:3] !== '0 || !flag_fits(pending, result.rdata[0]) ||
            !flag_fits(busy, result.rdata[1]) || !flag_fits(done, result.rdata[2]))
          fail($sformatf("%s STATUS seen %h, allowed pending %b busy %b done %b (bit 1 may be one, bit 0 may be zero)",
                         what, result.rdata, pending, busy, done));
      end
      T_SWITCH:
        if (result.rdata !== pack_sets(sel))
          fail($sformatf("%s SWITCH seen %h expected %h", what, result.rdata, pack_sets(sel)));
      T_ACTIVE, T_FRAME: begin
        bit found;
        found = 1'b0;
        for (longint u = result.start_edge + 1; u <= result.end_edge; u++)
          if ((target == T_ACTIVE ? history_active[int'(u % RING)] : history_frame[int'(u % RING)]) === result.rdata)
            found = 1'b1;
        expected = target == T_ACTIVE ? history_active[int'(result.end_edge % RING)] : history_frame[int'(result.end_edge % RING)];
        if (!found)
          fail($sformatf("%s %s seen %h expected %h", what, target == T_ACTIVE ? "ACTIVE" : "FRAME",
                         result.rdata, expected));
      end
      T_CAPTURE:
        if (result.rdata !== '0)
          fail($sformatf("%s CAPTURE seen %h expected 0", what, result.rdata));
      T_OVR: begin
        bit fits;
        fits = result.rdata[31:4] === '0;
        for (int b = 0; b < 4; b++)
          if (!flag_fits(flag_span(FLAG_OVR + b, result.start_edge, result.end_edge), result.rdata[b]))
            fits = 1'b0;
        if (!fits)
          fail($sformatf("%s OVR seen %h, sticky model %b", what, result.rdata, ovr_sticky));
      end
      T_COEF:
        if (sram_known[lane][index]) begin
          expected = sram[lane][index][32 * word +: 32];
          if (result.rdata !== expected)
            fail($sformatf("%s lane %0d set %0d word %0d seen %h expected %h", what, lane, index, word,
                           result.rdata, expected));
        end
        else
          checked = 1'b0;
      T_CAPMEM:
        if (capture_valid) begin
          expected = {3'b000, capture_expect[lane][4 * index + 2 * word + 1],
                      3'b000, capture_expect[lane][4 * index + 2 * word]};
          if (result.rdata !== expected)
            fail($sformatf("%s lane %0d capture word %0d half %0d seen %h expected %h (samples %0d and %0d)",
                           what, lane, index, word, result.rdata, expected,
                           4 * index + 2 * word, 4 * index + 2 * word + 1));
        end
        else
          checked = 1'b0;
      default: checked = 1'b0;
    endcase
    if (checked)
      reads_checked++;
    else
      reads_unchecked++;
  endfunction

  // MODEL UPDATES FROM APB WRITES

  function automatic void model_switch_write(apb_result_t result);
    if (window_within(result.start_edge, result.end_edge))
      fail($sformatf("bench: SWITCH write over edges %0d to %0d met a fetch window", result.start_edge, result.end_edge));
    for (int b = 0; b < 4; b++)
      sel[b] = result.wdata[8 * b +: 6];
    requested = 1'b1;
  endfunction

  function automatic void model_capture_write(apb_result_t result);
    logic [1:0] busy;
    busy = flag_span(FLAG_BUSY, result.start_edge, result.end_edge);
    if (busy == 2'b10)
      return;
    if (busy != 2'b01 || frame_within(result.start_edge, result.end_edge))
      fail($sformatf("bench: CAPTURE write over edges %0d to %0d met a frame start or the end of a capture",
                     result.start_edge, result.end_edge));
    capture_armed = 1'b1;
    capture_start = next_frame_after(result.end_edge);
    capture_done_before = capture_done;
  endfunction

  function automatic void model_ovr_write(apb_result_t result);
    for (int b = 0; b < 4; b++)
      if (result.wdata[b]) begin
        if (ovr_last_sample[b] > result.start_edge - OVR_DELAY)
          fail($sformatf("bench: OVR bit %0d cleared next to an over-range sample", b));
        ovr_sticky[b] = 1'b0;
        ovr_either_until[b] = 0;
      end
  endfunction

  function automatic void model_coef_write(apb_result_t result, int lane, int index, int word);
    logic [255:0] stored;
    staging[lane][32 * word +: 32] = result.wdata;
    staging_known[lane][word] = 1'b1;
    if (word != 7)
      return;
    stored = staging[lane];
    if (last_fetch_edge > result.start_edge - 16 && int'(shadow_sel[lane]) == index &&
        (stored !== sram[lane][index] || !sram_known[lane][index]))
      fail($sformatf("bench: store of lane %0d set %0d met the fetch at edge %0d", lane, index, last_fetch_edge));
    last_store_changed[lane] = stored !== sram[lane][index] || !sram_known[lane][index];
    last_store_set[lane] = index;
    last_store_end[lane] = result.end_edge;
    sram[lane][index] = stored;
    sram_known[lane][index] = &staging_known[lane];
  endfunction

  // APB TRANSFERS

  // Every action is taken 1 ns after the falling pclk edge, so a reset raised
  // by another thread on that edge is always seen first.
  task automatic apb_transfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                              output apb_result_t result);
    result.write = write;
    result.addr = addr;
    result.wdata = wdata;
    result.rdata = '0;
    result.error = 1'b0;
    result.abandoned = 1'b0;
    result.waits = 0;
    result.end_edge = 0;
    @(negedge pclk);
    #1.0;
    while (apb_reset_hold) begin
      @(negedge pclk);
      #1.0;
    end

    // setup
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = write ? wdata : test_random();
    result.start_time = $realtime;
    result.start_edge = cycle;
    apb_active = 1'b1;
    @(negedge pclk);
    #1.0;

    // access
    if (!apb_reset_hold) begin
      penable = 1'b1;
      apb_in_access = 1'b1;
      #0.5;
      while (!pready && !apb_reset_hold) begin
        @(negedge pclk);
        #1.0;
        if (!apb_reset_hold) begin
          result.waits++;
          if (result.waits > APB_TIMEOUT) begin
            fail($sformatf("APB transfer to 0x%04h got no PREADY in %0d pclk cycles", addr, APB_TIMEOUT));
            finish_bench();
          end
        end
      end
    end
    if (apb_reset_hold) begin
      psel = 1'b0;
      penable = 1'b0;
      result.abandoned = 1'b1;
      result.end_edge = cycle;
      apb_active = 1'b0;
      apb_in_access = 1'b0;
      return;
    end
    result.rdata = prdata;
    result.error = pslverr;
    @(posedge pclk);
    result.end_edge = cycle;
    @(negedge pclk);
    #1.0;
    psel = 1'b0;
    penable = 1'b0;
    apb_active = 1'b0;
    apb_in_access = 1'b0;
    apb_transfers++;
    if (result.error)
      apb_refused++;
  endtask

  // A transfer, judged against the model, with its effect on the model.
  function automatic void judge(apb_result_t result);
    target_t target;
    outcome_t outcome;
    int lane;
    int index;
    int word;
    bit write;
    logic [15:0] addr;
    write = result.write;
    addr = result.addr;
    target = decode(addr, lane, index, word);
    if (result.abandoned) begin
      if (write && target == T_COEF && word != 7)
        staging_known[lane][word] = 1'b0;
      else if (write)
        fail($sformatf("bench: abandoned write to 0x%04h leaves the model unknown", addr));
      return;
    end
    if (result.end_edge - result.start_edge > apb_duration && ready_outcome(result.start_edge, result.end_edge) == EXPECT_OK)
      apb_duration = int'(result.end_edge - result.start_edge);
    outcome = expected_outcome(result, target);
    if (outcome == EXPECT_ERROR && !result.error)
      fail($sformatf("APB %s 0x%04h over edges %0d to %0d ended without PSLVERR, which was expected",
                     write ? "write" : "read", addr, result.start_edge, result.end_edge));
    if (outcome == EXPECT_OK && result.error)
      fail($sformatf("APB %s 0x%04h over edges %0d to %0d ended with PSLVERR",
                     write ? "write" : "read", addr, result.start_edge, result.end_edge));
    if (result.error) begin
      if (!write && result.rdata !== '0)
        fail($sformatf("refused APB read 0x%04h returned %h, expected 0", addr, result.rdata));
      return;
    end

    // a register write that crossed rst_n was cleared by it, and a read may show either side
    if (result.start_edge < reset_edge && target != T_COEF) begin
      if (!write)
        reads_unchecked++;
      return;
    end
    if (!write) begin
      check_read(result, target, lane, index, word);
      return;
    end
    case (target)
      T_SWITCH: model_switch_write(result);
      T_CAPTURE: if (result.wdata[0]) model_capture_write(result);
      T_OVR: model_ovr_write(result);
      T_COEF: model_coef_write(result, lane, index, word);
      default: ;
    endcase
  endfunction

  // One process serves every request, so the transfer and its checks are
  // elaborated once and not at each call.
  bit request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  bit request_raw;
  int request_count = 0;
  int served_count = 0;
  apb_result_t served;

  initial
    forever begin
      apb_result_t result;
      wait (request_count > served_count);
      apb_transfer(request_write, request_addr, request_wdata, result);
      if (verbose)
        $display("apb %s %04h %s %h edges %0d to %0d (R+%0d) waits %0d%s", result.write ? "write" : "read ",
                 result.addr, result.write ? "<-" : "->", result.write ? result.wdata : result.rdata,
                 result.start_edge, result.end_edge, result.start_edge - release_edge, result.waits,
                 result.abandoned ? " abandoned" : result.error ? " PSLVERR" : "");
      if (!request_raw)
        judge(result);
      served = result;
      served_count++;
    end

  task automatic apb_request(input bit write, input logic [15:0] addr, input logic [31:0] wdata, input bit raw,
                             output apb_result_t result);
    request_write = write;
    request_addr = addr;
    request_wdata = wdata;
    request_raw = raw;
    request_count++;
    wait (served_count == request_count);
    result = served;
  endtask

  task automatic apb(input bit write, input logic [15:0] addr, input logic [31:0] wdata, output apb_result_t result);
    apb_request(write, addr, wdata, 1'b0, result);
  endtask

  task automatic apb_read(input logic [15:0] addr, output logic [31:0] data);
    apb_result_t result;
    apb(1'b0, addr, '0, result);
    data = result.rdata;
  endtask

  task automatic apb_write(input logic [15:0] addr, input logic [31:0] data);
    apb_result_t result;
    apb(1'b1, addr, data, result);
  endtask

  task automatic apb_expect(input bit write, input logic [15:0] addr, input logic [31:0] data, input bit error,
                            output apb_result_t result);
    apb(write, addr, data, result);
    if (!result.abandoned && result.error !== error)
      fail($sformatf("APB %s 0x%04h ended with PSLVERR %b, expected %b", write ? "write" : "read",
                     addr, result.error, error));
  endtask

  task automatic read(input logic [15:0] addr);
    logic [31:0] data;
    apb_read(addr, data);
  endtask

  task automatic write_set(input int lane, input int set, input logic [255:0] value);
    for (int w = 0; w < 8; w++)
      apb_write(coef_addr(lane, set, w), value[32 * w +: 32]);
  endtask

  task automatic write_set_all(input int set, input logic [255:0] value [4]);
    for (int b = 0; b < 4; b++)
      write_set(b, set, value[b]);
  endtask

  task automatic read_set(input int lane, input int set);
    for (int w = 0; w < 8; w++)
      read(coef_addr(lane, set, w));
  endtask

  task automatic request_switch(input logic [5:0] s0, input logic [5:0] s1, input logic [5:0] s2, input logic [5:0] s3);
    apb_write(ADDR_SWITCH, {2'b00, s3, 2'b00, s2, 2'b00, s1, 2'b00, s0});
  endtask

  task automatic read_registers();
    read(ADDR_STATUS);
    read(ADDR_SWITCH);
    read(ADDR_ACTIVE);
    read(ADDR_FRAME);
    read(ADDR_OVR);
  endtask

  // BENCH TIMING HELPERS

  task automatic wait_edge(longint e);
    while (cycle < e)
      @(posedge clk_s);
  endtask

  task automatic wait_edges(longint n);
    wait_edge(cycle + n);
  endtask

  // The next transfer then starts between edges e and e+12.
  task automatic apb_wait_edge(longint e);
    while (cycle < e - 11) begin
      @(negedge pclk);
      #1.0;
    end
  endtask

  // rst_n is sampled low at the next edge and high again after low_edges edges.
  task automatic pulse_reset(int low_edges);
    @(posedge clk_s);
    rst_hold = 1'b1;
    wait_edges(low_edges);
    rst_hold = 1'b0;
    wait_edges(2);
  endtask

  task automatic wait_ready();
    wait_edge(release_edge + READY_EDGES + READY_SYNC_EDGES);
    read(ADDR_ID);
  endtask

  task automatic pulse_apb_reset(int low_cycles);
    @(negedge pclk);
    apb_reset_hold = 1'b1;
    presetn = 1'b0;
    repeat (low_cycles) @(negedge pclk);
    apb_reset_hold = 1'b0;
    presetn = 1'b1;
  endtask

  task automatic boot();
    rst_hold = 1'b1;
    apb_reset_hold = 1'b1;
    presetn = 1'b0;
    wait_edge(48);
    @(negedge pclk);
    presetn = 1'b1;
    apb_reset_hold = 1'b0;
    wait_edge(64);
    rst_hold = 1'b0;
    wait_edge(66);
    wait_ready();
  endtask

  // Longest transfer and widest spacing of back-to-back transfers, measured
  // on reads and on writes of zero to OVR, which change nothing.
  task automatic measure_apb();
    apb_result_t result;
    longint last_start;
    last_start = -1;
    for (int i = 0; i < 8; i++) begin
      apb(i % 2 != 0, i % 2 != 0 ? ADDR_OVR : ADDR_ID, '0, result);
      if (last_start >= 0 && result.start_edge - last_start > apb_period)
        apb_period = int'(result.start_edge - last_start);
      last_start = result.start_edge;
    end
  endtask

  // A transfer that ends before the window of frame k, with two pclk cycles to spare.
  function automatic longint before_window(longint k);
    return window_edge(k) - apb_duration - 36;
  endfunction

  task automatic wait_frame(longint k, longint offset);
    wait_edge(frame_start(k) + offset);
  endtask

  function automatic realtime edge_time(longint e);
    return (2 * e - 1) * clk_s_half;
  endfunction

  // The next transfer is set up at start_time, within 0.1 ns, by lengthening
  // one low phase of pclk. Only the phase of the asynchronous clock moves, and
  // its edges stay on odd multiples of 100 fs.
  task automatic align_apb_start(realtime start_time);
    realtime now;
    longint rise;
    longint fall;
    longint stretch;
    @(posedge pclk);
    now = $realtime;
    rise = longint'(now * 10000.0);
    fall = longint'((start_time - 1.0) * 10000.0) | 1;
    stretch = fall - rise - 150000;
    if (stretch < 0) begin
      fail($sformatf("bench: a transfer cannot be set up at %0.1f ns, the time is %0.1f ns", start_time, $realtime));
      return;
    end
    pclk_stretch = real'(stretch % 100000) / 10000.0;
    while ($realtime < real'(fall - 50000) / 10000.0 - 0.05)
      @(posedge pclk);
  endtask

  // OUTPUTS OF THE RUN

  function automatic void finish_bench();
    $display("SUMMARY test=%s words_compared=%0d words_unknown=%0d markers=%0d apb_transfers=%0d refused=%0d reads_checked=%0d reads_unchecked=%0d",
             test_name, words_compared, words_unknown, markers_compared, apb_transfers, apb_refused,
             reads_checked, reads_unchecked);
    if (error_count > 0)
      $display("BENCH FAIL: %0d errors", error_count);
    else
      $display("BENCH PASS");
    $finish;
  endfunction

  always @(posedge clk_s)
    if (error_count >= MAX_ERRORS) begin
      $display("stopping after %0d errors", error_count);
      finish_bench();
    end

  function automatic void require(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  // TEST: WORKLOAD

  task automatic test_workload();
    logic [255:0] sets [4][4];
    longint base;
    real rate;
    boot();
    stimulus = STIM_RANDOM;
    ovr_rate = 256;
    for (int b = 0; b < 4; b++) begin
      sets[0][b] = random_set();
      sets[1][b] = ~sets[0][b];
      sets[2][b] = random_set();
      sets[3][b] = random_set();
      for (int s = 0; s < 4; s++)
        write_set(b, s, sets[s][b]);
    end
    read_set(2, 3);

    // second reset, so that set 0 is known from frame 0
    pulse_reset(6);
    count_enable = 1'b1;
    wait_ready();
    measure_apb();

    base = frame_index(cycle) + 1;
    wait_frame(base, 100);
    request_switch(6'd1, 6'd2, 6'd3, 6'd0);
    wait_frame(base + 1, 100);
    request_switch(6'd3, 6'd3, 6'd1, 6'd2);
    read_registers();
    wait_frame(base + 2, 700);
    request_switch(6'd2, 6'd0, 6'd0, 6'd1);
    read_registers();
    wait_frame(base + 4, 100);
    request_switch(6'd0, 6'd1, 6'd2, 6'd3);
    wait_frame(base + 6, 300);
    request_switch(6'd1, 6'd1, 6'd1, 6'd1);
    wait_frame(base + 8, 900);
    request_switch(6'd3, 6'd2, 6'd1, 6'd0);
    wait_frame(base + 10, 0);
    count_enable = 1'b0;

    rate = 8.0 * counted_words / real'(frame_start(base + 10) - (first_frame + TRIG_LATENCY));
    $display("FIGURE samples_per_cycle %0.3f", rate);
    require(counted_words > 5000, $sformatf("only %0d trigger words counted", counted_words));
    require(words_compared > 2 * 10000, "too few output words compared");
  endtask

  // TEST: LATENCY

  int latency_trig_max = 0;
  int latency_acq_max = 0;

  task automatic impulse_round(string label);
    int impulses;
    impulses = 0;
    stimulus = STIM_ZERO;
    wait_edges(48);
    for (int b = 0; b < 4; b++)
      for (int position = 0; position < 4; position++) begin
        longint e;
        e = cycle + 8;
        while ((e - release_edge) % 4 != position)
          e++;
        impulse_band = b;
        impulse_value = int'(test_random() % 1024) + 1024;
        if (test_random() % 2 != 0)
          impulse_value = -impulse_value;
        impulse_edge = e;
        probe_trig = -1;
        probe_acq = -1;
        probe_edge = e;
        wait_edge(e + 44);
        probe_edge = -1;
        if (probe_trig < 0 || probe_acq < 0)
          fail($sformatf("%s: impulse in band %0d at edge %0d never reached the ports", label, b, e));
        else begin
          if (probe_trig != TRIG_LATENCY - position % 2 || probe_acq != ACQ_LATENCY - position)
            fail($sformatf("%s: impulse in band %0d, position %0d: latency trig %0d acq %0d, expected %0d and %0d",
                           label, b, position, probe_trig, probe_acq, TRIG_LATENCY - position % 2,
                           ACQ_LATENCY - position));
          if (probe_trig > latency_trig_max)
            latency_trig_max = probe_trig;
          if (probe_acq > latency_acq_max)
            latency_acq_max = probe_acq;
        end
        impulses++;
      end
    impulse_edge = -1;
    $display("%s: %0d impulses, latency trig up to %0d, acq up to %0d", label, impulses, latency_trig_max,
             latency_acq_max);
  endtask

  task automatic test_latency();
    logic [255:0] set0 [4];
    logic [255:0] set5 [4];
    longint base;
    boot();
    stimulus = STIM_RANDOM;
    for (int b = 0; b < 4; b++) begin
      set0[b] = impulse_set();
      set5[b] = impulse_set();
    end
    write_set_all(0, set0);
    write_set_all(5, set5);

    // three resets with samples flowing, each followed by impulses
    for (int r = 1; r <= 3; r++) begin
      stimulus = STIM_RANDOM;
      wait_edges(200 + 37 * r);
      pulse_reset(2 + 3 * r);
      wait_edge(first_frame + 40);
      impulse_round($sformatf("reset %0d", r));
    end

    // and after a switch
    stimulus = STIM_RANDOM;
    wait_frame(frame_index(cycle) + 1, 100);
    request_switch(6'd5, 6'd5, 6'd5, 6'd5);
    base = frame_index(cycle);
    wait_frame(base + 1, 40);
    read(ADDR_ACTIVE);
    impulse_round("after switch to set 5");

    require(marker_rounds >= 4, $sformatf("markers checked after %0d releases, not after boot and three resets",
                                          marker_rounds));
    $display("FIGURE latency_trig_cycles %0d", latency_trig_max);
    $display("FIGURE latency_acq_cycles %0d", latency_acq_max);
    require(latency_trig_max == TRIG_LATENCY, $sformatf("trigger latency %0d, design value %0d", latency_trig_max,
                                                        TRIG_LATENCY));
    require(latency_acq_max == ACQ_LATENCY, $sformatf("acquisition latency %0d, design value %0d", latency_acq_max,
                                                      ACQ_LATENCY));
  endtask

  // TEST: RESETS

  task automatic test_resets();
    logic [255:0] set0 [4];
    logic [255:0] set1 [4];
    apb_result_t result;
    longint first_answer;
    boot();
    stimulus = STIM_RANDOM;
    for (int b = 0; b < 4; b++) begin
      set0[b] = random_set();
      set1[b] = random_set();
    end
    write_set_all(0, set0);
    write_set_all(1, set1);
    write_set(2, 9, random_set());
    pulse_reset(8);
    wait_ready();
    measure_apb();
    wait_frame(frame_index(cycle) + 1, 60);
    request_switch(6'd1, 6'd1, 6'd1, 6'd1);
    wait_frame(frame_index(cycle) + 1, 60);
    read_registers();

    // an over-range flag that presetn must leave alone
    ovr_force[2] = 1'b1;
    wait_edges(3);
    ovr_force[2] = 1'b0;
    wait_edges(OVR_DELAY + 8);
    read(ADDR_OVR);

    // presetn in the access phase of a read, then a read in the first cycle after it
    fork
      apb_request(1'b0, ADDR_ACTIVE, '0, 1'b1, result);
      begin
        wait (apb_in_access);
        @(negedge pclk);
        pulse_apb_reset(3);
      end
    join
    require(result.abandoned, "bench: the read was not abandoned by presetn");
    apb_expect(1'b0, coef_addr(1, 1, 4), '0, 1'b0, result);
    read_registers();

    // presetn late in a staging write, then the same set written whole
    fork
      apb(1'b1, coef_addr(1, 10, 3), test_random(), result);
      begin
        wait (apb_in_access);
        repeat (3) @(negedge pclk);
        pulse_apb_reset(2);
      end
    join
    require(result.abandoned, "bench: the write was not abandoned by presetn");
    write_set(1, 10, random_set());
    read_set(1, 10);

    // presetn while idle, then an access in the first cycle after it
    wait_edges(100);
    pulse_apb_reset(4);
    apb_expect(1'b0, ADDR_ID, '0, 1'b0, result);
    read_registers();

    // rst_n while a store waits: staging words of set 9 in lane 2, then word 7
    for (int w = 0; w < 7; w++)
      apb_write(coef_addr(2, 9, w), test_random());
    fork
      apb(1'b1, coef_addr(2, 9, 7), test_random(), result);
      begin
        wait (apb_active);
        @(posedge clk_s);
        rst_hold = 1'b1;
      end
    join
    require(result.error, "store waiting when rst_n fell ended without PSLVERR");

    // refused in reset, at once
    for (int i = 0; i < 3; i++) begin
      apb_expect(1'b0, ADDR_ID, '0, 1'b1, result);
      if (result.start_edge > reset_edge + READY_SYNC_EDGES && result.waits > REFUSE_WAITS)
        fail($sformatf("refusal in reset took %0d wait states", result.waits));
    end
    apb_expect(1'b1, ADDR_SWITCH, 32'h0303_0303, 1'b1, result);
    apb_expect(1'b1, coef_addr(0, 0, 7), 32'h1234_5678, 1'b1, result);
    rst_hold = 1'b0;

    // the first pclk cycle after the release, then reads until the bridge answers
    while (!running())
      @(posedge clk_s);
    apb_expect(1'b0, ADDR_ID, '0, 1'b1, result);
    first_answer = -1;
    for (int i = 0; i < 20 && first_answer < 0; i++) begin
      apb(1'b0, ADDR_ID, '0, result);
      if (!result.error)
        first_answer = result.end_edge;
    end
    if (first_answer < 0)
      fail("APB never answered after the rst_n release");
    else
      $display("first APB answer after the rst_n release ended at R+%0d", first_answer - release_edge);
    read_set(2, 9);
    read_registers();

    // one-cycle rst_n pulses in mid-traffic, each with a write waiting across
    // it, which must end with PSLVERR and write nothing
    for (int w = 0; w < 7; w++)
      apb_write(coef_addr(3, 12, w), test_random());
    apb_write(coef_addr(3, 12, 7), test_random());
    for (int w = 0; w < 7; w++)
      apb_write(coef_addr(3, 12, w), test_random());
    wait_edge(first_frame + 700);
    fork
      apb(1'b1, coef_addr(3, 12, 7), test_random(), result);
      begin
        wait (apb_active);
        pulse_reset(1);
      end
    join
    require(result.error, "store waiting across a one-cycle rst_n pulse ended without PSLVERR");
    read(ADDR_STATUS);
    wait_ready();
    read_registers();
    read_set(3, 12);
    read_set(0, 0);
    wait_edges(300);
    fork
      apb(1'b1, ADDR_SWITCH, 32'h0101_0101, result);
      begin
        wait (apb_active);
        pulse_reset(1);
      end
    join
    require(result.error, "SWITCH write waiting across a one-cycle rst_n pulse ended without PSLVERR");
    wait_ready();
    read_registers();

    // stores waiting across one-cycle pulses, rst_n falling 2 to 11 edges
    // after the setup, before the request can reach clk_q. Each must write
    // nothing, also when the request is still high as rst_q_n is released.
    for (int i = 0; i < 4; i++) begin
      wait_ready();
      for (int w = 0; w < 7; w++)
        apb_write(coef_addr(i, 20 + i, w), test_random());
      fork
        apb(1'b1, coef_addr(i, 20 + i, 7), test_random(), result);
        begin
          wait (apb_active);
          wait_edges(2 + 3 * i);
          pulse_reset(1);
        end
      join
      require(result.error, "store waiting across a one-cycle rst_n pulse ended without PSLVERR");
      wait_ready();
      read_set(i, 20 + i);
    end
    wait_edge(first_frame + 1200);
    request_switch(6'd1, 6'd0, 6'd1, 6'd0);
    wait_frame(frame_index(cycle) + 2, 100);
    read_registers();

    // over-range in every band up to rst_n, so that the samples just before
    // the reset carry the flag. OVR must read clear once the side is ready.
    for (int i = 0; i < 3; i++) begin
      wait_ready();
      ovr_force = 4'b1111;
      wait_edges(OVR_DELAY + 5 * i);
      pulse_reset(1 + 4 * i);
      ovr_force = 4'b0000;
      wait_ready();
      read(ADDR_OVR);
      read(ADDR_STATUS);
    end

    // SWITCH writes set up around a one-cycle rst_n pulse, the pulse swept
    // edge by edge over two pclk periods. A request issued just as the ready
    // level falls at pclk reaches clk_q in the last clk_q cycle of the
    // domain reset. It must be dropped like any other, so SWITCH reads 0.
    for (int i = 0; i < 24; i++) begin
      wait_ready();
      @(negedge pclk);
      fork
        apb(1'b1, ADDR_SWITCH, 32'h0102_0304 + 32'(i), result);
        begin
          wait_edges(i);
          pulse_reset(1);
        end
      join
      wait_ready();
      read(ADDR_SWITCH);
      read(ADDR_STATUS);
    end
    require(words_compared > 8000, "too few output words compared");
  endtask

  // TEST: SWITCH

  task automatic test_switch();
    logic [255:0] set0 [4];
    logic [255:0] set1 [4];
    logic [255:0] set2 [4];
    longint base;
    boot();
    stimulus = STIM_RANDOM;
    for (int b = 0; b < 4; b++) begin
      set0[b] = random_set();
      set1[b] = ~set0[b];
      set2[b] = random_set();
    end
    write_set_all(0, set0);
    write_set_all(1, set1);
    write_set_all(2, set2);
    pulse_reset(4);
    wait_ready();
    measure_apb();
    base = frame_index(cycle) + 1;

    // a write that ends just before the window applies at the next frame
    apb_wait_edge(before_window(base));
    request_switch(6'd1, 6'd1, 6'd1, 6'd1);
    read(ADDR_STATUS);
    wait_edge(window_edge(base) + 20);
    read(ADDR_STATUS);
    read(ADDR_ACTIVE);

    // a write that starts just after the window applies a frame later
    wait_frame(base + 1, 30);
    read(ADDR_STATUS);
    read(ADDR_ACTIVE);
    apb_wait_edge(window_edge(base + 1) + 1);
    request_switch(6'd0, 6'd0, 6'd0, 6'd0);
    wait_frame(base + 2, 30);
    read(ADDR_STATUS);
    read(ADDR_ACTIVE);

    // a write just after a frame start
    wait_frame(base + 3, 1);
    request_switch(6'd0, 6'd1, 6'd0, 6'd1);
    read(ADDR_ACTIVE);

    // two writes before one window, the later one applies
    wait_frame(base + 4, 60);
    read(ADDR_ACTIVE);
    request_switch(6'd1, 6'd1, 6'd1, 6'd1);
    read(ADDR_SWITCH);
    apb_wait_edge(before_window(base + 4) - apb_duration - 16);
    request_switch(6'd1, 6'd0, 6'd2, 6'd0);
    read(ADDR_SWITCH);

    // writes on both sides of one window
    wait_frame(base + 5, 30);
    read(ADDR_ACTIVE);
    read(ADDR_STATUS);
    apb_wait_edge(before_window(base + 5));
    request_switch(6'd0, 6'd1, 6'd1, 6'd0);
    apb_wait_edge(window_edge(base + 5) + 1);
    request_switch(6'd2, 6'd2, 6'd2, 6'd2);
    read(ADDR_STATUS);
    wait_frame(base + 6, 30);
    read(ADDR_ACTIVE);
    read(ADDR_STATUS);
    wait_frame(base + 7, 30);
    read(ADDR_ACTIVE);
    read(ADDR_STATUS);
    read(ADDR_FRAME);
    wait_frame(base + 7, 300);

    sweep_capture_end(8);
    require(words_compared > 14000, "too few output words compared");
  endtask

  // STATUS ACROSS THE END OF A CAPTURE

  // A read samples STATUS at the first clk_q edge after a fixed delay from its
  // setup, so it shows the state after edge e when it is set up less than that
  // delay before e. Reads across a frame start, where pending falls, and across
  // F_c + 1032, where busy falls, must agree on one delay. Busy falling a clk_q
  // cycle early or late leaves two reads that no single delay explains.
  realtime delay_low = 0.0;
  realtime delay_high = 0.0;
  int delay_reads = 0;

  function automatic bit bracket_delay(string flag, longint e, apb_result_t result, bit after);
    realtime lead;
    string side;
    lead = edge_time(e) - result.start_time;
    side = after ? "after" : "before";
    delay_reads++;
    if (verbose)
      $display("STATUS %h set up %0.2f ns before edge %0d: %s %s", result.rdata, lead, e, flag, side);
    if (after && lead < delay_high) begin
      if (lead > delay_low)
        delay_low = lead;
      return 1'b1;
    end
    if (!after && lead > delay_low) begin
      if (lead < delay_high)
        delay_high = lead;
      return 1'b1;
    end
    fail($sformatf("STATUS read set up %0.2f ns before edge %0d showed %s as %s that edge; the reads before it put the sampling delay between %0.2f and %0.2f ns",
                   lead, e, flag, side, delay_low, delay_high));
    return 1'b0;
  endfunction

  task automatic read_status_at(realtime start_time, output apb_result_t result);
    align_apb_start(start_time);
    apb(1'b0, ADDR_STATUS, '0, result);
    if (result.start_time < start_time - 0.15 || result.start_time > start_time + 0.15)
      fail($sformatf("bench: STATUS read set up at %0.2f ns, not at %0.2f ns", result.start_time, start_time));
    if (result.error)
      fail("STATUS read in the sweep ended with PSLVERR");
  endtask

  // Each round takes two frames: a switch and a capture arm in frame k, a read
  // across F_(k+1), where pending falls, and one across F_(k+1) + 1032. The
  // leads halve the bracket until it is narrow. After that each flag is read
  // just outside it, pending on one side and busy on the other, so that
  // neither flag alone can set the bracket.
  task automatic sweep_capture_end(int rounds);
    apb_result_t result;
    longint k;
    delay_low = 0.0;
    delay_high = 2.0 * clk_s_half * (apb_duration + 12);
    k = frame_index(cycle) + 1;
    for (int r = 0; r < rounds; r++) begin
      longint pending_edge;
      longint busy_edge;
      realtime lead;
      realtime margin;
      wait_frame(k, 150);
      request_switch(6'(r % 2), 6'(r % 2), 6'(r % 2), 6'(r % 2));
      apb_write(ADDR_CAPTURE, 32'h1);
      pending_edge = frame_start(k + 1);
      busy_edge = frame_start(k + 1) + CAPTURE_END_EDGES;

      // pending falls at F_(k+1)
      margin = 0.3 + 0.8 * (r % 4);
      if (delay_high - delay_low > 0.6)
        lead = (delay_low + delay_high) / 2.0;
      else
        lead = r % 2 == 0 ? delay_high + margin : delay_low - margin;
      read_status_at(edge_time(pending_edge) - lead, result);
      if (!bracket_delay("pending", pending_edge, result, !result.rdata[0]))
        break;

      // busy falls at F_c + 1032 and done is set with it
      if (delay_high - delay_low > 0.6)
        lead = (delay_low + delay_high) / 2.0;
      else
        lead = r % 2 == 0 ? delay_low - margin : delay_high + margin;
      read_status_at(edge_time(busy_edge) - lead, result);
      if (!result.rdata[1] && !result.rdata[2])
        fail($sformatf("STATUS %h across the end of a capture: neither busy nor done", result.rdata));
      if (!bracket_delay("capture busy", busy_edge, result, !result.rdata[1]))
        break;
      k += 2;
    end
    $display("STATUS sampling delay %0.2f to %0.2f ns after the setup, from %0d reads", delay_low, delay_high,
             delay_reads);
    require(delay_high - delay_low < 1.0, "bench: the STATUS sweep left the sampling delay open by 1 ns or more");
  endtask

  // TEST: COLLIDE

  // Coefficient traffic across the window of frame k. The store of word 7
  // starts about shift edges after the window. Staging already holds words 0
  // to 5 of the same set, so the store leaves it unchanged and the fetch has
  // one outcome wherever the two meet.
  task automatic hammer_window(longint k, int shift, int lane, int fetched_set, logic [255:0] contents);
    apb_wait_edge(window_edge(k) + shift - 2 * apb_period);
    read(coef_addr(lane, fetched_set, 0));
    apb_write(coef_addr(lane, fetched_set, 6), contents[32 * 6 +: 32]);
    apb_write(coef_addr(lane, fetched_set, 7), contents[32 * 7 +: 32]);
    read(coef_addr(lane, fetched_set, 7));
    read(coef_addr((lane + 1) % 4, 3, k % 8));
  endtask

  task automatic test_collide();
    logic [255:0] sets [4][4];
    logic [255:0] newer [4];
    apb_result_t result;
    longint base;
    boot();
    stimulus = STIM_RANDOM;
    ovr_rate = 50;
    for (int b = 0; b < 4; b++)
      for (int s = 0; s < 4; s++)
        sets[s][b] = random_set();
    for (int s = 0; s < 4; s++)
      write_set_all(s, sets[s]);
    pulse_reset(5);
    wait_ready();
    measure_apb();
    base = frame_index(cycle) + 1;

    // capture of frame base+1
    wait_frame(base, 600);
    apb_write(ADDR_CAPTURE, 32'h1);

    // capture busy: reads and writes refused, a second arm ignored
    wait_frame(base + 1, 20);
    read(ADDR_STATUS);
    for (int b = 0; b < 4; b++) begin
      apb_expect(1'b0, capture_addr(b, b * 17, b % 2), '0, 1'b1, result);
      apb_expect(1'b1, capture_addr(b, 3, 0), test_random(), 1'b1, result);
    end
    apb_write(ADDR_CAPTURE, 32'h1);
    read(ADDR_STATUS);
    wait_frame(base + 2, 60);
    read(ADDR_STATUS);
    apb_expect(1'b1, capture_addr(0, 0, 1), 32'hFFFF_FFFF, 1'b1, result);
    read(capture_addr(1, 5, 0));

    // fetches against coefficient traffic, the store swept across the window in steps of 6 edges
    for (int b = 0; b < 4; b++)
      for (int w = 0; w < 6; w++)
        apb_write(coef_addr(b, 2 + b % 2, w), sets[2 + b % 2][b][32 * w +: 32]);
    base = frame_index(cycle) + 1;
    for (int i = 0; i < 12; i++) begin
      int fetched_set;
      fetched_set = 2 + i % 2;
      apb_wait_edge(window_edge(base + i) + 20);
      request_switch(6'(fetched_set), 6'(fetched_set), 6'(fetched_set), 6'(fetched_set));
      hammer_window(base + 1 + i, 6 * i - 60, i % 4, fetched_set, sets[fetched_set][i % 4]);
    end
    read(ADDR_STATUS);
    read(ADDR_ACTIVE);

    // back to set 2
    wait_frame(frame_index(cycle) + 1, 40);
    request_switch(6'd2, 6'd2, 6'd2, 6'd2);

    // set 2 in use from the next frame while new contents are written to it
    wait_frame(frame_index(cycle) + 1, 40);
    for (int b = 0; b < 4; b++) begin
      newer[b] = random_set();
      write_set(b, 2, newer[b]);
    end
    read(ADDR_ACTIVE);
    read_set(3, 2);

    // fetched again, the new contents apply
    wait_frame(frame_index(cycle) + 1, 40);
    request_switch(6'd2, 6'd2, 6'd2, 6'd2);
    wait_frame(frame_index(cycle) + 1, 40);
    read(ADDR_ACTIVE);
    wait_edges(600);

    // APB during a sample-side reset
    fork
      begin
        for (int i = 0; i < 4; i++)
          read(i % 2 != 0 ? ADDR_ID : coef_addr(i, 1, i));
      end
      begin
        wait (apb_active);
        wait_edges(3);
        pulse_reset(30);
      end
    join
    wait_ready();

    // capture contents, kept across the reset
    read(ADDR_STATUS);
    for (int i = 0; i < 256; i++)
      for (int half = 0; half < 2; half++)
        read(capture_addr(0, i, half));
    for (int b = 1; b < 4; b++)
      for (int i = 0; i < 24; i++)
        read(capture_addr(b, (i * 37 + b * 11) % 256, i % 2));

    // test_mode high: the design runs on clk_s alone and a capture and a
    // store are attempted, but the SRAMs are disabled and keep their contents
    wait_edges(100);
    ports_free = 1'b1;
    test_hold = 1'b1;
    wait_edges(200);
    apb_request(1'b1, ADDR_CAPTURE, 32'h1, 1'b1, result);
    for (int b = 0; b < 4; b++)
      for (int w = 0; w < 8; w++)
        apb_request(1'b1, coef_addr(b, 1, w), test_random(), 1'b1, result);
    wait_edges(1000);
    test_hold = 1'b0;
    wait_edges(20);
    pulse_apb_reset(3);
    pulse_reset(10);
    wait_ready();
    read(ADDR_STATUS);
    for (int b = 0; b < 4; b++)
      read_set(b, 1);
    for (int i = 0; i < 64; i++)
      read(capture_addr(i % 4, (i * 53) % 256, i % 2));
    require(reads_checked > 600, "too few APB reads checked");
  endtask

  // TEST: SATURATE

  task automatic test_saturate();
    logic [255:0] full [4];
    logic [255:0] set0 [4];
    longint base;
    boot();
    stimulus = STIM_FULL_SCALE;
    for (int b = 0; b < 4; b++) begin
      full[b] = saturating_set(b);
      set0[b] = random_set();
    end
    write_set_all(62, full);
    write_set_all(0, set0);
    pulse_reset(3);
    wait_ready();
    measure_apb();
    read(ADDR_OVR);
    wait_frame(frame_index(cycle) + 1, 100);
    request_switch(6'd62, 6'd62, 6'd62, 6'd62);
    base = frame_index(cycle);
    wait_frame(base + 1, 100);
    read(ADDR_ACTIVE);

    // sticky flags, set by band and cleared by writing one
    ovr_force = 4'b1010;
    wait_edges(3);
    ovr_force = 4'b0000;
    wait_edges(OVR_DELAY + 8);
    read(ADDR_OVR);
    apb_write(ADDR_OVR, 32'h0000_0002);
    read(ADDR_OVR);
    apb_write(ADDR_OVR, 32'h0000_0000);
    read(ADDR_OVR);
    wait_edges(20);
    ovr_force = 4'b0001;
    wait_edges(1);
    ovr_force = 4'b0000;
    wait_edges(OVR_DELAY + 8);
    read(ADDR_OVR);
    apb_write(ADDR_OVR, 32'hFFFF_FFFF);
    read(ADDR_OVR);

    // capture with over-range samples in every band
    wait_frame(frame_index(cycle) + 1, 200);
    apb_write(ADDR_CAPTURE, 32'h1);
    wait_frame(frame_index(cycle) + 1, 0);
    ovr_rate = 16;
    wait_edges(FRAME_EDGES + 8);
    ovr_rate = 0;
    wait_edges(CAPTURE_SLACK + OVR_DELAY);
    read(ADDR_STATUS);
    read(ADDR_OVR);
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < 16; i++)
        read(capture_addr(b, (i * 29 + b * 7) % 256, (i + b) % 2));
    read(capture_addr(3, 255, 1));
    apb_write(ADDR_OVR, 32'h0000_000F);
    read(ADDR_OVR);

    // the last capture word, read as soon as the capture lets it, at an offset
    // that moves from capture to capture
    ovr_rate = 8;
    for (int i = 0; i < 10; i++) begin
      wait_frame(frame_index(cycle) + 1, 300);
      apb_write(ADDR_CAPTURE, 32'h1);
      apb_wait_edge(capture_start + FRAME_EDGES - 50 + 5 * i);
      for (int r = 0; r < 4; r++)
        read(capture_addr(i % 4, 255, 1));
    end
    ovr_rate = 0;
    wait_edges(600);

    $display("saturation counts, high and low: branch %0d %0d, Horner %0d %0d, corrected %0d %0d, output %0d %0d",
             clamp_high[0], clamp_low[0], clamp_high[1], clamp_low[1], clamp_high[2], clamp_low[2],
             clamp_high[3], clamp_low[3]);
    require(clamp_high[STAGE_BRANCH] > 0, "no branch output saturated");
    require(clamp_high[STAGE_HORNER] > 0 && clamp_low[STAGE_HORNER] > 0, "Horner step 1 did not saturate both ways");
    require(clamp_high[STAGE_CORRECTED] > 0 && clamp_low[STAGE_CORRECTED] > 0,
            "corrected sample did not saturate both ways");
    require(clamp_high[STAGE_OUTPUT] > 0 && clamp_low[STAGE_OUTPUT] > 0, "output did not saturate both ways");
  endtask

  // TEST: ROUNDING

  task automatic test_rounding();
    logic [255:0] set0 [4];
    logic [255:0] set1 [4];
    int unsigned clamped;
    boot();
    stimulus = STIM_RANDOM;
    for (int b = 0; b < 4; b++) begin
      set0[b] = rounding_set(b);
      set1[b] = rounding_set(b + 1);
    end
    write_set_all(0, set0);
    write_set_all(1, set1);
    pulse_reset(4);
    wait_ready();
    wait_frame(50, 100);
    request_switch(6'd1, 6'd1, 6'd1, 6'd1);
    wait_frame(100, 0);
    clamped = clamp_high[STAGE_OUTPUT] + clamp_low[STAGE_OUTPUT];
    $display("rounding: %0d output samples saturated", clamped);
    require(words_compared > 2 * 100000, "too few output words compared");
    require(clamped < 100000 / 10, "more than a tenth of the output saturated");
  endtask

  // TEST: VECTORS

  string vector_folder = "tests/cases";

  // Every line must be read, so entries are filled with a mark outside the data width first.
  function automatic bit load_vectors();
    bit complete;
    complete = 1'b1;
    for (int i = 0; i < 4096; i++) begin
      vector_samples[i] = 64'hFFFF_0000_0000_0000;
      expected_set1[i] = 64'hFFFF_0000_0000_0000;
      expected_set62[i] = 64'hFFFF_0000_0000_0000;
    end
    for (int i = 0; i < 256; i++)
      vector_sets[i] = {4'hF, 256'd0};
    $readmemh({vector_folder, "/sets.hex"}, vector_sets);
    $readmemh({vector_folder, "/samples.hex"}, vector_samples);
    $readmemh({vector_folder, "/expected_set1.hex"}, expected_set1);
    $readmemh({vector_folder, "/expected_set62.hex"}, expected_set62);
    for (int i = 0; i < 256; i++)
      if (vector_sets[i][259:256] != 4'h0) begin
        fail($sformatf("sets.hex: line %0d missing or wider than 256 bits", i));
        complete = 1'b0;
        break;
      end
    for (int i = 0; i < 4096; i++) begin
      if (vector_samples[i][63:52] != '0) begin
        fail($sformatf("samples.hex: line %0d missing or wider than 52 bits", i));
        complete = 1'b0;
        break;
      end
      if (expected_set1[i][63:48] != '0 || expected_set62[i][63:48] != '0) begin
        fail($sformatf("expected_set1.hex or expected_set62.hex: line %0d missing or wider than 48 bits", i));
        complete = 1'b0;
        break;
      end
    end
    return complete;
  endfunction

  // The bench's arithmetic against the model's files, on their own.
  function automatic logic [47:0] expected_line(int set, int line);
    return set == 1 ? expected_set1[line][47:0] : expected_set62[line][47:0];
  endfunction

  function automatic void compare_reference(int set);
    int mismatches;
    mismatches = 0;
    for (int n = 0; n < 4096; n++) begin
      longint product_sum [4];
      logic [47:0] line;
      for (int j = 0; j < 4; j++)
        product_sum[j] = 0;
      for (int b = 0; b < 4; b++) begin
        int x [MAX_TAPS];
        longint product [4];
        for (int k = 0; k < MAX_TAPS; k++)
          x[k] = n - k >= 0 ? int'($signed(vector_samples[n - k][13 * b +: 12])) : 0;
        lane_products(VECTOR_TAPS, vector_sets[b * 64 + set][255:0], x, product);
        for (int j = 0; j < 4; j++)
          product_sum[j] += product[j];
      end
      for (int j = 0; j < 4; j++)
        line[12 * j +: 12] = 12'(output_sample(product_sum[j]));
      vector_lines_compared++;
      if (line !== expected_line(set, n)) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("reference against expected_set%0d.hex line %0d: bench %h file %h", set, n, line,
                         expected_line(set, n)));
        else
          error_count++;
      end
    end
    $display("reference against expected_set%0d.hex: 4096 lines, %0d mismatches", set, mismatches);
  endfunction

  task automatic test_vectors();
    logic [255:0] set1 [4];
    logic [255:0] set62 [4];
    longint start;
    void'($value$plusargs("vectors=%s", vector_folder));
    if (!load_vectors()) begin
      fail({"model vectors not readable in ", vector_folder});
      return;
    end
    compare_reference(1);
    compare_reference(62);

    // the same streams through the design
    boot();
    stimulus = STIM_VECTORS;
    vector_start = -1;
    for (int b = 0; b < 4; b++) begin
      set1[b] = vector_sets[b * 64 + 1][255:0];
      set62[b] = vector_sets[b * 64 + 62][255:0];
    end
    write_set_all(1, set1);
    write_set_all(62, set62);
    wait_frame(frame_index(cycle) + 1, 20);
    request_switch(6'd1, 6'd1, 6'd1, 6'd1);
    start = frame_start(frame_index(cycle) + 1);
    vector_set = 1;
    vector_start = start;
    wait_edge(start + 4096 + 40);
    request_switch(6'd62, 6'd62, 6'd62, 6'd62);
    start = frame_start(frame_index(cycle) + 1);
    wait_edge(start - 8);
    vector_set = 62;
    vector_start = start;
    wait_edge(start + 4096 + 40);

    // The design is always held to the bench's arithmetic, and to the files only at their TAPS.
    require(vector_lines_compared == 2 * 4096, "the reference was not compared with both files");
    require(words_compared > 2 * 8192, "too few output words compared");
    if (TAPS == VECTOR_TAPS)
      require(port_lines_compared == 2 * 4096, $sformatf("%0d vector lines compared at the ports, not 8192", port_lines_compared));
    else
      fail($sformatf("the model vectors are for TAPS %0d and the lane has TAPS %0d, so the ports were not compared with them",
                     VECTOR_TAPS, TAPS));
  endtask

  // RUN

  realtime watchdog_ns;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    case (test_name)
      "workload": watchdog_ns = 45000.0;
      "latency": watchdog_ns = 25000.0;
      "resets": watchdog_ns = 75000.0;
      "switch": watchdog_ns = 50000.0;
      "collide": watchdog_ns = 200000.0;
      "saturate": watchdog_ns = 90000.0;
      "vectors": watchdog_ns = 30000.0;
      "rounding": watchdog_ns = 180000.0;
      default: watchdog_ns = 1000.0;
    endcase
    for (int b = 0; b < 4; b++) begin
      last_store_end[b] = -100000;
      last_store_set[b] = -1;
      last_store_changed[b] = 1'b0;
      ovr_either_until[b] = 0;
      ovr_last_sample[b] = -100000;
      for (int s = 0; s < 64; s++)
        sram_known[b][s] = 1'b0;
    end
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_bench();
      end
    join_none
    wait (clk_s_half > 0.0);
    $display("test %s, clk_s period %0.4f ns, TAPS %0d", test_name, 2.0 * clk_s_half, TAPS);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "resets": test_resets();
      "switch": test_switch();
      "collide": test_collide();
      "saturate": test_saturate();
      "vectors": test_vectors();
      "rounding": test_rounding();
      default: fail({"unknown test ", test_name});
    endcase
    wait_edges(40);
    finish_bench();
  end

endmodule
