// Start-up order of one x2 gearing group: edge clock stopped while the divider leaves reset
module wcd_link_gddr_sync (
  input  logic clk,
  input  logic rst,
  input  logic hold,
  output logic stop,
  output logic divider_reset,
  output logic ready
);

  logic [4:0] count;

  always_ff @(posedge clk)
    if (rst || hold) begin
      count         <= '0;
      stop          <= 1'b1;
      divider_reset <= 1'b1;
      ready         <= 1'b0;
    end else begin
      if (!ready) count <= count + 5'd1;
      if (count == 5'd8)  divider_reset <= 1'b0;
      if (count == 5'd16) stop          <= 1'b0;
      if (count == 5'd24) ready         <= 1'b1;
    end

endmodule
