`timescale 1ns / 1ps

// Shift test of the lane netlist's four scan chains.
module lane_scan_tb;

    localparam CHAINS = 4;
    localparam FLUSH = 2048;     // cycles of zeros, more than any chain
    localparam PATTERN = 4096;   // random bits shifted after the flush
    localparam MATCH = 64;       // bits that must agree to place the pattern

    // The pattern is placed by where it comes out, so the test finds each
    // chain's length and inversion itself.
    reg clock = 1'b0;
    reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;
    wire [255:0] prod_data;
    wire [31:0] cfg_rdata;
    wire cfg_ready;
    wire ctl_capture_busy;
    wire ctl_ovr;

    // SHIFT MODE
    // The top's bypass muxes give all three clock pins clk_s.
    brc_lane dut (
        .clk_s            (clock),
        .clk_h            (clock),
        .clk_q            (clock),
        .rst_s_n          (1'b1),
        .rst_h_n          (1'b1),
        .rst_q_n          (1'b1),
        .smp_data         (12'd0),
        .smp_ovr          (1'b0),
        .prod_data        (prod_data),
        .cfg_sel          (1'b0),
        .cfg_write        (1'b0),
        .cfg_addr         (10'd0),
        .cfg_wdata        (32'd0),
        .cfg_rdata        (cfg_rdata),
        .cfg_ready        (cfg_ready),
        .ctl_frame        (1'b0),
        .ctl_switch       (1'b0),
        .ctl_set          (6'd0),
        .ctl_capture      (1'b0),
        .ctl_capture_busy (ctl_capture_busy),
        .ctl_ovr          (ctl_ovr),
        .test_mode        (1'b1),
        .scan_en          (1'b1),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    reg pattern [0:CHAINS-1][0:PATTERN-1];
    reg observed [0:CHAINS-1][0:PATTERN-1];
    reg [31:0] lfsr [0:CHAINS-1];
    integer chain;
    integer cycle;
    integer start;
    integer bit_index;
    integer length;
    integer polarity;
    integer errors;
    integer failed;
    reg found;
    reg agree;

    // One shift: the output is taken before the edge, the input set for it.
    task shift_cycle(input integer index, input reg flushing);
        begin
            #5;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (!flushing) begin
                    observed[chain][index] = scan_out[chain];
                    scan_in[chain] = pattern[chain][index];
                end else begin
                    scan_in[chain] = 1'b0;
                end
            end
            #5 clock = 1'b1;
            #5 clock = 1'b0;
        end
    endtask

    initial begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            lfsr[chain] = 32'hACE1_0000 + chain * 32'h1357;
            for (cycle = 0; cycle < PATTERN; cycle = cycle + 1) begin
                lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
                pattern[chain][cycle] = lfsr[chain][0];
            end
        end

        for (cycle = 0; cycle < FLUSH; cycle = cycle + 1)
            shift_cycle(cycle, 1'b1);
        for (cycle = 0; cycle < PATTERN; cycle = cycle + 1)
            shift_cycle(cycle, 1'b0);

        // CHECK
        // A chain of length L shows the bit shifted in L cycles earlier,
        // inverted when L is odd, because every scan flop has only QN.
        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            found = 1'b0;
            length = -1;
            polarity = 0;
            for (start = 0; start <= PATTERN - MATCH && !found; start = start + 1) begin
                for (polarity = 0; polarity < 2 && !found; polarity = polarity + 1) begin
                    agree = 1'b1;
                    for (bit_index = 0; bit_index < MATCH; bit_index = bit_index + 1)
                        if (observed[chain][start + bit_index] !== (pattern[chain][bit_index] ^ polarity))
                            agree = 1'b0;
                    if (agree) begin
                        found = 1'b1;
                        length = start;
                    end
                end
            end
            polarity = polarity - 1;
            errors = 0;
            if (!found) begin
                $display("SCAN CHAIN %0d FAIL: the pattern never reaches scan_out[%0d]", chain, chain);
                failed = failed + 1;
            end else begin
                for (cycle = 0; cycle < PATTERN; cycle = cycle + 1) begin
                    if (cycle < length) begin
                        if (observed[chain][cycle] !== (length % 2))
                            errors = errors + 1;
                    end else if (observed[chain][cycle] !== (pattern[chain][cycle - length] ^ polarity)) begin
                        errors = errors + 1;
                    end
                end
                if (polarity != length % 2) begin
                    $display("SCAN CHAIN %0d FAIL: length %0d with inversion %0d", chain, length, polarity);
                    failed = failed + 1;
                end else if (errors) begin
                    $display("SCAN CHAIN %0d FAIL: length %0d, %0d of %0d bits wrong", chain, length, errors, PATTERN);
                    failed = failed + 1;
                end else begin
                    $display("SCAN CHAIN %0d PASS: length %0d, %0d bits checked", chain, length, PATTERN);
                end
            end
        end
        if (failed)
            $display("SCAN FAIL");
        else
            $display("SCAN PASS");
        $finish;
    end

endmodule
