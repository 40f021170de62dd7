// verilator lint_off DECLFILENAME
// verilator lint_off UNUSEDPARAM
// verilator lint_off UNUSEDSIGNAL
// pad buffer of the synthesized netlist, read before cells_sim.v so that
// this declaration is the one kept. The model there tests T === 1'bz, which
// makes the simulator treat T as a tristate and refuse the netlist, whose
// SDRAM data pins take T from the pin's tristate register. An open T reads
// as 0 here, the driven state that nextpnr gives it.
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  B,
  input  I,
  input  T,
  output O
);
  generate
    if (DIR == "INPUT") begin : g_input
      assign B = 1'bz;
      assign O = B;
    end else if (DIR == "OUTPUT") begin : g_output
      assign B = T ? 1'bz : I;
      assign O = 1'bx;
    end else if (DIR == "BIDIR") begin : g_bidir
      assign B = T ? 1'bz : I;
      assign O = B;
    end else begin : g_unknown
      $error("TRELLIS_IO: unknown DIR %s", DIR);
    end
  endgenerate
endmodule
