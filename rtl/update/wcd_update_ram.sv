// Block RAM with one write port and a two-stage registered read port
module wcd_update_ram #(
  parameter int WIDTH = 18,
  parameter int DEPTH = 1024
) (
  input  logic                     clk,
  input  logic                     wr_en,
  input  logic [$clog2(DEPTH)-1:0] wr_addr,
  input  logic [WIDTH-1:0]         wr_data,
  input  logic                     rd_en,
  input  logic [$clog2(DEPTH)-1:0] rd_addr,
  output logic [WIDTH-1:0]         rd_data
);

  logic [WIDTH-1:0] mem [DEPTH];
  logic [WIDTH-1:0] ram_q;

  always_ff @(posedge clk) begin
    if (wr_en) mem[wr_addr] <= wr_data;
  end

  // rd_en advances both read stages together, so a stalled pipeline keeps its data
  always_ff @(posedge clk) begin
    if (rd_en) begin
      ram_q   <= mem[rd_addr];
      rd_data <= ram_q;
    end
  end

endmodule
