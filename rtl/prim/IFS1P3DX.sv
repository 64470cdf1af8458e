// Behavioural model of the ECP5 input register IFS1P3DX, for simulation only

`timescale 1ps / 1ps

// Parameters that only configure the silicon are accepted and ignored.
/* verilator lint_off UNUSEDPARAM */

module IFS1P3DX #(
  parameter string GSR = "ENABLED"
) (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic CD,
  output logic Q
);
  // Configuration clears every register, as the global set/reset does.
  initial begin
    Q = '0;
  end

  always @(posedge SCLK or posedge CD)
    if (CD)      Q <= 1'b0;
    else if (SP) Q <= D;

endmodule
/* verilator lint_on UNUSEDPARAM */
