// verilator lint_off DECLFILENAME
module BB (
  input  I,
  input  T,
  output O,
  inout  B
);
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule
