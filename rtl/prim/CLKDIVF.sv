// Behavioural model of the ECP5 CLKDIVF, for simulation only

`timescale 1ps / 1ps

// Parameters that only configure the silicon are accepted and ignored.
/* verilator lint_off UNUSEDPARAM */

module CLKDIVF #(
  parameter string GSR = "DISABLED",
  parameter string DIV = "2.0"
) (
  input  logic CLKI,
  input  logic RST,
  input  logic ALIGNWD,
  output logic CDIVX
);
  localparam int HALF = (DIV == "4.0") ? 2 : 1;

  initial
    if (DIV != "2.0" && DIV != "4.0")
      $fatal(1, "CLKDIVF %m: only DIV 2.0 and 4.0 are modelled");

  // A rising ALIGNWD holds the output for one extra input cycle, which moves
  // the word boundary of the gearboxes on this clock by two bits.
  logic [1:0] count;
  logic       align_seen;

  // Configuration clears every register, as the global set/reset does.
  initial begin
    count = '0;
    align_seen = '0;
    CDIVX = '0;
  end

  always @(posedge CLKI or posedge RST)
    if (RST) begin
      count      <= '0;
      align_seen <= 1'b0;
      CDIVX      <= 1'b0;
    end else begin
      align_seen <= ALIGNWD;
      if (ALIGNWD && !align_seen) begin
        count <= count;
      end else if (count == 2'(HALF - 1)) begin
        count <= '0;
        CDIVX <= ~CDIVX;
      end else begin
        count <= count + 2'd1;
      end
    end

endmodule
/* verilator lint_on UNUSEDPARAM */
