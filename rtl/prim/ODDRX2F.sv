// Behavioural model of the ECP5 ODDRX2F, for simulation only

`timescale 1ps / 1ps

// Parameters that only configure the silicon are accepted and ignored.
/* verilator lint_off UNUSEDPARAM */

module ODDRX2F #(
  parameter string GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic D3,
  input  logic D2,
  input  logic D1,
  input  logic D0,
  output logic Q
);
  // A word taken at the SCLK rising edge leaves on the next four ECLK edges,
  // D0 first. SCLK must come from ECLK through CLKDIVF (or be generated with
  // nonblocking assignments on an ECLK edge), so its rising edge is seen after
  // the ECLK edge that produced it.
  logic [3:0] word;
  logic       word_toggle;
  logic       seen_toggle;
  logic [3:1] shift;
  logic       second_half;
  logic       rise_out;
  logic       fall_out;

  // Configuration clears every register, as the global set/reset does.
  initial begin
    word = '0;
    word_toggle = '0;
    seen_toggle = '0;
    shift = '0;
    second_half = '0;
    rise_out = '0;
    fall_out = '0;
  end

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      word        <= '0;
      word_toggle <= 1'b0;
    end else begin
      word        <= {D3, D2, D1, D0};
      word_toggle <= ~word_toggle;
    end

  always @(posedge ECLK or posedge RST)
    if (RST) begin
      seen_toggle <= 1'b0;
      shift       <= '0;
      second_half <= 1'b0;
      rise_out    <= 1'b0;
    end else if (word_toggle != seen_toggle) begin
      seen_toggle <= word_toggle;
      shift       <= word[3:1];
      second_half <= 1'b0;
      rise_out    <= word[0];
    end else begin
      second_half <= 1'b1;
      rise_out    <= shift[2];
    end

  always @(negedge ECLK or posedge RST)
    if (RST) fall_out <= 1'b0;
    else     fall_out <= second_half ? shift[3] : shift[1];

  assign Q = ECLK ? rise_out : fall_out;

endmodule
/* verilator lint_on UNUSEDPARAM */
