// Two-entry register slice with a registered ready
module wcd_core_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;

  assign in_ready = !spare_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (out_ready || !out_valid) begin
      if (spare_valid) begin
        out_valid   <= 1'b1;
        out_data    <= spare_data;
        spare_valid <= 1'b0;
      end else begin
        out_valid <= in_valid;
        out_data  <= in_data;
      end
    end else if (in_ready) begin
      // The spare takes the input whether it is valid or not, which keeps in_valid off the
      // enable of the whole width. Only spare_valid says that it holds an entry.
      spare_valid <= in_valid;
      spare_data  <= in_data;
    end
  end

endmodule
