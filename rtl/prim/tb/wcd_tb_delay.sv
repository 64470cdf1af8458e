// Transport delay for testbench wires

module wcd_tb_delay #(
  parameter int WIDTH = 1
) (
  input  realtime          delay,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);
  timeunit 1ps;
  timeprecision 1ps;

  // Every change is queued with its due time, so pulses shorter than the
  // delay survive. Intra-assignment delays are not used because Verilator
  // takes their right-hand side late.
  realtime          due    [$];
  logic [WIDTH-1:0] values [$];
  int               pending;

  initial begin
    out     = '0;
    pending = 0;
  end

  always @(in) begin
    due.push_back($realtime + delay);
    values.push_back(in);
    pending = pending + 1;
  end

  initial forever begin
    wait (pending > 0);
    if (due[0] > $realtime) #(due[0] - $realtime);
    out = values.pop_front();
    void'(due.pop_front());
    pending = pending - 1;
  end

endmodule
