// Control and status registers, and forwarding of lane-space accesses.
module brc_csr (
  input  wire         clk_q,
  input  wire         rst_q_n,
  input  wire         scan_en,
  input  wire         access_valid,
  input  wire [15:2]  access_addr,
  input  wire [31:0]  access_wdata,
  input  wire         access_write,
  output wire         access_busy,
  output wire         access_done,
  output wire [31:0]  access_rdata,
  output wire         access_error,
  input  wire         switch_pending,
  input  wire         capture_busy,
  input  wire         capture_done,
  input  wire [23:0]  active_set,
  input  wire [31:0]  frame_count,
  output reg  [23:0]  switch_set,
  output wire         switch_write,
  output wire         capture_write,
  input  wire [3:0]   lane_ovr,
  output reg  [3:0]   cfg_sel,
  output wire         cfg_write,
  output wire [9:0]   cfg_addr,
  output wire [31:0]  cfg_wdata,
  input  wire [127:0] cfg_rdata,
  input  wire [3:0]   cfg_ready
);

  localparam [31:0] ID_VALUE = 32'h4D42_5243;

  localparam [2:0] WORD_ID      = 3'd0;
  localparam [2:0] WORD_STATUS  = 3'd1;
  localparam [2:0] WORD_SWITCH  = 3'd2;
  localparam [2:0] WORD_ACTIVE  = 3'd3;
  localparam [2:0] WORD_CAPTURE = 3'd4;
  localparam [2:0] WORD_FRAME   = 3'd5;
  localparam [2:0] WORD_OVR     = 3'd6;

  wire       switch_clk;
  reg  [3:0] ovr_sticky;
  reg  [31:0] register_rdata;

  // ADDRESS DECODE
  // paddr[1:0] is not decoded. Capture memory is read only, and is refused
  // while a capture is busy.
  wire [2:0] word           = access_addr[4:2];
  wire       register_space = (access_addr[15:5] == 11'd0) & (word != 3'd7);
  wire       lane_space     = (access_addr[15:14] == 2'b01);
  wire [1:0] lane           = access_addr[13:12];
  wire       capture_space  = access_addr[11];
  wire       lane_refused   = capture_space & (access_write | capture_busy);
  wire       forward        = access_valid & lane_space & ~lane_refused;
  wire       register_write = access_valid & access_write & register_space;

  assign switch_write  = register_write & (word == WORD_SWITCH);
  assign capture_write = register_write & (word == WORD_CAPTURE) & access_wdata[0];
  wire   ovr_write     = register_write & (word == WORD_OVR);

  // LANE FORWARDING
  // cfg_write, cfg_addr and cfg_wdata come straight from the bridge, which
  // holds them until the access is done.
  assign cfg_write = access_write;
  assign cfg_addr  = access_addr[11:2];
  assign cfg_wdata = access_wdata;

  always @(posedge clk_q) begin
    if (!rst_q_n)
      cfg_sel <= 4'd0;
    else if (forward)
      cfg_sel <= 4'd1 << lane;
    else
      cfg_sel <= cfg_sel & ~cfg_ready;
  end

  wire [3:0]  lane_ready = cfg_sel & cfg_ready;
  wire [31:0] lane_rdata = ({32{lane_ready[0]}} & cfg_rdata[31:0])
                         | ({32{lane_ready[1]}} & cfg_rdata[63:32])
                         | ({32{lane_ready[2]}} & cfg_rdata[95:64])
                         | ({32{lane_ready[3]}} & cfg_rdata[127:96]);

  // COMPLETION
  // A register access in a cycle with rst_q_n low is not made, since the
  // registers take their reset, and is not reported done.
  wire register_done = access_valid & ~forward & rst_q_n;
  wire lane_done     = |lane_ready;

  assign access_busy  = |cfg_sel;
  assign access_done  = register_done | lane_done;
  assign access_error = register_done & ~register_space;
  assign access_rdata = lane_done ? lane_rdata : register_rdata;

  // READ DATA
  always @(*) begin
    register_rdata = 32'd0;
    if (register_space && !access_write) begin
      case (word)
        WORD_ID:     register_rdata = ID_VALUE;
        WORD_STATUS: register_rdata = {29'd0, capture_done, capture_busy, switch_pending};
        WORD_SWITCH: register_rdata = {2'd0, switch_set[23:18], 2'd0, switch_set[17:12], 2'd0, switch_set[11:6], 2'd0, switch_set[5:0]};
        WORD_ACTIVE: register_rdata = {2'd0, active_set[23:18], 2'd0, active_set[17:12], 2'd0, active_set[11:6], 2'd0, active_set[5:0]};
        WORD_FRAME:  register_rdata = frame_count;
        WORD_OVR:    register_rdata = {28'd0, ovr_sticky};
        default:     register_rdata = 32'd0;
      endcase
    end
  end

  // SWITCH
  brc_clock_gate u_gate_switch (
    .clk         (clk_q),
    .enable      (~rst_q_n | switch_write),
    .test_enable (scan_en),
    .gated_clk   (switch_clk)
  );

  always @(posedge switch_clk) begin
    if (!rst_q_n)
      switch_set <= 24'd0;
    else
      switch_set <= {access_wdata[29:24], access_wdata[21:16], access_wdata[13:8], access_wdata[5:0]};
  end

  // OVER-RANGE
  // A new over-range flag wins over a clear in the same cycle.
  always @(posedge clk_q) begin
    if (!rst_q_n)
      ovr_sticky <= 4'd0;
    else
      ovr_sticky <= lane_ovr | (ovr_sticky & ~({4{ovr_write}} & access_wdata[3:0]));
  end

endmodule
