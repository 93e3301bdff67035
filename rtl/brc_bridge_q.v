// clk_q half of the APB request/acknowledge bridge.
module brc_bridge_q (
  input  wire        clk_q,
  input  wire        rst_q_n,
  input  wire        scan_en,
  input  wire        presetn,         // pclk
  input  wire        request,         // pclk
  input  wire [15:2] hold_addr,       // pclk, held while request is high
  input  wire [31:0] hold_wdata,
  input  wire        hold_write,
  output reg         acknowledge,
  output reg  [31:0] response_rdata,
  output reg         response_error,
  output reg         access_valid,
  output reg  [15:2] access_addr,
  output reg  [31:0] access_wdata,
  output reg         access_write,
  input  wire        access_busy,
  input  wire        access_done,
  input  wire [31:0] access_rdata,
  input  wire        access_error
);

  wire request_sync;
  wire presetn_sync;
  wire access_clk;
  wire response_clk;
  reg  armed;    // request seen low since the last start
  reg  waiting;  // started access still wanted by the pclk side

  // SYNCHRONIZERS
  brc_sync u_sync_request (
    .clk (clk_q),
    .d   (request),
    .q   (request_sync)
  );

  brc_sync u_sync_presetn (
    .clk (clk_q),
    .d   (presetn),
    .q   (presetn_sync)
  );

  // HANDSHAKE
  // Every request that the pclk side raises is answered, and the answer says
  // whether the access was made. An access starts only on a request that has
  // been seen low since the last one and since rst_q_n, so a request left
  // over from before or during a reset is answered with an error and never
  // made. When rst_q_n falls, a waiting access ends in the first clk_q cycle
  // of the reset: as made if its completion is seen in that cycle, and with
  // an error otherwise, since no register or memory takes a write in reset.
  // While presetn holds this half clear, armed follows the request, so a
  // left-over request still high at the end of the clear is dropped, and an
  // access already given to the registers or a lane runs to its end with its
  // result discarded.
  wire clear  = ~presetn_sync;
  wire start  = request_sync & armed & rst_q_n & ~clear & ~access_valid & ~access_busy;
  wire refuse = request_sync & (~armed | ~rst_q_n) & ~waiting & ~acknowledge & ~clear;
  wire finish = waiting & (access_done | ~rst_q_n);
  wire made   = waiting & access_done;

  always @(posedge clk_q) begin
    if (!rst_q_n)
      access_valid <= 1'b0;
    else
      access_valid <= start;
    if (clear)
      armed <= ~request_sync;
    else if (start | !rst_q_n)
      armed <= 1'b0;
    else if (!request_sync)
      armed <= 1'b1;
    if (clear)
      waiting <= 1'b0;
    else if (start)
      waiting <= 1'b1;
    else if (finish)
      waiting <= 1'b0;
    if (clear)
      acknowledge <= 1'b0;
    else if (finish | refuse)
      acknowledge <= 1'b1;
    else if (!request_sync)
      acknowledge <= 1'b0;
  end

  // ACCESS CAPTURE
  brc_clock_gate u_gate_access (
    .clk         (clk_q),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always @(posedge access_clk) begin
    access_addr  <= hold_addr;
    access_wdata <= hold_wdata;
    access_write <= hold_write;
  end

  // RESPONSE HOLD
  brc_clock_gate u_gate_response (
    .clk         (clk_q),
    .enable      (finish | refuse),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always @(posedge response_clk) begin
    response_rdata <= made ? access_rdata : 32'd0;
    response_error <= ~made | access_error;
  end

endmodule
