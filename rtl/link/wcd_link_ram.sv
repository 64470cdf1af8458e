// Simple dual-port RAM with separate write and read clocks and a registered read
module wcd_link_ram #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512
) (
  input  logic                     write_clk,
  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data,
  input  logic                     read_clk,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [WIDTH-1:0]         read_data
);

  logic [WIDTH-1:0] storage [DEPTH];

  always_ff @(posedge write_clk)
    if (write_enable) storage[write_address] <= write_data;

  always_ff @(posedge read_clk)
    read_data <= storage[read_address];

endmodule
