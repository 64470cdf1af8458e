// Behavioural model of the ECP5 IDDRX2F, for simulation only

`timescale 1ps / 1ps

// Parameters that only configure the silicon are accepted and ignored.
/* verilator lint_off UNUSEDPARAM */

module IDDRX2F #(
  parameter string GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic ALIGNWD,
  output logic Q3,
  output logic Q2,
  output logic Q1,
  output logic Q0
);
  // Every ECLK edge takes one bit. Each SCLK rising edge presents the last
  // four, Q0 the oldest. Word alignment is done by slipping SCLK in CLKDIVF,
  // which shares ALIGNWD, so the pin is not used here.
  logic [3:0] history;
  logic       rise_bit;

  // Configuration clears every register, as the global set/reset does.
  initial begin
    history = '0;
    rise_bit = '0;
    Q3 = '0;
    Q2 = '0;
    Q1 = '0;
    Q0 = '0;
  end

  always @(posedge ECLK or posedge RST)
    if (RST) rise_bit <= 1'b0;
    else     rise_bit <= D;

  always @(negedge ECLK or posedge RST)
    if (RST) history <= '0;
    else     history <= {D, rise_bit, history[3:2]};

  always @(posedge SCLK or posedge RST)
    if (RST) {Q3, Q2, Q1, Q0} <= '0;
    else     {Q3, Q2, Q1, Q0} <= history;

  logic unused;
  assign unused = ALIGNWD;

endmodule
/* verilator lint_on UNUSEDPARAM */
