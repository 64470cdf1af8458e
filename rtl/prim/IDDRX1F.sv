// Behavioural model of the ECP5 IDDRX1F, for simulation only

`timescale 1ps / 1ps

// Parameters that only configure the silicon are accepted and ignored.
/* verilator lint_off UNUSEDPARAM */

module IDDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);
  // Q0 holds the bit taken at one rising edge and Q1 the bit of the falling
  // edge after it. Both change together at the next rising edge.
  logic rise_bit;
  logic fall_bit;

  // Configuration clears every register, as the global set/reset does.
  initial begin
    rise_bit = '0;
    fall_bit = '0;
    Q0 = '0;
    Q1 = '0;
  end

  always @(posedge SCLK or posedge RST)
    if (RST) rise_bit <= 1'b0;
    else     rise_bit <= D;

  always @(negedge SCLK or posedge RST)
    if (RST) fall_bit <= 1'b0;
    else     fall_bit <= D;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= rise_bit;
      Q1 <= fall_bit;
    end

endmodule
/* verilator lint_on UNUSEDPARAM */
