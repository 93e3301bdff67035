// Sum of the four lanes' partial products, rounded and saturated to 12 bits.
module brc_sum (
  input  wire         clk_h,
  input  wire [255:0] prod0,
  input  wire [255:0] prod1,
  input  wire [255:0] prod2,
  input  wire [255:0] prod3,
  output wire [95:0]  sum_data
);

  // Sample i = 4 * (sample of the pair) + phase, taken from bits 32i + 31 to 32i
  // of every lane's product word.
  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_sample
      wire signed [33:0] product0 = {{2{prod0[32*i+31]}}, prod0[32*i+31:32*i]};
      wire signed [33:0] product1 = {{2{prod1[32*i+31]}}, prod1[32*i+31:32*i]};
      wire signed [33:0] product2 = {{2{prod2[32*i+31]}}, prod2[32*i+31:32*i]};
      wire signed [33:0] product3 = {{2{prod3[32*i+31]}}, prod3[32*i+31:32*i]};

      // ROUND AND SATURATE
      // The rounded value is total[33:16]; it fits 12 bits when total[33:27]
      // are all equal.
      wire signed [33:0] total = product0 + product1 + product2 + product3 + 34'sd32768;
      wire               fits  = (total[33:27] == 7'h00) | (total[33:27] == 7'h7f);
      wire        [11:0] limit = total[33] ? 12'h800 : 12'h7ff;

      reg [11:0] sample;

      always @(posedge clk_h) begin
        sample <= fits ? total[27:16] : limit;
      end

      assign sum_data[12*i+11:12*i] = sample;
    end
  endgenerate

endmodule
