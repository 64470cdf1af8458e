// Four-state check: no unknown core-side output after reset, with and without the link clocks
module tb_link_xcheck;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int LANES = 8;

  logic core_clk = 1'b0, word_clk = 1'b0, clocks_on = 1'b0;
  always #5556 core_clk = ~core_clk;
  always #4000 if (clocks_on) word_clk = ~word_clk;

  logic rst_async = 1'b0, rst_core = 1'b1, locked = 1'b0;

  logic [LANES-1:0][3:0] lane_bits;
  logic                  rx_stop, rx_divider_reset, tx_stop, tx_divider_reset;
  logic                  req_valid, rsp_ready, up;
  logic [3:0][31:0]      req_words;
  logic [2:0]            req_len;
  logic [5:0][15:0]      stat;

  // the endpoint hears its own transmitter
  wcd_link_endpoint #(.LANES(LANES)) dut (
    .rx_clk(word_clk), .rx_lane_bits(lane_bits), .rx_stop(rx_stop), .rx_divider_reset(rx_divider_reset),
    .tx_clk(word_clk), .tx_lane_bits(lane_bits), .tx_stop(tx_stop), .tx_divider_reset(tx_divider_reset),
    .tx_pll_locked(locked), .rst_async(rst_async), .clk_core(core_clk), .rst_core(rst_core),
    .core_ready(1'b1), .soft_rx_reset(1'b0), .soft_tx_reset(1'b0), .boot_epoch(16'd2),
    .host_req_valid(req_valid), .host_req_ready(1'b1), .host_req_words(req_words), .host_req_len(req_len),
    .host_rsp_valid(1'b0), .host_rsp_ready(rsp_ready), .host_rsp_words('0), .host_rsp_len(2'd1),
    .link_up(up), .stat(stat)
  );

  int passed = 0, failed = 0;

  task automatic check_known(input string name);
    if (^{req_valid, rsp_ready, up, stat, rx_stop, rx_divider_reset, tx_stop, tx_divider_reset} === 1'bx) begin
      failed++;
      $display("FAIL %s: valid %b ready %b up %b stat %h stops %b%b%b%b", name, req_valid, rsp_ready, up,
               stat, rx_stop, rx_divider_reset, tx_stop, tx_divider_reset);
    end else begin
      passed++;
      $display("PASS %s", name);
    end
  endtask

  // the board reset rises once, so the asynchronous resets see an edge
  initial begin
    #1ns rst_async = 1'b1;
    #200ns rst_async = 1'b0;
    #500ns rst_core = 1'b0;
    #2us check_known("outputs known while the link clocks have never run");
    locked = 1'b1;
    clocks_on = 1'b1;
    #20us check_known("outputs known with the link clocks running");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "unknown outputs");
    $finish;
  end

endmodule
