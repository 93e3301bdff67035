// Simulation model of the fakeram_256x64 macro.
module fakeram_256x64 (
    output reg  [63:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [63:0] memory [0:255];

    // Writes replace the whole word, unlike the kit model, which ORs them into the old one.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in === 1'b1)
                memory[addr_in] <= wd_in;
            else if (we_in !== 1'b0)
                memory[addr_in] <= {64{1'bx}};
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= {64{1'bx}};
        end
    end

endmodule
