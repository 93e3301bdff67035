`timescale 1ns / 1ps

// Shift test of all 20 scan chains of metope_brc, lanes included.
module top_scan_tb;

  localparam CHAINS  = 20;
  localparam PATTERN = 1024;   // random bits shifted into every chain
  localparam MATCH   = 64;     // bits that must agree to place the pattern

  reg  clk_s = 1'b0;
  reg  pclk = 1'b0;
  reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;
  wire [95:0]  trig_data;
  wire         trig_phase;
  wire [191:0] acq_data;
  wire         acq_phase;
  wire [31:0]  prdata;
  wire         pready;
  wire         pslverr;

  // SHIFT MODE
  metope_brc dut (
    .clk_s      (clk_s),
    .rst_n      (1'b1),
    .band0_data (12'd0),
    .band1_data (12'd0),
    .band2_data (12'd0),
    .band3_data (12'd0),
    .band0_ovr  (1'b0),
    .band1_ovr  (1'b0),
    .band2_ovr  (1'b0),
    .band3_ovr  (1'b0),
    .trig_data  (trig_data),
    .trig_phase (trig_phase),
    .acq_data   (acq_data),
    .acq_phase  (acq_phase),
    .pclk       (pclk),
    .presetn    (1'b1),
    .psel       (1'b0),
    .penable    (1'b0),
    .pwrite     (1'b0),
    .paddr      (16'd0),
    .pwdata     (32'd0),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  reg [PATTERN-1:0] pattern [0:CHAINS-1];
  reg [PATTERN-1:0] observed [0:CHAINS-1];
  reg [31:0] lfsr;
  integer chain;
  integer cycle;
  integer start;
  integer bit_index;
  integer polarity;
  integer errors;
  integer failed;
  integer length [0:CHAINS-1];
  integer inversion [0:CHAINS-1];
  integer lane_flops;
  integer top_flops;
  integer lane_total;
  integer top_total;
  integer lane;
  integer shortest;
  integer longest;
  reg [8*24-1:0] label;
  reg [8*16-1:0] result;

  // SHIFT CYCLE
  // Both clocks run at 10 ns. pclk rises 2.5 ns after clk_s, so a chain
  // that passed from a clk_s flop to a pclk flop would come out one short.
  task shift_cycle(input integer index);
    begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        observed[chain][index] = scan_out[chain];
        scan_in[chain] = pattern[chain][index];
      end
      #2.5 clk_s = 1'b1;
      #2.5 pclk = 1'b1;
      #2.5 clk_s = 1'b0;
      #2.5 pclk = 1'b0;
    end
  endtask

  // PATTERN SEARCH
  // A chain of length L shows the bit shifted in L cycles earlier, inverted
  // when L is odd, because every scan flop has only QN. The first offset
  // where MATCH bits agree, in either polarity, gives L.
  task place_pattern(input integer chain_index);
    reg agree;
    begin
      length[chain_index] = -1;
      inversion[chain_index] = -1;
      for (start = 0; start <= PATTERN - MATCH && length[chain_index] < 0; start = start + 1)
        for (polarity = 0; polarity < 2 && length[chain_index] < 0; polarity = polarity + 1) begin
          agree = 1'b1;
          for (bit_index = 0; bit_index < MATCH && agree; bit_index = bit_index + 1)
            if (observed[chain_index][start + bit_index] !== (pattern[chain_index][bit_index] ^ polarity[0]))
              agree = 1'b0;
          if (agree) begin
            length[chain_index] = start;
            inversion[chain_index] = polarity;
          end
        end
    end
  endtask

  initial begin
    if (!$value$plusargs("lane_flops=%d", lane_flops) || !$value$plusargs("top_flops=%d", top_flops)) begin
      $display("SCAN FAIL: +lane_flops and +top_flops must be given");
      $finish;
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr = 32'h5A17_0000 + chain * 32'h2468_1357 + 1;
      for (cycle = 0; cycle < PATTERN; cycle = cycle + 1) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[chain][cycle] = lfsr[0];
      end
    end

    // SHIFT
    // There is no flush. Every flop starts unknown, so the output must stay
    // unknown until the pattern arrives, and the run saves a chain's length
    // of cycles in which every flop toggles.
    for (cycle = 0; cycle < PATTERN; cycle = cycle + 1)
      shift_cycle(cycle);

    // EACH CHAIN
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      place_pattern(chain);
      errors = 0;
      if (length[chain] < 0) begin
        result = "FAIL no pattern";
      end else begin
        for (cycle = 0; cycle < PATTERN; cycle = cycle + 1)
          if (cycle < length[chain]) begin
            if (observed[chain][cycle] !== 1'bx)
              errors = errors + 1;
          end else if (observed[chain][cycle] !== (pattern[chain][cycle - length[chain]] ^ inversion[chain][0])) begin
            errors = errors + 1;
          end
        if (inversion[chain] != length[chain] % 2)
          result = "FAIL inversion";
        else if (errors)
          result = "FAIL bits wrong";
        else
          result = "PASS";
      end
      if (result != "PASS")
        failed = failed + 1;

      case (chain)
        16:      label = "top clk_s";
        17:      label = "top clk_h, shift clk_s";
        18:      label = "top clk_q, shift clk_s";
        19:      label = "top pclk";
        default: label = "";
      endcase
      if (chain < 16)
        $display("SCAN chain %2d  u_lane%0d chain %0d, clk_s  length %4d  errors %4d  %0s",
                 chain, chain / 4, chain % 4, length[chain], errors, result);
      else
        $display("SCAN chain %2d  %0s  length %4d  errors %4d  %0s",
                 chain, label, length[chain], errors, result);
    end

    // FLOP COUNTS
    // Every scan flop must lie on a chain. A skipped flop keeps the parity
    // of its chain when a buffer takes its place, so only the count finds it.
    for (lane = 0; lane < 4; lane = lane + 1) begin
      lane_total = 0;
      shortest = PATTERN;
      longest = -1;
      for (chain = 4 * lane; chain < 4 * lane + 4; chain = chain + 1) begin
        lane_total = lane_total + length[chain];
        if (length[chain] < shortest)
          shortest = length[chain];
        if (length[chain] > longest)
          longest = length[chain];
      end
      if (lane_total != lane_flops || longest - shortest > 1) begin
        $display("SCAN u_lane%0d FAIL: chains hold %0d flops from %0d to %0d, the lane netlist has %0d scan flops",
                 lane, lane_total, shortest, longest, lane_flops);
        failed = failed + 1;
      end
    end
    top_total = length[16] + length[17] + length[18] + length[19];
    if (top_total != top_flops) begin
      $display("SCAN top FAIL: chains 16 to 19 hold %0d flops, the top netlist has %0d scan flops",
               top_total, top_flops);
      failed = failed + 1;
    end

    if (failed)
      $display("SCAN FAIL: %0d findings", failed);
    else
      $display("SCAN PASS: 20 chains, %0d lane flops four times and %0d top flops, %0d bits shifted",
               lane_flops, top_flops, PATTERN);
    $finish;
  end

endmodule
