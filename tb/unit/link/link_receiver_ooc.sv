// The IO primitives are left out because nextpnr places them only next to
// top-level pins, so the IDDRX2F outputs and the primitive controls are ports.
module link_receiver_ooc #(
  parameter int LINK = 0
) (
  input  logic        link_clk,
  input  logic        dp_clk,
  input  logic        dp_rst,
  input  logic        link_restart,
  input  logic [5:0]  n_rb,

  input  logic [19:0] nibbles,
  output logic [4:0]  alignwd,
  output logic [4:0]  delay_loadn,
  output logic [4:0]  delay_move,
  output logic        eclk_stop,
  output logic        gear_rst,

  output logic        frame_valid,
  output logic [35:0] frame_word,
  input  logic        frame_ready,
  output logic        locked,
  output logic [1:0]  state
);
  logic link_rst;
  logic link_hold;
  logic [5:0] n_rb_link;
  logic core_locked;
  logic core_lost;
  logic heartbeat;
  logic fifo_valid;
  logic [35:0] fifo_data;
  logic fifo_ready;
  logic [10:0] unused_write_level;
  logic [10:0] unused_read_level;
  logic [2:0] status_dp;

  reset_sync link_reset (.clk(link_clk), .rst_async_in(link_hold), .rst_out(link_rst));

  sync_bits #(.WIDTH(6)) n_rb_sync (.clk(link_clk), .rst(1'b0), .d(n_rb), .q(n_rb_link));

  link_core #(.LINK(LINK)) core (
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

  // write reset from a local flop, as in link_receiver
  logic fifo_rst;

  always_ff @(posedge link_clk or posedge link_rst)
    if (link_rst) fifo_rst <= 1'b1;
    else fifo_rst <= 1'b0;

  async_fifo #(.WIDTH(36), .DEPTH_LOG2(10), .WORDS_IN_HAND(3)) crossing (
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

  sync_bits #(.WIDTH(3)) status_sync (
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
endmodule
