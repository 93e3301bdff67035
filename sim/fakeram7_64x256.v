// Simulation model of the fakeram7_64x256 macro.
module fakeram7_64x256 (
    output reg  [255:0] rd_out,
    input  wire [5:0]   addr_in,
    input  wire         we_in,
    input  wire [255:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    reg [255:0] memory [0:63];

    // Writes replace the whole word, and the read returns the word as it was before the edge.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in === 1'b1)
                memory[addr_in] <= wd_in;
            else if (we_in !== 1'b0)
                memory[addr_in] <= {256{1'bx}};
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= {256{1'bx}};
        end
    end

endmodule
