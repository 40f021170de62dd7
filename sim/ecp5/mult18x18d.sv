// verilator lint_off DECLFILENAME
// verilator lint_off UNUSEDPARAM
// verilator lint_off UNUSEDSIGNAL
module MULT18X18D #(
  parameter REG_INPUTA_CLK = "NONE",
  parameter REG_INPUTB_CLK = "NONE",
  parameter REG_INPUTC_CLK = "NONE",
  parameter REG_PIPELINE_CLK = "NONE",
  parameter REG_OUTPUT_CLK = "NONE",
  parameter REG_INPUTA_CE = "CE0",
  parameter REG_INPUTA_RST = "RST0",
  parameter REG_INPUTB_CE = "CE0",
  parameter REG_INPUTB_RST = "RST0",
  parameter REG_INPUTC_CE = "CE0",
  parameter REG_INPUTC_RST = "RST0",
  parameter REG_PIPELINE_CE = "CE0",
  parameter REG_PIPELINE_RST = "RST0",
  parameter REG_OUTPUT_CE = "CE0",
  parameter REG_OUTPUT_RST = "RST0",
  parameter CLK0_DIV = "ENABLED",
  parameter CLK1_DIV = "ENABLED",
  parameter CLK2_DIV = "ENABLED",
  parameter CLK3_DIV = "ENABLED",
  parameter HIGHSPEED_CLK = "NONE",
  parameter GSR = "ENABLED",
  parameter CAS_MATCH_REG = "FALSE",
  parameter SOURCEB_MODE = "B_SHIFT",
  parameter MULT_BYPASS = "DISABLED",
  parameter RESETMODE = "SYNC"
) (
  input  A17,
  input  A16,
  input  A15,
  input  A14,
  input  A13,
  input  A12,
  input  A11,
  input  A10,
  input  A9,
  input  A8,
  input  A7,
  input  A6,
  input  A5,
  input  A4,
  input  A3,
  input  A2,
  input  A1,
  input  A0,
  input  B17,
  input  B16,
  input  B15,
  input  B14,
  input  B13,
  input  B12,
  input  B11,
  input  B10,
  input  B9,
  input  B8,
  input  B7,
  input  B6,
  input  B5,
  input  B4,
  input  B3,
  input  B2,
  input  B1,
  input  B0,
  input  C17,
  input  C16,
  input  C15,
  input  C14,
  input  C13,
  input  C12,
  input  C11,
  input  C10,
  input  C9,
  input  C8,
  input  C7,
  input  C6,
  input  C5,
  input  C4,
  input  C3,
  input  C2,
  input  C1,
  input  C0,
  input  SIGNEDA,
  input  SIGNEDB,
  input  SOURCEA,
  input  SOURCEB,
  input  CLK3,
  input  CLK2,
  input  CLK1,
  input  CLK0,
  input  CE3,
  input  CE2,
  input  CE1,
  input  CE0,
  input  RST3,
  input  RST2,
  input  RST1,
  input  RST0,
  input  SRIA17,
  input  SRIA16,
  input  SRIA15,
  input  SRIA14,
  input  SRIA13,
  input  SRIA12,
  input  SRIA11,
  input  SRIA10,
  input  SRIA9,
  input  SRIA8,
  input  SRIA7,
  input  SRIA6,
  input  SRIA5,
  input  SRIA4,
  input  SRIA3,
  input  SRIA2,
  input  SRIA1,
  input  SRIA0,
  input  SRIB17,
  input  SRIB16,
  input  SRIB15,
  input  SRIB14,
  input  SRIB13,
  input  SRIB12,
  input  SRIB11,
  input  SRIB10,
  input  SRIB9,
  input  SRIB8,
  input  SRIB7,
  input  SRIB6,
  input  SRIB5,
  input  SRIB4,
  input  SRIB3,
  input  SRIB2,
  input  SRIB1,
  input  SRIB0,
  output SROA17,
  output SROA16,
  output SROA15,
  output SROA14,
  output SROA13,
  output SROA12,
  output SROA11,
  output SROA10,
  output SROA9,
  output SROA8,
  output SROA7,
  output SROA6,
  output SROA5,
  output SROA4,
  output SROA3,
  output SROA2,
  output SROA1,
  output SROA0,
  output SROB17,
  output SROB16,
  output SROB15,
  output SROB14,
  output SROB13,
  output SROB12,
  output SROB11,
  output SROB10,
  output SROB9,
  output SROB8,
  output SROB7,
  output SROB6,
  output SROB5,
  output SROB4,
  output SROB3,
  output SROB2,
  output SROB1,
  output SROB0,
  output ROA17,
  output ROA16,
  output ROA15,
  output ROA14,
  output ROA13,
  output ROA12,
  output ROA11,
  output ROA10,
  output ROA9,
  output ROA8,
  output ROA7,
  output ROA6,
  output ROA5,
  output ROA4,
  output ROA3,
  output ROA2,
  output ROA1,
  output ROA0,
  output ROB17,
  output ROB16,
  output ROB15,
  output ROB14,
  output ROB13,
  output ROB12,
  output ROB11,
  output ROB10,
  output ROB9,
  output ROB8,
  output ROB7,
  output ROB6,
  output ROB5,
  output ROB4,
  output ROB3,
  output ROB2,
  output ROB1,
  output ROB0,
  output ROC17,
  output ROC16,
  output ROC15,
  output ROC14,
  output ROC13,
  output ROC12,
  output ROC11,
  output ROC10,
  output ROC9,
  output ROC8,
  output ROC7,
  output ROC6,
  output ROC5,
  output ROC4,
  output ROC3,
  output ROC2,
  output ROC1,
  output ROC0,
  output P35,
  output P34,
  output P33,
  output P32,
  output P31,
  output P30,
  output P29,
  output P28,
  output P27,
  output P26,
  output P25,
  output P24,
  output P23,
  output P22,
  output P21,
  output P20,
  output P19,
  output P18,
  output P17,
  output P16,
  output P15,
  output P14,
  output P13,
  output P12,
  output P11,
  output P10,
  output P9,
  output P8,
  output P7,
  output P6,
  output P5,
  output P4,
  output P3,
  output P2,
  output P1,
  output P0,
  output SIGNEDP
);
  timeunit 1ns;
  timeprecision 1ps;

  // The registers are modelled on CLK0, CE0 and RST0 with a synchronous
  // reset, which is how the RTL sets them; any other choice stops the run.
  initial
    if ((REG_INPUTA_CLK != "NONE" && REG_INPUTA_CLK != "CLK0") ||
        (REG_INPUTB_CLK != "NONE" && REG_INPUTB_CLK != "CLK0") ||
        (REG_PIPELINE_CLK != "NONE" && REG_PIPELINE_CLK != "CLK0") ||
        (REG_OUTPUT_CLK != "NONE" && REG_OUTPUT_CLK != "CLK0") ||
        REG_INPUTC_CLK != "NONE" ||
        REG_INPUTA_CE != "CE0" || REG_INPUTB_CE != "CE0" || REG_PIPELINE_CE != "CE0" || REG_OUTPUT_CE != "CE0" ||
        REG_INPUTA_RST != "RST0" || REG_INPUTB_RST != "RST0" || REG_PIPELINE_RST != "RST0" ||
        REG_OUTPUT_RST != "RST0" || RESETMODE != "SYNC" || MULT_BYPASS != "DISABLED")
      $fatal(1, "MULT18X18D model: only registers on CLK0, CE0 and RST0 with a synchronous reset are modelled");

  wire [17:0] a_pin = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b_pin = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  reg  [17:0] a_stage, b_stage;
  reg         signed_a_stage, signed_b_stage;
  reg  [35:0] pipeline_stage, output_stage;

  wire [17:0] a = REG_INPUTA_CLK == "CLK0" ? a_stage : a_pin;
  wire [17:0] b = REG_INPUTB_CLK == "CLK0" ? b_stage : b_pin;
  wire signed_a = REG_INPUTA_CLK == "CLK0" ? signed_a_stage : SIGNEDA;
  wire signed_b = REG_INPUTB_CLK == "CLK0" ? signed_b_stage : SIGNEDB;
  wire signed [18:0] a_wide = {signed_a & a[17], a};
  wire signed [18:0] b_wide = {signed_b & b[17], b};
  wire signed [37:0] full_product = a_wide * b_wide;
  wire [35:0] product = full_product[35:0];
  wire [35:0] pipelined = REG_PIPELINE_CLK == "CLK0" ? pipeline_stage : product;
  wire [35:0] result = REG_OUTPUT_CLK == "CLK0" ? output_stage : pipelined;

  always @(posedge CLK0)
    if (RST0) begin
      a_stage <= 18'd0;
      b_stage <= 18'd0;
      signed_a_stage <= 1'b0;
      signed_b_stage <= 1'b0;
      pipeline_stage <= 36'd0;
      output_stage <= 36'd0;
    end else if (CE0) begin
      a_stage <= a_pin;
      b_stage <= b_pin;
      signed_a_stage <= SIGNEDA;
      signed_b_stage <= SIGNEDB;
      pipeline_stage <= product;
      output_stage <= pipelined;
    end

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16,
          P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = result;
  assign SIGNEDP = signed_a | signed_b;
  assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3,
          ROA2, ROA1, ROA0} = a;
  assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3,
          ROB2, ROB1, ROB0} = b;
  assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3,
          ROC2, ROC1, ROC0} = {C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0};
  assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5,
          SROA4, SROA3, SROA2, SROA1, SROA0} = a;
  assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5,
          SROB4, SROB3, SROB2, SROB1, SROB0} = b;
endmodule
