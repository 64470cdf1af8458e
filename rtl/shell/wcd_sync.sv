// Level synchronizer, two flops per bit

module wcd_sync #(
  parameter int   WIDTH       = 1,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  (* async_reg = "true" *) logic [WIDTH-1:0] first;
  (* async_reg = "true" *) logic [WIDTH-1:0] second;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      first  <= {WIDTH{RESET_VALUE}};
      second <= {WIDTH{RESET_VALUE}};
    end else begin
      first  <= d;
      second <= first;
    end

  assign q = second;

endmodule
