module IDDRX1F (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);
  logic rise, fall;

  always_ff @(posedge SCLK or posedge RST)
    if (RST) {rise, Q0, Q1} <= '0;
    else {rise, Q0, Q1} <= {D, rise, fall};

  always_ff @(negedge SCLK or posedge RST)
    if (RST) fall <= 1'b0;
    else fall <= D;
endmodule

module ODDRX1F (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);
  logic first, second;

  always_ff @(posedge SCLK or posedge RST)
    if (RST) {first, second} <= '0;
    else {first, second} <= {D0, D1};

  assign Q = SCLK ? first : second;
endmodule

// the delay line sits in the input cell, which an out-of-context run does not have
module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);
  assign Z = A;
  assign CFLAG = 1'b0;
endmodule
