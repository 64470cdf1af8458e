// In-flight update table with walk-ahead.
// Every SET and CLEAR walks its path from the volume table down as soon as it is taken,
// one read in flight per slot, and keeps each entry read with its ECC outcome and the
// issued horizon seen when that read was granted. The commit loop takes the slots in
// order from the head, reads the entry where the head's walk ended, and may send the
// head back to walk again, from the top for another segment or from a level. A walk
// behind the head that read an entry which a commit has just rewritten reads again from
// that entry.
module wcd_update_walk import wcd_pkg::*; #(
  parameter int         SLOTS     = 8,
  // SRAM id bits above the slot field that mark this table's reads
  parameter logic [1:0] ID_PREFIX = 2'b00,
  // a rewalk may name another segment (RESYNC)
  parameter bit         RESEGMENT = 1'b0
) (
  input  logic                               clk,
  input  logic                               rst,

  input  logic                               in_valid,
  output logic                               in_ready,
  input  request_t                           in_req,

  output logic                               head_valid,
  output logic                               head_done,
  output request_t                           head_req,
  output logic [3:0][NODE_BITS-1:0]          head_node,
  input  logic [1:0]                         head_read_level,
  input  logic                               head_read_bank,
  output entry_t                             head_entry,
  output logic [3:0]                         head_bad,
  output logic [1:0]                         head_stop,
  output logic [1:0]                         head_depth_m1,
  output logic                               head_walked,
  output logic [15:0]                        head_horizon_row,
  input  logic [1:0]                         horizon_level,
  input  logic                               horizon_bank,
  output logic [15:0]                        head_horizon,
  output logic                               next_done,
  input  logic [STAMP_BITS-1:0]              time_us,
  input  logic [7:0]                         start_limit_us,
  output logic                               head_late,
  output logic                               next_late,
  input  logic                               head_pop,
  input  logic                               head_rewalk,
  input  logic                               rewalk_from_level,
  input  logic [1:0]                         rewalk_level,
  input  logic [SEG_BITS-1:0]                rewalk_seg,
  input  logic [15:0]                        horizon,

  input  logic                               extend_valid,
  input  logic [NODE_BITS-1:0]               extend_node,
  input  logic [1:0]                         extend_level,
  input  logic [SEG_BITS-1:0]                extend_seg,

  output logic                               vt_req,
  output logic [VOL_BITS-1:0]                vt_vol,
  input  logic                               vt_grant,
  input  logic                               vt_row_valid,
  input  logic [1:0]                         vt_row_depth_m1,
  input  logic [NODE_BITS-1:0]               vt_row_root,

  output logic [1:0]                         rd_valid,
  output logic [1:0][EADDR_BITS-1:0]         rd_addr,
  output logic [1:0][SRAM_ID_BITS-1:0]       rd_id,
  input  logic [1:0]                         rd_grant,

  input  logic [1:0]                         rsp_valid,
  input  sram_rsp_t [1:0]                    rsp
);

  localparam int SW = $clog2(SLOTS);

  // A read's id names its slot, and the slot its level, since a slot has one read in flight.
  // A prefix may be shared with the engine's writes, so only a read answer is ours.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic ours(sram_rsp_t answer);
    return answer.kind == SRAM_READ && answer.id[5:4] == ID_PREFIX && answer.id[3:SW] == '0;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  typedef enum logic [2:0] {W_EMPTY, W_TABLE, W_TABLE_WAIT, W_ISSUE, W_WAIT, W_DONE} walk_state_e;

  // A slot reads the entry of node[level], whose bank it keeps beside it for the bank
  // picks. The nodes below it are left from an earlier walk.
  typedef struct packed {
    walk_state_e                 state;
    logic [SEG_BITS-1:0]         seg;
    logic [1:0]                  level;
    logic [1:0]                  depth_m1;
    logic                        bank;
    logic [3:0][NODE_BITS-1:0]   node;
    logic [3:0]                  bad;
    logic                        walked;
  } slot_t;

  slot_t slot [SLOTS];
  logic [SLOTS-1:0]       extend_hit, restart_pending;
  logic [SLOTS-1:0][1:0]  restart_level;
  logic [SLOTS-1:0]       at_head;

  // Requests, entries read and the horizon of each read live in distributed RAM. Entries
  // and horizons are kept per bank, so both banks can answer or grant in one cycle, and a
  // level's sits in the RAM of its node's bank, which the loop names from its copy of the
  // head's nodes.
  request_t    request_mem [SLOTS];
  logic [15:0] horizon_row_mem [SLOTS];
  entry_t      entry_mem0 [SLOTS * 4];
  entry_t      entry_mem1 [SLOTS * 4];
  logic [15:0] horizon_mem0 [SLOTS * 4];
  logic [15:0] horizon_mem1 [SLOTS * 4];
  logic [SW-1:0] head_index, tail_index;
  logic [SW:0]   used;

  // The head is kept in several forms, because one index register selecting every
  // per-slot array was the slowest path of the core clock. A one-hot copy selects the
  // slot fields, a mask of the slots from the head onwards orders the picks, and two
  // binary copies address the request and entry RAMs.
  logic [SLOTS-1:0] head_hot, next_hot, head_from;
  logic [SW-1:0]    head_index_request, head_index_entry;

  assign next_hot = {head_hot[SLOTS-2:0], head_hot[SLOTS-1]};

  // Each slot's start-limit test runs in parallel on a flop copy of its stamp, so the
  // late flag of the head is a mux of finished tests rather than a RAM read feeding a
  // subtract.
  logic [STAMP_BITS-1:0] stamp_slot [SLOTS];
  logic [SLOTS-1:0]      slot_late;

  // the ready is registered from the count the slot table is about to have
  logic [SW:0] used_next;

  assign used_next = used + {{SW{1'b0}}, in_valid && in_ready} - {{SW{1'b0}}, head_pop};

  // start limit per slot
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [STAMP_BITS-1:0] age;
      age = time_us - stamp_slot[s];
      slot_late[s] = age[STAMP_BITS-1:8] != '0 || age[7:0] > start_limit_us;
    end
  end

  // head view, the slot fields as an AND-OR of the one-hot head
  always_comb begin
    head_valid    = used != '0;
    head_done     = 1'b0;
    head_node     = '0;
    head_bad      = '0;
    head_stop     = '0;
    head_depth_m1 = '0;
    head_walked   = 1'b0;
    head_late     = 1'b0;
    next_done     = 1'b0;
    next_late     = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      head_done     |= head_hot[s] && slot[s].state == W_DONE;
      head_node     |= {4 * NODE_BITS{head_hot[s]}} & slot[s].node;
      head_bad      |= {4{head_hot[s]}} & slot[s].bad;
      head_stop     |= {2{head_hot[s]}} & slot[s].level;
      head_depth_m1 |= {2{head_hot[s]}} & slot[s].depth_m1;
      head_walked   |= head_hot[s] && slot[s].walked;
      head_late     |= head_hot[s] && slot_late[s];
      next_done     |= next_hot[s] && slot[s].state == W_DONE && !(restart_pending[s] && !at_head[s]);
      next_late     |= next_hot[s] && slot_late[s];
    end
    next_done = next_done && used > 1;

    head_req         = request_mem[head_index_request];
    head_horizon_row = horizon_row_mem[head_index_request];
    head_entry       = head_read_bank ? entry_mem1[{head_index_entry, head_read_level}]
                                      : entry_mem0[{head_index_entry, head_read_level}];
    head_horizon     = horizon_bank ? horizon_mem1[{head_index_entry, horizon_level}]
                                    : horizon_mem0[{head_index_entry, horizon_level}];
  end

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [6:0] level_index(logic [SEG_BITS-1:0] seg, logic [1:0] level);
    case (level)
      2'd0: return seg[6:0];
      2'd1: return seg[13:7];
      2'd2: return seg[20:14];
      default: return seg[27:21];
    endcase
  endfunction

  function automatic logic [EADDR_BITS-1:0] entry_address(logic [NODE_BITS-1:0] node,
                                                          logic [SEG_BITS-1:0] seg,
                                                          logic [1:0] level);
    return {node[12:1], level_index(seg, level)};
  endfunction

  function automatic logic out_of_range(logic [SEG_BITS-1:0] seg, logic [1:0] depth_m1);
    case (depth_m1)
      2'd0: return seg[27:7] != '0;
      2'd1: return seg[27:14] != '0;
      2'd2: return seg[27:21] != '0;
      default: return 1'b0;
    endcase
  endfunction

  // a pointer the walk can follow from a node in the given bank
  function automatic logic followable(entry_t e, logic [1:0] level, logic bank);
    return e[63] && !e[62] && e[61:60] == level && e[59:13] == '0 && e[12:0] != '0
           && e[0] != bank && level != 2'd0;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Oldest slot asking for the volume table or for each bank, registered. Grants reach
  // their slots a cycle later, off the grant's path, so a pick is dropped for the two
  // cycles after its grant. Answers are registered before they reach the slots as well,
  // only this table's, so that the two tables keep registers of their own.
  logic [SW-1:0]      table_pick, table_pick_next;
  logic               table_any, table_any_next;
  logic [1:0][SW-1:0] bank_pick, bank_pick_next;
  logic [1:0]         bank_any, bank_any_next;
  logic               table_granted;
  logic [SW-1:0]      table_granted_slot;
  logic [15:0]        table_granted_horizon;
  logic [1:0]         bank_granted, answer;
  logic [1:0][SW-1:0] bank_granted_slot;
  sram_rsp_t [1:0]    answer_data;

  // an answer's slot, level and outcome, decided a cycle before the slot takes them
  logic [1:0]                  taken, taken_follow, taken_bad;
  logic [1:0][SW-1:0]          taken_slot;
  logic [1:0][1:0]             taken_level;
  logic [1:0][NODE_BITS-1:0]   taken_child;
  entry_t [1:0]                taken_entry;

  // the oldest is the lowest slot from the head onwards, else the lowest slot
  function automatic logic [SW-1:0] oldest(logic [SLOTS-1:0] want, logic [SLOTS-1:0] from);
    logic [SW-1:0] pick;
    pick = '0;
    for (int s = SLOTS - 1; s >= 0; s--)
      if (want[s]) pick = SW'(s);
    for (int s = SLOTS - 1; s >= 0; s--)
      if (want[s] && from[s]) pick = SW'(s);
    return pick;
  endfunction

  always_comb begin
    logic [SLOTS-1:0]      want_table;
    logic [1:0][SLOTS-1:0] want_bank;
    for (int s = 0; s < SLOTS; s++) begin
      want_table[s]   = slot[s].state == W_TABLE;
      want_bank[0][s] = slot[s].state == W_ISSUE && !slot[s].bank;
      want_bank[1][s] = slot[s].state == W_ISSUE && slot[s].bank;
    end
    table_any_next  = want_table != '0;
    table_pick_next = oldest(want_table, head_from);
    for (int b = 0; b < 2; b++) begin
      bank_any_next[b]  = want_bank[b] != '0;
      bank_pick_next[b] = oldest(want_bank[b], head_from);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      table_any <= 1'b0;
      bank_any  <= '0;
    end else begin
      table_any <= table_any_next && !(vt_req && vt_grant) && !table_granted;
      for (int b = 0; b < 2; b++)
        bank_any[b] <= bank_any_next[b] && !(rd_valid[b] && rd_grant[b]) && !bank_granted[b];
    end
    table_pick <= table_pick_next;
    bank_pick  <= bank_pick_next;
  end

  assign vt_req = table_any;
  assign vt_vol = request_mem[table_pick].vol;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      rd_valid[b] = bank_any[b];
      rd_addr[b]  = entry_address(slot[bank_pick[b]].node[slot[bank_pick[b]].level], slot[bank_pick[b]].seg,
                                  slot[bank_pick[b]].level);
      rd_id[b]    = {ID_PREFIX, 4'(bank_pick[b])};
    end
  end

  always_ff @(posedge clk) begin
    table_granted         <= !rst && vt_req && vt_grant;
    table_granted_slot    <= table_pick;
    table_granted_horizon <= horizon;
    for (int b = 0; b < 2; b++) begin
      bank_granted[b]      <= !rst && rd_valid[b] && rd_grant[b];
      bank_granted_slot[b] <= bank_pick[b];
      answer[b]            <= !rst && rsp_valid[b] && ours(rsp[b]);
      if (rsp_valid[b] && ours(rsp[b])) answer_data[b] <= rsp[b];
      taken[b] <= !rst && answer[b];
      if (answer[b]) begin
        logic [SW-1:0] s;
        s = answer_data[b].id[SW-1:0];
        taken_slot[b]   <= s;
        taken_level[b]  <= slot[s].level;
        taken_bad[b]    <= answer_data[b].uncorrectable;
        taken_follow[b] <= !answer_data[b].uncorrectable &&
                           followable(answer_data[b].rdata, slot[s].level, slot[s].bank);
        taken_child[b]  <= entry_child(answer_data[b].rdata);
        taken_entry[b]  <= answer_data[b].rdata;
      end
    end
  end

  // The volume table answers two cycles after the grant, and the answer is registered
  // once more before the slot takes it. The slot's segment goes along, off the slot
  // multiplexer.
  logic [2:0]           table_pipe;
  logic [SW-1:0]        table_slot1, table_slot2, table_slot3;
  logic [SEG_BITS-1:0]  table_seg1, table_seg2;
  logic                 table_go3;
  logic [1:0]           table_depth3;
  logic [NODE_BITS-1:0] table_root3;

  always_ff @(posedge clk) begin
    if (rst) table_pipe <= '0;
    else table_pipe <= {table_pipe[1:0], vt_req && vt_grant};
    table_slot1  <= table_pick;
    table_slot2  <= table_slot1;
    table_slot3  <= table_slot2;
    table_seg1   <= slot[table_pick].seg;
    table_seg2   <= table_seg1;
    if (table_pipe[1]) begin
      table_go3    <= vt_row_valid && !out_of_range(table_seg2, vt_row_depth_m1);
      table_depth3 <= vt_row_depth_m1;
      table_root3  <= vt_row_root;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_index <= '0;
      head_hot   <= SLOTS'(1);
      head_from  <= '1;
      tail_index <= '0;
      used       <= '0;
      in_ready   <= 1'b1;
      for (int s = 0; s < SLOTS; s++) slot[s].state <= W_EMPTY;
    end else begin
      if (in_valid && in_ready) begin
        slot[tail_index].walked <= 1'b0;
        slot[tail_index].seg    <= in_req.seg;
        slot[tail_index].state  <= (in_req.op == OP_SET || in_req.op == OP_CLEAR) ? W_TABLE : W_DONE;
        tail_index <= tail_index + 1'b1;
      end
      used     <= used_next;
      in_ready <= used_next != SLOTS[SW:0];

      if (table_granted) slot[table_granted_slot].state <= W_TABLE_WAIT;

      if (table_pipe[2]) begin
        if (!table_go3) begin
          slot[table_slot3].state <= W_DONE;
        end else begin
          slot[table_slot3].state    <= W_ISSUE;
          slot[table_slot3].level    <= table_depth3;
          slot[table_slot3].depth_m1 <= table_depth3;
          slot[table_slot3].bank     <= table_root3[0];
          slot[table_slot3].node[table_depth3] <= table_root3;
          slot[table_slot3].walked   <= 1'b1;
        end
      end

      for (int b = 0; b < 2; b++) begin
        if (bank_granted[b]) slot[bank_granted_slot[b]].state <= W_WAIT;
        if (taken[b]) begin
          logic [SW-1:0] s;
          logic [1:0]    k;
          s = taken_slot[b];
          k = taken_level[b];
          slot[s].bad[k]   <= taken_bad[b];
          if (taken_follow[b]) begin
            slot[s].state   <= W_ISSUE;
            slot[s].level   <= k - 1'b1;
            slot[s].bank    <= taken_child[b][0];
            slot[s].node[k - 1'b1] <= taken_child[b];
          end else begin
            slot[s].state <= W_DONE;
          end
        end
      end

      for (int s = 0; s < SLOTS; s++) begin
        if (restart_pending[s] && slot[s].state == W_DONE && !at_head[s]) begin
          slot[s].state <= W_ISSUE;
          slot[s].level <= restart_level[s];
          slot[s].bank  <= slot[s].node[restart_level[s]][0];
        end
      end

      for (int s = 0; s < SLOTS; s++) begin
        if (head_rewalk && head_hot[s]) begin
          if (RESEGMENT) slot[s].seg <= rewalk_seg;
          if (rewalk_from_level) begin
            slot[s].state <= W_ISSUE;
            slot[s].level <= rewalk_level;
            slot[s].bank  <= slot[s].node[rewalk_level][0];
          end else begin
            slot[s].state  <= W_TABLE;
            slot[s].walked <= 1'b0;
          end
        end
        if (head_pop && head_hot[s]) slot[s].state <= W_EMPTY;
      end
      if (head_pop) begin
        head_index <= head_index + 1'b1;
        head_hot   <= next_hot;
        for (int s = 0; s < SLOTS; s++) head_from[s] <= SW'(s) >= SW'(head_index + 1'b1);
      end
    end
  end

  // keep stops synthesis from merging the RAM address copies with head_index
  (* keep *) always_ff @(posedge clk)
    if (rst)           head_index_request <= '0;
    else if (head_pop) head_index_request <= head_index_request + 1'b1;

  (* keep *) always_ff @(posedge clk)
    if (rst)           head_index_entry <= '0;
    else if (head_pop) head_index_entry <= head_index_entry + 1'b1;

  always_ff @(posedge clk) begin
    if (in_valid && in_ready) request_mem[tail_index] <= in_req;
    if (in_valid && in_ready) stamp_slot[tail_index] <= in_req.stamp;
    if (table_granted) horizon_row_mem[table_granted_slot] <= table_granted_horizon;
  end

  // Walks that read the entry just rewritten, or have its read in flight, read again from
  // there once they are finished, but not at the head, since the loop may already take it;
  // the loop's own check at the head catches that walk. The slot behind the head restarts
  // too, unless it names the head's segment in the same tree. The head's commit then hands
  // its path over directly, and a restart would only make the loop wait for the read. In
  // the cycle of a pop the loop takes the done flag of the slot behind for the next cycle,
  // so next_done leaves out a slot that restarts in that cycle. A second entry keeps the
  // higher of the two levels.
  //
  // The slots kept from restarts are registered from the next cycle's head, so the pop,
  // the head register and the segment compare all stay off the paths into the slot
  // enables. The compare sees the slots a cycle early, which can only move a restart.
  always_ff @(posedge clk) begin
    logic [SLOTS-1:0] head_after, next_after;
    head_after = head_pop ? next_hot : head_hot;
    next_after = {head_after[SLOTS-2:0], head_after[SLOTS-1]};
    for (int s = 0; s < SLOTS; s++) begin
      logic [SW-1:0] ahead;
      logic          same;
      ahead = SW'(s) - 1'b1;
      same  = slot[s].seg == slot[ahead].seg && slot[s].depth_m1 == slot[ahead].depth_m1 &&
              slot[s].node[slot[s].depth_m1] == slot[ahead].node[slot[ahead].depth_m1];
      at_head[s] <= rst ? s == 0 : head_after[s] || (next_after[s] && same);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      logic past, reading;
      past    = (slot[s].state == W_DONE || slot[s].state == W_WAIT) && slot[s].level <= extend_level;
      reading = slot[s].state == W_ISSUE && slot[s].level < extend_level;
      extend_hit[s] <= !rst && extend_valid && !head_hot[s] && slot[s].walked && (past || reading) &&
                       extend_level <= slot[s].depth_m1 && slot[s].node[extend_level] == extend_node &&
                       level_index(slot[s].seg, extend_level) == level_index(extend_seg, extend_level);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (rst || ((head_rewalk || head_pop) && head_hot[s]) ||
          (restart_pending[s] && slot[s].state == W_DONE && !at_head[s])) begin
        restart_pending[s] <= 1'b0;
      end else if (extend_hit[s]) begin
        restart_pending[s] <= 1'b1;
        restart_level[s]   <= restart_pending[s] && restart_level[s] > extend_level ? restart_level[s]
                                                                                    : extend_level;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid[0] && rd_grant[0]) horizon_mem0[{bank_pick[0], slot[bank_pick[0]].level}] <= horizon;
  end

  always_ff @(posedge clk) begin
    if (rd_valid[1] && rd_grant[1]) horizon_mem1[{bank_pick[1], slot[bank_pick[1]].level}] <= horizon;
  end

  always_ff @(posedge clk) begin
    if (taken[0]) entry_mem0[{taken_slot[0], taken_level[0]}] <= taken_entry[0];
  end

  always_ff @(posedge clk) begin
    if (taken[1]) entry_mem1[{taken_slot[1], taken_level[1]}] <= taken_entry[1];
  end

endmodule
