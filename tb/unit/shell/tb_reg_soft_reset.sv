// Link soft resets of the register bus across a later core reset

module tb_reg_soft_reset;
  timeunit 1ps;
  timeprecision 1ps;

  // Register clock 50 MHz, core clock 90 MHz, SCLK 10 MHz
  logic clk_reg;
  logic clk_core;
  initial clk_reg = 1'b0;
  initial clk_core = 1'b0;
  always #10000 clk_reg = ~clk_reg;
  always #5556 clk_core = ~clk_core;

  localparam realtime SCLK_HALF = 50000.0;

  logic rst_reg;
  logic rst_board;
  logic rst_core;
  logic spi_sclk, spi_cs_n, spi_mosi, spi_miso, irq_n;
  logic soft_core, soft_sram_a, soft_sram_b, soft_host_rx, soft_host_tx;
  logic soft_mirror_rx, soft_mirror_tx, soft_reg;
  logic            sram_phase_write;
  logic [1:0][6:0] sram_phase_wdata;
  logic [15:0]     mirror_timeout_us;
  logic            core_req_valid, core_req_write;
  logic [15:0]     core_req_addr;
  logic [31:0]     core_req_wdata;

  wcd_reg_bus u_dut (
    .clk_reg(clk_reg), .rst_reg(rst_reg), .clk_core(clk_core), .rst_core(rst_core),
    .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso), .irq_n(irq_n),
    .variant_code(8'h44), .controller_id(1'b0), .pll_locks(4'hF),
    .core_ready(1'b1), .host_link_up(1'b1), .host_link_stat('0),
    .mirror_link_up(1'b1), .mirror_link_stat('0), .mirror_down(1'b0),
    .sram_a_ready(1'b1), .sram_b_ready(1'b1),
    .sram_a_counts('0), .sram_b_counts('0), .error_pending(1'b0),
    .soft_pending(3'b000), .soft_core(soft_core), .soft_sram_a(soft_sram_a),
    .soft_sram_b(soft_sram_b), .soft_host_rx(soft_host_rx), .soft_host_tx(soft_host_tx),
    .soft_mirror_rx(soft_mirror_rx), .soft_mirror_tx(soft_mirror_tx), .soft_reg(soft_reg),
    .sram_phase_write(sram_phase_write), .sram_phase_wdata(sram_phase_wdata),
    .sram_phase_current({7'd40, 7'd40}), .sram_phase_busy(1'b0),
    .mirror_timeout_us(mirror_timeout_us),
    .core_req_valid(core_req_valid), .core_req_write(core_req_write),
    .core_req_addr(core_req_addr), .core_req_wdata(core_req_wdata),
    .core_rsp_valid(1'b0), .core_rsp_rdata('0)
  );

  // Core reset as the reset block makes it: the board reset, or 32 core
  // cycles after each SOFT_RESET bit 0 pulse. The register domain stays out
  // of reset throughout.
  int core_hold;

  initial core_hold = 0;

  always @(posedge clk_core) begin
    if (soft_core) core_hold = 32;
    else if (core_hold > 0) core_hold--;
    rst_core <= rst_board || core_hold > 0;
  end

  // Link soft-reset pulses seen at the core side, in SOFT_RESET bit order 3 to 6
  int pulses[4];

  initial for (int i = 0; i < 4; i++) pulses[i] = 0;

  always @(posedge clk_core) begin
    if (soft_host_rx)   pulses[0]++;
    if (soft_mirror_rx) pulses[1]++;
    if (soft_host_tx)   pulses[2]++;
    if (soft_mirror_tx) pulses[3]++;
  end

  // SPI master, mode 0, most significant bit first
  task automatic spi_write(input logic [15:0] addr, input logic [31:0] data);
    logic [55:0] frame;
    frame    = {8'h02, addr, data};
    spi_cs_n = 1'b0;
    #(SCLK_HALF);
    for (int i = 55; i >= 0; i--) begin
      spi_mosi = frame[i];
      #(SCLK_HALF);
      spi_sclk = 1'b1;
      #(SCLK_HALF);
      spi_sclk = 1'b0;
    end
    #(SCLK_HALF);
    spi_cs_n = 1'b1;
    #(2 * SCLK_HALF);
  endtask

  const string names[4] = '{"host receive", "mirror receive", "host transmit", "mirror transmit"};
  int checks = 0;
  int errors = 0;

  task automatic board_reset();
    rst_reg   = 1'b1;
    rst_board = 1'b1;
    #2us;
    rst_reg   = 1'b0;
    rst_board = 1'b0;
    #5us;
    for (int i = 0; i < 4; i++) pulses[i] = 0;
  endtask

  task automatic expect_pulses(input int want[4], input string when);
    for (int i = 0; i < 4; i++) begin
      checks++;
      if (pulses[i] != want[i]) begin
        $display("FAIL %s: %0d %s soft-reset pulses at the core side, %0d written", when, pulses[i], names[i],
                 want[i]);
        errors++;
      end
    end
  endtask

  // From a board reset, one link bit written an odd number of times and then
  // a core reset. Only the written pulses may reach the core side.
  task automatic odd_then_core(input int bit_index, input int writes);
    int    want[4];
    int    errors_before;
    string what;
    board_reset();
    errors_before = errors;
    for (int i = 0; i < 4; i++) want[i] = 0;
    want[bit_index - 3] = writes;
    if (writes == 1) what = $sformatf("SOFT_RESET bit %0d written once", bit_index);
    else what = $sformatf("SOFT_RESET bit %0d written %0d times", bit_index, writes);

    repeat (writes) begin
      spi_write(16'h0003, 32'(1) << bit_index);
      #2us;
    end
    expect_pulses(want, what);

    spi_write(16'h0003, 32'h1);
    #10us;
    expect_pulses(want, {what, ", then a core reset"});
    if (errors == errors_before) $display("ok   %s, then a core reset", what);
  endtask

  initial begin
    spi_sclk  = 1'b0;
    spi_cs_n  = 1'b1;
    spi_mosi  = 1'b0;
    rst_core  = 1'b1;

    for (int bit_index = 3; bit_index <= 6; bit_index++) begin
      odd_then_core(bit_index, 1);
      odd_then_core(bit_index, 3);
    end

    if (errors == 0) $display("PASS %0d checks", checks);
    else $display("FAILED %0d of %0d checks", errors, checks);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL time-out");
    $display("FAILED time-out");
    $finish;
  end

endmodule
