// Two-flop level synchronizer; the reset must come from a flop or a reset synchronizer

// Power-up values equal the reset values, as the FPGA loads them at configuration
/* verilator lint_off PROCASSINIT */
module wcd_link_sync #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out = RESET_VALUE
);

  logic [WIDTH-1:0] meta = RESET_VALUE;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      meta <= RESET_VALUE;
      out  <= RESET_VALUE;
    end else begin
      meta <= in;
      out  <= meta;
    end

endmodule
/* verilator lint_on PROCASSINIT */
