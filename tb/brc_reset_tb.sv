`timescale 1ns/100fs

module brc_reset_tb;

  // DESIGN CONSTANTS

  localparam int READY_EDGES = 32;               // R+32, the first edge out of reset
  localparam int CLOCK_Q_FIRST = 16;             // clk_q rises at R+16+4m
  localparam int LEVEL_FALL_EDGES = 5;           // ready level low with rst_q_n, at most 5 edges after rst_n sampled low
  localparam int LEVEL_SEEN_CYCLES = 3;          // pclk cycles for the APB side to see the ready level
  localparam int WAITING_END_CYCLES = 9;         // pclk cycles for a waiting transfer to end once the level falls
  localparam int MAX_WAITS = 8;                  // wait states of any transfer at the rated clocks
  localparam real RATED_PERIOD_NS = 0.88889;
  localparam logic [31:0] ID_VALUE = 32'h4D42_5243;
  localparam logic [15:0] ADDR_ID = 16'h0000;

  // BENCH LIMITS

  localparam longint UNITS_PER_NS = 10000;       // steps of 100 fs
  localparam longint PCLK_UNITS = 100000;
  localparam int APB_TIMEOUT = 60;               // pclk cycles in the access phase
  localparam int READY_POLLS = 40;
  localparam int PHASES = 4;
  localparam int FINE_STEP = 2;
  localparam int EARLY_FIRST = -72;              // rst_n before the setup, coarse
  localparam int FINE_FIRST = -12;
  localparam int FINE_AFTER_END = 12;            // fine offsets run this far past the transfer's end
  localparam int EARLY_STEP = 6;
  localparam int MAX_ERRORS = 60;

  // PORTS

  logic clk_s = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [15:0] paddr = '0;
  logic [31:0] pwdata = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire [95:0] trig_data;
  wire trig_phase;
  wire [191:0] acq_data;
  wire acq_phase;
  wire [19:0] scan_out;

  metope_brc dut (
    .clk_s(clk_s),
    .rst_n(rst_n),
    .band0_data(12'd0),
    .band0_ovr(1'b0),
    .band1_data(12'd0),
    .band1_ovr(1'b0),
    .band2_data(12'd0),
    .band2_ovr(1'b0),
    .band3_data(12'd0),
    .band3_ovr(1'b0),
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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // CLOCKS

  // clk_s edges fall on even multiples of 100 fs and pclk edges on odd ones,
  // so the two clocks never share a time step. Edge n of clk_s comes at
  // (2n - 1) half periods.
  real period_ns = 0.88889;
  longint half_units = 0;
  longint pclk_stretch = 0;                      // added once to a low phase of pclk
  longint cycle = 0;                             // number of the last clk_s rising edge
  bit rated = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    half_units = 2 * longint'($floor(period_ns * 2500.0 + 0.5));
    rated = period_ns > 0.99 * RATED_PERIOD_NS && period_ns < 1.01 * RATED_PERIOD_NS;
    fork
      forever begin
        #(real'(half_units) / UNITS_PER_NS);
        cycle = cycle + 1;
        clk_s = 1'b1;
        #(real'(half_units) / UNITS_PER_NS);
        clk_s = 1'b0;
      end
      begin
        #3.0001;
        forever begin
          pclk = 1'b1;
          #5.0;
          pclk = 1'b0;
          #(real'(PCLK_UNITS / 2 + pclk_stretch) / UNITS_PER_NS);
          pclk_stretch = 0;
        end
      end
    join_none
  end

  // The time is taken into a variable first: Verilator reads $realtime in
  // an expression as whole time units.
  function automatic longint now_units();
    realtime now;
    now = $realtime;
    return longint'(now * real'(UNITS_PER_NS));
  endfunction

  function automatic longint edge_units(longint n);
    return (2 * n - 1) * half_units;
  endfunction

  task automatic wait_edge(longint e);
    while (cycle < e)
      @(posedge clk_s);
  endtask

  // The pclk rising edge after the next one comes at rise, by lengthening
  // one low phase. rise must be an odd multiple of 100 fs.
  task automatic align_pclk(longint rise);
    longint now;
    @(posedge pclk);
    now = now_units();
    if (rise < now + PCLK_UNITS) begin
      fail($sformatf("bench: a pclk edge cannot be placed at %0d, the time is %0d", rise, now));
      return;
    end
    pclk_stretch = rise - now - PCLK_UNITS;
    @(posedge pclk);
  endtask

  // RESETS

  // rst_n is driven after the falling clk_s edge, so that it is sampled low
  // at pulse_edge alone, one clk_s cycle.
  bit rst_hold = 1'b1;
  longint pulse_edge = -1;
  longint release_edge = -1;                     // R, the first edge that samples rst_n high
  bit low_seen = 1'b0;

  always @(negedge clk_s)
    rst_n = !(rst_hold || cycle + 1 == pulse_edge);

  always @(posedge clk_s)
    if (!rst_n)
      low_seen = 1'b1;
    else if (low_seen) begin
      low_seen = 1'b0;
      release_edge = cycle;
    end

  // ERRORS

  string test_name = "store_reset";
  bit verbose = 1'b0;
  int error_count = 0;
  bit point_failed = 1'b0;

  function automatic void fail(string message);
    error_count++;
    point_failed = 1'b1;
    if (error_count <= MAX_ERRORS)
      $display("ERROR at %0.1f ns, clk_s edge %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void finish_bench();
    if (error_count > 0)
      $display("BENCH FAIL: %0d errors", error_count);
    else
      $display("BENCH PASS");
    $finish;
  endfunction

  // RANDOM NUMBERS

  int unsigned test_state = 32'h6A09_E667;

  function automatic int unsigned test_random();
    test_state ^= test_state << 13;
    test_state ^= test_state >> 17;
    test_state ^= test_state << 5;
    return test_state;
  endfunction

  function automatic logic [255:0] random_set();
    logic [255:0] bits;
    for (int w = 0; w < 8; w++)
      bits[32 * w +: 32] = test_random();
    return bits;
  endfunction

  // Every word differs from the same word of other.
  function automatic logic [255:0] other_set(logic [255:0] other);
    logic [255:0] bits;
    bits = random_set();
    for (int w = 0; w < 8; w++)
      if (bits[32 * w +: 32] == other[32 * w +: 32])
        bits[32 * w +: 32] = ~other[32 * w +: 32];
    return bits;
  endfunction

  function automatic logic [15:0] coef_addr(int lane, int set, int word);
    return 16'h4000 + 16'(lane) * 16'h1000 + 16'(((set << 3) | word) << 2);
  endfunction

  // APB MASTER

  typedef struct {
    logic error;
    logic [31:0] rdata;
    longint setup_time;                          // pclk edge of the setup phase, in 100 fs
    longint setup_edge;                          // last clk_s edge before it
    longint end_time;                            // pclk edge that takes PREADY
    longint end_edge;
    int waits;
  } transfer_t;

  longint drive_point = -1;

  // Inputs change 1 ns after the falling pclk edge. A transfer that follows
  // at once keeps psel high.
  task automatic apb_transfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                              output transfer_t result);
    if (now_units() != drive_point) begin
      @(negedge pclk);
      #1.0;
    end

    // setup
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = write ? wdata : test_random();
    @(posedge pclk);
    result.setup_time = now_units();
    result.setup_edge = cycle;
    @(negedge pclk);
    #1.0;

    // access
    penable = 1'b1;
    result.waits = 0;
    #0.5;
    while (pready !== 1'b1) begin
      @(negedge pclk);
      #1.5;
      result.waits++;
      if (result.waits > APB_TIMEOUT) begin
        fail($sformatf("APB %s 0x%04h set up at edge %0d got no PREADY in %0d pclk cycles",
                       write ? "write" : "read", addr, result.setup_edge, APB_TIMEOUT));
        finish_bench();
      end
    end
    result.error = pslverr;
    result.rdata = prdata;
    @(posedge pclk);
    result.end_time = now_units();
    result.end_edge = cycle;
    @(negedge pclk);
    #1.0;
    psel = 1'b0;
    penable = 1'b0;
    drive_point = now_units();
    if (result.error !== 1'b0 && result.error !== 1'b1)
      fail($sformatf("APB %s 0x%04h ended with PSLVERR %b", write ? "write" : "read", addr, result.error));
    if (rated && result.waits > MAX_WAITS)
      fail($sformatf("APB %s 0x%04h set up at edge %0d had %0d wait states", write ? "write" : "read", addr,
                     result.setup_edge, result.waits));
  endtask

  // A transfer while the sample side is ready, which must be served.
  task automatic served_write(input logic [15:0] addr, input logic [31:0] data);
    transfer_t result;
    apb_transfer(1'b1, addr, data, result);
    if (result.error !== 1'b0)
      fail($sformatf("APB write 0x%04h at edge %0d (R+%0d) ended with PSLVERR", addr, result.setup_edge,
                     result.setup_edge - release_edge));
  endtask

  task automatic served_read(input logic [15:0] addr, output logic [31:0] data);
    transfer_t result;
    apb_transfer(1'b0, addr, '0, result);
    data = result.rdata;
    if (result.error !== 1'b0)
      fail($sformatf("APB read 0x%04h at edge %0d (R+%0d) ended with PSLVERR", addr, result.setup_edge,
                     result.setup_edge - release_edge));
  endtask

  task automatic write_set(input int lane, input int set, input logic [255:0] value);
    for (int w = 0; w < 8; w++)
      served_write(coef_addr(lane, set, w), value[32 * w +: 32]);
  endtask

  task automatic read_set(input int lane, input int set, output logic [255:0] seen);
    logic [31:0] data;
    for (int w = 0; w < 8; w++) begin
      served_read(coef_addr(lane, set, w), data);
      seen[32 * w +: 32] = data;
    end
  endtask

  // Words that differ from expected, and whether they hold the other outcome's data.
  function automatic string set_differences(logic [255:0] seen, logic [255:0] expected, logic [255:0] other,
                                            string other_name);
    string text;
    text = "";
    for (int w = 0; w < 8; w++)
      if (seen[32 * w +: 32] !== expected[32 * w +: 32]) begin
        text = {text, $sformatf(" word %0d seen %h expected %h", w, seen[32 * w +: 32], expected[32 * w +: 32])};
        if (seen[32 * w +: 32] === other[32 * w +: 32])
          text = {text, ", ", other_name};
        text = {text, ";"};
      end
    return text;
  endfunction

  // READY AFTER A RESET

  // Reads alternate between ID and one coefficient word until one is served.
  // A read set up after the edge that sampled rst_n low and before R+32 must
  // be refused, and one set up more than three pclk cycles after R+32 must
  // be served. A refused read returns 0.
  int unsigned refused_reads = 0;

  task automatic wait_ready(input longint low_edge, input logic [15:0] word_addr, input logic [31:0] word_value,
                            input bit word_known);
    transfer_t result;
    longint ready_edge;
    bit served;
    wait_edge(low_edge + 1);
    ready_edge = low_edge + 1 + READY_EDGES;
    served = 1'b0;
    for (int i = 0; i < READY_POLLS && !served; i++) begin
      bit by_id;
      logic [15:0] addr;
      by_id = i % 2 == 0;
      addr = by_id ? ADDR_ID : word_addr;
      apb_transfer(1'b0, addr, '0, result);
      if (result.error === 1'b1) begin
        refused_reads++;
        if (result.rdata !== '0)
          fail($sformatf("refused read 0x%04h at edge %0d (R+%0d) returned %h, not 0", addr, result.setup_edge,
                         result.setup_edge - (low_edge + 1), result.rdata));
        if (result.setup_time > edge_units(ready_edge) + LEVEL_SEEN_CYCLES * PCLK_UNITS)
          fail($sformatf("read 0x%04h at edge %0d (R+%0d) refused, long after the release", addr,
                         result.setup_edge, result.setup_edge - (low_edge + 1)));
        continue;
      end
      served = 1'b1;
      if (result.setup_time > edge_units(low_edge) && result.setup_time < edge_units(ready_edge))
        fail($sformatf("read 0x%04h at edge %0d (R+%0d), set up in reset, ended without PSLVERR", addr,
                       result.setup_edge, result.setup_edge - (low_edge + 1)));
      else if (by_id && result.rdata !== ID_VALUE)
        fail($sformatf("ID read at edge %0d (R+%0d) returned %h", result.setup_edge,
                       result.setup_edge - (low_edge + 1), result.rdata));
      else if (!by_id && word_known && result.rdata !== word_value)
        fail($sformatf("read 0x%04h at edge %0d (R+%0d) returned %h, expected %h", addr, result.setup_edge,
                       result.setup_edge - (low_edge + 1), result.rdata, word_value));
    end
    if (!served) begin
      fail($sformatf("no read served in %0d tries after the release at edge %0d", READY_POLLS, low_edge + 1));
      finish_bench();
    end
  endtask

  // ONE OFFSET

  typedef enum int {SPAN_IN_RESET, SPAN_ACROSS, SPAN_BEFORE, SPAN_AFTER_RELEASE} span_t;

  function automatic string span_name(span_t span);
    case (span)
      SPAN_IN_RESET: return "set up in reset";
      SPAN_ACROSS: return "waiting at the reset";
      SPAN_BEFORE: return "ended before the reset";
      default: return "set up after R+32";
    endcase
  endfunction

  int unsigned points = 0;
  int unsigned ended_error = 0;
  int unsigned ended_ok = 0;
  int unsigned violated = 0;
  int unsigned span_count [4] = '{default: 0};
  int unsigned span_error [4] = '{default: 0};
  int longest_transfer = 0;                      // clk_s edges from setup to end of a served write
  string violated_offsets = "";

  // Setup phases spread over one clk_q period, each at another point of its
  // clk_s cycle.
  function automatic longint phase_units(int phase);
    return (8 * half_units * phase / PHASES + 1000 + 2000 * phase) | 1;
  endfunction

  // With store set, words 0 to 6 are staged with new data and the word 7
  // write that stores them meets the reset. Otherwise the write of one
  // staging word meets it, and a word 7 write after the release stores the
  // staging register.
  task automatic sweep_point(input bit store, input int phase, input int offset, input int lane, input int set,
                             input int word);
    logic [255:0] old_set;
    logic [255:0] new_set;
    logic [255:0] expected;
    logic [255:0] other;
    logic [255:0] seen;
    logic [31:0] stored_word;
    logic [31:0] poll_word;
    transfer_t result;
    longint earliest;
    longint clock_q;
    longint setup_time;
    longint setup_edge;
    longint low_edge;
    span_t span;
    string label;
    string outcome;
    point_failed = 1'b0;
    label = store ? "store" : "staging";
    label = $sformatf("%s phase %0d offset %0d (lane %0d set %0d word %0d)", label, phase, offset, lane, set, word);
    old_set = random_set();
    new_set = other_set(old_set);

    // known contents
    write_set(lane, set, old_set);
    read_set(lane, set, seen);
    if (seen !== old_set)
      fail($sformatf("%s, before the reset: lane %0d set %0d%s", label, lane, set,
                     set_differences(seen, old_set, old_set, "")));
    if (store)
      for (int w = 0; w < 7; w++)
        served_write(coef_addr(lane, set, w), new_set[32 * w +: 32]);

    // setup at a chosen phase of clk_q, and rst_n low at setup edge + offset
    earliest = now_units() + 3 * PCLK_UNITS;
    if (edge_units(cycle + 4 - offset) > earliest)
      earliest = edge_units(cycle + 4 - offset);
    clock_q = release_edge + CLOCK_Q_FIRST;
    while (edge_units(clock_q) + phase_units(phase) < earliest)
      clock_q += 4;
    setup_time = edge_units(clock_q) + phase_units(phase);
    setup_edge = clock_q + phase_units(phase) / (2 * half_units);
    low_edge = setup_edge + offset;
    pulse_edge = low_edge;
    align_pclk(setup_time - PCLK_UNITS);
    apb_transfer(1'b1, coef_addr(lane, set, word), new_set[32 * word +: 32], result);
    if (result.setup_time != setup_time || result.setup_edge != setup_edge)
      fail($sformatf("bench: %s set up at %0d (edge %0d), placed at %0d (edge %0d)", label, result.setup_time,
                     result.setup_edge, setup_time, setup_edge));

    // what the transfer met
    if (result.setup_time > edge_units(low_edge) && result.setup_time < edge_units(low_edge + 1 + READY_EDGES))
      span = SPAN_IN_RESET;
    else if (result.setup_time > edge_units(low_edge + 1 + READY_EDGES))
      span = SPAN_AFTER_RELEASE;
    else if (result.end_time < edge_units(low_edge))
      span = SPAN_BEFORE;
    else
      span = SPAN_ACROSS;
    if (span == SPAN_IN_RESET && result.error !== 1'b1)
      fail($sformatf("%s: write set up in reset ended without PSLVERR", label));
    if (span == SPAN_BEFORE && result.error !== 1'b0)
      fail($sformatf("%s: write that ended before the reset ended with PSLVERR", label));
    if (span == SPAN_ACROSS && result.end_time > edge_units(low_edge + LEVEL_FALL_EDGES) + WAITING_END_CYCLES * PCLK_UNITS)
      fail($sformatf("%s: write waiting at the reset ended %0d edges after rst_n was sampled low", label,
                     result.end_edge - low_edge));

    // release, then the contents
    poll_word = store && result.error === 1'b0 ? new_set[32 * word +: 32] : old_set[32 * word +: 32];
    wait_ready(low_edge, coef_addr(lane, set, word), poll_word, result.error === 1'b0 || result.error === 1'b1);
    if (store)
      expected = result.error ? old_set : new_set;
    else begin
      stored_word = test_random();
      served_write(coef_addr(lane, set, 7), stored_word);
      expected = old_set;
      if (!result.error)
        expected[32 * word +: 32] = new_set[32 * word +: 32];
      expected[255:224] = stored_word;
    end
    other = expected;
    if (store)
      other = result.error ? new_set : old_set;
    else
      other[32 * word +: 32] = result.error ? new_set[32 * word +: 32] : old_set[32 * word +: 32];
    read_set(lane, set, seen);
    if (seen !== expected) begin
      string what;
      if (result.error)
        what = "the refused write's data";
      else
        what = "the data from before the served write";
      fail($sformatf("%s, after a write that ended with PSLVERR %b: lane %0d set %0d%s", label, result.error, lane,
                     set, set_differences(seen, expected, other, what)));
    end

    // record
    points++;
    span_count[span]++;
    if (result.error === 1'b1) begin
      ended_error++;
      span_error[span]++;
    end
    else
      ended_ok++;
    outcome = $sformatf("%s: set up at edge %0d, rst_n low at edge %0d, ended at edge %0d (%0d pclk waits, %0d edges after rst_n low) with PSLVERR %b, %s",
                        label, result.setup_edge, low_edge, result.end_edge, result.waits,
                        result.end_edge - low_edge, result.error, span_name(span));
    if (point_failed) begin
      violated++;
      violated_offsets = {violated_offsets, $sformatf(" %0d/%0d", phase, offset)};
      $display("VIOLATION %s", outcome);
    end
    else if (verbose)
      $display("point %s", outcome);
  endtask

  // SWEEP

  task automatic boot();
    rst_hold = 1'b1;
    presetn = 1'b0;
    wait_edge(48);
    @(negedge pclk);
    presetn = 1'b1;
    wait_edge(64);
    rst_hold = 1'b0;
    wait_ready(64, coef_addr(0, 1, 0), '0, 1'b0);
  endtask

  // A served write's length in clk_s edges, with rst_n far away.
  task automatic measure_transfer();
    transfer_t result;
    for (int i = 0; i < 8; i++) begin
      apb_transfer(1'b1, coef_addr(i % 4, 63, i % 7), test_random(), result);
      if (result.error !== 1'b0)
        fail("APB write ended with PSLVERR with the sample side ready");
      if (result.end_edge - result.setup_edge > longest_transfer)
        longest_transfer = int'(result.end_edge - result.setup_edge);
    end
  endtask

  task automatic sweep(input bit store);
    int last;
    int index;
    index = 0;
    measure_transfer();
    last = longest_transfer + FINE_AFTER_END;
    $display("served write %0d clk_s edges from setup to end, offsets %0d to %0d", longest_transfer,
             EARLY_FIRST, last);
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int offset = EARLY_FIRST + 2 * phase; offset < FINE_FIRST; offset += EARLY_STEP) begin
        sweep_point(store, phase, offset, index % 4, 1 + (index * 13) % 63, store ? 7 : index % 7);
        index++;
      end
      for (int offset = FINE_FIRST + phase % FINE_STEP; offset <= last; offset += FINE_STEP) begin
        sweep_point(store, phase, offset, index % 4, 1 + (index * 13) % 63, store ? 7 : index % 7);
        index++;
      end
    end
    $display("SUMMARY test=%s offsets=%0d pslverr=%0d ok=%0d violated=%0d refused_reads=%0d", test_name, points,
             ended_error, ended_ok, violated, refused_reads);
    for (int s = 0; s < 4; s++)
      $display("  %s: %0d offsets, %0d with PSLVERR", span_name(span_t'(s)), span_count[s], span_error[s]);
    if (violated > 0)
      $display("  violated at phase/offset:%s", violated_offsets);
  endtask

  // RUN

  realtime watchdog_ns = 1500000.0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_bench();
      end
    join_none
    wait (half_units > 0);
    $display("test %s, clk_s period %0.4f ns", test_name, real'(2 * half_units) / UNITS_PER_NS);
    boot();
    case (test_name)
      "store_reset": sweep(1'b1);
      "staging_reset": sweep(1'b0);
      default: fail({"unknown test ", test_name});
    endcase
    finish_bench();
  end

endmodule
