// Two host link endpoints wired pad to pad through the gearing models
module tb_host_link;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int LANES = 8;

  // 250 MHz edge clocks 500 ppm apart, 90 MHz core clocks
  logic a_edge = 1'b0, b_edge = 1'b0, a_core_clk = 1'b0, b_core_clk = 1'b0;

  always #2000 a_edge = ~a_edge;
  always #2001 b_edge = ~b_edge;
  always #5556 a_core_clk = ~a_core_clk;
  always #5555 b_core_clk = ~b_core_clk;

  logic rst_async = 1'b0, rst_core = 1'b1, core_ready = 1'b0, traffic_on = 1'b0;
  logic a_soft = 1'b0, a_soft_tx = 1'b0;

  logic             ab_clk, ba_clk;
  logic [LANES-1:0] ab_data, ba_data;

  logic             a_req_valid, a_req_ready, a_rsp_valid, a_rsp_ready, a_up;
  logic             b_req_valid, b_req_ready, b_rsp_valid, b_rsp_ready, b_up;
  logic [3:0][31:0] a_req_words, b_req_words;
  logic [2:0]       a_req_len, b_req_len;
  logic [2:0][31:0] a_rsp_words, b_rsp_words;
  logic [1:0]       a_rsp_len, b_rsp_len;
  logic [5:0][15:0] a_stat, b_stat;
  int               a_sent, a_received, a_errors, b_sent, b_received, b_errors;

  wcd_host_link #(.LANES(LANES)) a (
    .rx_clk_pad(ba_clk), .rx_data_pad(ba_data), .tx_clk_pad(ab_clk), .tx_data_pad(ab_data),
    .clk_tx_edge(a_edge), .tx_pll_locked(1'b1), .rst_async(rst_async), .clk_core(a_core_clk),
    .rst_core(rst_core), .core_ready(core_ready), .soft_rx_reset(a_soft), .soft_tx_reset(a_soft_tx),
    .boot_epoch(16'd3),
    .host_req_valid(a_req_valid), .host_req_ready(a_req_ready), .host_req_words(a_req_words),
    .host_req_len(a_req_len), .host_rsp_valid(a_rsp_valid), .host_rsp_ready(a_rsp_ready),
    .host_rsp_words(a_rsp_words), .host_rsp_len(a_rsp_len), .link_up(a_up), .stat(a_stat)
  );

  wcd_host_link #(.LANES(LANES)) b (
    .rx_clk_pad(ab_clk), .rx_data_pad(ab_data), .tx_clk_pad(ba_clk), .tx_data_pad(ba_data),
    .clk_tx_edge(b_edge), .tx_pll_locked(1'b1), .rst_async(rst_async), .clk_core(b_core_clk),
    .rst_core(rst_core), .core_ready(core_ready), .soft_rx_reset(1'b0), .soft_tx_reset(1'b0),
    .boot_epoch(16'd4),
    .host_req_valid(b_req_valid), .host_req_ready(b_req_ready), .host_req_words(b_req_words),
    .host_req_len(b_req_len), .host_rsp_valid(b_rsp_valid), .host_rsp_ready(b_rsp_ready),
    .host_rsp_words(b_rsp_words), .host_rsp_len(b_rsp_len), .link_up(b_up), .stat(b_stat)
  );

  tb_link_traffic #(.SEED(5), .OUT_DIRECTION(0), .IN_DIRECTION(1)) a_traffic (
    .clk(a_core_clk), .rst(rst_async), .enable(traffic_on), .accept(1'b1), .budget(1 << 30),
    .host_req_valid(a_req_valid), .host_req_ready(a_req_ready), .host_req_words(a_req_words),
    .host_req_len(a_req_len), .host_rsp_valid(a_rsp_valid), .host_rsp_ready(a_rsp_ready),
    .host_rsp_words(a_rsp_words), .host_rsp_len(a_rsp_len),
    .sent(a_sent), .received(a_received), .errors(a_errors)
  );

  tb_link_traffic #(.SEED(9), .OUT_DIRECTION(1), .IN_DIRECTION(0)) b_traffic (
    .clk(b_core_clk), .rst(rst_async), .enable(traffic_on), .accept(1'b1), .budget(1 << 30),
    .host_req_valid(b_req_valid), .host_req_ready(b_req_ready), .host_req_words(b_req_words),
    .host_req_len(b_req_len), .host_rsp_valid(b_rsp_valid), .host_rsp_ready(b_rsp_ready),
    .host_rsp_words(b_rsp_words), .host_rsp_len(b_rsp_len),
    .sent(b_sent), .received(b_received), .errors(b_errors)
  );

  int passed = 0, failed = 0;

  task automatic check(input string name, input bit ok);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  task automatic wait_up(input realtime limit, output bit ok);
    realtime start = $realtime;
    while (!(a_up && b_up) && $realtime - start < limit) #100ns;
    ok = a_up && b_up;
  endtask

  // The board reset rises after time zero. The link clocks are stopped during reset, so an
  // asynchronous reset present from time zero would never be seen by the reset synchronizers.
  initial begin
    bit ok;

    #1ns rst_async = 1'b1;
    #200ns rst_async = 1'b0;
    #1us rst_core = 1'b0;
    core_ready = 1'b1;
    wait_up(60us, ok);
    check("pads: bring-up through the gearing", ok);

    traffic_on = 1'b1;
    #40us;
    // more frames than the replay buffer holds, so acknowledges must be flowing
    check("pads: traffic both ways", a_received > 768 && b_received > 768 &&
          a_errors == 0 && b_errors == 0);

    // the receive gearing start-up runs again on a soft reset
    @(posedge a_core_clk) a_soft = 1'b1;
    @(posedge a_core_clk) a_soft = 1'b0;
    #1us;
    check("pads: soft reset takes the link down", !a_up);
    wait_up(60us, ok);
    check("pads: relock after soft reset", ok);

    // the transmit gearing start-up runs again on a soft transmit reset
    #20us;
    @(posedge a_core_clk) a_soft_tx = 1'b1;
    @(posedge a_core_clk) a_soft_tx = 1'b0;
    #1us;
    check("pads: soft transmit reset takes the link down", !a_up);
    wait_up(60us, ok);
    check("pads: relock after soft transmit reset", ok);
    #20us traffic_on = 1'b0;
    #40us;
    check("pads: every frame delivered exactly once", a_sent == b_received && b_sent == a_received &&
          a_errors == 0 && b_errors == 0);
    check("pads: replay buffers drained", a_rsp_ready && b_rsp_ready);
    $display("  A sent %0d received %0d, B sent %0d received %0d", a_sent, a_received, b_sent, b_received);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "host link checks failed");
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "watchdog");
  end

endmodule
