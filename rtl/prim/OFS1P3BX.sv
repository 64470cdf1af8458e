// Behavioural model of the ECP5 output register OFS1P3BX, for simulation only

`timescale 1ps / 1ps

// Parameters that only configure the silicon are accepted and ignored.
/* verilator lint_off UNUSEDPARAM */

module OFS1P3BX #(
  parameter string GSR = "ENABLED"
) (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic PD,
  output logic Q
);
  // Configuration sets the register, as the global set/reset does.
  initial begin
    Q = '1;
  end

  always @(posedge SCLK or posedge PD)
    if (PD)      Q <= 1'b1;
    else if (SP) Q <= D;

endmodule
/* verilator lint_on UNUSEDPARAM */
