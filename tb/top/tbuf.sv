// the tristate buffer that yosys leaves in the netlist for an inout driven
// inside a unit, with the behaviour of yosys's own simulation cell
module \$_TBUF_ (
  input  A,
  input  E,
  output Y
);
  assign Y = E ? A : 1'bz;
endmodule
