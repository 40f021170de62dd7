// verilator lint_off DECLFILENAME
module DCCA (
  input  CLKI,
  input  CE,
  output CLKO
);
  assign CLKO = CLKI & CE;
endmodule
