// Pipelined no-bus-latency 1M x 36 SRAM with the board delays, for simulation

module wcd_sram_model #(
  parameter realtime TCO        = 3000.0,
  parameter realtime TDOH       = 1000.0,
  parameter int      WORDS      = 1 << 20,
  // Power-up contents: 0 all zero, 1 a pattern that zeroing must remove
  parameter int      FILL       = 1
) (
  input  logic        clk,
  input  logic [19:0] addr,
  inout  wire  [35:0] dq,
  input  logic        ce_n,
  input  logic        we_n,
  input  logic        adv,
  input  logic        oe_n
);
  timeunit 1ps;
  timeprecision 1ps;

  logic [35:0] memory [WORDS];

  // FPGA clock-to-pad plus flight to the SRAM, the same for clock, command
  // and write data, and the flight back for read data. The defaults are the
  // typical figures of the SRAM budget, all assumed. A run can move them with
  // +sram_out_delay=<ps> and +sram_back_delay=<ps>.
  realtime out_delay;
  realtime back_delay;

  initial begin
    out_delay  = 3000.0;
    back_delay = 750.0;
    if ($value$plusargs("sram_out_delay=%f", out_delay)) ;
    if ($value$plusargs("sram_back_delay=%f", back_delay)) ;
  end

  initial
    for (int i = 0; i < WORDS; i++)
      memory[i] = (FILL == 0) ? 36'h0 : {4'h5, 32'(i * 32'h9E37_79B9)};

  // What the SRAM sees
  logic        sram_clk;
  logic [19:0] sram_addr;
  logic        sram_ce_n;
  logic        sram_we_n;
  logic        sram_adv;
  logic        sram_oe_n;
  logic [35:0] sram_dq_in;

  wcd_tb_delay #(.WIDTH(61)) u_out_delay (
    .delay(out_delay),
    .in({clk, addr, ce_n, we_n, adv, oe_n, dq}),
    .out({sram_clk, sram_addr, sram_ce_n, sram_we_n, sram_adv, sram_oe_n, sram_dq_in})
  );

  // Command pipeline: slot 0 is the command of the edge before, slot 1 the
  // one before that.
  logic        pending_valid [2];
  logic        pending_write [2];
  logic [19:0] pending_addr  [2];

  logic [35:0] drive_value;
  logic        drive_enable;
  int          read_count;
  int          write_count;
  int          hold_errors;

  initial begin
    for (int i = 0; i < 2; i++) begin
      pending_valid[i] = 1'b0;
      pending_write[i] = 1'b0;
      pending_addr[i]  = '0;
    end
    drive_value   = '0;
    drive_enable  = 1'b0;
    read_count    = 0;
    write_count   = 0;
    hold_errors   = 0;
  end

  // Read data is garbage between the hold time of one word and the
  // clock-to-out of the next, so a capture outside the window fails.
  localparam logic [35:0] GARBAGE = 36'hB_AD0B_AD0B;

  always @(posedge sram_clk) begin
    logic        deliver;
    logic [35:0] word;

    // Write data of the command two edges back
    if (pending_valid[1] && pending_write[1]) begin
      if ($isunknown(sram_dq_in)) hold_errors++;
      if (pending_addr[1] < 20'(WORDS)) memory[pending_addr[1]] = sram_dq_in;
      write_count++;
    end

    // Read data of the command one edge back goes out after TCO
    deliver = pending_valid[0] && !pending_write[0];
    word    = (pending_addr[0] < 20'(WORDS)) ? memory[pending_addr[0]] : GARBAGE;
    if (deliver) read_count++;

    pending_valid[1] = pending_valid[0];
    pending_write[1] = pending_write[0];
    pending_addr[1]  = pending_addr[0];
    pending_valid[0] = !sram_ce_n && !sram_adv;
    pending_write[0] = !sram_we_n;
    pending_addr[0]  = sram_addr;

    fork
      begin
        #(TDOH);
        drive_value = GARBAGE;
      end
      begin
        #(TCO);
        if (deliver) begin
          drive_value  = word;
          drive_enable = 1'b1;
        end else begin
          drive_enable = 1'b0;
        end
      end
    join_none
  end

  logic [35:0] back_value;
  logic        back_enable;
  wcd_tb_delay #(.WIDTH(37)) u_back_delay (
    .delay(back_delay),
    .in({drive_value, drive_enable && !sram_oe_n}),
    .out({back_value, back_enable})
  );
  assign dq = back_enable ? back_value : 36'bz;

endmodule
