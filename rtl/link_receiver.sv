module link_receiver #(
  parameter int LINK = 0,
  parameter int EYE_WINDOWS = 16
) (
  input  logic        dp_clk,
  input  logic        dp_rst,
  input  logic        link_restart,
  input  logic [5:0]  n_rb,

  // LVDS pins after the input buffer
  input  logic        clk_p,
  input  logic [4:0]  data_p,

  output logic        frame_valid,
  output logic [35:0] frame_word,
  input  logic        frame_ready,

  output logic        locked,
  output logic [1:0]  state
);
  logic link_eclk;
  logic link_divided;
  logic link_clk;
  logic link_rst;
  logic eclk_stop;
  logic gear_rst;
  logic link_hold;

  // clocking
  ECLKSYNCB edge_sync (
    .ECLKI(clk_p),
    .STOP (eclk_stop),
    .ECLKO(link_eclk)
  );

  CLKDIVF #(
    .DIV("2.0")
  ) divider (
    .CLKI   (link_eclk),
    .RST    (gear_rst),
    .ALIGNWD(1'b0),
    .CDIVX  (link_divided)
  );

  // a global of its own, because the flow promotes no clock by itself
  DCCA clock_buffer (.CLKI(link_divided), .CE(1'b1), .CLKO(link_clk));

  reset_sync link_reset (
    .clk         (link_clk),
    .rst_async_in(link_hold),
    .rst_out     (link_rst)
  );

  // data lanes
  logic [19:0] nibbles;
  logic [4:0] alignwd;
  logic [4:0] delay_loadn;
  logic [4:0] delay_move;

  for (genvar l = 0; l < 5; l++) begin : lane
    logic delayed;
    logic unused_cflag;

    DELAYF #(
      .DEL_MODE ("USER_DEFINED"),
      .DEL_VALUE(0)
    ) tap_delay (
      .A        (data_p[l]),
      .LOADN    (delay_loadn[l]),
      .MOVE     (delay_move[l]),
      .DIRECTION(1'b0),
      .Z        (delayed),
      .CFLAG    (unused_cflag)
    );

    IDDRX2F gearing (
      .D      (delayed),
      .SCLK   (link_clk),
      .ECLK   (link_eclk),
      .RST    (gear_rst),
      .ALIGNWD(alignwd[l]),
      .Q0     (nibbles[4 * l + 3]),
      .Q1     (nibbles[4 * l + 2]),
      .Q2     (nibbles[4 * l + 1]),
      .Q3     (nibbles[4 * l])
    );
  end

  // link_clk logic
  logic [5:0] n_rb_link;
  logic core_locked;
  logic core_lost;
  logic heartbeat;
  logic fifo_valid;
  logic [35:0] fifo_data;
  logic fifo_ready;
  logic [10:0] unused_write_level;
  logic [10:0] unused_read_level;

  // n_rb changes only while processing is disabled, so its bits may cross together
  sync_bits #(
    .WIDTH(6)
  ) n_rb_sync (
    .clk(link_clk),
    .rst(1'b0),
    .d  (n_rb),
    .q  (n_rb_link)
  );

  link_core #(
    .LINK       (LINK),
    .EYE_WINDOWS(EYE_WINDOWS)
  ) core (
    .link_clk   (link_clk),
    .link_rst   (link_rst),
    .nibbles    (nibbles),
    .alignwd    (alignwd),
    .delay_loadn(delay_loadn),
    .delay_move (delay_move),
    .n_rb       (n_rb_link),
    .locked     (core_locked),
    .lost       (core_lost),
    .heartbeat  (heartbeat),
    .fifo_valid (fifo_valid),
    .fifo_data  (fifo_data),
    .fifo_ready (fifo_ready)
  );

  // The FIFO's write side takes its reset from a flop of its own, set with
  // link_rst and released a cycle after it, so that the long reset net ends
  // at one flop and not in the flush logic.
  logic fifo_rst;

  initial fifo_rst = 1'b1;

  always_ff @(posedge link_clk or posedge link_rst) begin
    if (link_rst) fifo_rst <= 1'b1;
    else fifo_rst <= 1'b0;
  end

  async_fifo #(
    .WIDTH        (36),
    .DEPTH_LOG2   (10),
    .WORDS_IN_HAND(3)
  ) crossing (
    .wr_clk  (link_clk),
    .wr_rst  (fifo_rst),
    .wr_valid(fifo_valid),
    .wr_data (fifo_data),
    .wr_ready(fifo_ready),
    .wr_level(unused_write_level),
    .rd_clk  (dp_clk),
    .rd_rst  (dp_rst),
    .rd_valid(frame_valid),
    .rd_data (frame_word),
    .rd_ready(frame_ready),
    .rd_level(unused_read_level)
  );

  // dp_clk side
  logic [2:0] status_dp;

  sync_bits #(
    .WIDTH(3)
  ) status_sync (
    .clk(dp_clk),
    .rst(1'b0),
    .d  ({heartbeat, core_locked, core_lost}),
    .q  (status_dp)
  );

  link_control control (
    .dp_clk      (dp_clk),
    .dp_rst      (dp_rst),
    .link_restart(link_restart),
    .heartbeat   (status_dp[2]),
    .link_locked (status_dp[1]),
    .link_lost   (status_dp[0]),
    .eclk_stop   (eclk_stop),
    .gear_rst    (gear_rst),
    .link_hold   (link_hold),
    .locked      (locked),
    .state       (state)
  );

`ifndef SYNTHESIS
  // the FIFO's reset covers link_rst and the cycle after it
  logic link_rst_before;

  initial link_rst_before = 1'b1;

  always @(posedge link_clk) begin
    link_rst_before <= link_rst;
    if (fifo_rst != (link_rst || link_rst_before))
      $error("link_receiver: fifo_rst differs from link_rst");
  end
`endif
endmodule
