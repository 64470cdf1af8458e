// Mirror hold unit of D. Own records go from the engine to the link through a slice and
// are counted in pushed, which stays in the link's numbering. A mirrored update's response
// waits in an in-order queue until the link's released count reaches the records pushed
// before it. Down mode (acknowledge timeout, link loss, partner restart, or the oldest
// held response reaching the response limit since its update was decoded) releases every
// held response with MIRROR_DOWN and has the engine mark its volume out of sync.
module wcd_mirror_hold #(
  // records unacknowledged at most, and so held responses at most
  parameter int DEPTH          = 64,
  parameter int CYCLES_PER_US  = 90,
  parameter int RESPONSE_LIMIT = 75
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [15:0]          timeout_us,
  input  logic [wcd_pkg::STAMP_BITS-1:0] time_us,

  input  logic                 upd_rsp_valid,
  output logic                 upd_rsp_ready,
  input  wcd_pkg::response_t   upd_rsp,
  input  logic [wcd_pkg::STAMP_BITS-1:0] upd_rsp_stamp,
  input  logic                 upd_rsp_held,
  input  logic                 upd_rsp_mark_valid,
  input  logic [7:0]           upd_rsp_mark_vol,

  output logic                 rsp_valid,
  input  logic                 rsp_ready,
  output wcd_pkg::response_t   rsp,

  input  logic                 rec_out_valid,
  output logic                 rec_out_ready,
  input  logic [5:0][31:0]     rec_out_words,
  output logic                 rec_tx_valid,
  input  logic                 rec_tx_ready,
  output logic [5:0][31:0]     rec_tx_words,
  input  logic [11:0]          rec_tx_written,
  input  logic [11:0]          rec_tx_released,

  input  logic                 rec_rx_valid,
  output logic                 rec_rx_ready,
  input  logic [5:0][31:0]     rec_rx_words,
  output logic                 rec_rx_done,
  output logic                 rec_in_valid,
  input  logic                 rec_in_ready,
  output logic [5:0][31:0]     rec_in_words,
  input  logic                 rec_in_done,

  input  logic                 link_up,
  input  logic                 peer_restart,

  output logic                 mirror_active,
  output logic [8:0]           mirror_room,
  output logic                 mirror_down,
  output logic                 sync_mark_valid,
  output logic [7:0]           sync_mark_vol,
  output logic                 sync_mark_all,

  // records sent, records applied, MIRROR_DOWN releases, down entries, peer restarts
  output logic [4:0]           events
);

  import wcd_pkg::*;

  localparam int HELD_BITS = $clog2(DEPTH + 1);

  // link state, registered on arrival
  logic        up, up_before, restart;
  logic [11:0] written, released, released_before;

  always_ff @(posedge clk) begin
    up              <= link_up;
    up_before       <= up;
    written         <= rec_tx_written;
    released        <= rec_tx_released;
    released_before <= released;
    restart         <= !rst && peer_restart;
  end

  // own records toward the link
  logic        record_take;
  logic [11:0] pushed, pushed_next;

  assign record_take = rec_out_valid && rec_out_ready;
  assign pushed_next = pushed + 12'(record_take);

  always_ff @(posedge clk) pushed <= rst ? rec_tx_written : pushed_next;

  // The skid slices are ready during a reset, so the ports are gated to take nothing then.
  logic record_ready, partner_ready, response_ready;

  assign rec_out_ready = record_ready && !rst;

  wcd_core_skid #(.WIDTH(192)) record_slice (
    .clk, .rst,
    .in_valid(rec_out_valid), .in_ready(record_ready), .in_data(rec_out_words),
    .out_valid(rec_tx_valid), .out_ready(rec_tx_ready), .out_data(rec_tx_words)
  );

  // The room counts records still in the slice. It is formed from pushed_next, so the
  // engine sees a push as soon as its own reservation count drops, and never admits
  // past DEPTH. Both values, with and without a push in this cycle, come from the
  // local flops, and the engine's handshake only picks one, so it reaches no carry chain.
  logic [11:0] outstanding, outstanding_push;
  logic [8:0]  room_hold, room_push;

  assign outstanding      = pushed - released;
  assign outstanding_push = pushed + 12'd1 - released;
  assign room_hold        = (outstanding > 12'(DEPTH)) ? 9'd0 : 9'(12'(DEPTH) - outstanding);
  assign room_push        = (outstanding_push > 12'(DEPTH)) ? 9'd0 : 9'(12'(DEPTH) - outstanding_push);

  always_ff @(posedge clk) mirror_room <= record_take ? room_push : room_hold;

  // partner records toward the engine
  wcd_core_skid #(.WIDTH(192)) partner_slice (
    .clk, .rst,
    .in_valid(rec_rx_valid), .in_ready(partner_ready), .in_data(rec_rx_words),
    .out_valid(rec_in_valid), .out_ready(rec_in_ready), .out_data(rec_in_words)
  );

  assign rec_rx_ready = partner_ready && !rst;

  always_ff @(posedge clk) rec_rx_done <= !rst && rec_in_done;

  // acknowledge timer
  localparam int PRESCALE_BITS = $clog2(CYCLES_PER_US);

  logic                     down, running, timeout;
  logic [PRESCALE_BITS-1:0] prescale;
  logic [15:0]              elapsed_us;

  assign running = up && !down && written != released;
  assign timeout = running && elapsed_us >= timeout_us;

  always_ff @(posedge clk) begin
    if (rst || !running || released != released_before) begin
      prescale   <= '0;
      elapsed_us <= '0;
    end else if (prescale == PRESCALE_BITS'(CYCLES_PER_US - 1)) begin
      prescale <= '0;
      if (elapsed_us != 16'hFFFF) elapsed_us <= elapsed_us + 16'd1;
    end else begin
      prescale <= prescale + 1'b1;
    end
  end

  // down mode
  logic enter, leave, overdue;

  assign enter = restart || (!down && (timeout || overdue || (up_before && !up)));
  assign leave = down && ((up && !up_before) || (up && written == released));

  // The epoch tells a response still in the input slice that down mode began after the
  // engine handed it over.
  logic [3:0] epoch;

  always_ff @(posedge clk) begin
    if (rst) begin
      down  <= 1'b0;
      epoch <= '0;
    end else if (enter) begin
      down  <= 1'b1;
      epoch <= epoch + 1'b1;
    end else if (leave) begin
      down <= 1'b0;
    end
  end

  // The restart cycle counts as down already, so no update is admitted for the partner
  // before its marks are made.
  assign mirror_active = up && !down && !restart;
  assign mirror_down   = down;

  // engine responses
  logic       in_valid, in_ready, in_held, in_mark_valid, in_down;
  response_t  in_rsp;
  logic [7:0] in_mark_vol;
  logic [3:0] in_epoch;
  logic [STAMP_BITS-1:0] in_stamp;

  assign upd_rsp_ready = response_ready && !rst;

  wcd_core_skid #(.WIDTH($bits(response_t) + STAMP_BITS + 14)) response_slice (
    .clk, .rst,
    .in_valid(upd_rsp_valid), .in_ready(response_ready),
    .in_data({epoch, upd_rsp_held, upd_rsp_mark_valid, upd_rsp_mark_vol, upd_rsp_stamp, upd_rsp}),
    .out_valid(in_valid), .out_ready(in_ready),
    .out_data({in_epoch, in_held, in_mark_valid, in_mark_vol, in_stamp, in_rsp})
  );

  assign in_down = in_held && (down || in_epoch != epoch);

  // held-response queue
  typedef struct packed {
    opcode_e     op;
    logic [7:0]  tag;
    status_e     status;
    logic [63:0] data;
    logic        mark_valid;
    logic [7:0]  mark_vol;
    logic [STAMP_BITS-1:0] stamp;
    logic [11:0] target;
  } held_t;

  logic                 to_queue, to_pass, push, queue_take, pass_take;
  logic                 head_valid, head_due, flushing;
  held_t                entry, head;
  logic [HELD_BITS-1:0] held_count, held_next, flush_count;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] head_lag;
  logic        queue_full;
  /* verilator lint_on UNUSEDSIGNAL */

  assign to_queue = in_valid && in_held && !in_down;
  assign to_pass  = in_valid && (!in_held || in_down);
  assign push     = to_queue && held_count != HELD_BITS'(DEPTH);

  always_comb begin
    entry.op         = in_rsp.op;
    entry.tag        = in_rsp.tag;
    entry.status     = in_rsp.status;
    entry.data       = in_rsp.data;
    entry.mark_valid = in_mark_valid;
    entry.mark_vol   = in_mark_vol;
    entry.stamp      = in_stamp;
    entry.target     = pushed;
  end

  wcd_core_fifo #(.WIDTH($bits(held_t)), .DEPTH(DEPTH)) held_queue (
    .clk, .rst,
    .push, .push_data(entry),
    .full(queue_full),
    .pop(queue_take), .head_valid, .head_data(head)
  );

  assign head_lag = released - head.target;
  assign flushing = flush_count != '0;
  assign head_due = head_valid && (flushing || !head_lag[11]);

  // Responses are queued in decode order, so the head is the oldest. Only a head that
  // still waits for its acknowledge can be overdue, and the flag is registered before it
  // starts down mode.
  logic [STAMP_BITS-1:0] head_age;

  assign head_age = time_us - head.stamp;

  always_ff @(posedge clk)
    overdue <= !rst && head_valid && !head_due && head_age >= STAMP_BITS'(RESPONSE_LIMIT);

  // Nothing leaves in the cycle that raises sync_mark_all, so the engine never sees
  // that and a single mark together.
  assign rsp_valid  = (head_due || to_pass) && !restart;
  assign queue_take = rsp_ready && head_due && !restart;
  assign pass_take  = rsp_ready && !head_due && to_pass && !restart;
  assign in_ready   = to_queue ? held_count != HELD_BITS'(DEPTH) : pass_take;

  always_comb begin
    if (head_due) begin
      rsp.op     = head.op;
      rsp.tag    = head.tag;
      rsp.status = flushing ? ST_MIRROR_DOWN : head.status;
      rsp.map    = '0;
      rsp.data   = flushing ? '0 : head.data;
    end else begin
      rsp = in_rsp;
      if (in_down) begin
        rsp.status = ST_MIRROR_DOWN;
        rsp.data   = '0;
      end
    end
  end

  assign held_next = held_count + HELD_BITS'(push) - HELD_BITS'(queue_take);

  // Entering down mode turns every response queued so far into a MIRROR_DOWN release.
  always_ff @(posedge clk) begin
    if (rst) begin
      held_count  <= '0;
      flush_count <= '0;
    end else begin
      held_count <= held_next;
      if (enter) flush_count <= held_next;
      else if (queue_take && flushing) flush_count <= flush_count - 1'b1;
    end
  end

  // marks and counter events
  logic       down_release, release_marked;
  logic [7:0] release_vol;

  assign down_release   = (queue_take && flushing) || (pass_take && in_down);
  assign release_marked = queue_take ? head.mark_valid : in_mark_valid;
  assign release_vol    = queue_take ? head.mark_vol : in_mark_vol;

  always_ff @(posedge clk) begin
    sync_mark_valid <= !rst && down_release && release_marked;
    sync_mark_vol   <= release_vol;
    sync_mark_all   <= !rst && restart;
    events <= rst ? '0 : {restart, enter && !down, down_release, rec_in_done,
                          rec_tx_valid && rec_tx_ready};
  end

endmodule
