// One controller with its SRAMs, oscillator, host link and SPI master, for both testbench tops

// Behavioural code: blocking assignments in clocked processes are intended.
/* verilator lint_off BLKSEQ */

module tb_unit #(
  parameter string VARIANT    = "S",
  parameter int    ZERO_WORDS = 1 << 20,
  parameter int    UNIT       = 0,
  parameter int    UNITS      = 1
) (
  input  logic       mrx_clk,
  input  logic [3:0] mrx_data,
  output wire        mtx_clk,
  output wire  [3:0] mtx_data,
  output bit         ready
);
  timeunit 1ps;
  timeprecision 1ps;

  import "DPI-C" function void tb_init(input int unit, input int units, input string variant, input int zero_words);
  import "DPI-C" function real tb_osc_half(input int unit, input longint now);
  import "DPI-C" function int tb_host_tx_word(input int unit, input longint now, output int stop_ps,
                                              output real half_ps);
  import "DPI-C" function void tb_host_rx_beat(input int unit, input longint now, input int lanes);
  import "DPI-C" function int tb_control(input int unit, input longint now, input int irq_n, output shortint addr,
                                         output int data);
  import "DPI-C" function void tb_spi_done(input int unit, input longint now, input int rdata, input int stray);
  import "DPI-C" function void tb_error(input string text);
  import "DPI-C" function void tb_record_taken(input int unit, input longint now, input int w0, input int w1,
                                               input int w2, input int w3, input int w4, input int w5);
  import "DPI-C" function void tb_record_done(input int unit, input longint now);
  import "DPI-C" function void tb_pll_lock(input int unit, input longint now, input int pll, input int locked);
  import "DPI-C" function void tb_walk_event(input int unit, input longint now, input int tag, input int restart);

  // Pins
  logic        osc_25;
  logic        rst_n;
  logic        ctrl_id;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  wire         spi_miso;
  wire         irq_n;
  logic        hrx_clk;
  logic [7:0]  hrx_data;
  wire         htx_clk;
  wire  [7:0]  htx_data;
  wire         sa_clk, sb_clk;
  wire  [19:0] sa_addr, sb_addr;
  wire  [35:0] sa_dq, sb_dq;
  wire         sa_ce_n, sb_ce_n;
  wire         sa_we_n, sb_we_n;
  wire         sa_adv, sb_adv;
  wire         sa_oe_n, sb_oe_n;

  // A synthesized netlist of wcd_top has its parameters built in
  wcd_top
