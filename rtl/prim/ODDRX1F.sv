// Behavioural model of the ECP5 ODDRX1F, for simulation only

`timescale 1ps / 1ps

// Parameters that only configure the silicon are accepted and ignored.
/* verilator lint_off UNUSEDPARAM */

module ODDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);
  // D0 goes out in the high half of SCLK and D1 in the low half, both taken
  // at the rising edge.
  logic first;
  logic second_taken;
  logic second;

  // Configuration clears every register, as the global set/reset does.
  initial begin
    first = '0;
    second_taken = '0;
    second = '0;
  end

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      first        <= 1'b0;
      second_taken <= 1'b0;
    end else begin
      first        <= D0;
      second_taken <= D1;
    end

  always @(negedge SCLK or posedge RST)
    if (RST) second <= 1'b0;
    else     second <= second_taken;

  assign Q = SCLK ? first : second;

endmodule
/* verilator lint_on UNUSEDPARAM */
