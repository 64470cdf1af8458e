// Transmit link layer: training, link-up, framing, acknowledges, credit and go-back-N replay.
// Response frames sit in the replay buffer, written from the core side, until
// the peer acknowledges them. The transmitter reads the frame after the last one
// sent, and a NAK, a stalled acknowledge or a new link-up moves that point back
// to the peer's ack. The receiver's state arrives as a report snapshot. With
// MIRROR set, a peer that shows at link-up that it lost its state (fresh, or a new
// boot epoch) gets every unacknowledged frame discarded and the rest renumbered.
module wcd_link_tx #(
  parameter int RESPONSE_WORDS   = 3,
  parameter int REPLAY_DEPTH     = 512,
  parameter bit MIRROR           = 1'b0,
  // Word clock cycles, so 0.9 us and 4 us at any lane count. 0.9 us keeps a frame
  // already on the wire from stretching the gap past 1 us.
  parameter int CONTROL_INTERVAL = 112,
  parameter int REPLAY_TIMEOUT   = 500
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     rst_all,
  input  logic                     word_ready,
  output logic [31:0]              word,

  input  wcd_link_pkg::rx_report_t report,
  input  logic                     rx_active,
  input  logic                     hold,
  input  logic                     fresh,
  input  logic [15:0]              boot_epoch,
  input  logic [11:0]              done,
  input  logic [11:0]              written,

  output logic [$clog2(REPLAY_DEPTH)-1:0] replay_address,
  input  logic [RESPONSE_WORDS*32+$clog2(RESPONSE_WORDS+1)-1:0] replay_data,
  output logic [11:0]              released,

  output logic                     up,
  output logic                     restart_toggle,
  output logic                     discarding,
  output logic                     nak_sent,
  output logic                     replayed
);

  import wcd_pkg::*;
  import wcd_link_pkg::*;

  localparam int TS1_HOLD_WORDS = 256;
  localparam int INIT_INTERVAL  = 64;
  localparam int ARM_WORDS      = 16;
  localparam int CONTROL_BITS   = $clog2(CONTROL_INTERVAL) + 1;
  localparam int REPLAY_BITS    = $clog2(REPLAY_TIMEOUT) + 1;
  localparam int LENGTH_BITS    = $clog2(RESPONSE_WORDS + 1);
  localparam int REPLAY_WIDTH   = RESPONSE_WORDS * 32 + LENGTH_BITS;
  localparam int BODY_WORDS     = (RESPONSE_WORDS > 2) ? RESPONSE_WORDS : 2;
  localparam int BODY_BITS      = $clog2(BODY_WORDS + 1);

  // Sequence numbers inside the endpoint follow the replay buffer, and the wire
  // carries them plus seq_offset. The offset only changes at link-up, when the peer's
  // ack lies outside the range from our last accepted ack to the highest sequence sent.
  // The peer then kept its numbering over a board reset of ours (or lost its own),
  // and every frame not yet acknowledged is renumbered to follow the peer's ack.
  // acked_wire is acked plus the offset, kept as a register to shorten the ack check.
  wcd_link_pkg::rx_report_t report_in, report_q;
  logic [11:0] seq_offset, acked_wire, peer_ack_q;
  logic [11:0] acked, acked_next, sent_max, next_seq;
  logic        active_in, ack_ok, ack_taken, going_up, renumber, restart;
  logic [2:0]  renumbered;

  // The snapshot is registered once on arrival, next to the logic that reads it, so
  // the ack check below starts from a local flop and not from the crossing.
  // Acknowledges are accepted only between the last one and the highest sequence
  // sent, so a stale or corrupt value never frees a frame. The check is registered
  // together with the snapshot. Everything here survives a transmit reset.
  always_ff @(posedge clk) begin
    report_in  <= report;
    active_in  <= rx_active;
    report_q   <= report_in;
    peer_ack_q <= report_in.peer_ack - seq_offset;
    ack_ok     <= active_in && 12'(report_in.peer_ack - acked_wire) <= 12'(sent_max - acked);
  end

  // The check in the cycle after a renumbering was made with the old offset
  assign ack_taken  = ack_ok && report_q.peer_valid && !renumbered[0];
  assign acked_next = restart ? written : ack_taken ? peer_ack_q : acked;
  assign renumber   = going_up && !ack_ok && !restart;

  always_ff @(posedge clk)
    if (rst_all) begin
      acked      <= '0;
      acked_wire <= '0;
      released   <= '0;
      seq_offset <= '0;
      renumbered <= '0;
    end else begin
      acked      <= acked_next;
      renumbered <= {renumbered[1:0], renumber || restart};
      if (released != acked) released <= released + 12'd1;
      if (ack_taken || renumber || restart) acked_wire <= report_q.peer_ack;
      if (renumber) seq_offset <= report_q.peer_ack - acked;
      if (restart)  seq_offset <= report_q.peer_ack - written;
    end

  // Peer restart. The receiver keeps fresh until its next reset and the report is empty during
  // one, so fresh rises at most once per receive reset. Only a rise while we are down counts,
  // because a flag from before our last link-up has been judged already. The rise is kept across
  // receive resets until we come up, since the peer clears fresh at its own link-up, which can come first.
  if (MIRROR) begin : peer_check
    logic        fresh_rise, fresh_seen, epoch_known, peer_lost;
    logic [15:0] epoch_last;
    // crosses to the core clock, so it starts at its reset value as the FPGA loads it
    /* verilator lint_off PROCASSINIT */
    logic        toggle = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk) fresh_rise <= report_in.peer_fresh && !report_q.peer_fresh;

    always_ff @(posedge clk)
      if (rst_all) begin
        fresh_seen  <= 1'b0;
        epoch_known <= 1'b0;
        epoch_last  <= '0;
      end else begin
        if (!up && fresh_rise) fresh_seen <= 1'b1;
        if (going_up) begin
          fresh_seen  <= 1'b0;
          epoch_known <= 1'b1;
          epoch_last  <= report_q.peer_epoch;
        end
      end

    // The core side of the crossing is cleared by the board reset while this clock may be
    // stopped for the gearing start-up, so the toggle is cleared asynchronously at the same instant.
    always_ff @(posedge clk or posedge rst_all)
      if (rst_all)      toggle <= 1'b0;
      else if (restart) toggle <= !toggle;

    assign restart_toggle = toggle;

    // registered off the ack path; report_q already holds the INIT that going_up acts on
    always_ff @(posedge clk)
      peer_lost <= fresh_seen || (!up && fresh_rise) ||
                   (epoch_known && report_q.peer_epoch != epoch_last);

    assign restart = going_up && peer_lost;

    // The core side sees the link up only after released has caught up with the discard
    always_ff @(posedge clk)
      if (rst || restart)                              discarding <= restart;
      else if (renumbered == '0 && released == acked) discarding <= 1'b0;
  end else begin : no_peer_check
    wire unused_peer = ^{report_q.peer_fresh, report_q.peer_epoch};

    assign restart        = 1'b0;
    assign restart_toggle = 1'b0;
    assign discarding     = 1'b0;
  end

  // receiver events, registered in step with report_q
  logic init_event, alive_event, peer_nak_event, nak_event, dup_event;

  always_ff @(posedge clk) begin
    init_event     <= report_in.init_count != report_q.init_count;
    alive_event    <= report_in.alive_count != report_q.alive_count;
    peer_nak_event <= report_in.peer_nak_count != report_q.peer_nak_count;
    nak_event      <= report_in.nak_count != report_q.nak_count;
    dup_event      <= report_in.dup_count != report_q.dup_count;
  end

  // training and link-up
  logic       training, init_sent, armed, init_after, alive_after, peer_up_seen;
  logic       starting_init, starting_data, starting_control;
  logic [8:0] aligned_words;
  logic [4:0] arm_words;

  always_ff @(posedge clk)
    if (rst) begin
      training      <= 1'b1;
      aligned_words <= '0;
      up            <= 1'b0;
      init_sent     <= 1'b0;
      arm_words     <= '0;
      armed         <= 1'b0;
      init_after    <= 1'b0;
      alive_after   <= 1'b0;
      peer_up_seen  <= 1'b0;
      going_up      <= 1'b0;
    end else begin
      // one-cycle pulse; the link is up from the next cycle and the transmitter rewinds from this one
      going_up <= !up && !going_up && !training && report_q.seen_init && armed &&
                  (init_after || alive_after || init_event || alive_event);

      // TS1 continues for a while after alignment so the peer can lock too
      training <= !report_q.aligned || hold || aligned_words != 9'(TS1_HOLD_WORDS);
      if (!report_q.aligned)
        aligned_words <= '0;
      else if (word_ready && aligned_words != 9'(TS1_HOLD_WORDS))
        aligned_words <= aligned_words + 9'd1;

      if (training) begin
        up          <= 1'b0;
        init_sent   <= 1'b0;
        arm_words   <= '0;
        armed       <= 1'b0;
        init_after  <= 1'b0;
        alive_after <= 1'b0;
      end else begin
        // An INIT counts as the answer to ours only once ours has had time to arrive
        if (init_sent && !armed && word_ready) begin
          arm_words <= arm_words + 5'd1;
          if (arm_words == 5'(ARM_WORDS - 1)) armed <= 1'b1;
        end
        if (starting_init)        init_sent   <= 1'b1;
        if (armed && init_event)  init_after  <= 1'b1;
        if (armed && alive_event) alive_after <= 1'b1;
        if (going_up) begin
          up           <= 1'b1;
          peer_up_seen <= 1'b0;
        end
        if (up && alive_event) peer_up_seen <= 1'b1;
      end
    end

  // Replay timer, with the expiry registered. An ack that moves acked restarts it a
  // cycle later, through ack_moved, which keeps ack_ok off the timer's reset.
  logic [REPLAY_BITS-1:0] replay_timer;
  logic                   timer_expired, rewind, rewind_q, ack_moved;

  assign rewind = going_up || (up && (peer_nak_event || timer_expired));

  always_ff @(posedge clk) ack_moved <= ack_taken && peer_ack_q != acked;

  always_ff @(posedge clk)
    if (rst || !up || sent_max == acked || ack_moved || timer_expired) begin
      replay_timer  <= '0;
      timer_expired <= 1'b0;
    end else begin
      replay_timer  <= replay_timer + 1'b1;
      timer_expired <= replay_timer == REPLAY_BITS'(REPLAY_TIMEOUT - 1);
    end

  // control and INIT triggers, registered
  logic [CONTROL_BITS-1:0] control_timer;
  logic [6:0]              init_words;
  logic [11:0]             ack_sent;
  logic                    nak_pending, dup_pending, control_due, init_due;

  always_ff @(posedge clk) begin
    control_due <= up && (nak_pending || dup_pending || 12'(done - ack_sent) >= 12'd16 ||
                          control_timer == CONTROL_BITS'(CONTROL_INTERVAL));
    // INIT every 64 words until up, and after up until the peer shows it is up too
    init_due    <= !training && init_words == 7'(INIT_INTERVAL - 1) && (!up || !peer_up_seen);
  end

  // Replay fetch: RAM read, data register, then the DATA header and its CRC. The wire
  // sequence runs alongside, and no frame starts until it has passed a renumbering.
  logic [11:0]                     read_seq, fetch_seq, staged_seq, read_wire, fetch_wire;
  logic                            read_available, fetch_available, staged_available;
  logic [REPLAY_WIDTH-1:0]         fetch_data;
  logic [LENGTH_BITS-1:0]          staged_length;
  logic [RESPONSE_WORDS-1:0][31:0] staged_body;
  logic [31:0]                     staged_header, staged_header_crc, fetch_header;
  logic                            data_ready;

  assign replay_address = next_seq[$clog2(REPLAY_DEPTH)-1:0];
  assign fetch_header   = frame_header(FRAME_DATA, 4'(fetch_data[REPLAY_WIDTH-1 -: LENGTH_BITS]), fetch_wire);

  always_ff @(posedge clk) begin
    read_seq          <= next_seq;
    read_wire         <= next_seq + seq_offset;
    fetch_wire        <= read_wire;
    read_available    <= 12'(written - next_seq) < 12'd2048;
    fetch_seq         <= read_seq;
    fetch_available   <= read_available;
    fetch_data        <= replay_data;
    staged_seq        <= fetch_seq;
    staged_available  <= fetch_available && 12'(report_q.peer_limit - fetch_wire) < 12'd2048;
    staged_length     <= fetch_data[REPLAY_WIDTH-1 -: LENGTH_BITS];
    staged_body       <= fetch_data[RESPONSE_WORDS*32-1:0];
    staged_header     <= fetch_header;
    staged_header_crc <= crc32_word(CRC_SEED, fetch_header);
  end

  // registered; the cycle after a rewind, its reload of next_seq, or a DATA start it is low,
  // so a stale stage is never sent
  always_ff @(posedge clk)
    data_ready <= up && staged_available && staged_seq == next_seq && !rewind && !rewind_q &&
                  !starting_data && !renumber && renumbered == '0;

  // frame assembly
  typedef enum logic [1:0] {FRAME_IDLE, FRAME_BODY, FRAME_CRC} frame_e;

  frame_e                      frame_state;
  logic [BODY_WORDS-1:0][31:0] body;
  logic [BODY_BITS-1:0]        body_left;
  logic [31:0]                 crc;

  localparam logic [31:0] CONTROL_HEADER = frame_header(FRAME_CONTROL, 4'd1, '0);
  localparam logic [31:0] INIT_HEADER    = frame_header(FRAME_INIT, 4'd2, '0);

  assign starting_control = word_ready && frame_state == FRAME_IDLE && !training && control_due;
  assign starting_init    = word_ready && frame_state == FRAME_IDLE && !training && !control_due &&
                            init_due;
  assign starting_data    = word_ready && frame_state == FRAME_IDLE && !training && !control_due &&
                            !init_due && data_ready && !rewind;

  // sent_before is sent_max as it was in the rewind cycle, which a restart may have moved
  logic [11:0] sent_before;

  always_ff @(posedge clk) begin
    rewind_q    <= rewind && !rst;
    sent_before <= sent_max;
  end

  always_ff @(posedge clk) begin
    nak_sent <= 1'b0;
    replayed <= 1'b0;

    if (rst) begin
      frame_state   <= FRAME_IDLE;
      word          <= WORD_TS1;
      body          <= '0;
      body_left     <= '0;
      crc           <= CRC_SEED;
      next_seq      <= acked + 12'd1;
      init_words    <= 7'(INIT_INTERVAL - 1);
      control_timer <= '0;
      ack_sent      <= done;
      nak_pending   <= 1'b0;
      dup_pending   <= 1'b0;
    end else begin
      if (nak_event) nak_pending <= 1'b1;
      if (dup_event) dup_pending <= 1'b1;
      if (!up)
        control_timer <= CONTROL_BITS'(CONTROL_INTERVAL);
      else if (control_timer != CONTROL_BITS'(CONTROL_INTERVAL))
        control_timer <= control_timer + 1'b1;
      if (word_ready && init_words != 7'(INIT_INTERVAL - 1)) init_words <= init_words + 7'd1;

      // A rewind moves next_seq back to the frame after acked in the following cycle, from
      // acked itself, so the ack path ends at acked. No DATA frame starts in that cycle,
      // because data_ready was cleared by the rewind.
      if (rewind_q) begin
        next_seq <= acked + 12'd1;
        if (sent_before != acked) replayed <= 1'b1;
      end

      if (word_ready) begin
        case (frame_state)
          FRAME_IDLE: begin
            // While idle the body, its length and the CRC always take the staged DATA
            // frame, which a CONTROL or INIT start overrides. Only the header word and
            // the state wait for the DATA decision, which keeps its rewind and
            // data_ready terms off the enables of the wide body.
            body      <= (BODY_WORDS * 32)'(staged_body);
            body_left <= BODY_BITS'(staged_length);
            crc       <= staged_header_crc;

            if (training) begin
              word <= WORD_TS1;
            end else if (starting_control) begin
              word          <= CONTROL_HEADER;
              crc           <= crc32_word(CRC_SEED, CONTROL_HEADER);
              body[0]       <= {nak_pending, 7'd0, done, done + 12'd64};
              body_left     <= BODY_BITS'(1);
              frame_state   <= FRAME_BODY;
              ack_sent      <= done;
              control_timer <= '0;
              nak_sent      <= nak_pending;
              if (!nak_event) nak_pending <= 1'b0;
              if (!dup_event) dup_pending <= 1'b0;
            end else if (starting_init) begin
              word        <= INIT_HEADER;
              crc         <= crc32_word(CRC_SEED, INIT_HEADER);
              body[0]     <= {fresh, 15'd0, boot_epoch};
              body[1]     <= {8'd0, done, done + 12'd64};
              body_left   <= BODY_BITS'(2);
              frame_state <= FRAME_BODY;
              init_words  <= '0;
            end else if (starting_data) begin
              word        <= staged_header;
              if (staged_length == '0) frame_state <= FRAME_CRC;
              else                       frame_state <= FRAME_BODY;
              next_seq    <= next_seq + 12'd1;
            end else begin
              word <= WORD_IDLE;
            end
          end

          // the body shifts down, so the next word is always body[0]
          FRAME_BODY: begin
            word      <= body[0];
            crc       <= crc32_word(crc, body[0]);
            body      <= (BODY_WORDS * 32)'(body >> 32);
            body_left <= body_left - 1'b1;
            if (body_left == BODY_BITS'(1)) frame_state <= FRAME_CRC;
          end

          default: begin
            word        <= crc;
            frame_state <= FRAME_IDLE;
          end
        endcase
      end
    end
  end

  // Sends run in order from the rewind point, so a frame is new exactly when it follows sent_max
  logic [11:0] sent_next;

  always_ff @(posedge clk)
    if (rst_all) begin
      sent_max  <= '0;
      sent_next <= 12'd1;
    end else if (restart) begin
      sent_max  <= written;
      sent_next <= written + 12'd1;
    end else if (!rst && starting_data && next_seq == sent_next) begin
      sent_max  <= next_seq;
      sent_next <= next_seq + 12'd1;
    end

endmodule
