// Reset synchronizer, asserted at once and released on the second clock edge
module wcd_link_reset_sync (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  // Starts asserted, as the FPGA loads it at configuration. A board reset held from
  // power-up has no rising edge in simulation, and the word clocks only start after
  // it has ended, so without this the logic behind them would never see a reset.
  /* verilator lint_off PROCASSINIT */
  logic [1:0] stages = 2'b11;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or posedge rst_in)
    if (rst_in) stages <= 2'b11;
    else        stages <= {stages[0], 1'b0};

  assign rst_out = stages[1];

endmodule
