// Multi-bit crossing by handshake with held data, refreshed continuously

module wcd_cdc_hold #(
  parameter int               WIDTH       = 16,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_valid
);

  // The source captures its value and flips the request. The destination
  // copies the held value once the flip has crossed and sends the flip back.
  // The held value stays still for at least two destination edges before it
  // is copied.
  logic             request;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic             request_seen;
  logic [WIDTH-1:0] held;

  wcd_sync u_ack (.clk(src_clk), .rst(src_rst), .d(acknowledge), .q(acknowledge_seen));
  wcd_sync u_req (.clk(dst_clk), .rst(dst_rst), .d(request), .q(request_seen));

  always_ff @(posedge src_clk or posedge src_rst)
    if (src_rst) begin
      request <= 1'b0;
      held    <= RESET_VALUE;
    end else if (acknowledge_seen == request) begin
      request <= ~request;
      held    <= src_data;
    end

  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) begin
      acknowledge <= 1'b0;
      dst_data    <= RESET_VALUE;
      dst_valid   <= 1'b0;
    end else if (request_seen != acknowledge) begin
      acknowledge <= request_seen;
      dst_data    <= held;
      dst_valid   <= 1'b1;
    end

endmodule
