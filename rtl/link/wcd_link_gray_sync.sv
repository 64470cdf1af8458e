// Counter crossing through a Gray-coded register; the count may step by one per source cycle.
// Both resets must come from flops or reset synchronizers.

// Power-up values equal the reset values, as the FPGA loads them at configuration
/* verilator lint_off PROCASSINIT */
module wcd_link_gray_sync #(
  parameter int WIDTH = 12
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic [WIDTH-1:0] src_count,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_count = '0
);

  logic [WIDTH-1:0] src_gray = '0, dst_meta = '0, dst_gray = '0;
  logic [WIDTH-1:0] dst_binary;

  always_ff @(posedge src_clk or posedge src_rst)
    if (src_rst) src_gray <= '0;
    else         src_gray <= src_count ^ (src_count >> 1);

  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) begin
      dst_meta  <= '0;
      dst_gray  <= '0;
      dst_count <= '0;
    end else begin
      dst_meta  <= src_gray;
      dst_gray  <= dst_meta;
      dst_count <= dst_binary;
    end

  // each bit on its own, so the XORs form trees rather than one long chain
  always_comb
    for (int i = 0; i < WIDTH; i++) dst_binary[i] = ^(dst_gray >> i);

endmodule
/* verilator lint_on PROCASSINIT */