`ifndef WCD_NETLIST
  #(
    .VARIANT    (VARIANT),
    .ZERO_WORDS (ZERO_WORDS)
  )
`endif
  dut (.*);

  // The bench keeps both banks of every unit, numbered 2 * UNIT + bank
  tb_sram #(.BANK(2 * UNIT)) sram_a (
    .pin_clk(sa_clk), .pin_addr(sa_addr), .dq(sa_dq), .pin_ce_n(sa_ce_n), .pin_we_n(sa_we_n),
    .pin_adv(sa_adv), .pin_oe_n(sa_oe_n)
  );

  tb_sram #(.BANK(2 * UNIT + 1)) sram_b (
    .pin_clk(sb_clk), .pin_addr(sb_addr), .dq(sb_dq), .pin_ce_n(sb_ce_n), .pin_we_n(sb_we_n),
    .pin_adv(sb_adv), .pin_oe_n(sb_oe_n)
  );

  initial begin
    osc_25   = 1'b0;
    rst_n    = 1'b0;
    ctrl_id  = 1'b0;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    hrx_clk  = 1'b0;
    hrx_data = '0;
    ready    = 1'b0;
    tb_init(UNIT, UNITS, VARIANT, ZERO_WORDS);
    ready = 1'b1;
  end

  // Board oscillator, 25 MHz drifting within the bench's ppm bound
  /* verilator lint_off ZERODLY */
  initial begin : oscillator
    wait (ready);
    forever begin
      #(tb_osc_half(UNIT, $time));
      osc_25 = ~osc_25;
    end
  end

  // Host transmit: a drifting 250 MHz forwarded clock with each bit centred
  // between two of its edges. The delays are computed at run time.
  initial begin : host_transmit
    realtime     next_edge;
    real         half;
    int          stop;
    logic [31:0] word;

    wait (ready);
    next_edge = $realtime + 1000.0;
    forever begin
      word = tb_host_tx_word(UNIT, $time, stop, half);
      if (stop > 0) begin
        #(stop);
        next_edge = $realtime + half;
      end else begin
        for (int beat = 0; beat < 4; beat++) begin
          #(next_edge - half / 2.0 - $realtime);
          hrx_data = word[8 * (3 - beat) +: 8];
          #(next_edge - $realtime);
          hrx_clk   = ~hrx_clk;
          next_edge = next_edge + half;
        end
      end
    end
  end
  /* verilator lint_on ZERODLY */

  // Host receive on both edges of the engine's forwarded clock. Data must be
  // centred, so no data change may sit closer than this to a clock edge.
  localparam realtime HTX_MARGIN = 500.0;

  realtime htx_edge_time;
  realtime htx_data_time;
  int      htx_skew_reports;

  initial begin
    htx_edge_time    = -1.0;
    htx_data_time    = -1.0;
    htx_skew_reports = 0;
  end

  // The pins of a board in reset carry no link, so they are not checked then
  function automatic void htx_skew(string text);
    if (!rst_n) return;
    htx_skew_reports++;
    if (htx_skew_reports <= 3) tb_error($sformatf("unit %0d host link: %s at %0t ps", UNIT, text, $time));
  endfunction

  always @(htx_clk) begin
    if (ready && $time > 0) begin
      if (htx_data_time > 0.0 && $realtime - htx_data_time < HTX_MARGIN)
        htx_skew("htx_data changed less than 0.5 ns before an htx_clk edge");
      htx_edge_time = $realtime;
      tb_host_rx_beat(UNIT, $time, int'(htx_data));
    end
  end

  always @(htx_data) begin
    if (ready && htx_edge_time > 0.0 && $realtime - htx_edge_time < HTX_MARGIN)
      htx_skew("htx_data changed less than 0.5 ns after an htx_clk edge");
    htx_data_time = $realtime;
  end

  // S holds its mirror transmit pairs at a steady zero
  if (VARIANT == "S") begin : mirror_idle
    always @(mtx_clk or mtx_data)
      if (ready && rst_n && (mtx_clk || mtx_data != '0)) tb_error("S drives its mirror transmit pins");
  end

  // Records that the core takes from its mirror link, and their write-through
  // pulses. This is the one point inside the design that the bench watches.
`ifndef WCD_NETLIST
  if (VARIANT == "D") begin : record_monitor
    always @(posedge dut.u_core.clk_core) begin
      if (dut.u_core.mirror_rx_valid && dut.u_core.mirror_rx_ready)
        tb_record_taken(UNIT, $time, int'(dut.u_core.mirror_rx_words[0]), int'(dut.u_core.mirror_rx_words[1]),
                        int'(dut.u_core.mirror_rx_words[2]), int'(dut.u_core.mirror_rx_words[3]),
                        int'(dut.u_core.mirror_rx_words[4]), int'(dut.u_core.mirror_rx_words[5]));
      if (dut.u_core.mirror_rx_done) tb_record_done(UNIT, $time);
    end
  end
`endif

  // PLL lock drops for UNLOCK lines (1 PLL_SRAM, 2 PLL_HTX, 3 PLL_MTX), and
  // every lock edge reported to the bench
`ifndef WCD_NETLIST
  task automatic pll_unlock(input int pll, input int length_ns);
    case (pll)
      1: dut.u_shell.u_clocks.u_pll_sram.lose_lock = 1'b1;
      2: dut.u_shell.u_clocks.u_pll_htx.lose_lock = 1'b1;
      3: dut.u_shell.u_clocks.u_pll_mtx.lose_lock = 1'b1;
      default: tb_error($sformatf("unit %0d: no PLL %0d to unlock", UNIT, pll));
    endcase
    /* verilator lint_off ZERODLY */
    #(1000.0 * realtime'(length_ns));
    /* verilator lint_on ZERODLY */
    case (pll)
      1: dut.u_shell.u_clocks.u_pll_sram.lose_lock = 1'b0;
      2: dut.u_shell.u_clocks.u_pll_htx.lose_lock = 1'b0;
      3: dut.u_shell.u_clocks.u_pll_mtx.lose_lock = 1'b0;
      default: ;
    endcase
  endtask

  // sampled on the reference, on whose edges the model's LOCK moves
  logic [3:0] locks_seen;

  initial locks_seen = '0;

  always @(posedge osc_25) begin
    logic [3:0] locks;
    locks = {dut.u_shell.u_clocks.lock_mtx, dut.u_shell.u_clocks.lock_htx, dut.u_shell.u_clocks.lock_sram,
             dut.u_shell.u_clocks.lock_core};
    for (int pll = 0; pll < 4; pll++)
      if (locks[pll] != locks_seen[pll]) tb_pll_lock(UNIT, $time, pll, int'(locks[pll]));
    locks_seen = locks;
  end
`else
  task automatic pll_unlock(input int pll, input int length_ns);
    tb_error($sformatf("unit %0d: UNLOCK of PLL %0d for %0d ns needs the RTL build", UNIT, pll, length_ns));
  endtask
`endif

  // Walk events of host lookups (source 0, whose tag is the request's) for the
  // latency report: a probe that missed the walk cache, and a walk that ended with
  // its volume changed and starts again
`ifndef WCD_NETLIST
`define WCD_TB_PIPE dut.u_core.g_pipe[p].pipe
  for (genvar p = 0; p < wcd_pkg::pipes_of(VARIANT); p++) begin : walk_monitor
    always @(posedge dut.u_core.clk_core) begin
      if (`WCD_TB_PIPE.result_valid && !`WCD_TB_PIPE.result_hit && !`WCD_TB_PIPE.result_retry &&
          `WCD_TB_PIPE.source[`WCD_TB_PIPE.result_context] == 2'd0)
        tb_walk_event(UNIT, $time, int'(`WCD_TB_PIPE.tag[`WCD_TB_PIPE.result_context]), 0);
      if (`WCD_TB_PIPE.end_any && `WCD_TB_PIPE.changed[`WCD_TB_PIPE.end_index] &&
          `WCD_TB_PIPE.source[`WCD_TB_PIPE.end_index] == 2'd0)
        tb_walk_event(UNIT, $time, int'(`WCD_TB_PIPE.tag[`WCD_TB_PIPE.end_index]), 1);
    end
  end
`undef WCD_TB_PIPE
`endif

  // SPI master, mode 0 at 10 MHz
  localparam realtime SPI_HALF = 50000.0;

  task automatic spi_transfer(input int bits, input logic [63:0] out, output logic [63:0] in);
    in       = '0;
    spi_cs_n = 1'b0;
    for (int i = 0; i < bits; i++) begin
      spi_mosi = out[63 - i];
      #(SPI_HALF);
      spi_sclk = 1'b1;
      in       = {in[62:0], spi_miso};
      #(SPI_HALF);
      spi_sclk = 1'b0;
    end
    spi_mosi = 1'b0;
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    #(2 * SPI_HALF);
  endtask

  // a write shifts in 56 bits, so the top byte stays unused
  task automatic spi_write_forked(input shortint address, input int data);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] received;
    /* verilator lint_on UNUSEDSIGNAL */
    spi_transfer(56, {8'h02, address, data, 8'h00}, received);
    tb_spi_done(UNIT, $time, 0, int'(received[55:24] | 32'(received[23:0])));
  endtask

  // Domains held in reset by the bench, in the order core, SRAM A, SRAM B, host
  // link, mirror link. The bench drives the reset sources behind SOFT_RESET, so
  // a hold lasts as long as the bench wants, and the SRAM models add short
  // holds of their own bank.
  logic [4:0] hold;
  initial hold = '0;

`ifndef WCD_NETLIST
  always @(hold[0])
    if (hold[0]) force dut.u_shell.u_resets.core_source = 1'b1;
    else release dut.u_shell.u_resets.core_source;

  always @(hold[1] or sram_a.reset_hold)
    if (hold[1] || sram_a.reset_hold) force dut.u_shell.u_resets.sram_a_source = 1'b1;
    else release dut.u_shell.u_resets.sram_a_source;

  always @(hold[2] or sram_b.reset_hold)
    if (hold[2] || sram_b.reset_hold) force dut.u_shell.u_resets.sram_b_source = 1'b1;
    else release dut.u_shell.u_resets.sram_b_source;

  always @(hold[3])
    if (hold[3]) begin
      force dut.u_shell.soft_host_rx = 1'b1;
      force dut.u_shell.soft_host_tx = 1'b1;
    end else begin
      release dut.u_shell.soft_host_rx;
      release dut.u_shell.soft_host_tx;
    end

  always @(hold[4])
    if (hold[4]) begin
      force dut.soft_mirror_rx = 1'b1;
      force dut.soft_mirror_tx = 1'b1;
    end else begin
      release dut.soft_mirror_rx;
      release dut.soft_mirror_tx;
    end
`else
  always @(hold or sram_a.reset_hold or sram_b.reset_hold)
    if (hold != '0 || sram_a.reset_hold || sram_b.reset_hold)
      tb_error("a netlist run cannot hold a domain in reset");
`endif

  // Control loop, driven by the C++ side
  initial begin : control
    int          action;
    shortint     address;
    int          data;
    logic [63:0] received;

    wait (ready);
    forever begin
      action = tb_control(UNIT, $time, int'(irq_n), address, data);
      case (action)
        0: #8000;
        1: begin
          spi_transfer(56, {8'h02, address, data, 8'h00}, received);
          tb_spi_done(UNIT, $time, 0, int'(received[55:24] | 32'(received[23:0])));
        end
        2: begin
          spi_transfer(64, {8'h0B, address, 40'h0}, received);
          tb_spi_done(UNIT, $time, received[31:0], received[63:32]);
        end
        3: rst_n = address[0];
        4: ctrl_id = address[0];
        6: hold = address[4:0];
        // the drop runs on while the loop carries on
        7: fork
          automatic int pll = int'(address);
          automatic int length_ns = data;
          pll_unlock(pll, length_ns);
        join_none
        // a register write that the stream does not wait for
        8: fork
          automatic shortint write_address = address;
          automatic int write_data = data;
          spi_write_forked(write_address, write_data);
        join_none
        default: $finish;
      endcase
    end
  end

endmodule
