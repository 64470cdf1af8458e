// Snapshot crossing: a toggle handshake with the data held until the far side has taken it.
// Both resets must come from flops or reset synchronizers.

// Power-up values equal the reset values, as the FPGA loads them at configuration
/* verilator lint_off PROCASSINIT */
module wcd_link_mailbox #(
  parameter int WIDTH = 8
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_data = '0
);

  logic             request = 1'b0, request_meta = 1'b0, request_seen = 1'b0;
  logic             acknowledge = 1'b0, acknowledge_meta = 1'b0, acknowledge_seen = 1'b0;
  logic [WIDTH-1:0] held = '0;

  // source: a fresh snapshot each time the previous one has been taken
  always_ff @(posedge src_clk or posedge src_rst)
    if (src_rst) begin
      request          <= 1'b0;
      held             <= '0;
      acknowledge_meta <= 1'b0;
      acknowledge_seen <= 1'b0;
    end else begin
      acknowledge_meta <= acknowledge;
      acknowledge_seen <= acknowledge_meta;
      if (request == acknowledge_seen) begin
        held    <= src_data;
        request <= ~request;
      end
    end

  // destination
  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) begin
      acknowledge  <= 1'b0;
      request_meta <= 1'b0;
      request_seen <= 1'b0;
      dst_data     <= '0;
    end else begin
      request_meta <= request;
      request_seen <= request_meta;
      if (request_seen != acknowledge) begin
        dst_data    <= held;
        acknowledge <= request_seen;
      end
    end

endmodule
/* verilator lint_on PROCASSINIT */
