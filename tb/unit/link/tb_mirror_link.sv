// Two mirror links wired pad to pad through the gearing models, each on its own drifting transmit clock
module tb_mirror_clock #(
  parameter int SEED      = 1,
  parameter int START_PPM = 0
) (
  output logic clk,
  output int   ppm
);
  timeunit 1ps;
  timeprecision 1ps;

  // A 250 MHz edge clock whose offset wanders within 100 ppm. The fraction of a picosecond is
  // carried over, so the average period is exact although each half period is whole picoseconds.
  initial begin
    int unsigned state = SEED;
    int          fraction = 0;
    int          half_periods = 0;
    int          step;

    clk = 1'b0;
    ppm = START_PPM;
    forever begin
      step = 2000;
      fraction += ppm * 2000;
      if (fraction >= 1000000) begin
        step++;
        fraction -= 1000000;
      end else if (fraction <= -1000000) begin
        step--;
        fraction += 1000000;
      end
      #(step) clk = ~clk;

      // a new offset every 10 us
      half_periods++;
      if (half_periods % 5000 == 0) begin
        state = state * 32'd1103515245 + 32'd12345;
        ppm += int'(state[19:16]) - 7;
        if (ppm > 100) ppm = 100;
        if (ppm < -100) ppm = -100;
      end
    end
  end

endmodule


