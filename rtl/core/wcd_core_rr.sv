// Round-robin arbiter, one grant per cycle
module wcd_core_rr #(
  parameter int N = 4,
  parameter int INDEX_BITS = (N > 1) ? $clog2(N) : 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [N-1:0]          request,
  input  logic                  advance,
  output logic [INDEX_BITS-1:0] index,
  output logic                  any
);

  // after[i] is set for the requesters that come after the last grant
  logic [N-1:0] after, upper, pool, pick, past_pick;

  assign upper = request & after;
  assign pool = (upper != '0) ? upper : request;

  always_comb begin
    logic below, picked;
    below = 1'b0;
    picked = 1'b0;
    index = '0;
    for (int i = 0; i < N; i++) begin
      past_pick[i] = picked;
      pick[i] = pool[i] && !below;
      below = below || pool[i];
      picked = picked || pick[i];
      if (pick[i]) index = index | INDEX_BITS'(i);
    end
  end

  assign any = request != '0;

  // the requesters above the one picked now come first next time
  always_ff @(posedge clk) begin
    if (rst) after <= '1;
    else if (advance && any) after <= past_pick;
  end

endmodule
