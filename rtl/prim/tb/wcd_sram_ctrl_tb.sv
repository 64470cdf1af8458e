// Unit test of the SRAM bank controller against the SRAM model

module wcd_sram_ctrl_tb;
  timeunit 1ps;
  timeprecision 1ps;
  import wcd_pkg::*;

  // The bank starts filled with a pattern, and only the first ZERO_WORDS
  // words are zeroed and used, to keep the run short.
  localparam int ZERO_WORDS = 4096;
  localparam int ENTRIES    = 256;
  localparam int REQUESTS   = 6000;

  logic osc_25;
  logic rst_n;

  initial osc_25 = 1'b0;
  always #20000 osc_25 = ~osc_25;

  // Clocks and resets
  logic clk_core, clk_reg, clk_sram, clk_sram_fwd, clk_capture_a, clk_capture_b, clk_htx_edge, clk_mtx_edge;
  logic lock_core, lock_sram, lock_htx, lock_mtx;
  logic soft_core, soft_sram_a;
  logic rst_async, rst_core, rst_reg, rst_sram_a, rst_sram_b;
  logic [2:0] soft_pending;
  logic [15:0] boot_epoch;
  logic [1:0][6:0] phase_current, capture_step;
  logic            phase_busy;

  logic capture_moving;

  wcd_clocks u_clocks (
    .osc_25(osc_25), .clk_core(clk_core), .clk_reg(clk_reg), .clk_sram(clk_sram),
    .clk_sram_fwd(clk_sram_fwd), .clk_capture_a(clk_capture_a), .clk_capture_b(clk_capture_b),
    .clk_htx_edge(clk_htx_edge), .clk_mtx_edge(clk_mtx_edge),
    .lock_core(lock_core), .lock_sram(lock_sram), .lock_htx(lock_htx), .lock_mtx(lock_mtx),
    .rst_reg(rst_reg), .capture_write(1'b0), .capture_wdata('0),
    .capture_current(phase_current), .capture_busy(phase_busy), .capture_step(capture_step),
    .capture_moving(capture_moving)
  );

  wcd_resets u_resets (
    .rst_n(rst_n), .clk_core(clk_core), .clk_reg(clk_reg), .clk_sram(clk_sram),
    .lock_core(lock_core), .lock_sram(lock_sram), .capture_moving(capture_moving),
    .soft_core(soft_core), .soft_sram_a(soft_sram_a), .soft_sram_b(1'b0), .soft_pending(soft_pending),
    .rst_async(rst_async), .rst_core(rst_core), .rst_reg(rst_reg),
    .rst_sram_a(rst_sram_a), .rst_sram_b(rst_sram_b), .boot_epoch(boot_epoch)
  );

  // Device under test
  logic        req_valid, req_ready, rsp_valid, zero_done, bank_ready;
  sram_req_t   req;
  sram_rsp_t   rsp;
  logic [15:0] corrected_count, uncorrectable_count, reissue_count;
  logic        pin_clk, pin_ce_n, pin_we_n, pin_adv, pin_oe_n;
  logic [19:0] pin_addr;
  wire  [35:0] pin_dq;

  wcd_sram_ctrl #(.ZERO_WORDS(ZERO_WORDS)) u_dut (
    .clk_core(clk_core), .rst_core(rst_core),
    .req_valid(req_valid), .req_ready(req_ready), .req(req),
    .rsp_valid(rsp_valid), .rsp(rsp),
    .zero_done(zero_done), .bank_ready(bank_ready),
    .corrected_count(corrected_count), .uncorrectable_count(uncorrectable_count),
    .reissue_count(reissue_count),
    .clk_sram(clk_sram), .clk_sram_fwd(clk_sram_fwd), .clk_capture(clk_capture_a),
    .capture_step(capture_step[0]), .rst_sram(rst_sram_a),
    .sram_clk(pin_clk), .sram_addr(pin_addr), .sram_dq(pin_dq),
    .sram_ce_n(pin_ce_n), .sram_we_n(pin_we_n), .sram_adv(pin_adv), .sram_oe_n(pin_oe_n)
  );

  wcd_sram_model #(.WORDS(2 * ZERO_WORDS)) u_sram (
    .clk(pin_clk), .addr(pin_addr), .dq(pin_dq),
    .ce_n(pin_ce_n), .we_n(pin_we_n), .adv(pin_adv), .oe_n(pin_oe_n)
  );

  // Reference decode, written from the SECDED table of the specification
  typedef struct packed {
    logic [63:0] data;
    logic        corrected;
    logic        uncorrectable;
  } decoded_t;

  function automatic decoded_t reference_decode(logic [71:0] word);
    decoded_t    result;
    logic [7:0]  check;
    logic [6:0]  syndrome;
    logic        parity;
    logic [63:0] data;
    logic        corrected;
    logic        uncorrectable;
    check         = secded_check(word[63:0]);
    syndrome      = check[6:0] ^ word[70:64];
    parity        = ^word;
    data          = word[63:0];
    corrected     = 1'b0;
    uncorrectable = 1'b0;
    if (parity) begin
      if (syndrome == 0 || $onehot(syndrome)) begin
        corrected = 1'b1;
      end else begin
        uncorrectable = 1'b1;
        for (int j = 0; j < 64; j++)
          if (hamming_position(j) == int'(syndrome)) begin
            data[j]       = ~word[j];
            corrected     = 1'b1;
            uncorrectable = 1'b0;
          end
      end
    end else if (syndrome != 0) begin
      uncorrectable = 1'b1;
    end
    result = {data, corrected, uncorrectable};
    return result;
  endfunction

  // Reference state and expected responses
  logic [71:0] reference [ENTRIES];
  logic [$bits(sram_rsp_t)-1:0] expected [$];
  int          outstanding;
  int          sent;
  int          received;
  int          errors;
  int          corrected_seen;
  int          uncorrectable_seen;
  logic        traffic_on;
  logic        allow_xor;
  logic        measure_one;
  int          sent_before_measure;
  int          xor_outstanding;
  logic [5:0]  next_id;

  initial begin
    for (int i = 0; i < ENTRIES; i++) reference[i] = '0;
    outstanding        = 0;
    sent               = 0;
    received           = 0;
    errors             = 0;
    corrected_seen     = 0;
    uncorrectable_seen = 0;
    traffic_on         = 1'b0;
    allow_xor          = 1'b1;
    measure_one        = 1'b0;
    sent_before_measure = 0;
    xor_outstanding    = 0;
    next_id            = '0;
    req_valid          = 1'b0;
    req                = '0;
  end

  function automatic sram_req_t random_request(logic [5:0] id);
    sram_req_t request;
    int        choice;
    choice       = $urandom_range(99);
    request      = '0;
    request.id   = id;
    request.addr = 19'($urandom_range(ENTRIES - 1));
    if (!allow_xor && choice >= 92) choice = choice - 40;
    if (choice < 55) begin
      request.kind = SRAM_READ;
    end else if (choice < 92) begin
      request.kind  = SRAM_WRITE;
      request.wdata = {8'h00, $urandom, $urandom};
    end else begin
      // One or two flipped bits, anywhere in the codeword
      int first_bit;
      int second_bit;
      request.kind  = SRAM_XOR;
      first_bit     = $urandom_range(71);
      second_bit    = $urandom_range(71);
      request.wdata = 72'(1) << first_bit;
      if (choice >= 96) request.wdata = request.wdata | (72'(1) << second_bit);
    end
    return request;
  endfunction

  // Expected response of a request, at the time it is accepted
  function automatic sram_rsp_t expect_for(sram_req_t request);
    sram_rsp_t result;
    decoded_t  decoded;
    result      = '0;
    result.kind = request.kind;
    result.addr = request.addr;
    result.id   = request.id;
    case (request.kind)
      SRAM_READ: begin
        decoded              = reference_decode(reference[request.addr]);
        result.rdata         = decoded.data;
        result.corrected     = decoded.corrected;
        result.uncorrectable = decoded.uncorrectable;
      end
      SRAM_WRITE: reference[request.addr] = {secded_check(request.wdata[63:0]), request.wdata[63:0]};
      SRAM_XOR:   reference[request.addr] = reference[request.addr] ^ request.wdata;
      default: ;
    endcase
    return result;
  endfunction

  // Request driver
  always @(posedge clk_core) begin
    if (rst_core) begin
      req_valid   <= 1'b0;
      outstanding = 0;
      xor_outstanding = 0;
      expected.delete();
      for (int i = 0; i < ENTRIES; i++) reference[i] = '0;
    end else begin
      if (req_valid && req_ready) begin
        expected.push_back(expect_for(req));
        if (req.kind == SRAM_XOR) xor_outstanding++;
        outstanding++;
        sent++;
        next_id = next_id + 6'd1;
        req_valid <= 1'b0;
      end
      if (traffic_on && outstanding < 64 && !(req_valid && !req_ready) && $urandom_range(9) < 8) begin
        req       <= random_request(next_id);
        req_valid <= 1'b1;
      end else if (measure_one && outstanding == 0 && !req_valid) begin
        sram_req_t single;
        single      = random_request(next_id);
        single.kind = SRAM_READ;
        req         <= single;
        req_valid   <= 1'b1;
        measure_one = 1'b0;
        sent_before_measure = sent;
      end
    end
  end

  // Response checker
  always @(posedge clk_core) begin
    if (!rst_core && rsp_valid) begin
      sram_rsp_t want;
      if (expected.size() == 0) begin
        $display("FAIL response with nothing outstanding");
        errors++;
      end else begin
        want = expected.pop_front();
        if (rsp.kind == SRAM_XOR) xor_outstanding--;
        outstanding--;
        received++;
        if (rsp !== want) begin
          if (errors < 10)
            $display("FAIL response %0d: kind %0d addr %0d id %0d data %h c%b u%b, expected kind %0d addr %0d id %0d data %h c%b u%b",
                     received, rsp.kind, rsp.addr, rsp.id, rsp.rdata, rsp.corrected, rsp.uncorrectable,
                     want.kind, want.addr, want.id, want.rdata, want.corrected, want.uncorrectable);
          errors++;
        end
        if (rsp.corrected) corrected_seen++;
        if (rsp.uncorrectable) uncorrectable_seen++;
      end
    end
  end

  task automatic wait_idle();
    traffic_on = 1'b0;
    while (outstanding != 0 || req_valid) @(posedge clk_core);
  endtask

  // The corrected and uncorrectable counters against the read responses seen
  // since the last core reset, on an idle bank
  task automatic check_counts(input string where, input int corrected_base, input int uncorrectable_base);
    int corrected_want;
    int uncorrectable_want;
    corrected_want     = corrected_seen - corrected_base;
    uncorrectable_want = uncorrectable_seen - uncorrectable_base;
    if (corrected_want > 16'hffff) corrected_want = 16'hffff;
    if (uncorrectable_want > 16'hffff) uncorrectable_want = 16'hffff;
    repeat (4) @(posedge clk_core);
    if (int'(corrected_count) != corrected_want || int'(uncorrectable_count) != uncorrectable_want) begin
      $display("FAIL %s: counters read %0d corrected, %0d uncorrectable; the responses had %0d and %0d",
               where, corrected_count, uncorrectable_count, corrected_want, uncorrectable_want);
      errors++;
    end else begin
      $display("ok   %s: counters %0d corrected, %0d uncorrectable, as the responses", where,
               corrected_count, uncorrectable_count);
    end
  endtask

  task automatic pulse_soft(input int which);
    @(posedge clk_reg);
    if (which == 0) soft_core <= 1'b1; else soft_sram_a <= 1'b1;
    @(posedge clk_reg);
    soft_core   <= 1'b0;
    soft_sram_a <= 1'b0;
  endtask

  initial begin
    int sent_before;
    int reissue_before;
    int corrected_base;
    int uncorrectable_base;

    rst_n       = 1'b0;
    soft_core   = 1'b0;
    soft_sram_a = 1'b0;
    #200ns;
    rst_n = 1'b1;

    // Zeroing after power-up
    wait (zero_done === 1'b1);
    $display("ok   zeroing done at %0t, boot epoch %0d", $realtime, boot_epoch);
    if (boot_epoch != 16'd1) begin
      $display("FAIL boot epoch %0d after power-up", boot_epoch);
      errors++;
    end
    for (int i = 0; i < ZERO_WORDS; i++)
      if (u_sram.memory[i] !== 36'h0) begin
        $display("FAIL word %0d not zeroed", i);
        errors++;
        break;
      end
    if (u_sram.memory[ZERO_WORDS] === 36'h0) begin
      $display("FAIL zeroing ran past ZERO_WORDS");
      errors++;
    end

    // Plain traffic
    traffic_on = 1'b1;
    wait (sent >= REQUESTS / 3);
    $display("ok   %0d requests sent", sent);

    // SRAM-domain reset in mid-traffic. Nothing may be lost, and the first
    // request after the reset must be served normally. An XOR is not safe to
    // repeat, so none is in flight across the reset.
    allow_xor = 1'b0;
    wait (xor_outstanding == 0);
    reissue_before = reissue_count;
    pulse_soft(1);
    wait (rst_sram_a === 1'b1);
    wait (rst_sram_a === 1'b0);
    wait (bank_ready === 1'b1);
    sent_before = sent;
    wait (sent >= sent_before + REQUESTS / 6);
    allow_xor = 1'b1;
    wait (sent >= sent_before + REQUESTS / 3);
    wait_idle();
    if (reissue_count == 16'(reissue_before)) begin
      $display("FAIL no reissue counted after the SRAM reset");
      errors++;
    end else begin
      $display("ok   SRAM reset in traffic, %0d reissue events", reissue_count - 16'(reissue_before));
    end
    check_counts("before the core reset", 0, 0);

    // Core reset in mid-traffic: the log empties, the bank is zeroed again
    // and the boot epoch steps.
    traffic_on = 1'b1;
    repeat (200) @(posedge clk_core);
    pulse_soft(0);
    wait (rst_core === 1'b1);
    wait (rst_core === 1'b0);
    corrected_base     = corrected_seen;
    uncorrectable_base = uncorrectable_seen;
    if (zero_done !== 1'b0) begin
      $display("FAIL zero_done high right after a core reset");
      errors++;
    end
    wait (zero_done === 1'b1);
    if (boot_epoch != 16'd2) begin
      $display("FAIL boot epoch %0d after the core reset", boot_epoch);
      errors++;
    end
    for (int i = 0; i < ZERO_WORDS; i++)
      if (u_sram.memory[i] !== 36'h0) begin
        $display("FAIL word %0d not zeroed after the core reset", i);
        errors++;
        break;
      end
    $display("ok   core reset, zeroed again at %0t", $realtime);

    sent_before = sent;
    traffic_on  = 1'b1;
    wait (sent >= sent_before + REQUESTS / 3);
    wait_idle();

    // Latency of one read on an idle bank, in core cycles from acceptance to
    // response
    begin
      int received_before;
      realtime accepted_at;
      received_before = received;
      measure_one = 1'b1;
      wait (sent == sent_before_measure + 1);
      accepted_at = $realtime;
      wait (received == received_before + 1);
      $display("     idle read latency %0.0f ns", ($realtime - accepted_at) / 1000.0);
    end

    check_counts("at the end", corrected_base, uncorrectable_base);

    if (u_sram.hold_errors != 0) begin
      $display("FAIL the SRAM saw unknown write data %0d times", u_sram.hold_errors);
      errors++;
    end
    if (corrected_seen == 0 || uncorrectable_seen == 0) begin
      $display("FAIL error paths not exercised: %0d corrected, %0d uncorrectable",
               corrected_seen, uncorrectable_seen);
      errors++;
    end
    $display("     %0d requests, %0d responses, %0d corrected, %0d uncorrectable, counters %0d %0d",
             sent, received, corrected_seen, uncorrectable_seen, corrected_count, uncorrectable_count);
    $display("     SRAM saw %0d reads and %0d writes", u_sram.read_count, u_sram.write_count);

    $display("     board delays %0.0f ps out, %0.0f ps back", u_sram.out_delay, u_sram.back_delay);
    if (errors == 0) $display("PASS wcd_sram_ctrl_tb");
    else $fatal(1, "wcd_sram_ctrl_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "wcd_sram_ctrl_tb: time-out");
  end

endmodule
