// Both-sided reset of one clock crossing

module wcd_reset_bridge (
  input  logic clk_a,
  input  logic rst_a,
  input  logic clk_b,
  input  logic rst_b,
  output logic a_reset,
  output logic a_up,
  output logic b_reset,
  output logic b_up
);

  // Either domain reset puts both halves of the crossing into reset at once.
  // Each half leaves it on its own clock, and reports up only after it has
  // seen the other half leave too.
  logic either_reset;
  assign either_reset = rst_a | rst_b;

  wcd_reset_sync u_reset_a (.clk(clk_a), .rst_async(either_reset), .rst(a_reset));
  wcd_reset_sync u_reset_b (.clk(clk_b), .rst_async(either_reset), .rst(b_reset));

  // Each half reports its reset through a flop of its own, which the other
  // half synchronizes.
  logic a_in_reset;
  logic b_in_reset;
  logic b_reset_seen_in_a;
  logic a_reset_seen_in_b;

  always_ff @(posedge clk_a or posedge a_reset)
    if (a_reset) a_in_reset <= 1'b1;
    else         a_in_reset <= 1'b0;

  always_ff @(posedge clk_b or posedge b_reset)
    if (b_reset) b_in_reset <= 1'b1;
    else         b_in_reset <= 1'b0;

  wcd_sync #(.RESET_VALUE(1'b1)) u_b_in_a (.clk(clk_a), .rst(a_reset), .d(b_in_reset), .q(b_reset_seen_in_a));
  wcd_sync #(.RESET_VALUE(1'b1)) u_a_in_b (.clk(clk_b), .rst(b_reset), .d(a_in_reset), .q(a_reset_seen_in_b));

  always_ff @(posedge clk_a or posedge a_reset)
    if (a_reset) a_up <= 1'b0;
    else         a_up <= ~b_reset_seen_in_a;

  always_ff @(posedge clk_b or posedge b_reset)
    if (b_reset) b_up <= 1'b0;
    else         b_up <= ~a_reset_seen_in_b;

endmodule
