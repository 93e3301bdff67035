// APB slave and the pclk half of the request/acknowledge bridge.
module brc_apb_slave (
  input  wire        pclk,
  input  wire        presetn,
  input  wire        psel,
  input  wire        penable,
  input  wire        pwrite,
  input  wire [15:0] paddr,
  input  wire [31:0] pwdata,
  output reg  [31:0] prdata,
  output reg         pready,
  output reg         pslverr,
  input  wire        scan_en,
  input  wire        sample_ready,    // clk_s
  output reg         request,
  input  wire        acknowledge,     // clk_q
  output reg  [15:2] hold_addr,
  output reg  [31:0] hold_wdata,
  output reg         hold_write,
  input  wire [31:0] response_rdata,  // clk_q, held while acknowledge is high
  input  wire        response_error
);

  wire ready_sync;
  wire acknowledge_sync;
  wire hold_clk;
  wire data_clk;
  reg  busy;

  // SYNCHRONIZERS
  brc_sync u_sync_ready (
    .clk (pclk),
    .d   (sample_ready),
    .q   (ready_sync)
  );

  brc_sync u_sync_acknowledge (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // TRANSFER CONTROL
  // A transfer is refused at once while the sample side is not ready, and a
  // waiting one whose request is not yet raised is ended with PSLVERR when it
  // stops being ready. Once raised, a request is always answered by the clk_q
  // half, which says whether the access was made, so the transfer ends on the
  // acknowledge alone. A request is raised only once the acknowledge of the
  // previous one has fallen.
  wire setup   = psel & ~penable;
  wire accept  = setup & ready_sync;
  wire refuse  = setup & ~ready_sync;
  wire abandon = busy & ~request & ~ready_sync;
  wire issue   = busy & ready_sync & ~request & ~acknowledge_sync;
  wire finish  = busy & request & acknowledge_sync;

  always @(posedge pclk) begin
    if (!presetn) begin
      busy    <= 1'b0;
      request <= 1'b0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pready  <= refuse | abandon | finish;
      pslverr <= refuse | abandon | (finish & response_error);
      if (accept)
        busy <= 1'b1;
      else if (abandon | finish)
        busy <= 1'b0;
      if (issue)
        request <= 1'b1;
      else if (abandon | finish)
        request <= 1'b0;
    end
  end

  // HELD ADDRESS AND DATA
  brc_clock_gate u_gate_hold (
    .clk         (pclk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always @(posedge hold_clk) begin
    hold_addr  <= paddr[15:2];
    hold_wdata <= pwdata;
    hold_write <= pwrite;
  end

  // READ DATA
  brc_clock_gate u_gate_data (
    .clk         (pclk),
    .enable      (~presetn | refuse | abandon | finish),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin
    if (!presetn || !finish)
      prdata <= 32'd0;
    else
      prdata <= response_rdata;
  end

endmodule
