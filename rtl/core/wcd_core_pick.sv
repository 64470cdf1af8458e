// Round-robin pick held in a register until it is taken or dropped
module wcd_core_pick #(
  parameter int N = 4,
  parameter int INDEX_BITS = (N > 1) ? $clog2(N) : 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [N-1:0]          request,
  input  logic                  take,
  input  logic                  drop,
  output logic                  valid,
  output logic [INDEX_BITS-1:0] index
);

  logic [N-1:0]          held;
  logic [INDEX_BITS-1:0] next_index;
  logic                  next_any, load;

  // the held requester is left out so that it is not picked twice
  assign held = valid ? N'(1) << index : '0;
  assign load = next_any && (!valid || take || drop);

  wcd_core_rr #(.N(N), .INDEX_BITS(INDEX_BITS)) arbiter (
    .clk, .rst, .request(request & ~held), .advance(load), .index(next_index), .any(next_any)
  );

  always_ff @(posedge clk) begin
    if (rst) valid <= 1'b0;
    else if (load) valid <= 1'b1;
    else if (take || drop) valid <= 1'b0;
    if (load) index <= next_index;
  end

endmodule
