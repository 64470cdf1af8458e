// Behavioural model of the ECP5 ECLKSYNCB, for simulation only

`timescale 1ps / 1ps

module ECLKSYNCB (
  input  logic ECLKI,
  input  logic STOP,
  output logic ECLKO
);
  // STOP is taken while the clock is low, so the output never glitches.
  logic enable;

  initial enable = 1'b0;

  always @(negedge ECLKI) enable <= ~STOP;

  assign ECLKO = ECLKI & enable;

endmodule
