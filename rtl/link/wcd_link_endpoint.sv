// Link endpoint above the gearing: receive and transmit link layers, their
// crossings to the core clock, the replay buffer and the reset handshakes.
// Either side can be reset on its own (receive: link loss, soft reset, core reset;
// transmit: PLL relock, soft reset), while the sequence state and the replay
// buffer survive everything but the board reset. The host link acknowledges a request
// frame when the decoder takes it, and the mirror link (MIRROR set) when the core reports
// it done, so frames flushed by a receive reset are simply sent again by the peer.
module wcd_link_endpoint #(
  parameter int LANES          = 8,
  parameter int REQUEST_WORDS  = 4,
  parameter int RESPONSE_WORDS = 3,
  parameter int REPLAY_DEPTH   = 512,
  parameter bit MIRROR         = 1'b0,
  parameter int CORE_CYCLES_US = 90
) (
  input  logic                  rx_clk,
  input  logic [LANES-1:0][3:0] rx_lane_bits,
  output logic                  rx_stop,
  output logic                  rx_divider_reset,

  input  logic                  tx_clk,
  output logic [LANES-1:0][3:0] tx_lane_bits,
  output logic                  tx_stop,
  output logic                  tx_divider_reset,
  input  logic                  tx_pll_locked,

  input  logic                  rst_async,
  input  logic                  clk_core,
  input  logic                  rst_core,
  input  logic                  core_ready,
  input  logic                  soft_rx_reset,
  input  logic                  soft_tx_reset,
  input  logic [15:0]           boot_epoch,

  output logic                           host_req_valid,
  input  logic                           host_req_ready,
  output logic [REQUEST_WORDS-1:0][31:0] host_req_words,
  output logic [2:0]                     host_req_len,
  input  logic                           host_req_done,
  input  logic                           host_rsp_valid,
  output logic                           host_rsp_ready,
  input  logic [RESPONSE_WORDS-1:0][31:0] host_rsp_words,
  input  logic [$clog2(RESPONSE_WORDS+1)-1:0] host_rsp_len,
  output logic [11:0]                    host_rsp_written,
  output logic [11:0]                    host_rsp_released,

  output logic                  link_up,
  output logic                  peer_restart,
  output logic [5:0][15:0]      stat
);

  import wcd_link_pkg::*;

  localparam int REPLAY_BITS = $clog2(REPLAY_DEPTH);
  localparam int ENTRY_BITS  = RESPONSE_WORDS * 32 + $clog2(RESPONSE_WORDS + 1);

  // Resets. All are released in step with their own clock, so the crossing flops
  // may use them asynchronously (and stay known while a clock is missing) while
  // the rest of the logic uses them synchronously.
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_all, rx_rst_all, rx_phy_rst, rx_link_rst, tx_rst_all, tx_rst;
  /* verilator lint_on SYNCASYNCNET */
  logic rx_phy_request, rx_link_request, tx_ready_core;

  wcd_link_reset_sync core_reset   (.clk(clk_core), .rst_in(rst_async), .rst_out(core_rst_all));

  // The core reset leaves the shell from one flop, so the endpoint takes a copy of its own,
  // one cycle late like the copies inside the core. keep stops synthesis from merging them.
  logic rst_core_local;

  (* keep *) always_ff @(posedge clk_core) rst_core_local <= rst_core;
  wcd_link_reset_sync rx_reset_all (.clk(rx_clk), .rst_in(rst_async), .rst_out(rx_rst_all));
  wcd_link_reset_sync rx_phy_reset (.clk(rx_clk), .rst_in(rst_async || rx_phy_request), .rst_out(rx_phy_rst));
  wcd_link_reset_sync rx_link_reset (.clk(rx_clk), .rst_in(rst_async || rx_link_request), .rst_out(rx_link_rst));
  wcd_link_reset_sync tx_reset_all (.clk(tx_clk), .rst_in(rst_async), .rst_out(tx_rst_all));
  wcd_link_reset_sync tx_reset     (.clk(tx_clk), .rst_in(rst_async || !tx_ready_core), .rst_out(tx_rst));

  // Transmit gearing start-up, rerun whenever PLL_HTX relocks. A soft transmit reset
  // takes the same path, so framing is held in reset until the gearing runs again.
  logic tx_locked_core;

  wcd_link_sync tx_lock_sync (.clk(clk_core), .rst(core_rst_all), .in(tx_pll_locked), .out(tx_locked_core));

  wcd_link_gddr_sync tx_gearing (
    .clk(clk_core), .rst(core_rst_all), .hold(!tx_locked_core || soft_tx_reset),
    .stop(tx_stop), .divider_reset(tx_divider_reset), .ready(tx_ready_core)
  );

  // receive gearing start-up
  logic rx_gearing_ready;

  wcd_link_gddr_sync rx_gearing (
    .clk(clk_core), .rst(core_rst_all), .hold(rx_phy_request),
    .stop(rx_stop), .divider_reset(rx_divider_reset), .ready(rx_gearing_ready)
  );

  // forwarded clock watch: bit 2 of a free-running count toggles every 32 ns
  /* verilator lint_off PROCASSINIT */
  logic [2:0] rx_beat = '0;
  /* verilator lint_on PROCASSINIT */
  logic       rx_beat_core, rx_beat_last, rx_clock_lost;
  logic [$clog2(CORE_CYCLES_US):0] rx_idle_cycles;

  always_ff @(posedge rx_clk or posedge rx_rst_all)
    if (rx_rst_all) rx_beat <= '0;
    else            rx_beat <= rx_beat + 3'd1;

  wcd_link_sync rx_beat_sync (.clk(clk_core), .rst(core_rst_all), .in(rx_beat[2]), .out(rx_beat_core));

  always_ff @(posedge clk_core)
    if (core_rst_all || rx_stop || rx_beat_core != rx_beat_last) begin
      rx_beat_last   <= rx_beat_core;
      rx_idle_cycles <= '0;
    end else if (!rx_clock_lost) begin
      rx_idle_cycles <= rx_idle_cycles + 1'b1;
    end

  assign rx_clock_lost = rx_idle_cycles == ($bits(rx_idle_cycles))'(CORE_CYCLES_US);

  // receive reset handshake, core side
  typedef enum logic [2:0] {RX_RUN, RX_ENTER, RX_GEARING, RX_DRAIN, RX_HOLD, RX_RELEASE} rx_state_e;

  rx_state_e rx_state;
  logic      rx_link_in_reset, rx_lost, rx_lost_core;
  logic [3:0] settle;

  wcd_link_sync #(.RESET_VALUE(1'b1)) rx_reset_seen (
    .clk(clk_core), .rst(core_rst_all), .in(rx_link_rst), .out(rx_link_in_reset)
  );
  // Cleared by the receive reset at once, so nothing unknown crosses while the forwarded
  // clock has never run. Every synchronizer here takes its input straight from one flop.
  /* verilator lint_off PROCASSINIT */
  logic rx_lost_held = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge rx_clk or posedge rx_link_rst)
    if (rx_link_rst) rx_lost_held <= 1'b0;
    else             rx_lost_held <= rx_lost;

  wcd_link_sync rx_lost_sync (.clk(clk_core), .rst(core_rst_all), .in(rx_lost_held), .out(rx_lost_core));

  always_ff @(posedge clk_core)
    if (core_rst_all) begin
      rx_state        <= RX_ENTER;
      rx_phy_request  <= 1'b1;
      rx_link_request <= 1'b1;
      settle          <= '0;
    end else begin
      case (rx_state)
        RX_RUN: begin
          settle <= '0;
          if (soft_rx_reset || rx_lost_core || rx_clock_lost) begin
            rx_phy_request  <= 1'b1;
            rx_link_request <= 1'b1;
            rx_state        <= RX_ENTER;
          end else if (rst_core_local) begin
            rx_link_request <= 1'b1;
            rx_state        <= RX_ENTER;
          end
        end

        // both sides of the request crossing are held for a while before anything is released
        RX_ENTER: begin
          if (settle != 4'd15) settle <= settle + 4'd1;
          if (rx_link_in_reset && settle == 4'd15) begin
            rx_phy_request <= 1'b0;
            rx_state       <= RX_GEARING;
          end
        end

        RX_GEARING:
          if (rx_gearing_ready) rx_state <= RX_DRAIN;

        RX_DRAIN: begin
          settle <= '0;
          if (!host_req_valid || rst_core_local) rx_state <= RX_HOLD;
        end

        RX_HOLD: begin
          settle <= rst_core_local ? '0 : settle + 4'd1;
          if (settle == 4'd15) begin
            rx_link_request <= 1'b0;
            rx_state        <= RX_RELEASE;
          end
        end

        default: begin
          if (!rx_link_in_reset) begin
            rx_state <= RX_RUN;
          end else if (rx_clock_lost) begin
            rx_phy_request  <= 1'b1;
            rx_link_request <= 1'b1;
            settle          <= '0;
            rx_state        <= RX_ENTER;
          end
        end
      endcase
    end

  // Decoder side of the request crossing. The receiver's expected sequence follows the
  // frames taken and the acknowledge follows the frames done.
  logic [11:0] taken, taken_rx, done, done_tx;
  logic        flushing;

  always_ff @(posedge clk_core)
    if (core_rst_all)                        taken <= '0;
    else if (host_req_valid && host_req_ready) taken <= taken + 12'd1;

  if (MIRROR) begin : done_count
    // A core reset loses the frames taken but not yet done. They are counted done one
    // per cycle, so the Gray crossing never jumps, and no INIT goes out until then.
    always_ff @(posedge clk_core)
      if (core_rst_all) begin
        done     <= '0;
        flushing <= 1'b0;
      end else begin
        if (rst_core_local)     flushing <= 1'b1;
        else if (done == taken) flushing <= 1'b0;
        if ((host_req_done || flushing || rst_core_local) && done != taken) done <= done + 12'd1;
      end
  end else begin : done_is_taken
    wire unused_done = host_req_done;

    assign done     = taken;
    assign flushing = 1'b0;
  end

  wcd_link_gray_sync #(.WIDTH(12)) taken_to_rx (
    .src_clk(clk_core), .src_rst(core_rst_all), .src_count(taken),
    .dst_clk(rx_clk), .dst_rst(rx_rst_all), .dst_count(taken_rx)
  );
  wcd_link_gray_sync #(.WIDTH(12)) done_to_tx (
    .src_clk(clk_core), .src_rst(core_rst_all), .src_count(done),
    .dst_clk(tx_clk), .dst_rst(tx_rst_all), .dst_count(done_tx)
  );

  // The receiver takes its expected sequence from taken_rx while in reset. A frame taken
  // while the forwarded clock was stopped only shows there four receive cycles after the
  // clock is back, and the reset synchronizer lets go after two, so we hold the receiver
  // in reset for eight cycles more.
  logic [2:0] rx_settle;
  logic       rx_receiver_rst;

  always_ff @(posedge rx_clk or posedge rx_link_rst)
    if (rx_link_rst) begin
      rx_settle       <= '0;
      rx_receiver_rst <= 1'b1;
    end else begin
      if (rx_settle != '1) rx_settle <= rx_settle + 3'd1;
      rx_receiver_rst <= rx_settle != '1;
    end

  // receive path
  logic        rx_aligned, rx_word_valid, crc_error;
  logic [31:0] rx_word;
  logic        fifo_write, fifo_commit, fifo_discard;
  logic [35:0] fifo_data;
  logic [9:0]  fifo_free;
  rx_report_t  rx_report, tx_report;

  wcd_link_rx_align #(.LANES(LANES)) aligner (
    .clk(rx_clk), .rst(rx_phy_rst), .lane_bits(rx_lane_bits),
    .aligned(rx_aligned), .word_valid(rx_word_valid), .word(rx_word)
  );

  wcd_link_rx #(.REQUEST_WORDS(REQUEST_WORDS)) receiver (
    .clk(rx_clk), .rst(rx_receiver_rst), .aligned(rx_aligned), .word_valid(rx_word_valid),
    .word(rx_word), .taken(taken_rx),
    .fifo_write(fifo_write), .fifo_data(fifo_data), .fifo_commit(fifo_commit),
    .fifo_discard(fifo_discard), .fifo_free(fifo_free),
    .report(rx_report), .lost(rx_lost), .crc_error(crc_error)
  );

  wcd_link_req_fifo #(.WORDS(REQUEST_WORDS)) requests (
    .wr_clk(rx_clk), .wr_rst(rx_link_rst), .write(fifo_write), .write_data(fifo_data),
    .commit(fifo_commit), .discard(fifo_discard), .free_words(fifo_free),
    .rd_clk(clk_core), .rd_rst(core_rst_all || rst_core_local), .rd_flush(rx_state != RX_RUN),
    .req_valid(host_req_valid), .req_ready(host_req_ready),
    .req_words(host_req_words), .req_len(host_req_len)
  );

  // Receive report to the transmitter. Its transmit half enters reset with the receive side at
  // once, also while the transmit clock is stopped, so no stale handshake state survives and the
  // transmitter sees an empty report after every receive reset.
  /* verilator lint_off SYNCASYNCNET */
  logic report_rst;
  /* verilator lint_on SYNCASYNCNET */
  logic rx_active_tx;

  wcd_link_reset_sync report_reset (.clk(tx_clk), .rst_in(rx_link_rst), .rst_out(report_rst));

  assign rx_active_tx = !report_rst;

  wcd_link_mailbox #(.WIDTH($bits(rx_report_t))) report_crossing (
    .src_clk(rx_clk), .src_rst(rx_link_rst), .src_data(rx_report),
    .dst_clk(tx_clk), .dst_rst(report_rst), .dst_data(tx_report)
  );

  // replay buffer, written on the core side at the response's sequence number
  logic [11:0] written, written_tx, released, released_core;
  logic        tx_in_reset_core, tx_active_core, response_taken;
  logic [REPLAY_BITS-1:0] replay_address;
  logic [ENTRY_BITS-1:0]  replay_data;

  wcd_link_sync #(.RESET_VALUE(1'b1)) tx_active_sync (
    .clk(clk_core), .rst(core_rst_all), .in(tx_rst), .out(tx_in_reset_core)
  );

  assign tx_active_core = !tx_in_reset_core;

  assign host_rsp_ready = !core_rst_all && !rst_core_local && tx_active_core &&
                          12'(written - released_core) < 12'(REPLAY_DEPTH);
  assign response_taken = host_rsp_valid && host_rsp_ready;

  always_ff @(posedge clk_core)
    if (core_rst_all)        written <= '0;
    else if (response_taken) written <= written + 12'd1;

  wcd_link_ram #(.WIDTH(ENTRY_BITS), .DEPTH(REPLAY_DEPTH)) replay (
    .write_clk(clk_core), .write_enable(response_taken), .write_address(REPLAY_BITS'(written + 12'd1)),
    .write_data({host_rsp_len, host_rsp_words}),
    .read_clk(tx_clk), .read_address(replay_address), .read_data(replay_data)
  );

  wcd_link_gray_sync #(.WIDTH(12)) written_to_tx (
    .src_clk(clk_core), .src_rst(core_rst_all), .src_count(written),
    .dst_clk(tx_clk), .dst_rst(tx_rst_all), .dst_count(written_tx)
  );
  wcd_link_gray_sync #(.WIDTH(12)) released_to_core (
    .src_clk(tx_clk), .src_rst(tx_rst_all), .src_count(released),
    .dst_clk(clk_core), .dst_rst(core_rst_all), .dst_count(released_core)
  );

  // quasi-static controls for the transmitter
  logic        fresh, hold_tx, fresh_tx, up, link_up_last, decoder_seen;
  logic [15:0] epoch_tx;

  always_ff @(posedge clk_core)
    if (core_rst_all || rst_core_local) fresh <= 1'b1;
    else if (link_up && !link_up_last) fresh <= 1'b0;

  // The decoder can still be clearing its own tables when zeroing ends (it always is
  // with the short zeroing of simulation), so no INIT goes out before it has shown
  // ready once. Otherwise the host times out on requests that sit in the FIFO.
  always_ff @(posedge clk_core)
    if (core_rst_all || rst_core_local) decoder_seen <= 1'b0;
    else if (host_req_ready)           decoder_seen <= 1'b1;

  /* verilator lint_off PROCASSINIT */
  logic hold = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_core or posedge core_rst_all)
    if (core_rst_all) hold <= 1'b1;
    else              hold <= rst_core_local || !core_ready || !decoder_seen || flushing;

  wcd_link_sync #(.RESET_VALUE(1'b1)) hold_sync (.clk(tx_clk), .rst(tx_rst_all), .in(hold), .out(hold_tx));
  wcd_link_sync #(.RESET_VALUE(1'b1)) fresh_sync (.clk(tx_clk), .rst(tx_rst_all), .in(fresh), .out(fresh_tx));

  // The epoch only changes under a core reset, and no INIT is sent then
  wcd_link_sync #(.WIDTH(16)) epoch_sync (.clk(tx_clk), .rst(tx_rst_all), .in(boot_epoch), .out(epoch_tx));

  // transmit path
  logic [31:0] tx_word;
  logic        tx_word_ready, nak_sent, replayed;

  logic restart_toggle, discarding;

  wcd_link_tx #(.RESPONSE_WORDS(RESPONSE_WORDS), .REPLAY_DEPTH(REPLAY_DEPTH), .MIRROR(MIRROR)) transmitter (
    .clk(tx_clk), .rst(tx_rst), .rst_all(tx_rst_all), .word_ready(tx_word_ready), .word(tx_word),
    .report(tx_report), .rx_active(rx_active_tx), .hold(hold_tx), .fresh(fresh_tx),
    .boot_epoch(epoch_tx), .done(done_tx), .written(written_tx),
    .replay_address(replay_address), .replay_data(replay_data), .released(released),
    .up(up), .restart_toggle(restart_toggle), .discarding(discarding),
    .nak_sent(nak_sent), .replayed(replayed)
  );

  wcd_link_tx_gear #(.LANES(LANES)) gear (
    .clk(tx_clk), .rst(tx_rst), .word(tx_word), .word_ready(tx_word_ready), .lane_bits(tx_lane_bits)
  );

  // Link up and the peer restart toggle share one synchronizer. After a restart the link
  // shows up only once the discard is over, at least four transmit cycles after the
  // toggle, so the core sees the restart first.
  /* verilator lint_off PROCASSINIT */
  logic up_held = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic restart_core, restart_last;

  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) up_held <= 1'b0;
    else        up_held <= up && !discarding;

  wcd_link_sync #(.WIDTH(2)) up_sync (
    .clk(clk_core), .rst(core_rst_all), .in({restart_toggle, up_held}), .out({restart_core, link_up})
  );

  always_ff @(posedge clk_core or posedge core_rst_all)
    if (core_rst_all) restart_last <= 1'b0;
    else              restart_last <= restart_core;

  assign peer_restart      = restart_core != restart_last;
  assign host_rsp_written  = written;
  assign host_rsp_released = released_core;

  // counters
  logic [15:0] crc_errors, crc_errors_core, naks, naks_core, replays, replays_core;
  logic [15:0] losses, frames_in, frames_out;

  always_ff @(posedge rx_clk)
    if (rx_rst_all)     crc_errors <= '0;
    else if (crc_error) crc_errors <= crc_errors + 16'd1;

  always_ff @(posedge tx_clk)
    if (tx_rst_all) begin
      naks    <= '0;
      replays <= '0;
    end else begin
      if (nak_sent) naks    <= naks + 16'd1;
      if (replayed) replays <= replays + 16'd1;
    end

  wcd_link_gray_sync #(.WIDTH(16)) crc_errors_crossing (
    .src_clk(rx_clk), .src_rst(rx_rst_all), .src_count(crc_errors),
    .dst_clk(clk_core), .dst_rst(core_rst_all), .dst_count(crc_errors_core)
  );
  wcd_link_gray_sync #(.WIDTH(16)) naks_crossing (
    .src_clk(tx_clk), .src_rst(tx_rst_all), .src_count(naks),
    .dst_clk(clk_core), .dst_rst(core_rst_all), .dst_count(naks_core)
  );
  wcd_link_gray_sync #(.WIDTH(16)) replays_crossing (
    .src_clk(tx_clk), .src_rst(tx_rst_all), .src_count(replays),
    .dst_clk(clk_core), .dst_rst(core_rst_all), .dst_count(replays_core)
  );

  always_ff @(posedge clk_core)
    if (core_rst_all) begin
      link_up_last <= 1'b0;
      losses       <= '0;
      frames_in    <= '0;
      frames_out   <= '0;
    end else begin
      link_up_last <= link_up;
      if (link_up_last && !link_up)              losses     <= losses + 16'd1;
      if (host_req_valid && host_req_ready)      frames_in  <= frames_in + 16'd1;
      if (response_taken)                        frames_out <= frames_out + 16'd1;
    end

  assign stat = {frames_out, frames_in, losses, replays_core, naks_core, crc_errors_core};

endmodule
