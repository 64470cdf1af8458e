// First-in first-out list in block RAM with the head held in a register
module wcd_update_fifo #(
  parameter int WIDTH = 12,
  parameter int DEPTH = 4096
) (
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic                     head_valid,
  output logic [WIDTH-1:0]         head_data,
  output logic [$clog2(DEPTH):0]   count,

  // read of any position, answered two cycles later
  input  logic                     peek,
  input  logic [$clog2(DEPTH)-1:0] peek_index,
  output logic [WIDTH-1:0]         peek_data
);

  localparam int AW = $clog2(DEPTH);

  logic [AW-1:0] wr_ptr, rd_ptr;
  logic [1:0]    fetch_pipe;
  logic          fetch;
  logic [AW-1:0] rd_addr;

  assign fetch   = !peek && !head_valid && fetch_pipe == 2'b00 && count != '0;
  assign rd_addr = peek ? rd_ptr + peek_index : rd_ptr;

  wcd_update_ram #(.WIDTH(WIDTH), .DEPTH(DEPTH)) ram (
    .clk(clk),
    .wr_en(push), .wr_addr(wr_ptr), .wr_data(push_data),
    .rd_en(1'b1), .rd_addr(rd_addr), .rd_data(peek_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr     <= '0;
      rd_ptr     <= '0;
      count      <= '0;
      head_valid <= 1'b0;
      fetch_pipe <= '0;
    end else begin
      fetch_pipe <= {fetch_pipe[0], fetch};
      if (push) wr_ptr <= wr_ptr + 1'b1;
      if (pop) begin
        rd_ptr     <= rd_ptr + 1'b1;
        head_valid <= 1'b0;
      end else if (fetch_pipe[1]) begin
        head_valid <= 1'b1;
      end
      count <= count + {{AW{1'b0}}, push} - {{AW{1'b0}}, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_pipe[1]) head_data <= peek_data;
  end

endmodule
