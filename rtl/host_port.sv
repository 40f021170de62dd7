// verilator lint_off PINCONNECTEMPTY
module host_port
  import pucch_pkg::result_word_t;
(
  input  logic         eth_clk,
  input  logic         eth_rst,
  input  logic         eth_txc_clk,
  input  logic         dp_clk,
  input  logic         dp_rst,

  input  logic         eth_rxc,
  input  logic         eth_rx_ctl,
  input  logic [3:0]   eth_rxd,
  output logic         eth_txc,
  output logic         eth_tx_ctl,
  output logic [3:0]   eth_txd,

  input  logic         rx_fpga_delay,
  input  logic         rx_delay_loadn,
  input  logic         rx_delay_move,
  output logic         rx_frame_toggle,
  output logic         rx_good_toggle,

  output logic         reg_valid,
  input  logic         reg_ready,
  output logic         reg_write,
  output logic [31:0]  reg_address,
  output logic [31:0]  reg_wdata,
  input  logic         reg_response_valid,
  input  logic [7:0]   reg_response_status,
  input  logic [31:0]  reg_response_rdata,

  input  logic         record_valid,
  input  result_word_t record_word,
  output logic         record_ready,
  output logic         eth_in_reset
);
  // the reader takes a word every cycle, so 32 words cover the crossing and clock drift
  localparam int RECEIVE_DEPTH_LOG2 = 5;
  localparam int BUS_DEPTH_LOG2 = 4;
  localparam int RECORD_DEPTH_LOG2 = 9;

  // the receive clock comes from the PHY and gets its own reset here
  logic eth_rx_clk;
  logic eth_rx_rst;
  logic dp_in_reset;

  assign eth_rx_clk = eth_rxc;

  // Each reset that crosses to the other domain leaves through a flop of its
  // own, so that the placer keeps it beside the synchronizer it feeds and the
  // crossing stays within its bound.
  logic local_crossing_eth_rst, local_crossing_dp_rst;
  initial begin
    local_crossing_eth_rst = 1'b1;
    local_crossing_dp_rst = 1'b1;
  end

  always_ff @(posedge eth_clk)
    local_crossing_eth_rst <= eth_rst;

  always_ff @(posedge dp_clk)
    local_crossing_dp_rst <= dp_rst;

  // A copy of the eth_clk reset beside each unit, so that no single reset net
  // spans the port. Every copy has the same delay, so the units leave reset
  // together.
  logic local_receive_rst, local_parser_rst, local_engine_rst, local_command_rst;
  logic local_response_rst, local_record_rst, local_framer_rst, local_reply_rst;
  logic local_arbiter_rst, local_mac_rst;

  initial begin
    local_receive_rst  = 1'b1;
    local_parser_rst   = 1'b1;
    local_engine_rst   = 1'b1;
    local_command_rst  = 1'b1;
    local_response_rst = 1'b1;
    local_record_rst   = 1'b1;
    local_framer_rst   = 1'b1;
    local_reply_rst    = 1'b1;
    local_arbiter_rst  = 1'b1;
    local_mac_rst      = 1'b1;
  end

  always_ff @(posedge eth_clk) begin
    local_receive_rst  <= eth_rst;
    local_parser_rst   <= eth_rst;
    local_engine_rst   <= eth_rst;
    local_command_rst  <= eth_rst;
    local_response_rst <= eth_rst;
    local_record_rst   <= eth_rst;
    local_framer_rst   <= eth_rst;
    local_reply_rst    <= eth_rst;
    local_arbiter_rst  <= eth_rst;
    local_mac_rst      <= eth_rst;
  end

  reset_sync receive_reset (.clk(eth_rx_clk), .rst_async_in(eth_rst), .rst_out(eth_rx_rst));
  reset_sync dp_reset_seen (.clk(eth_clk), .rst_async_in(local_crossing_dp_rst), .rst_out(dp_in_reset));
  reset_sync eth_reset_seen (.clk(dp_clk), .rst_async_in(local_crossing_eth_rst), .rst_out(eth_in_reset));

  // receive
  logic       rx_valid;
  logic       rx_error;
  logic [7:0] rx_data;
  logic       rx_word_valid;
  logic [9:0] rx_word;
  logic       rx_word_ready;
  logic       rx_fifo_valid;
  logic [9:0] rx_fifo_data;

  host_rgmii_rx rgmii_rx (
    .clk(eth_rx_clk), .rx_ctl(eth_rx_ctl), .rxd(eth_rxd),
    .fpga_delay(rx_fpga_delay), .delay_loadn(rx_delay_loadn), .delay_move(rx_delay_move),
    .rx_valid, .rx_error, .rx_data
  );

  host_mac_rx mac_rx (
    .clk(eth_rx_clk), .rst(eth_rx_rst), .rx_valid, .rx_error, .rx_data,
    .fifo_valid(rx_word_valid), .fifo_data(rx_word), .fifo_ready(rx_word_ready),
    .frame_toggle(rx_frame_toggle), .good_toggle(rx_good_toggle)
  );

  async_fifo #(.WIDTH(10), .DEPTH_LOG2(RECEIVE_DEPTH_LOG2)) receive_fifo (
    .wr_clk(eth_rx_clk), .wr_rst(eth_rx_rst), .wr_valid(rx_word_valid), .wr_data(rx_word),
    .wr_ready(rx_word_ready), .wr_level(),
    .rd_clk(eth_clk), .rd_rst(local_receive_rst), .rd_valid(rx_fifo_valid), .rd_data(rx_fifo_data),
    .rd_ready(1'b1), .rd_level()
  );

  // requests
  logic        request_valid;
  logic [7:0]  request_type;
  logic [15:0] request_seq;
  logic [31:0] request_address;
  logic [15:0] request_count;
  logic [10:0] request_length;
  logic [47:0] request_source;
  logic        request_done;
  logic [8:0]  buffer_address;
  logic [31:0] buffer_data;
  logic        frame_accepted;
  logic        frame_dropped;
  logic        frame_sent;
  logic [47:0] own_mac;
  logic [47:0] destination_mac;

  host_parser parser (
    .clk(eth_clk), .rst(local_parser_rst), .own_mac,
    .fifo_valid(rx_fifo_valid), .fifo_data(rx_fifo_data),
    .request_valid, .request_type, .request_seq, .request_address, .request_count,
    .request_length, .request_source, .request_done,
    .buffer_address, .buffer_data, .frame_accepted, .frame_dropped
  );

  logic        command_valid;
  logic [64:0] command_data;
  logic        command_ready;
  logic        response_valid;
  logic [39:0] response_data;
  logic        response_ready;
  logic        reply_send;
  logic [7:0]  reply_status;
  logic [15:0] reply_seq;
  logic [31:0] reply_address;
  logic [15:0] reply_count;
  logic [8:0]  reply_values;
  logic        reply_busy;
  logic        value_write;
  logic [7:0]  value_address;
  logic [31:0] value_data;

  host_request_engine engine (
    .clk(eth_clk), .rst(local_engine_rst),
    .request_valid, .request_type, .request_seq, .request_address, .request_count,
    .request_length, .request_source, .request_done, .buffer_address, .buffer_data,
    .frame_accepted, .frame_dropped, .frame_sent, .own_mac, .destination_mac,
    .command_valid, .command_data, .command_ready,
    .response_valid, .response_data, .response_ready, .dp_in_reset,
    .reply_send, .reply_status, .reply_seq, .reply_address, .reply_count, .reply_values,
    .reply_busy, .value_write, .value_address, .value_data
  );

  // register bus crossing
  logic [64:0] command_word;

  async_fifo #(.WIDTH(65), .DEPTH_LOG2(BUS_DEPTH_LOG2)) command_fifo (
    .wr_clk(eth_clk), .wr_rst(local_command_rst), .wr_valid(command_valid), .wr_data(command_data),
    .wr_ready(command_ready), .wr_level(),
    .rd_clk(dp_clk), .rd_rst(dp_rst), .rd_valid(reg_valid), .rd_data(command_word),
    .rd_ready(reg_ready), .rd_level()
  );

  assign {reg_write, reg_address, reg_wdata} = command_word;

  async_fifo #(.WIDTH(40), .DEPTH_LOG2(BUS_DEPTH_LOG2)) response_fifo (
    .wr_clk(dp_clk), .wr_rst(dp_rst), .wr_valid(reg_response_valid),
    .wr_data({reg_response_status, reg_response_rdata}), .wr_ready(), .wr_level(),
    .rd_clk(eth_clk), .rd_rst(local_response_rst), .rd_valid(response_valid), .rd_data(response_data),
    .rd_ready(response_ready), .rd_level()
  );

  // records and events
  logic                         record_fifo_valid;
  logic [65:0]                  record_fifo_data;
  logic [RECORD_DEPTH_LOG2:0]   record_level;
  logic                         record_fifo_ready;

  async_fifo #(.WIDTH(66), .DEPTH_LOG2(RECORD_DEPTH_LOG2), .BLOCK_OUTPUT_REGISTER(1'b1)) record_fifo (
    .wr_clk(dp_clk), .wr_rst(dp_rst), .wr_valid(record_valid), .wr_data(record_word),
    .wr_ready(record_ready), .wr_level(),
    .rd_clk(eth_clk), .rd_rst(local_record_rst), .rd_valid(record_fifo_valid),
    .rd_data(record_fifo_data), .rd_ready(record_fifo_ready), .rd_level(record_level)
  );

  // transmit
  logic       result_request;
  logic       result_start;
  logic       result_begin;
  logic [7:0] result_data;
  logic       result_last;
  logic       reply_request;
  logic       reply_start;
  logic       reply_begin;
  logic [7:0] reply_data;
  logic       reply_last;
  logic       frame_valid;
  logic       frame_accept;
  logic       payload_begin;
  logic [7:0] payload_data;
  logic       payload_last;
  logic       payload_next;
  logic       tx_valid;
  logic [7:0] tx_data;

  host_result_framer #(.LEVEL_BITS(RECORD_DEPTH_LOG2 + 1)) framer (
    .clk(eth_clk), .rst(local_framer_rst),
    .record_valid(record_fifo_valid), .record_data(record_fifo_data),
    .record_level, .record_ready(record_fifo_ready),
    .request(result_request), .start(result_start), .stream_begin(result_begin),
    .data(result_data), .last(result_last)
  );

  host_reply_source reply (
    .clk(eth_clk), .rst(local_reply_rst), .send(reply_send), .status(reply_status), .seq(reply_seq),
    .address(reply_address), .count(reply_count), .values(reply_values), .busy(reply_busy),
    .value_write, .value_address, .value_data,
    .request(reply_request), .start(reply_start), .stream_begin(reply_begin),
    .data(reply_data), .last(reply_last)
  );

  host_tx_arbiter arbiter (
    .clk(eth_clk), .rst(local_arbiter_rst), .result_request, .reply_request,
    .frame_valid, .frame_accept, .result_start, .reply_start,
    .payload_begin, .result_begin, .reply_begin,
    .result_data, .result_last, .reply_data, .reply_last, .payload_data, .payload_last
  );

  host_mac_tx mac_tx (
    .clk(eth_clk), .rst(local_mac_rst), .own_mac, .destination_mac,
    .frame_valid, .frame_accept, .payload_begin, .payload_data, .payload_last, .payload_next,
    .tx_valid, .tx_data, .frame_sent
  );

  host_rgmii_tx rgmii_tx (
    .clk(eth_clk), .txc_clk(eth_txc_clk), .tx_valid, .tx_data,
    .eth_txc, .eth_tx_ctl, .eth_txd
  );

`ifndef SYNTHESIS
  // each source sends a byte exactly one cycle before the MAC takes it
  logic result_sent, reply_sent;

  always @(posedge eth_clk) begin
    result_sent <= framer.sending;
    reply_sent <= reply.sending;
    if (!local_mac_rst && result_sent != (payload_next && arbiter.grant_result))
      $error("host_port: result bytes out of step with the MAC");
    if (!local_mac_rst && reply_sent != (payload_next && !arbiter.grant_result))
      $error("host_port: reply bytes out of step with the MAC");
  end
`endif
endmodule
