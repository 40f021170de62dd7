`ifdef SYNTHESIS
// bidirectional pad buffer, mapped to TRELLIS_IO by synth_ecp5
(* blackbox *)
module BB (
  input  I,
  input  T,
  output O,
  inout  B
);
endmodule
`endif
