// Transmit gearing: edge and word clocks from PLL_HTX, x2 output DDR on every lane and the clock
module wcd_link_tx_phy #(
  parameter int LANES          = 8,
  parameter int CLOCK_DELAY_TAPS = 40
) (
  input  logic                  clk_edge,
  input  logic                  stop,
  input  logic                  divider_reset,
  input  logic [LANES-1:0][3:0] lane_bits,
  output logic                  word_clk,
  output logic                  clk_pad,
  output logic [LANES-1:0]      data_pad
);

  logic edge_clk;

  ECLKSYNCB edge_sync (.ECLKI(clk_edge), .STOP(stop), .ECLKO(edge_clk));

  CLKDIVF #(.DIV("2.0")) divider (
    .CLKI(edge_clk), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(word_clk)
  );

  // D0 leaves first
  for (genvar l = 0; l < LANES; l++) begin : lane
    ODDRX2F drive (
      .SCLK(word_clk), .ECLK(edge_clk), .RST(divider_reset),
      .D0(lane_bits[l][3]), .D1(lane_bits[l][2]), .D2(lane_bits[l][1]), .D3(lane_bits[l][0]),
      .Q(data_pad[l])
    );
  end

  // The clock pattern 1010 is edge-aligned with the data. The output delay moves it by
  // about half a bit (40 taps at an assumed 25 ps) so the edges are centred at the receiver.
  logic clock_out;

  ODDRX2F clock_drive (
    .SCLK(word_clk), .ECLK(edge_clk), .RST(divider_reset),
    .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .Q(clock_out)
  );

  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(CLOCK_DELAY_TAPS)) clock_delay (
    .A(clock_out), .Z(clk_pad)
  );

endmodule
