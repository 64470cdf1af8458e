// ECP5 pad cell TRELLIS_IO as left by synthesis, for netlist simulation only

`timescale 1ps / 1ps

// Every pad that synthesis keeps here is bidirectional, and BB of rtl/prim
// models that case. The Yosys model of this cell tests T against z, which
// our simulator rejects on a top-level pin. Going through BB also keeps the
// bus monitor that the testbench binds into every BB.
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  wire  B,
  input  logic I,
  input  logic T,
  output logic O
);
  initial
    if (DIR != "BIDIR") $fatal(1, "TRELLIS_IO %m: only DIR BIDIR is modelled");

  BB pad (.I(I), .T(T), .O(O), .B(B));

endmodule
