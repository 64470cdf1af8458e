// Reset synchronizer, asserted at once and released on the second clock edge
module wcd_link_reset_sync (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  logic [1:0] stages;

  always_ff @(posedge clk or posedge rst_in)
    if (rst_in) stages <= 2'b11;
    else        stages <= {stages[0], 1'b0};

  assign rst_out = stages[1];

endmodule
