// Input register, tap delay line and pre-adders of the lane filter.
module brc_lane_input #(
    parameter TAPS = 5
) (
    input  wire                        clk_s,
    input  wire [11:0]                 smp_data,
    input  wire                        smp_ovr,
    output wire [13*(TAPS-TAPS/2)-1:0] pre_even,      // s_k, then x[n-H] at an odd TAPS
    output wire [13*(TAPS/2)-1:0]      pre_odd,       // t_k
    output wire [47:0]                 recent_data,   // three held samples and the one at the port, oldest in [11:0]
    output wire [3:0]                  recent_ovr     // their flags, oldest in [0]
);

    localparam HALF = TAPS / 2;
    localparam DEPTH = TAPS - 1;

    // INPUT REGISTER
    reg [11:0] sample;
    reg        sample_ovr;

    always @(posedge clk_s) begin
        sample <= smp_data;
        sample_ovr <= smp_ovr;
    end

    // DELAY LINE
    reg [12*DEPTH-1:0] delayed;     // x[n-1] in [11:0], x[n-DEPTH] at the top
    reg [1:0]          delayed_ovr;

    always @(posedge clk_s) begin
        delayed <= {delayed[12*DEPTH-13:0], sample};
        delayed_ovr <= {delayed_ovr[0], sample_ovr};
    end

    wire [12*(DEPTH+1)-1:0] window = {delayed, sample};

    // The capture group ends with the sample at the port, which the input register takes at
    // the coming edge, so a register loading the group at that edge holds all four samples.
    assign recent_data = {smp_data, window[11:0], window[23:12], window[35:24]};
    assign recent_ovr = {smp_ovr, sample_ovr, delayed_ovr[0], delayed_ovr[1]};

    // PRE-ADDERS
    genvar k;
    generate
        for (k = 0; k < HALF; k = k + 1) begin : g_pair
            wire signed [12:0] near = {window[12*k+11], window[12*k +: 12]};
            wire signed [12:0] far = {window[12*(TAPS-1-k)+11], window[12*(TAPS-1-k) +: 12]};

            reg [12:0] sum_q;
            reg [12:0] diff_q;

            always @(posedge clk_s) begin
                sum_q <= near + far;
                diff_q <= near - far;
            end

            assign pre_even[13*k +: 13] = sum_q;
            assign pre_odd[13*k +: 13] = diff_q;
        end
    endgenerate

    // MIDDLE TAP
    generate
        if (TAPS % 2 == 1) begin : g_middle
            reg [12:0] middle_q;

            always @(posedge clk_s) begin
                middle_q <= {window[12*HALF+11], window[12*HALF +: 12]};
            end

            assign pre_even[13*HALF +: 13] = middle_q;
        end
    endgenerate

endmodule