module tb_mirror_link;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int LANES = 4;

  // clocks
  logic a_edge, b_edge, a_core_clk = 1'b0, b_core_clk = 1'b0;
  int   a_ppm, b_ppm;

  tb_mirror_clock #(.SEED(3), .START_PPM(80))  a_clock (.clk(a_edge), .ppm(a_ppm));
  tb_mirror_clock #(.SEED(8), .START_PPM(-90)) b_clock (.clk(b_edge), .ppm(b_ppm));

  always #5556 a_core_clk = ~a_core_clk;
  always #5555 b_core_clk = ~b_core_clk;

  // per-side controls
  logic        board_reset = 1'b0, bench_reset = 1'b0;
  logic        a_rst_core = 1'b1, b_rst_core = 1'b1, a_core_ready = 1'b0, b_core_ready = 1'b0;
  logic        a_soft_rx = 1'b0, b_soft_rx = 1'b0, a_soft_tx = 1'b0, b_soft_tx = 1'b0;
  logic [15:0] a_epoch = 16'd3, b_epoch = 16'd7;
  logic        traffic_on = 1'b0, a_done_hold = 1'b0, b_done_hold = 1'b0;
  int          done_delay_max = 270, b_done_gap = 0;

  // pads
  logic             ab_clk, ba_clk;
  logic [LANES-1:0] ab_data, ba_data;

  // records
  logic             a_rx_valid, a_rx_ready, a_rx_done, a_tx_valid, a_tx_ready, a_up, a_restart;
  logic             b_rx_valid, b_rx_ready, b_rx_done, b_tx_valid, b_tx_ready, b_up, b_restart;
  logic [5:0][31:0] a_rx_words, a_tx_words, b_rx_words, b_tx_words;
  logic [11:0]      a_written, a_released, b_written, b_released;
  logic [5:0][15:0] a_stat, b_stat;
  int               a_sent, a_received, a_expected, a_first, a_done, a_errors;
  int               b_sent, b_received, b_expected, b_first, b_done, b_errors;

  wcd_mirror_link #(.LANES(LANES)) a (
    .rx_clk_pad(ba_clk), .rx_data_pad(ba_data), .tx_clk_pad(ab_clk), .tx_data_pad(ab_data),
    .clk_tx_edge(a_edge), .tx_pll_locked(1'b1), .rst_async(board_reset), .clk_core(a_core_clk),
    .rst_core(a_rst_core), .core_ready(a_core_ready), .soft_rx_reset(a_soft_rx), .soft_tx_reset(a_soft_tx),
    .boot_epoch(a_epoch),
    .rec_rx_valid(a_rx_valid), .rec_rx_ready(a_rx_ready), .rec_rx_words(a_rx_words), .rec_rx_done(a_rx_done),
    .rec_tx_valid(a_tx_valid), .rec_tx_ready(a_tx_ready), .rec_tx_words(a_tx_words),
    .rec_tx_written(a_written), .rec_tx_released(a_released),
    .link_up(a_up), .peer_restart(a_restart), .stat(a_stat)
  );

  wcd_mirror_link #(.LANES(LANES)) b (
    .rx_clk_pad(ab_clk), .rx_data_pad(ab_data), .tx_clk_pad(ba_clk), .tx_data_pad(ba_data),
    .clk_tx_edge(b_edge), .tx_pll_locked(1'b1), .rst_async(board_reset), .clk_core(b_core_clk),
    .rst_core(b_rst_core), .core_ready(b_core_ready), .soft_rx_reset(b_soft_rx), .soft_tx_reset(b_soft_tx),
    .boot_epoch(b_epoch),
    .rec_rx_valid(b_rx_valid), .rec_rx_ready(b_rx_ready), .rec_rx_words(b_rx_words), .rec_rx_done(b_rx_done),
    .rec_tx_valid(b_tx_valid), .rec_tx_ready(b_tx_ready), .rec_tx_words(b_tx_words),
    .rec_tx_written(b_written), .rec_tx_released(b_released),
    .link_up(b_up), .peer_restart(b_restart), .stat(b_stat)
  );

  tb_mirror_records #(.SEED(5), .OUT_DIRECTION(0), .IN_DIRECTION(1)) a_records (
    .clk(a_core_clk), .rst(bench_reset), .core_reset(a_rst_core || !a_core_ready), .enable(traffic_on),
    .done_hold(a_done_hold), .done_delay_max(done_delay_max), .done_gap(0),
    .rec_rx_valid(a_rx_valid), .rec_rx_ready(a_rx_ready), .rec_rx_words(a_rx_words), .rec_rx_done(a_rx_done),
    .rec_tx_valid(a_tx_valid), .rec_tx_ready(a_tx_ready), .rec_tx_words(a_tx_words),
    .sent(a_sent), .received(a_received), .expected(a_expected), .first_after_reset(a_first),
    .done_count(a_done), .errors(a_errors)
  );

  tb_mirror_records #(.SEED(9), .OUT_DIRECTION(1), .IN_DIRECTION(0)) b_records (
    .clk(b_core_clk), .rst(bench_reset), .core_reset(b_rst_core || !b_core_ready), .enable(traffic_on),
    .done_hold(b_done_hold), .done_delay_max(done_delay_max), .done_gap(b_done_gap),
    .rec_rx_valid(b_rx_valid), .rec_rx_ready(b_rx_ready), .rec_rx_words(b_rx_words), .rec_rx_done(b_rx_done),
    .rec_tx_valid(b_tx_valid), .rec_tx_ready(b_tx_ready), .rec_tx_words(b_tx_words),
    .sent(b_sent), .received(b_received), .expected(b_expected), .first_after_reset(b_first),
    .done_count(b_done), .errors(b_errors)
  );

  // An acknowledge must never run ahead of the partner's written-through count. acked_wire is
  // the last accepted ack in the partner's numbering, so it may only lag the partner's done count.
  int ack_ahead = 0;

  always @(posedge a_edge)
    if (!board_reset && 12'(b.endpoint.done - a.endpoint.transmitter.acked_wire) >= 12'd2048) ack_ahead++;

  always @(posedge b_edge)
    if (!board_reset && 12'(a.endpoint.done - b.endpoint.transmitter.acked_wire) >= 12'd2048) ack_ahead++;

  // no record is taken more than 64 past the last one written through (the credit)
  int over_credit = 0;

  always @(posedge a_core_clk)
    if (!board_reset && 12'(a.endpoint.taken - a.endpoint.done) > 12'd64) over_credit++;

  always @(posedge b_core_clk)
    if (!board_reset && 12'(b.endpoint.taken - b.endpoint.done) > 12'd64) over_credit++;

  logic [11:0] b_credit_peak = '0;

  always @(posedge b_core_clk)
    if (12'(b.endpoint.taken - b.endpoint.done) > b_credit_peak) b_credit_peak <= b.endpoint.taken - b.endpoint.done;

  // DATA starts off the stage that next_seq names, or out of sequence
  // After a rewind the sequence starts again at acked + 1, read in the reload cycle (rewind_q).
  // A start under transmit reset is dropped by the transmitter and is not counted.
  int          unordered_starts = 0;
  logic [11:0] a_start_next = '0, b_start_next = '0;

  always @(posedge a.endpoint.tx_clk)
    if (!a.endpoint.transmitter.rst) begin
      if (a.endpoint.transmitter.rewind_q) a_start_next = a.endpoint.transmitter.acked + 12'd1;
      if (a.endpoint.transmitter.starting_data) begin
        if (a.endpoint.transmitter.staged_seq != a.endpoint.transmitter.next_seq ||
            a.endpoint.transmitter.staged_seq != a_start_next) unordered_starts++;
        a_start_next = a.endpoint.transmitter.staged_seq + 12'd1;
      end
    end

  always @(posedge b.endpoint.tx_clk)
    if (!b.endpoint.transmitter.rst) begin
      if (b.endpoint.transmitter.rewind_q) b_start_next = b.endpoint.transmitter.acked + 12'd1;
      if (b.endpoint.transmitter.starting_data) begin
        if (b.endpoint.transmitter.staged_seq != b.endpoint.transmitter.next_seq ||
            b.endpoint.transmitter.staged_seq != b_start_next) unordered_starts++;
        b_start_next = b.endpoint.transmitter.staged_seq + 12'd1;
      end
    end

  // peer restart pulses, and any that comes after the link is already up
  int   a_restarts = 0, b_restarts = 0, late_restarts = 0;
  logic a_up_last = 1'b0, b_up_last = 1'b0;

  always @(posedge a_core_clk) begin
    a_up_last <= a_up;
    if (a_restart) begin
      a_restarts++;
      if (a_up_last) late_restarts++;
    end
  end

  always @(posedge b_core_clk) begin
    b_up_last <= b_up;
    if (b_restart) begin
      b_restarts++;
      if (b_up_last) late_restarts++;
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

  function automatic bit data_clean();
    return a_errors == 0 && b_errors == 0;
  endfunction

  // 0: receive reset of A, 1: receive reset of B, 2: transmit reset of A
  task automatic link_loss(input string name, input int kind);
    bit ok;
    int a_before, b_before, a_restarts_before, b_restarts_before;
    a_before = a_received;
    b_before = b_received;
    a_restarts_before = a_restarts;
    b_restarts_before = b_restarts;
    case (kind)
      0: begin
        @(posedge a_core_clk) a_soft_rx <= 1'b1;
        @(posedge a_core_clk) a_soft_rx <= 1'b0;
      end
      1: begin
        @(posedge b_core_clk) b_soft_rx <= 1'b1;
        @(posedge b_core_clk) b_soft_rx <= 1'b0;
      end
      default: begin
        @(posedge a_core_clk) a_soft_tx <= 1'b1;
        @(posedge a_core_clk) a_soft_tx <= 1'b0;
      end
    endcase
    wait_down(2us, ok);
    check({name, " takes the link down"}, ok);
    wait_up(100us, ok);
    check({name, ": relock"}, ok);
    #20us;
    check({name, ": records flow on, exactly once and in order"},
          a_received > a_before + 80 && b_received > b_before + 80 && data_clean());
    check({name, ": no peer restart"}, a_restarts == a_restarts_before && b_restarts == b_restarts_before);
  endtask

  initial begin
    bit          ok;
    int          a_progress, b_progress, b_expected_before, a_restarts_before, b_restarts_before;
    logic [15:0] replays_before;
    logic [11:0] released_before, discard_point;
    logic [15:0] losses_before;

    // bring-up
    #1ns board_reset = 1'b1;
    bench_reset = 1'b1;
    #200ns board_reset = 1'b0;
    bench_reset = 1'b0;
    #1us {a_rst_core, b_rst_core} = '0;
    {a_core_ready, b_core_ready} = '1;
    wait_up(100us, ok);
    check("bring-up at four lanes", ok);
    // both cores have just left reset, so both INITs show fresh
    check("peer restart on both sides at the first link-up", a_restarts == 1 && b_restarts == 1);

    // steady records both ways, written through after up to 3 us each
    traffic_on = 1'b1;
    #40us;
    check("records both ways, exactly once, in order and unchanged",
          a_received > 200 && b_received > 200 && data_clean());
    $display("  A sent %0d received %0d, B sent %0d received %0d, drift A %0d ppm, B %0d ppm",
             a_sent, a_received, b_sent, b_received, a_ppm, b_ppm);

    // B stops writing through for 12 us: A's acknowledge stops, and after 4 us A replays
    b_done_hold = 1'b1;
    #1us released_before = a_released;
    replays_before = a_stat[2];
    #11us;
    check("acknowledge waits for the written-through count", a_released == released_before);
    check("replays while the acknowledge stands still", a_stat[2] >= replays_before + 2);
    b_done_hold = 1'b0;
    #5us;
    check("acknowledge moves on once records are written through",
          12'(a_released - released_before) > 12'd20);

    // B writes through one record every 2 us, so the ack creeps on without replays and
    // A runs into the credit 64 records past it
    b_done_gap = 180;
    b_credit_peak = '0;
    #30us;
    $display("  B taken %0d done %0d, A written %0d released %0d", b.endpoint.taken, b.endpoint.done,
             a_written, a_released);
    check("credit stall 64 records past the acknowledge",
          b_credit_peak == 12'd64 && 12'(a_written - a_released) > 12'd64);
    b_done_gap = 0;
    released_before = a_released;
    #60us;
    check("backlog sent at the link rate after the credit stall",
          12'(a_released - released_before) > 12'd300 && data_clean());

    // receive resets on each side and a transmit reset, mid-traffic
    link_loss("receive reset of A", 0);
    link_loss("receive reset of B", 1);
    link_loss("transmit reset of A", 2);

    // B's core restarts with a new boot epoch and the fresh flag. A discards every record
    // not yet acknowledged and numbers the next one from B's ack.
    a_progress = a_received;
    b_expected_before = b_expected;
    a_restarts_before = a_restarts;
    b_restarts_before = b_restarts;
    losses_before = a_stat[3];
    @(posedge b_core_clk) b_rst_core <= 1'b1;
    b_core_ready <= 1'b0;
    b_epoch <= b_epoch + 16'd1;
    #1us @(posedge b_core_clk) b_rst_core <= 1'b0;
    #10us b_core_ready = 1'b1;
    wait_up(100us, ok);
    check("relock after a core restart of B", ok && a_stat[3] != losses_before);
    discard_point = a_released;
    check("peer restart on A only, before its link-up", a_restarts == a_restarts_before + 1 &&
          b_restarts == b_restarts_before && late_restarts == 0);
    #20us;
    check("A discarded its unacknowledged records",
          b_first > b_expected_before && 12'(b_first) == 12'(discard_point));
    check("A renumbered, and B takes the records that follow", b_expected > b_first + 80 && data_clean());
    check("B to A records survive B's core restart", a_received > a_progress + 80 && data_clean());
    $display("  B expected record %0d before its restart and got %0d first after it", b_expected_before,
             b_first);

    // A new boot epoch alone, after a transmit reset of B with nothing outstanding, so the
    // discard is empty and the checkers see no gap. The epoch only changes under a core
    // reset on the board; here it stands in for a restart whose fresh flag A did not see.
    traffic_on = 1'b0;
    #40us;
    a_restarts_before = a_restarts;
    b_restarts_before = b_restarts;
    b_epoch = b_epoch + 16'd1;
    @(posedge b_core_clk) b_soft_tx <= 1'b1;
    @(posedge b_core_clk) b_soft_tx <= 1'b0;
    wait_down(2us, ok);
    wait_up(100us, ok);
    check("relock after a transmit reset of B with a new epoch", ok);
    check("a new epoch alone is a peer restart", a_restarts == a_restarts_before + 1 &&
          b_restarts == b_restarts_before && late_restarts == 0);
    a_progress = a_received;
    b_progress = b_received;
    traffic_on = 1'b1;
    #20us;
    check("records flow on after it", a_received > a_progress + 80 && b_received > b_progress + 80 &&
          data_clean());

    // drain
    traffic_on = 1'b0;
    #40us;
    $display("  A sent %0d received %0d, B sent %0d received %0d", a_sent, a_received, b_sent, b_received);
    check("every record delivered exactly once", a_expected == b_sent && b_expected == a_sent &&
          a_received == b_sent && data_clean());
    check("replay buffers released", a_released == a_written && b_released == b_written &&
          a_tx_ready && b_tx_ready);
    check("acknowledges never ahead of the written-through count", ack_ahead == 0);
    check("never more than 64 records taken past the acknowledge", over_credit == 0);
    check("no late peer restart", late_restarts == 0);
    check("DATA frames sent in sequence from the current stage", unordered_starts == 0);
    check("frame counters", a_stat[5] == 16'(a_sent) && b_stat[5] == 16'(b_sent) &&
          a_stat[4] == 16'(a_received) && b_stat[4] == 16'(b_received));
    for (int i = 0; i < 6; i++) $display("  stat %0d: A %0d, B %0d", i, a_stat[i], b_stat[i]);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "mirror link checks failed");
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "watchdog");
  end

endmodule
