module tb_top #(
  parameter int CAPTURE_ROW_BITS = 12
);
  import tb_top_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real REF_PPM = 12.0;

  logic ref_clk = 1'b0;
  logic link0_clk_p, link1_clk_p, link2_clk_p, link3_clk_p;
  logic [4:0] link0_data_p, link1_data_p, link2_data_p, link3_data_p;
  wire eth_txc, eth_tx_ctl;
  wire [3:0] eth_txd;
  logic eth_rxc, eth_rx_ctl;
  logic [3:0] eth_rxd;
  wire eth_mdc;
  tri1 eth_mdio;
  wire eth_phy_rst_n;
  wire [3:0] led;
  wire reconfig_n;
  wire flash_cs_n, flash_mosi;
  logic flash_miso = 1'b1;

  // memory pins, declared from the port list of pucch_top
  `include "tb_top_ports.svh"

  initial begin
    automatic real half = 20.0 / (1.0 + REF_PPM * 1.0e-6);
    #7.3;
    forever #(half) ref_clk = !ref_clk;
  end

`ifdef NETLIST
  pucch_top dut (.*);
`else
  pucch_top #(.CAPTURE_ROW_BITS(CAPTURE_ROW_BITS)) dut (.*);
`endif

  initial capture_ring_words = 1 << (CAPTURE_ROW_BITS + 11);

  // The netlist has no stable name for the data drive flops, and no case run
  // on it writes to the memory, so a write there fails the data rule.
`ifdef NETLIST
  wire memory_drive = 1'b0;
`else
  wire memory_drive = dut.data_pin[0].drive;
`endif

  capture_board #(.ROW_BITS(CAPTURE_ROW_BITS)) board (
    .sdram_clk,
    .sdram_cke,
    .sdram_cs_n,
    .sdram_ras_n,
    .sdram_cas_n,
    .sdram_we_n,
    .sdram_ba,
    .sdram_addr,
    .sdram_dqm,
    .sdram_dq,
    .controller_drive (memory_drive)
  );

  link_tx #(.LINK(0), .LANE_SKEW_UI('{0.0, 0.2, 0.4, 0.65, 0.8}), .DRIFT_PPM(20.0),
            .DRIFT_PERIOD_US(180.0), .PHASE_NS(0.37))
    link_0 (.clk_p(link0_clk_p), .data_p(link0_data_p));
  link_tx #(.LINK(1), .LANE_SKEW_UI('{1.3, 0.1, 0.0, 2.7, 0.55}), .DRIFT_PPM(-15.0),
            .DRIFT_PERIOD_US(230.0), .PHASE_NS(1.11))
    link_1 (.clk_p(link1_clk_p), .data_p(link1_data_p));
  link_tx #(.LINK(2), .LANE_SKEW_UI('{0.25, 0.3, 17.45, 0.75, 0.0}), .DRIFT_PPM(30.0),
            .DRIFT_PERIOD_US(150.0), .PHASE_NS(2.93))
    link_2 (.clk_p(link2_clk_p), .data_p(link2_data_p));
  link_tx #(.LINK(3), .LANE_SKEW_UI('{0.9, 0.45, 0.1, 0.3, 33.2}), .DRIFT_PPM(10.0),
            .DRIFT_PERIOD_US(310.0), .PHASE_NS(0.05))
    link_3 (.clk_p(link3_clk_p), .data_p(link3_data_p));

  rgmii_host #(.CLOCK_PPM(-35.0)) host (.*);

`ifndef NETLIST
  // engine stream contract on the broadcast as the engines receive it
  int stream_errors;
  int stream_updates;
  int stream_elements;

  stream_checker #(.NAME("broadcast")) stream (
    .clk          (dut.dp_clk),
    .rst          (dut.dp_rst),
    .n_rb         (dut.n_rb),
    .element      (dut.element_pipe[1]),
    .update       (dut.update_pipe[1]),
    .slot_start   (dut.slot_start_pipe[1]),
    .slot_end     (dut.slot_end_pipe[1]),
    .errors       (stream_errors),
    .updates_seen (stream_updates),
    .elements_seen(stream_elements)
  );

  always @(stream_errors)
    if (stream_errors > 0)
      fail($sformatf("broadcast stream: %0d contract violations", stream_errors));

  always @(stream_elements)
    stream_checked = stream_elements;

  // the 32 data pins turn on and off together
  always @(posedge dut.mem_clk)
    if (dut.memory_dq_oe != '0 && dut.memory_dq_oe != '1)
      fail($sformatf("capture: data drive split across the pins (%08x)", dut.memory_dq_oe));

  // where a capture request lands after a mem_clk reset, as seen by the bridge
  realtime memory_released = -1.0;
  always @(negedge dut.capture.u_bridge.mem_in_reset)
    memory_released = $realtime;
  always @(posedge dut.dp_clk)
    if (dut.block_valid[0] && dut.block_ready[0] && memory_released >= 0.0) begin
      $display("capture: request taken %0d dp_clk cycles after the bridge saw mem_clk leave reset",
               $rtoi(($realtime - memory_released) / 13.333));
      memory_released = -1.0;
    end
`endif

  initial begin
    automatic int timeout_us = 20_000;
    void'($value$plusargs("timeout_us=%d", timeout_us));
    #(1000.0 * real'(timeout_us));
    $fatal(1, "global time-out after %0d us", timeout_us);
  end
endmodule
