// Two link endpoints back to back through a lane-level channel with skew, bit errors and clock loss
module tb_link #(
  parameter int LANES          = 8,
  // board reset held from time zero, word clocks started only after it, as on the board
  parameter bit POWER_UP_RESET = 1'b0
);
  timeunit 1ps;
  timeprecision 1ps;

  // clocks: the two sides drift by 250 ppm
  logic a_tx_clk = 1'b0, b_tx_clk = 1'b0, a_core_clk = 1'b0, b_core_clk = 1'b0;
  logic tx_clocks_on = !POWER_UP_RESET;

  always #4000 if (tx_clocks_on) a_tx_clk = ~a_tx_clk;
  always #4001 if (tx_clocks_on) b_tx_clk = ~b_tx_clk;
  always #5556 a_core_clk = ~a_core_clk;
  always #5555 b_core_clk = ~b_core_clk;

  // board resets of each side and of the traffic models
  logic a_board_reset = POWER_UP_RESET, b_board_reset = POWER_UP_RESET, bench_reset = POWER_UP_RESET;

  // per-side controls
  logic a_rst_core = 1'b1, b_rst_core = 1'b1;
  logic a_core_ready = 1'b0, b_core_ready = 1'b0;
  logic a_soft = 1'b0, b_soft = 1'b0, a_soft_tx = 1'b0;
  logic a_locked = 1'b1, b_locked = 1'b1;
  logic a_accept = 1'b0, b_accept = 1'b1;
  int   a_budget = 1 << 30, b_budget = 1 << 30;
  logic traffic_on = 1'b0;

  // channels
  logic [LANES-1:0][3:0]  a_tx_bits, b_tx_bits, a_rx_bits, b_rx_bits;
  logic [LANES-1:0][15:0] ab_history = '0, ba_history = '0;
  logic [LANES-1:0][3:0]  ab_flip = '0, ba_flip = '0;
  int                     ab_delay [LANES], ba_delay [LANES];
  int                     ab_error_rate = 0;
  logic                   ab_clock_on = 1'b1, ab_clock_gate = 1'b1;
  logic                   a_rx_clk, b_rx_clk;

  // One DATA header from A can be inverted on the lanes, so B sees bad words and
  // neither stores nor NAKs the frame. It reaches the lanes 1 + BEATS cycles after the
  // transmitter starts it and stays there for BEATS cycles.
  localparam int BEATS = 8 / LANES;

  logic       corrupt_armed = 1'b0;
  logic [3:0] data_started = '0;
  logic       invert;

  assign invert = |data_started[2*BEATS-1:BEATS];

  always @(posedge a_tx_clk) begin
    data_started <= {data_started[2:0], corrupt_armed && a.transmitter.starting_data};
    if (corrupt_armed && a.transmitter.starting_data) corrupt_armed <= 1'b0;
    for (int l = 0; l < LANES; l++) ab_history[l] <= {ab_history[l][11:0], a_tx_bits[l] ^ {4{invert}}};
    ab_flip <= '0;
    if (ab_error_rate != 0 && $urandom_range(999) < ab_error_rate)
      ab_flip[$urandom_range(LANES - 1)][$urandom_range(3)] <= 1'b1;
  end

  always @(posedge b_tx_clk)
    for (int l = 0; l < LANES; l++) ba_history[l] <= {ba_history[l][11:0], b_tx_bits[l]};

  always @(negedge a_tx_clk) ab_clock_gate <= ab_clock_on;

  assign b_rx_clk = a_tx_clk & ab_clock_gate;
  assign a_rx_clk = b_tx_clk;

  always_comb
    for (int l = 0; l < LANES; l++) begin
      b_rx_bits[l] = ab_history[l][ab_delay[l] +: 4] ^ ab_flip[l];
      a_rx_bits[l] = ba_history[l][ba_delay[l] +: 4] ^ ba_flip[l];
    end

  // endpoints and their core-side traffic
  logic             a_req_valid, a_req_ready, a_rsp_valid, a_rsp_ready, a_up;
  logic             b_req_valid, b_req_ready, b_rsp_valid, b_rsp_ready, b_up;
  logic [3:0][31:0] a_req_words, b_req_words;
  logic [2:0]       a_req_len, b_req_len;
  logic [2:0][31:0] a_rsp_words, b_rsp_words;
  logic [1:0]       a_rsp_len, b_rsp_len;
  logic [5:0][15:0] a_stat, b_stat;
  logic             a_rx_stop, a_rx_divider_reset, a_tx_stop, a_tx_divider_reset;
  logic             b_rx_stop, b_rx_divider_reset, b_tx_stop, b_tx_divider_reset;
  int               a_sent, a_received, a_errors, b_sent, b_received, b_errors;

  wcd_link_endpoint #(.LANES(LANES)) a (
    .rx_clk(a_rx_clk), .rx_lane_bits(a_rx_bits), .rx_stop(a_rx_stop), .rx_divider_reset(a_rx_divider_reset),
    .tx_clk(a_tx_clk), .tx_lane_bits(a_tx_bits), .tx_stop(a_tx_stop), .tx_divider_reset(a_tx_divider_reset),
    .tx_pll_locked(a_locked), .rst_async(a_board_reset), .clk_core(a_core_clk), .rst_core(a_rst_core),
    .core_ready(a_core_ready), .soft_rx_reset(a_soft), .soft_tx_reset(a_soft_tx), .boot_epoch(16'd1),
    .host_req_valid(a_req_valid), .host_req_ready(a_req_ready), .host_req_words(a_req_words),
    .host_req_len(a_req_len), .host_rsp_valid(a_rsp_valid), .host_rsp_ready(a_rsp_ready),
    .host_rsp_words(a_rsp_words), .host_rsp_len(a_rsp_len), .link_up(a_up), .stat(a_stat)
  );

  wcd_link_endpoint #(.LANES(LANES)) b (
    .rx_clk(b_rx_clk), .rx_lane_bits(b_rx_bits), .rx_stop(b_rx_stop), .rx_divider_reset(b_rx_divider_reset),
    .tx_clk(b_tx_clk), .tx_lane_bits(b_tx_bits), .tx_stop(b_tx_stop), .tx_divider_reset(b_tx_divider_reset),
    .tx_pll_locked(b_locked), .rst_async(b_board_reset), .clk_core(b_core_clk), .rst_core(b_rst_core),
    .core_ready(b_core_ready), .soft_rx_reset(b_soft), .soft_tx_reset(1'b0), .boot_epoch(16'd7),
    .host_req_valid(b_req_valid), .host_req_ready(b_req_ready), .host_req_words(b_req_words),
    .host_req_len(b_req_len), .host_rsp_valid(b_rsp_valid), .host_rsp_ready(b_rsp_ready),
    .host_rsp_words(b_rsp_words), .host_rsp_len(b_rsp_len), .link_up(b_up), .stat(b_stat)
  );

  tb_link_traffic #(.SEED(11), .OUT_DIRECTION(0), .IN_DIRECTION(1)) a_traffic (
    .clk(a_core_clk), .rst(bench_reset), .enable(traffic_on), .accept(a_accept), .budget(a_budget),
    .host_req_valid(a_req_valid), .host_req_ready(a_req_ready), .host_req_words(a_req_words),
    .host_req_len(a_req_len), .host_rsp_valid(a_rsp_valid), .host_rsp_ready(a_rsp_ready),
    .host_rsp_words(a_rsp_words), .host_rsp_len(a_rsp_len),
    .sent(a_sent), .received(a_received), .errors(a_errors)
  );

  tb_link_traffic #(.SEED(23), .OUT_DIRECTION(1), .IN_DIRECTION(0)) b_traffic (
    .clk(b_core_clk), .rst(bench_reset), .enable(traffic_on), .accept(b_accept), .budget(b_budget),
    .host_req_valid(b_req_valid), .host_req_ready(b_req_ready), .host_req_words(b_req_words),
    .host_req_len(b_req_len), .host_rsp_valid(b_rsp_valid), .host_rsp_ready(b_rsp_ready),
    .host_rsp_words(b_rsp_words), .host_rsp_len(b_rsp_len),
    .sent(b_sent), .received(b_received), .errors(b_errors)
  );

  // INIT frames started while a core is held, which must never happen
  int held_inits = 0;

  always @(posedge a_tx_clk)
    if ((a_rst_core || !a_core_ready) && a.transmitter.starting_init) held_inits++;

  always @(posedge b_tx_clk)
    if ((b_rst_core || !b_core_ready) && b.transmitter.starting_init) held_inits++;

  // DATA starts off the stage that next_seq names, or out of sequence
  // After a rewind the sequence starts again at acked + 1, read in the reload cycle (rewind_q).
  // A start under transmit reset is dropped by the transmitter and is not counted.
  int          unordered_starts = 0;
  logic [11:0] a_start_next = '0, b_start_next = '0;

  always @(posedge a_tx_clk)
    if (!a.transmitter.rst) begin
      if (a.transmitter.rewind_q) a_start_next = a.transmitter.acked + 12'd1;
      if (a.transmitter.starting_data) begin
        if (a.transmitter.staged_seq != a.transmitter.next_seq || a.transmitter.staged_seq != a_start_next)
          unordered_starts++;
        a_start_next = a.transmitter.staged_seq + 12'd1;
      end
    end

  always @(posedge b_tx_clk)
    if (!b.transmitter.rst) begin
      if (b.transmitter.rewind_q) b_start_next = b.transmitter.acked + 12'd1;
      if (b.transmitter.starting_data) begin
        if (b.transmitter.staged_seq != b.transmitter.next_seq || b.transmitter.staged_seq != b_start_next)
          unordered_starts++;
        b_start_next = b.transmitter.staged_seq + 12'd1;
      end
    end

  // checks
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

  task automatic wait_down(input realtime limit, output bit ok);
    realtime start = $realtime;
    while (a_up && b_up && $realtime - start < limit) #20ns;
    ok = !(a_up && b_up);
  endtask

  task automatic pulse_soft_a();
    @(posedge a_core_clk) a_soft <= 1'b1;
    @(posedge a_core_clk) a_soft <= 1'b0;
  endtask

  task automatic pulse_soft_tx_a();
    @(posedge a_core_clk) a_soft_tx <= 1'b1;
    @(posedge a_core_clk) a_soft_tx <= 1'b0;
  endtask

  task automatic drain(input realtime limit, output bit ok);
    realtime start = $realtime;
    while (!(a_sent == b_received && b_sent == a_received) && $realtime - start < limit) #100ns;
    ok = a_sent == b_received && b_sent == a_received;
  endtask

  function automatic bit data_clean();
    return a_errors == 0 && b_errors == 0;
  endfunction

  // CRC-32 reference values from an independent bytewise implementation
  localparam logic [31:0] CRC_TWO_WORDS  = 32'h7D24_A31B;
  localparam logic [31:0] CRC_DATA_FRAME = 32'h423D_51C7;

  initial begin
    bit ok;
    int a_progress, b_progress;
    logic [15:0] b_losses, a_losses, a_replays, b_naks;

    for (int l = 0; l < LANES; l++) begin
      ab_delay[l] = 2 + (l % 2);
      ba_delay[l] = 5;
    end

    check("CRC of two words", wcd_link_pkg::crc32_word(wcd_link_pkg::crc32_word(32'hFFFF_FFFF,
          32'h1234_5678), 32'h9ABC_DEF0) == CRC_TWO_WORDS);
    check("CRC of a DATA frame", wcd_link_pkg::crc32_word(wcd_link_pkg::crc32_word(
          wcd_link_pkg::crc32_word(32'hFFFF_FFFF, wcd_link_pkg::frame_header(4'd1, 4'd2, 12'd1)),
          32'h1234_5678), 32'h9ABC_DEF0) == CRC_DATA_FRAME);

    // bring-up, A's core ready late so it holds the link in training
    if (POWER_UP_RESET) begin
      #201ns {a_board_reset, b_board_reset, bench_reset} = '0;
      #500ns tx_clocks_on = 1'b1;
    end else begin
      #1ns {a_board_reset, b_board_reset, bench_reset} = '1;
      #200ns {a_board_reset, b_board_reset, bench_reset} = '0;
    end
    #1us a_rst_core = 1'b0;
    b_rst_core = 1'b0;
    b_core_ready = 1'b1;
    #10us;
    check("no link-up while a core is not ready", !a_up && !b_up);
    a_core_ready = 1'b1;
    #10us;
    check("no link-up until the decoder has been ready", !a_up && !b_up);
    a_accept = 1'b1;
    wait_up(60us, ok);
    check("bring-up", ok);

    // traffic both ways with random stalls
    traffic_on = 1'b1;
    #80us;
    // more frames than the replay buffer holds, so acknowledges must be flowing
    check("traffic both ways", a_received > 1024 && b_received > 1024 && data_clean());
    $display("  A sent %0d received %0d, B sent %0d received %0d", a_sent, a_received, b_sent, b_received);

    // bit errors on the A to B lanes
    ab_error_rate = 5;
    #40us ab_error_rate = 0;
    #20us;
    check("bit errors give CRC errors, NAKs and replays",
          b.stat[0] != 0 && b.stat[1] != 0 && a.stat[2] != 0);
    check("bit errors lose or repeat nothing", data_clean());
    $display("  B CRC errors %0d, B NAKs %0d, A replays %0d, B losses %0d",
             b_stat[0], b_stat[1], a_stat[2], b_stat[3]);

    // soft reset of A's receiver, retraining on a lane skew that straddles a word boundary
    for (int l = 0; l < LANES; l++) ba_delay[l] = (l < 3) ? 4 : 3;
    a_progress = a_received;
    pulse_soft_a();
    wait_down(2us, ok);
    check("soft receive reset takes the link down", ok);
    wait_up(60us, ok);
    check("relock after soft receive reset", ok);
    #30us;
    check("traffic after soft reset", a_received > a_progress + 200 && data_clean());

    // forwarded clock of A to B stops for 3 us
    b_losses = b_stat[3];
    b_progress = b_received;
    ab_clock_on = 1'b0;
    #3us ab_clock_on = 1'b1;
    wait_up(60us, ok);
    check("relock after forwarded clock loss", ok && b_stat[3] != b_losses);
    #30us;
    check("traffic after clock loss", b_received > b_progress + 200 && data_clean());

    // core reset of B, then 20 us of zeroing
    a_losses = a_stat[3];
    @(posedge b_core_clk) b_rst_core <= 1'b1;
    b_core_ready <= 1'b0;
    #1us @(posedge b_core_clk) b_rst_core <= 1'b0;
    #5us;
    check("core reset holds the link down", !a_up && !b_up);
    check("fresh flag set by the core reset", b.fresh && !a.fresh);
    #15us b_core_ready = 1'b1;
    wait_up(60us, ok);
    check("relock after core reset", ok && a_stat[3] != a_losses);
    #1us;
    check("fresh flag cleared at link-up", !b.fresh);
    #30us;
    check("traffic after core reset", data_clean());

    // PLL_HTX of A loses lock for 2 us
    a_replays = a_stat[2];
    a_locked = 1'b0;
    #2us a_locked = 1'b1;
    wait_up(60us, ok);
    check("relock after transmit PLL loss", ok);
    #30us;
    check("traffic after transmit PLL loss", data_clean());

    // a bit error in every word clock for 3 us, so the link is lost on bad frames or bad words
    b_losses = b_stat[3];
    ab_error_rate = 1000;
    #3us ab_error_rate = 0;
    wait_up(100us, ok);
    check("relock after an error burst", ok && b_stat[3] != b_losses);
    #30us;
    check("traffic after an error burst", data_clean());

    // soft reset of A's transmit side alone
    a_replays = a_stat[2];
    b_losses = b_stat[3];
    b_progress = b_received;
    pulse_soft_tx_a();
    wait_down(2us, ok);
    check("soft transmit reset takes the link down", ok);
    wait_up(60us, ok);
    check("relock after soft transmit reset, seen by the peer", ok && b_stat[3] != b_losses);
    #30us;
    check("traffic after soft transmit reset", b_received > b_progress + 200 && data_clean());

    // one frame from A whose header is lost, so only the replay timer can bring it back
    traffic_on = 1'b0;
    drain(60us, ok);
    #2us drain(1us, ok);
    check("backlog drained before the lost frame", ok);
    a_budget = a_sent + 1;
    b_budget = b_sent;
    b_naks = b_stat[1];
    a_replays = a_stat[2];
    b_progress = b_received;
    corrupt_armed = 1'b1;
    traffic_on = 1'b1;
    #10us;
    check("lost frame resent by the replay timer", !corrupt_armed && b_received == b_progress + 1 &&
          b_stat[1] == b_naks && a_stat[2] != a_replays && data_clean());
    a_budget = 1 << 30;
    b_budget = 1 << 30;
    check("acknowledges release the replay buffer", a.released_core == a.written &&
          b.released_core == b.written);

    // drain and count
    traffic_on = 1'b0;
    #40us;
    $display("  A sent %0d received %0d, B sent %0d received %0d", a_sent, a_received, b_sent, b_received);
    check("every frame delivered exactly once", a_sent == b_received && b_sent == a_received &&
          data_clean());
    check("replay buffers drained", a_rsp_ready && b_rsp_ready);
    check("no INIT while a core is held", held_inits == 0);
    check("frame counters", a_stat[5] == 16'(a_sent) && b_stat[4] == 16'(a_sent) &&
          b_stat[5] == 16'(b_sent) && a_stat[4] == 16'(b_sent));
    for (int i = 0; i < 6; i++) $display("  stat %0d: A %0d, B %0d", i, a_stat[i], b_stat[i]);

    // Board reset of A alone. B keeps its sequence numbers, so each side must go on
    // from the other's ack rather than from sequence 1.
    a_progress = a_received;
    b_progress = b_received;
    #1ns a_board_reset = 1'b1;
    #200ns a_board_reset = 1'b0;
    wait_up(100us, ok);
    check("relock after a board reset of one side", ok);
    traffic_on = 1'b1;
    #30us traffic_on = 1'b0;
    #40us;
    check("traffic both ways after a board reset of one side", a_received > a_progress + 200 &&
          b_received > b_progress + 200 && data_clean());
    check("every frame delivered exactly once across it", a_sent == b_received && b_sent == a_received);
    check("DATA frames sent in sequence from the current stage", unordered_starts == 0);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "link checks failed");
    $finish;
  end

  initial begin
    #3ms;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "watchdog");
  end

endmodule
