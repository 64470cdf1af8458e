// Bound into every BB: a pad the design drives must carry the design's value

module tb_bus_monitor (
  input logic I,
  input logic T,
  input wire  B
);
  timeunit 1ps;
  timeprecision 1ps;

  import "DPI-C" function void tb_error(input string text);

  int reports;
  initial reports = 0;

  // Checked a little after each change, so the resolved pad has settled. The
  // simulator resolves two drivers as an OR, so a fight shows up here or at
  // the other driver unless both drive the same value.
  always @(I or T or B) begin
    #1;
    if (!T && B != I) begin
      reports++;
      if (reports <= 5) tb_error($sformatf("bus contention on %m: design drives %b, pad is %b", I, B));
    end
  end

endmodule

bind BB tb_bus_monitor bus_monitor (.I(I), .T(T), .B(B));
