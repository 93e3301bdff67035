// Position of clk_s within the clk_q cycle, counted from the reset release.
module brc_lane_phase (
    input  wire       clk_s,
    input  wire       rst_s_n,
    output reg  [1:0] phase         // clk_s edges since the last clk_q edge
);

    // The domain resets release at an edge where clk_s, clk_h and clk_q all rise, so holding
    // the count at 3 in reset makes it 0 in the cycle after every clk_q edge from then on.
    always @(posedge clk_s) begin
        if (!rst_s_n)
            phase <= 2'd3;
        else
            phase <= phase + 2'd1;
    end

endmodule
