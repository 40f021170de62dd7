module capture_board
  import tb_top_pkg::*;
#(
  parameter int ROW_BITS = 12
) (
  input  wire        sdram_clk,
  input  wire        sdram_cke,
  input  wire        sdram_cs_n,
  input  wire        sdram_ras_n,
  input  wire        sdram_cas_n,
  input  wire        sdram_we_n,
  input  wire [1:0]  sdram_ba,
  input  wire [12:0] sdram_addr,
  input  wire [3:0]  sdram_dqm,
  inout  wire [31:0] sdram_dq,
  input  wire        controller_drive
);
  timeunit 1ns;
  timeprecision 1ps;

  // The primitive models switch at the clock edge, so every output takes
  // the 4 ns clock to pin of its I/O register here, plus the trace. The data
  // output enable comes from a fabric flop through a LUT, and is taken at
  // the end of its budget, 3.5 ns after the data.
  localparam real OUT_DELAY = 4.5;
  localparam real ENABLE_DELAY = OUT_DELAY + 3.5;
  localparam real TRACE_DELAY = 0.5;

  wire        device_clk, device_cke, device_cs_n, device_ras_n, device_cas_n, device_we_n;
  wire [1:0]  device_ba;
  wire [12:0] device_addr;
  wire [3:0]  device_dqm;
  wire [31:0] device_dq_in;
  wire        device_dq_driven;
  logic [31:0] device_dq_out;
  logic        device_dq_oe;
  wire [31:0] returned_dq;
  wire        returned_oe;

  assign #(OUT_DELAY) device_clk = sdram_clk;
  assign #(OUT_DELAY) {device_cke, device_cs_n, device_ras_n, device_cas_n, device_we_n} =
                      {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
  assign #(OUT_DELAY) device_ba = sdram_ba;
  assign #(OUT_DELAY) device_addr = sdram_addr;
  assign #(OUT_DELAY) device_dqm = sdram_dqm;
  assign #(OUT_DELAY) device_dq_in = sdram_dq;
  assign #(ENABLE_DELAY) device_dq_driven = controller_drive;

  sdram_model #(
    .ROW_BITS(ROW_BITS)
  ) device (
    .clk(device_clk),
    .cke(device_cke),
    .cs_n(device_cs_n),
    .ras_n(device_ras_n),
    .cas_n(device_cas_n),
    .we_n(device_we_n),
    .ba(device_ba),
    .addr(device_addr),
    .dqm(device_dqm),
    .dq_in(device_dq_in),
    .dq_in_driven(device_dq_driven),
    .dq_out(device_dq_out),
    .dq_oe(device_dq_oe)
  );

  assign #(TRACE_DELAY) returned_dq = device_dq_out;
  assign #(TRACE_DELAY) returned_oe = device_dq_oe;
  assign sdram_dq = returned_oe ? returned_dq : 'z;

  // every rule the model breaks fails the run
  always @(device.violations)
    if (device.violations > 0)
      fail($sformatf("SDRAM model: %0d timing or protocol violations", device.violations));

  final device.report();
endmodule
