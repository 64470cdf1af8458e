// Atomic update engine.
// Updates are taken into a small in-flight table whose walks run ahead of the commit
// loop. The loop takes them in arrival order, checks each walk against the stamps of what
// it read, and then runs the update as a sequence of steps over the count, occupancy and
// free-list tables and posted SRAM writes. A response leaves once every write it made has
// come back written through. In D, partner records are applied from a table of their own
// beside the host updates, a mirrored host update sends its records ahead of its response,
// and RESYNC walks its segments at its commit. A host update that has waited longer than
// the start limit since the decoder took it is answered BUSY, flagged, without starting.
module wcd_update_engine import wcd_pkg::*; #(
  parameter string VARIANT = "S",
  parameter int    PIPES   = 6,
  parameter int    VOLUMES = 256
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          controller_id,
  input  logic [STAMP_BITS-1:0]         time_us = '0,
  input  logic [7:0]                    start_limit_us = 8'd30,

  input  logic                          upd_valid,
  output logic                          upd_ready,
  input  request_t                      upd_req,
  output logic                          upd_rsp_valid,
  input  logic                          upd_rsp_ready,
  output response_t                     upd_rsp,
  output logic [STAMP_BITS-1:0]         upd_rsp_stamp,

  output logic [1:0]                    eng_req_valid,
  input  logic [1:0]                    eng_req_ready,
  output sram_req_t [1:0]               eng_req,
  input  logic [1:0]                    eng_rsp_valid,
  input  sram_rsp_t [1:0]               eng_rsp,

  output logic                          vt_wr_valid,
  output logic [7:0]                    vt_wr_vol,
  output volume_row_t                   vt_wr_row,
  output logic                          live_wr_valid,
  output logic [12:0]                   live_wr_node,
  output logic                          live_wr_value,

  input  logic [PIPES-1:0]              hold_valid,
  input  logic [PIPES-1:0][7:0]         hold_vol,
  input  logic [PIPES-1:0]              hold_on,

  input  logic                          scrub_valid,
  output logic                          scrub_ready,
  input  logic                          scrub_bank,
  input  logic [18:0]                   scrub_addr,

  input  logic                          audit_req_valid,
  input  logic                          audit_req_write,
  input  logic [15:0]                   audit_req_addr,
  input  logic [31:0]                   audit_req_wdata,
  output logic                          audit_rsp_valid,
  output logic [31:0]                   audit_rsp_data,

  output logic                          error_valid,
  output logic [31:0]                   error_entry,

  // mirror (D), tied off in S
  input  logic                          rec_in_valid = 1'b0,
  output logic                          rec_in_ready,
  input  logic [5:0][31:0]              rec_in_words = '0,
  output logic                          rec_in_done,
  output logic                          rec_out_valid,
  input  logic                          rec_out_ready = 1'b1,
  output logic [5:0][31:0]              rec_out_words,
  input  logic                          mirror_active = 1'b1,
  input  logic [8:0]                    mirror_room = 9'd256,
  output logic                          upd_rsp_held,
  output logic                          upd_rsp_mark_valid,
  output logic [7:0]                    upd_rsp_mark_vol,
  input  logic                          sync_mark_valid = 1'b0,
  input  logic [7:0]                    sync_mark_vol = '0,
  input  logic                          sync_mark_all = 1'b0
);

  localparam bit IS_D          = VARIANT == "D";
  localparam int POOLS         = IS_D ? 2 : 1;
  localparam int LISTS         = 2 * POOLS;
  localparam int FREE_DEPTH    = IS_D ? 2048 : 4096;
  localparam int QUEUE_DEPTH   = IS_D ? 4096 : 8192;
  localparam int QUEUE_WIDTH   = IS_D ? 12 : 13;
  localparam int STEP_CAP      = 512;
  localparam int CHECK_STEPS   = 64;
  localparam int TRICKLE_STEPS = 2;
  localparam int HOLD_SLOTS    = 4;
  // A depth-4 walk takes about 155 cycles in the whole design. With the loop at 22 cycles
  // a commit and alternating between the two tables, four slots a table would leave it idle.
  localparam int WALK_SLOTS    = 8;
  localparam int WS            = $clog2(WALK_SLOTS);

  // count table word and occupancy table word
  localparam int CNT_W = 18;
  localparam int OCC_W = 9;
  localparam logic [CNT_W-1:0] CNT_QUEUED      = 18'h1_0000;
  localparam logic [CNT_W-1:0] CNT_QUARANTINED = 18'h2_0000;

  // SRAM ids of the engine's own requests
  localparam logic [1:0] ID_STAGE = 2'd1;
  localparam logic [1:0] ID_SCRUB = 2'd2;
  localparam logic [1:0] ID_WRITE = 2'd3;

  // table result tags
  localparam logic [1:0] TAG_PATH  = 2'd1;
  localparam logic [1:0] TAG_AUDIT = 2'd2;
  localparam logic [1:0] TAG_RECLAIM = 2'd3;

  // The strap comes from the shell through a gate, so the engine works from its own copy
  logic own_id;

  always_ff @(posedge clk) own_id <= controller_id;

  typedef struct packed {
    logic                 valid;
    logic [1:0]           depth_m1;
    logic [NODE_BITS-1:0] root;
    logic                 pool;
    logic [GEN_BITS-1:0]  generation;
  } row_t;

  typedef struct packed {
    logic                 valid;
    logic [NODE_BITS-1:0] addr;
    logic                 write;
    logic                 replace;
    logic                 down;
    logic [CNT_W-1:0]     value;
    logic [CNT_W-1:0]     zero_set;
    logic [3:0]           tag;
  } cnt_op_t;

  typedef struct packed {
    logic                 valid;
    logic [NODE_BITS-1:0] addr;
    logic                 write;
    logic                 replace;
    logic                 down;
    logic [OCC_W-1:0]     value;
    logic [3:0]           tag;
  } occ_op_t;

  // helpers look at only some bits of their arguments
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [6:0] seg_index(logic [SEG_BITS-1:0] seg, logic [1:0] level);
    case (level)
      2'd0: return seg[6:0];
      2'd1: return seg[13:7];
      2'd2: return seg[20:14];
      default: return seg[27:21];
    endcase
  endfunction

  function automatic logic [EADDR_BITS-1:0] entry_address(logic [NODE_BITS-1:0] node, logic [6:0] index);
    return {node[12:1], index};
  endfunction

  function automatic logic malformed(entry_t e, logic [1:0] level, logic [NODE_BITS-1:0] node);
    if (!e[63]) return 1'b1;
    if (e[61:60] != level) return 1'b1;
    if (e[62]) return level != 2'd0 || e[31:0] == '0;
    if (level == 2'd0) return 1'b1;
    if (e[59:13] != '0) return 1'b1;
    return e[12:0] == '0 || e[0] == node[0];
  endfunction

  function automatic logic is_pointer(entry_t e);
    return e[63] && !e[62] && e[12:0] != '0;
  endfunction

  function automatic logic [7:0] group_bit(logic [6:0] index);
    return 8'd1 << index[6:4];
  endfunction

  function automatic logic out_of_range(logic [SEG_BITS-1:0] seg, logic [1:0] depth_m1);
    case (depth_m1)
      2'd0: return seg[27:7] != '0;
      2'd1: return seg[27:14] != '0;
      2'd2: return seg[27:21] != '0;
      default: return 1'b0;
    endcase
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

  // --------------------------------------------------------------------------------------
  // Start-up fill of the tables and free lists

  logic        filling, accepting;
  logic [12:0] fill_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      filling    <= 1'b1;
      accepting  <= 1'b0;
      fill_index <= '0;
    end else if (filling) begin
      fill_index <= fill_index + 1'b1;
      if (fill_index == 13'h1FFF) begin
        filling   <= 1'b0;
        accepting <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------------------
  // Tables

  cnt_op_t fsm_cnt_op, audit_cnt_op, cnt_op;
  occ_op_t fsm_occ_op, audit_occ_op, occ_op;

  logic                 cnt_res_valid, cnt_res_write;
  logic [NODE_BITS-1:0] cnt_res_addr;
  logic [CNT_W-1:0]     cnt_res_old, cnt_res_new;
  logic [3:0]           cnt_res_tag;
  logic                 occ_res_valid, occ_res_write;
  logic [NODE_BITS-1:0] occ_res_addr;
  logic [OCC_W-1:0]     occ_res_old, occ_res_new;
  logic [3:0]           occ_res_tag;

  always_comb begin
    if (filling) begin
      cnt_op = '{valid: 1'b1, addr: fill_index, write: 1'b1, replace: 1'b1, down: 1'b0,
                 value: '0, zero_set: '0, tag: '0};
      occ_op = '{valid: 1'b1, addr: fill_index, write: 1'b1, replace: 1'b1, down: 1'b0,
                 value: '0, tag: '0};
    end else begin
      cnt_op = audit_cnt_op.valid ? audit_cnt_op : fsm_cnt_op;
      occ_op = audit_occ_op.valid ? audit_occ_op : fsm_occ_op;
    end
  end

  wcd_update_table #(.WIDTH(CNT_W), .DEPTH(8192), .FIELD(16), .TAG_WIDTH(4)) count_table (
    .clk(clk), .rst(rst),
    .op_valid(cnt_op.valid), .op_addr(cnt_op.addr), .op_write(cnt_op.write),
    .op_replace(cnt_op.replace), .op_down(cnt_op.down), .op_merge(1'b0), .op_vacate(1'b0),
    .op_value(cnt_op.value),
    .op_zero_set(cnt_op.zero_set), .op_tag(cnt_op.tag),
    .res_valid(cnt_res_valid), .res_write(cnt_res_write), .res_addr(cnt_res_addr),
    .res_old(cnt_res_old), .res_new(cnt_res_new), .res_tag(cnt_res_tag)
  );

  wcd_update_table #(.WIDTH(OCC_W), .DEPTH(8192), .FIELD(8), .TAG_WIDTH(4)) occupancy_table (
    .clk(clk), .rst(rst),
    .op_valid(occ_op.valid), .op_addr(occ_op.addr), .op_write(occ_op.write),
    .op_replace(occ_op.replace), .op_down(occ_op.down), .op_merge(1'b0), .op_vacate(1'b0),
    .op_value(occ_op.value),
    .op_zero_set('0), .op_tag(occ_op.tag),
    .res_valid(occ_res_valid), .res_write(occ_res_write), .res_addr(occ_res_addr),
    .res_old(occ_res_old), .res_new(occ_res_new), .res_tag(occ_res_tag)
  );

  // Group maps. Node checks and copy staging read only the groups that a map marks, and
  // the others hold nothing but clean invalid entries.
  localparam logic [1:0] MAP_READ    = 2'd0;
  localparam logic [1:0] MAP_SET     = 2'd1;
  localparam logic [1:0] MAP_RELEASE = 2'd2;
  localparam logic [1:0] MAP_CLEAR   = 2'd3;

  typedef struct packed {
    logic                 valid;
    logic [NODE_BITS-1:0] addr;
    logic [1:0]           kind;
    logic [8:0]           bits;
    logic [3:0]           tag;
  } map_op_t;

  map_op_t    fsm_map_op, map_op_now, map_op;
  logic       map_res_valid;
  logic [8:0] map_res;
  logic [3:0] map_res_tag;
  logic       prefetch_map_want;
  logic [NODE_BITS-1:0] prefetch_map_node;

  always_comb begin
    if (filling)
      map_op = '{valid: 1'b1, addr: fill_index, kind: MAP_CLEAR, bits: '0, tag: '0};
    else if (fsm_map_op.valid)
      map_op = fsm_map_op;
    else
      map_op = '{valid: prefetch_map_want, addr: prefetch_map_node, kind: MAP_READ, bits: '0,
                 tag: {TAG_RECLAIM, 2'b00}};
  end

  logic                 map_res_write;
  logic [NODE_BITS-1:0] map_res_addr;
  logic [8:0]           map_res_new;

  wcd_update_table #(.WIDTH(9), .DEPTH(8192), .FIELD(8), .TAG_WIDTH(4)) group_map (
    .clk(clk), .rst(rst),
    .op_valid(map_op.valid), .op_addr(map_op.addr), .op_write(map_op.kind != MAP_READ),
    .op_replace(map_op.kind == MAP_CLEAR), .op_down(1'b0), .op_merge(map_op.kind == MAP_SET),
    .op_vacate(map_op.kind == MAP_RELEASE), .op_value(map_op.bits), .op_zero_set('0),
    .op_tag(map_op.tag),
    .res_valid(map_res_valid), .res_write(map_res_write), .res_addr(map_res_addr),
    .res_old(map_res), .res_new(map_res_new), .res_tag(map_res_tag)
  );

  function automatic map_op_t map_set(logic [NODE_BITS-1:0] node, logic [8:0] bits);
    return '{valid: 1'b1, addr: node, kind: MAP_SET, bits: bits, tag: '0};
  endfunction

  // live-node changes and reclaim appends follow from the count writes
  logic count_became_zero, count_became_live, queue_append;

  assign count_became_zero = cnt_res_valid && cnt_res_write && cnt_res_old[15:0] != '0 && cnt_res_new[15:0] == '0;
  assign count_became_live = cnt_res_valid && cnt_res_write && cnt_res_old[15:0] == '0 && cnt_res_new[15:0] != '0;
  assign queue_append      = cnt_res_valid && cnt_res_write && !cnt_res_old[16] && cnt_res_new[16];

  always_ff @(posedge clk) begin
    if (rst) live_wr_valid <= 1'b0;
    else live_wr_valid <= !filling && (count_became_zero || count_became_live);
    live_wr_node  <= cnt_res_addr;
    live_wr_value <= count_became_live;
  end

  // --------------------------------------------------------------------------------------
  // Free lists, one per bank and pool, and reclaim queues, one per pool

  logic [LISTS-1:0]             free_push, free_pop, free_head_valid, free_peek;
  logic [LISTS-1:0][11:0]       free_push_data, free_head, free_peek_data;
  logic [LISTS-1:0][12:0]       free_count;
  logic [11:0]                  free_peek_index;
  logic [LISTS-1:0]             fsm_free_push;
  logic [11:0]                  fsm_free_push_data;

  for (genvar l = 0; l < LISTS; l++) begin : g_free
    localparam int POOL = l / 2;
    localparam int BANK = l % 2;
    localparam int SIZE = (POOL == 0 && BANK == 0) ? FREE_DEPTH - 1 : FREE_DEPTH;
    localparam logic [11:0] FIRST = 12'(POOL * 2048 + ((POOL == 0 && BANK == 0) ? 1 : 0));
    localparam int AW = $clog2(FREE_DEPTH);

    logic [AW:0] count_local;

    always_comb begin
      if (filling) begin
        free_push[l]      = 32'(fill_index) < SIZE;
        free_push_data[l] = FIRST + 12'(fill_index);
      end else begin
        free_push[l]      = fsm_free_push[l];
        free_push_data[l] = fsm_free_push_data;
      end
    end

    wcd_update_fifo #(.WIDTH(12), .DEPTH(FREE_DEPTH)) list (
      .clk(clk), .rst(rst),
      .push(free_push[l]), .push_data(free_push_data[l]), .pop(free_pop[l]),
      .head_valid(free_head_valid[l]), .head_data(free_head[l]), .count(count_local),
      .peek(free_peek[l]), .peek_index(free_peek_index[AW-1:0]), .peek_data(free_peek_data[l])
    );

    assign free_count[l] = 13'(count_local);
  end

  logic [POOLS-1:0]                   queue_push, queue_pop, queue_head_valid, queue_peek;
  logic [POOLS-1:0][QUEUE_WIDTH-1:0]  queue_head, queue_peek_data;
  logic [POOLS-1:0][13:0]             queue_count;

  for (genvar p = 0; p < POOLS; p++) begin : g_queue
    localparam int AW = $clog2(QUEUE_DEPTH);

    logic [AW:0]            count_local;
    logic                   node_pool;

    assign node_pool     = IS_D ? cnt_res_addr[12] : 1'b0;
    assign queue_push[p] = queue_append && node_pool == 1'(p);

    wcd_update_fifo #(.WIDTH(QUEUE_WIDTH), .DEPTH(QUEUE_DEPTH)) queue (
      .clk(clk), .rst(rst),
      .push(queue_push[p]), .push_data(cnt_res_addr[QUEUE_WIDTH-1:0]), .pop(queue_pop[p]),
      .head_valid(queue_head_valid[p]), .head_data(queue_head[p]), .count(count_local),
      .peek(queue_peek[p]), .peek_index(AW'(1)), .peek_data(queue_peek_data[p])
    );

    assign queue_count[p] = 14'(count_local);
  end

  function automatic logic [NODE_BITS-1:0] queue_node(logic [QUEUE_WIDTH-1:0] value, logic pool);
    if (IS_D) return {pool, value[11:0]};
    else return 13'(value);
  endfunction

  // --------------------------------------------------------------------------------------
  // Volume table, owners and out-of-sync flags

  logic                vt_write;
  logic [7:0]          vt_write_vol;
  row_t                vt_write_row;
  logic [7:0]          vt_read_vol;
  row_t                vt_read_row;
  logic                fsm_vt_read, fsm_vt_second;
  logic [7:0]          fsm_vt_vol;
  logic                audit_vt_read;
  logic [7:0]          audit_vt_vol;
  logic                walk_vt_req, walk_vt_grant;
  logic [7:0]          walk_vt_vol;

  logic [VOLUMES-1:0]  owner, out_of_sync;

  logic                record_vt_req, record_vt_grant;
  logic [7:0]          record_vt_vol;

  assign walk_vt_grant   = walk_vt_req && !fsm_vt_read && !audit_vt_read && !filling;
  assign record_vt_grant = record_vt_req && !walk_vt_req && !fsm_vt_read && !audit_vt_read && !filling;
  assign vt_read_vol     = audit_vt_read ? audit_vt_vol : fsm_vt_read ? fsm_vt_vol :
                           walk_vt_req ? walk_vt_vol : record_vt_vol;

  // the loop's own row writes, or the even generation that trails a structural commit
  logic                row_write;
  logic [7:0]          row_write_vol;
  row_t                row_write_data;
  logic                even_fire, even_pending, even_open, even_settle, even_through, even_block;
  logic [7:0]          even_vol;
  row_t                even_row;
  logic [1:0][15:0]    even_snap;

  // writes issued up to the latest push onto a free list, which covers every clear of a
  // free node's previous use
  logic [1:0][15:0]    free_snap;
  logic                free_through, free_settle;

  assign row_write      = vt_write || even_fire;
  assign row_write_vol  = vt_write ? vt_write_vol : even_vol;
  assign row_write_data = vt_write ? vt_write_row : even_row;

  wcd_update_ram #(.WIDTH($bits(row_t)), .DEPTH(256)) volume_ram (
    .clk(clk),
    .wr_en(filling ? fill_index < 13'd256 : row_write),
    .wr_addr(filling ? fill_index[7:0] : row_write_vol),
    .wr_data(filling ? '0 : row_write_data),
    .rd_en(1'b1), .rd_addr(vt_read_vol), .rd_data(vt_read_row)
  );

  function automatic volume_row_t full_row(row_t row, logic owner_bit, logic sync_bit);
    volume_row_t r;
    r.valid       = row.valid;
    r.depth_m1    = row.depth_m1;
    r.root        = row.root;
    r.pool        = row.pool;
    r.owner       = owner_bit;
    r.out_of_sync = sync_bit;
    r.generation  = row.generation;
    return r;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) vt_wr_valid <= 1'b0;
    else vt_wr_valid <= row_write;
    vt_wr_vol <= row_write_vol;
    vt_wr_row <= full_row(row_write_data, owner[row_write_vol[$clog2(VOLUMES)-1:0]],
                          out_of_sync[row_write_vol[$clog2(VOLUMES)-1:0]]);
  end

  // --------------------------------------------------------------------------------------
  // Stamps of entries written in reachable nodes and of volume roots, hashed into one RAM.
  // A walk reads one entry per node, so a write to another entry of the node leaves it
  // valid, and aliasing only costs an extra walk. Counts and occupancies are read at the
  // head of the loop and need no stamps. Leaf entries hash apart from the entries above
  // them, because a leaf write that aliased a top or middle entry would send every walk
  // through that node back. An injection, whose level is not known, stamps both.

  logic        stamp_write;
  logic [10:0] stamp_write_slot;
  logic [15:0] stamp_write_seq;
  logic [10:0] stamp_read_slot;
  logic [15:0] stamp_read_seq;

  function automatic logic [10:0] entry_slot(logic [NODE_BITS-1:0] node, logic [6:0] index, logic upper);
    logic [19:0] key;
    key = {node[0], node[12:1], index};
    if (upper) return {2'b11, key[8:0] ^ key[17:9] ^ {7'd0, key[19:18]}};
    return {1'b0, key[9:0] ^ key[19:10]};
  endfunction

  function automatic logic [10:0] volume_slot(logic [7:0] vol);
    return {3'b100, vol};
  endfunction

  wcd_update_ram #(.WIDTH(16), .DEPTH(2048)) stamp_ram (
    .clk(clk),
    .wr_en(filling ? fill_index < 13'd2048 : stamp_write),
    .wr_addr(filling ? fill_index[10:0] : stamp_write_slot),
    .wr_data(filling ? '0 : stamp_write_seq),
    .rd_en(1'b1), .rd_addr(stamp_read_slot), .rd_data(stamp_read_seq)
  );

  // --------------------------------------------------------------------------------------
  // Copy-on-write staging, up to four nodes of 128 entries with a nonzero flag each. Path
  // levels alternate banks, so levels of one parity share a RAM and both banks can answer
  // in the same cycle.

  logic [1:0]           stage_wr_en;
  logic [1:0][7:0]      stage_wr_addr;
  logic [1:0][64:0]     stage_wr_data;
  logic [7:0]           stage_rd_addr;
  logic                 stage_rd_en;
  logic [1:0][64:0]     stage_rd_both;
  logic                 stage_rd_parity;
  logic [64:0]          stage_rd_data;

  for (genvar p = 0; p < 2; p++) begin : g_stage
    wcd_update_ram #(.WIDTH(65), .DEPTH(256)) stage_ram (
      .clk(clk),
      .wr_en(stage_wr_en[p]), .wr_addr(stage_wr_addr[p]), .wr_data(stage_wr_data[p]),
      .rd_en(stage_rd_en), .rd_addr(stage_rd_addr), .rd_data(stage_rd_both[p])
    );
  end

  assign stage_rd_data = stage_rd_both[stage_rd_parity];

  // reclaim staging, two nodes per pool
  logic                 reclaim_wr_en;
  logic [8:0]           reclaim_wr_addr;
  logic [13:0]          reclaim_wr_data;
  logic [8:0]           reclaim_rd_addr;
  logic [13:0]          reclaim_rd_data;

  wcd_update_ram #(.WIDTH(14), .DEPTH(512)) reclaim_ram (
    .clk(clk),
    .wr_en(reclaim_wr_en), .wr_addr(reclaim_wr_addr), .wr_data(reclaim_wr_data),
    .rd_en(1'b1), .rd_addr(reclaim_rd_addr), .rd_data(reclaim_rd_data)
  );

  // --------------------------------------------------------------------------------------
  // Restart holds, a few slots per pipe with a count each. A pipe that runs out of slots
  // holds every volume until its overflow count is back at zero.

  logic [PIPES-1:0][HOLD_SLOTS-1:0]       hold_used;
  logic [PIPES-1:0][HOLD_SLOTS-1:0][7:0]  hold_slot_vol;
  logic [PIPES-1:0][HOLD_SLOTS-1:0][3:0]  hold_slot_count;
  logic [PIPES-1:0][5:0]                  hold_overflow;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_used     <= '0;
      hold_overflow <= '0;
    end else begin
      for (int p = 0; p < PIPES; p++) begin
        if (hold_valid[p]) begin
          logic found;
          logic placed;
          found  = 1'b0;
          placed = 1'b0;
          for (int s = 0; s < HOLD_SLOTS; s++) begin
            if (!found && hold_used[p][s] && hold_slot_vol[p][s] == hold_vol[p]) begin
              found = 1'b1;
              if (hold_on[p]) begin
                hold_slot_count[p][s] <= hold_slot_count[p][s] + 1'b1;
              end else begin
                hold_slot_count[p][s] <= hold_slot_count[p][s] - 1'b1;
                if (hold_slot_count[p][s] == 4'd1) hold_used[p][s] <= 1'b0;
              end
            end
          end
          if (!found && hold_on[p]) begin
            for (int s = 0; s < HOLD_SLOTS; s++) begin
              if (!placed && !hold_used[p][s]) begin
                placed = 1'b1;
                hold_used[p][s]       <= 1'b1;
                hold_slot_vol[p][s]   <= hold_vol[p];
                hold_slot_count[p][s] <= 4'd1;
              end
            end
            if (!placed) hold_overflow[p] <= hold_overflow[p] + 1'b1;
          end
          if (!found && !hold_on[p] && hold_overflow[p] != '0) hold_overflow[p] <= hold_overflow[p] - 1'b1;
        end
      end
    end
  end

  // A hold placed in cycle t stops every generation change that the loop decides after t.
  // The hold inputs are compared as they arrive and kept for a second cycle, by which time
  // the registered slot compares have caught up.
  logic [7:0] hold_check_vol;
  logic       held;
  logic [PIPES-1:0][HOLD_SLOTS-1:0] hold_slot_match;
  logic [PIPES-1:0] hold_input_match, hold_input_match_q, hold_overflowed;

  always_comb begin
    for (int p = 0; p < PIPES; p++)
      hold_input_match[p] = hold_valid[p] && hold_on[p] && hold_vol[p] == hold_check_vol;
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PIPES; p++) begin
      hold_overflowed[p] <= hold_overflow[p] != '0;
      for (int s = 0; s < HOLD_SLOTS; s++)
        hold_slot_match[p][s] <= hold_used[p][s] && hold_slot_vol[p][s] == hold_check_vol;
    end
    hold_input_match_q <= hold_input_match;
    held <= rst || hold_input_match != '0 || hold_input_match_q != '0 || hold_slot_match != '0 ||
            hold_overflowed != '0;
  end

  // --------------------------------------------------------------------------------------
  // Walk-ahead

  logic                       walk_head_walked;
  logic [3:0][NODE_BITS-1:0]  head_node;
  entry_t                     head_entry;
  logic [1:0]                 head_read_level;
  logic                       head_read_bank, path_bank;
  logic [3:0]                 head_bad;
  logic [1:0]                 head_stop, head_depth_m1;
  logic [15:0]                head_horizon_row, head_horizon;
  logic [1:0]                 path_level;
  // the head leaves or walks again, in separate registers for each table
  logic                       host_pop, record_pop, host_rewalk, record_rewalk, rewalk_from_level;
  logic [1:0]                 rewalk_level;
  logic                       extend_valid, extend_pending;
  logic [NODE_BITS-1:0]       extend_node;
  logic [1:0]                 extend_level;
  logic [SEG_BITS-1:0]        extend_seg;
  logic [SEG_BITS-1:0]        rewalk_seg;
  logic [15:0]                issued_horizon;
  logic [1:0]                 walk_rd_valid, walk_rd_grant;
  logic [1:0][EADDR_BITS-1:0] walk_rd_addr;
  logic [1:0][SRAM_ID_BITS-1:0] walk_rd_id;
  logic                       walk_in_ready, upd_take, walk_take;
  request_t                   walk_req;

  // the loop works on a host update (0) or a partner record (1)
  logic                       from_record;

  // host updates
  logic                       host_valid, host_done, host_walked;
  request_t                   host_req;
  logic [3:0][NODE_BITS-1:0]  host_node;
  entry_t                     host_entry;
  logic [3:0]                 host_bad;
  logic [1:0]                 host_stop, host_depth_m1;
  logic [15:0]                host_horizon_row, host_horizon;
  logic                       host_next_done;
  logic                       host_head_late, host_next_late;

  wcd_update_walk #(.SLOTS(WALK_SLOTS), .ID_PREFIX(2'b00), .RESEGMENT(IS_D)) walk (
    .clk(clk), .rst(rst),
    .in_valid(walk_take), .in_ready(walk_in_ready), .in_req(walk_req),
    .head_valid(host_valid), .head_done(host_done), .head_req(host_req),
    .head_node(host_node), .head_read_level(head_read_level), .head_read_bank(head_read_bank),
    .head_entry(host_entry),
    .head_bad(host_bad),
    .head_stop(host_stop), .head_depth_m1(host_depth_m1), .head_walked(host_walked),
    .head_horizon_row(host_horizon_row), .horizon_level(path_level), .horizon_bank(path_bank),
    .head_horizon(host_horizon),
    .next_done(host_next_done), .time_us, .start_limit_us,
    .head_late(host_head_late), .next_late(host_next_late),
    .head_pop(host_pop), .head_rewalk(host_rewalk),
    .rewalk_from_level(rewalk_from_level), .rewalk_level(rewalk_level),
    .rewalk_seg(rewalk_seg), .horizon(issued_horizon),
    .extend_valid(extend_valid), .extend_node(extend_node), .extend_level(extend_level),
    .extend_seg(extend_seg),
    .vt_req(walk_vt_req), .vt_vol(walk_vt_vol), .vt_grant(walk_vt_grant),
    .vt_row_valid(vt_read_row.valid), .vt_row_depth_m1(vt_read_row.depth_m1),
    .vt_row_root(vt_read_row.root),
    .rd_valid(walk_rd_valid), .rd_addr(walk_rd_addr), .rd_id(walk_rd_id), .rd_grant(walk_rd_grant),
    .rsp_valid(eng_rsp_valid), .rsp(eng_rsp)
  );

  // Partner records, as requests with the record's pool and owner in the tag field. A record
  // that the partner could not have sent becomes OP_NONE and changes nothing. The owner's
  // descriptor waits beside the table for the comparison at commit.
  // The table has as many slots as the host table, so that each record's walk overlaps the
  // commits ahead of it and a partner keeps up with an owner that commits back to back.
  // Its reads use the id prefix of the engine's writes, and the table tells them apart by
  // the kind of the answer.
  logic                       record_valid, record_done, record_walked;
  request_t                   record_req;
  logic [3:0][NODE_BITS-1:0]  record_node;
  entry_t                     record_entry;
  logic [3:0]                 record_bad;
  logic [1:0]                 record_stop, record_depth_m1;
  logic [15:0]                record_horizon_row, record_horizon;
  logic                       record_next_done;
  logic                       record_head_late, record_next_late;
  logic [1:0]                 record_rd_valid, record_rd_grant;
  logic [1:0][EADDR_BITS-1:0] record_rd_addr;
  logic [1:0][SRAM_ID_BITS-1:0] record_rd_id;
  logic [63:0]                record_desc;

  if (IS_D) begin : g_records
    request_t    incoming;
    logic        table_ready, take;
    logic [63:0]   desc_mem [WALK_SLOTS];
    logic [WS-1:0] desc_wr, desc_rd;

    always_comb begin
      logic [3:0] op;
      logic       known, fields;
      op     = rec_in_words[0][31:28];
      known  = op == OP_CREATE || op == OP_SET || op == OP_CLEAR || op == OP_CLONE || op == OP_DROP ||
               op == OP_DRAIN || op == OP_RESTART;
      fields = 32'(rec_in_words[0][27:20]) < VOLUMES && 32'(rec_in_words[0][19:12]) < VOLUMES &&
               rec_in_words[0][7:0] == '0 && rec_in_words[3][31:24] == '0 &&
               (op != OP_SET || rec_in_words[2] != '0);
      incoming          = '0;
      incoming.op       = known && fields ? opcode_e'(op) : OP_NONE;
      incoming.tag      = {6'd0, rec_in_words[0][9:8]};
      incoming.vol      = rec_in_words[0][27:20];
      incoming.vol2     = rec_in_words[0][19:12];
      incoming.depth_m1 = rec_in_words[0][11:10];
      incoming.flags    = rec_in_words[1][31:28];
      incoming.seg      = rec_in_words[1][27:0];
      incoming.mask     = rec_in_words[2];
      incoming.slot     = rec_in_words[3][23:0];
    end

    assign rec_in_ready = accepting && table_ready;
    assign take         = rec_in_valid && rec_in_ready;

    wcd_update_walk #(.SLOTS(WALK_SLOTS), .ID_PREFIX(ID_WRITE), .RESEGMENT(1'b0)) walk (
      .clk(clk), .rst(rst),
      .in_valid(take), .in_ready(table_ready), .in_req(incoming),
      .head_valid(record_valid), .head_done(record_done), .head_req(record_req),
      .head_node(record_node), .head_read_level(head_read_level), .head_read_bank(head_read_bank),
      .head_entry(record_entry),
      .head_bad(record_bad),
      .head_stop(record_stop), .head_depth_m1(record_depth_m1), .head_walked(record_walked),
      .head_horizon_row(record_horizon_row), .horizon_level(path_level), .horizon_bank(path_bank),
      .head_horizon(record_horizon),
      .next_done(record_next_done), .time_us, .start_limit_us,
      .head_late(record_head_late), .next_late(record_next_late),
      .head_pop(record_pop), .head_rewalk(record_rewalk),
      .rewalk_from_level(rewalk_from_level), .rewalk_level(rewalk_level),
      .rewalk_seg(rewalk_seg), .horizon(issued_horizon),
      .extend_valid(extend_valid), .extend_node(extend_node), .extend_level(extend_level),
      .extend_seg(extend_seg),
      .vt_req(record_vt_req), .vt_vol(record_vt_vol), .vt_grant(record_vt_grant),
      .vt_row_valid(vt_read_row.valid), .vt_row_depth_m1(vt_read_row.depth_m1),
      .vt_row_root(vt_read_row.root),
      .rd_valid(record_rd_valid), .rd_addr(record_rd_addr), .rd_id(record_rd_id), .rd_grant(record_rd_grant),
      .rsp_valid(eng_rsp_valid), .rsp(eng_rsp)
    );

    always_ff @(posedge clk) begin
      if (take) desc_mem[desc_wr] <= {rec_in_words[4], rec_in_words[5]};
      if (rst) begin
        desc_wr <= '0;
        desc_rd <= '0;
      end else begin
        if (take) desc_wr <= desc_wr + 1'b1;
        if (record_pop) desc_rd <= desc_rd + 1'b1;
      end
    end

    assign record_desc = desc_mem[desc_rd];
  end else begin : g_no_records
    assign rec_in_ready    = 1'b0;
    assign record_valid    = 1'b0;
    assign record_done     = 1'b0;
    assign record_walked   = 1'b0;
    assign record_req      = '0;
    assign record_node     = '0;
    assign record_entry    = '0;
    assign record_bad      = '0;
    assign record_stop     = '0;
    assign record_depth_m1 = '0;
    assign record_horizon_row = '0;
    assign record_horizon  = '0;
    assign record_next_done = 1'b0;
    assign record_head_late = 1'b0;
    assign record_next_late = 1'b0;
    assign record_vt_req   = 1'b0;
    assign record_vt_vol   = '0;
    assign record_rd_valid = '0;
    assign record_rd_addr  = '0;
    assign record_rd_id    = '0;
    assign record_desc     = '0;

    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_records;
    assign unused_records = &{1'b0, rec_in_valid, rec_in_words, record_vt_grant, record_rd_grant};
    /* verilator lint_on UNUSEDSIGNAL */
  end

  // the head of the table the loop is working on
  always_comb begin
    walk_head_walked = from_record ? record_walked : host_walked;
    head_node        = from_record ? record_node : host_node;
    head_entry       = from_record ? record_entry : host_entry;
    head_bad         = from_record ? record_bad : host_bad;
    head_stop        = from_record ? record_stop : host_stop;
    head_depth_m1    = from_record ? record_depth_m1 : host_depth_m1;
    head_horizon_row = from_record ? record_horizon_row : host_horizon_row;
    head_horizon     = from_record ? record_horizon : host_horizon;
  end

  // Reservation of record slots. A host update is taken only when its records fit into the
  // room the mirror reports, less the slots of updates taken and not yet through the loop
  // and the records still queued here. Every change to the count is registered before it
  // is applied and the room is registered again, so the room seen in a cycle leaves out
  // the updates taken in the two cycles before. With 48 slots free or more, three updates
  // of 16 still fit. Below that, after taking an update we take no other for two cycles.
  // Releases and sent records arrive late as well, which only makes the room look smaller
  // for a cycle or two.
  logic               reserve_admit, reserve_release, record_queue, record_sent, record_write;
  logic [4:0]         reserve_release_slots;
  logic               admit_then, release_then, queue_then, sent_then;
  logic [4:0]         admit_slots_then, release_slots_then;
  logic [1:0]         admit_gap;
  logic signed [10:0] reserved, room_left;
  logic               room_for_most, room_plenty, room_ok;
  logic [WALK_SLOTS-1:0] admit_reserved, admit_late;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [4:0] record_slots(request_t r);
    if (r.op != OP_RESYNC) return 5'd1;
    case (r.mode)
      2'd0:    return 5'(r.count_m1) + 5'd1;
      2'd2:    return 5'd2;
      default: return 5'd1;
    endcase
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // A queue head already past its start limit is taken without a reservation, since the
  // loop will refuse it. Waiting for record room instead, after a relock with a full
  // backlog for example, it could wait far past the host's time-out. The flag is cleared
  // for the cycle after a take, so it always belongs to the head offered now.
  logic                  queue_late;
  logic [STAMP_BITS-1:0] queue_age;

  assign queue_age = time_us - upd_req.stamp;

  always_ff @(posedge clk)
    queue_late <= !rst && IS_D && upd_valid && !upd_take && queue_age > STAMP_BITS'(start_limit_us);

  // An update is taken only when the 16 slots that the largest one needs are free, so the
  // ready never depends on the request offered. The reservation still counts the slots
  // that each update really needs.
  assign room_ok       = !IS_D || !mirror_active || room_plenty || (admit_gap == '0 && room_for_most);
  assign reserve_admit = IS_D && upd_take && mirror_active && !queue_late;

  // In D an update waits one cycle in a register before the walk table, which keeps the
  // room check off the table's input. In S it goes straight in.
  logic     staged, staged_reserved, staged_late;
  request_t staged_req;

  assign upd_ready = IS_D ? accepting && (!staged || walk_in_ready) && (room_ok || queue_late)
                          : accepting && walk_in_ready;
  assign upd_take  = upd_valid && upd_ready;
  assign walk_take = IS_D ? staged && walk_in_ready : upd_take;
  assign walk_req  = IS_D ? staged_req : upd_req;

  always_ff @(posedge clk) begin
    if (upd_take) begin
      staged_req      <= upd_req;
      staged_reserved <= mirror_active && !queue_late;
      staged_late     <= queue_late;
    end
    if (rst || !IS_D) staged <= 1'b0;
    else if (upd_take) staged <= 1'b1;
    else if (walk_take) staged <= 1'b0;
  end

  always_ff @(posedge clk) begin
    admit_slots_then   <= record_slots(upd_req);
    release_slots_then <= reserve_release_slots;
    if (rst || !IS_D) begin
      admit_then   <= 1'b0;
      release_then <= 1'b0;
      queue_then   <= 1'b0;
      sent_then    <= 1'b0;
      admit_gap    <= '0;
      reserved     <= '0;
      room_for_most <= 1'b0;
      room_plenty  <= 1'b0;
    end else begin
      logic signed [10:0] change;
      admit_then   <= reserve_admit;
      release_then <= reserve_release;
      queue_then   <= record_queue;
      sent_then    <= record_sent;
      admit_gap    <= reserve_admit ? 2'd2 : admit_gap - 2'(admit_gap != '0);
      change = (admit_then ? $signed({6'd0, admit_slots_then}) : 11'sd0) -
               (release_then ? $signed({6'd0, release_slots_then}) : 11'sd0) +
               $signed({10'd0, queue_then}) - $signed({10'd0, sent_then});
      reserved  <= reserved + change;
      room_for_most <= !room_left[10] && room_left >= 11'd16;
      room_plenty <= !room_left[10] && room_left >= 11'd48;
    end
  end

  assign room_left = $signed({2'b00, mirror_room}) - reserved;

  // whether each update in the host table was taken with its slots reserved, or late
  // without them
  logic [WS-1:0] admit_wr, admit_rd, admit_next;
  logic       head_reserved;

  always_ff @(posedge clk) begin
    if (walk_take) begin
      admit_reserved[admit_wr] <= IS_D && staged_reserved;
      admit_late[admit_wr]     <= IS_D && staged_late;
    end
    if (rst) begin
      admit_wr <= '0;
      admit_rd <= '0;
    end else begin
      if (walk_take) admit_wr <= admit_wr + 1'b1;
      if (host_pop) admit_rd <= admit_rd + 1'b1;
    end
  end

  assign head_reserved = admit_reserved[admit_rd];
  assign admit_next    = admit_rd + 1'b1;

  // The head slots' walks are done, one cycle late. In the cycle of a pop the slot behind
  // the head is looked at instead, so the loop can take it in the next cycle. A host head
  // that has waited more than the start limit since the decoder took it is late, with the
  // same delay and the same look past a pop. A head that was taken late has no slots
  // reserved and stays late, so it is refused even when START_LIMIT has been raised since.
  logic                  host_ready, record_ready, head_ready, host_late;

  always_ff @(posedge clk) begin
    if (rst) begin
      host_ready   <= 1'b0;
      record_ready <= 1'b0;
    end else begin
      host_ready   <= host_pop ? host_next_done : host_valid && host_done && !host_rewalk;
      record_ready <= record_pop ? record_next_done : record_valid && record_done && !record_rewalk;
    end
    host_late <= host_pop ? host_next_late || admit_late[admit_next] : host_head_late || admit_late[admit_rd];
  end

  assign head_ready = from_record ? record_ready : host_ready;

  // a table whose head leaves in this cycle shows the next one only in the next
  logic host_take, record_take;

  assign host_take   = host_ready && !host_pop;
  assign record_take = record_ready && !record_pop;

  // --------------------------------------------------------------------------------------
  // SRAM requests. The loop holds its request until taken, the walks use a bank only while
  // the loop does not, and the reclaim prefetch takes what is left. A walk read never passes
  // a loop write that is waiting for its bank, which the walk horizon relies on.

  logic [1:0]       loop_req_valid;
  sram_req_t [1:0]  loop_req;
  logic [1:0]       loop_free;
  logic [1:0]       prefetch_want, prefetch_grant;
  sram_req_t        prefetch_req;

  // Walk reads of the bank wait from a commit's rewritten entry until the commit is pushed,
  // so a read that sees the new entry also has the commit inside its horizon.
  logic [1:0] walk_rd_on, record_rd_on;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      walk_rd_on[b]      = walk_rd_valid[b] && !(extend_pending && extend_node[0] == 1'(b));
      record_rd_on[b]    = record_rd_valid[b] && !(extend_pending && extend_node[0] == 1'(b));
      loop_free[b]       = !loop_req_valid[b] || eng_req_ready[b];
      walk_rd_grant[b]   = walk_rd_on[b] && !loop_req_valid[b] && eng_req_ready[b];
      record_rd_grant[b] = record_rd_on[b] && !loop_req_valid[b] && !walk_rd_on[b] && eng_req_ready[b];
      prefetch_grant[b]  = prefetch_want[b] && !loop_req_valid[b] && !walk_rd_on[b] && !record_rd_on[b] &&
                           eng_req_ready[b];
      eng_req_valid[b]   = loop_req_valid[b] || walk_rd_on[b] || record_rd_on[b] || prefetch_want[b];
      if (loop_req_valid[b]) begin
        eng_req[b] = loop_req[b];
      end else if (walk_rd_on[b]) begin
        eng_req[b].kind  = SRAM_READ;
        eng_req[b].addr  = walk_rd_addr[b];
        eng_req[b].wdata = '0;
        eng_req[b].id    = walk_rd_id[b];
      end else if (record_rd_on[b]) begin
        eng_req[b].kind  = SRAM_READ;
        eng_req[b].addr  = record_rd_addr[b];
        eng_req[b].wdata = '0;
        eng_req[b].id    = record_rd_id[b];
      end else begin
        eng_req[b] = prefetch_req;
      end
    end
  end

  // Writes issued and written through, per bank. A write sets issued_now, which reaches the
  // count a cycle later, and the compares are registered, so a bank does not look drained
  // for two cycles after it was given a write.
  logic [1:0][15:0] writes_issued, writes_done;
  logic [1:0]       issued_now, issued_then;
  logic [1:0]       bank_drained, bank_caught_up;
  logic             drained;

  always_ff @(posedge clk) begin
    if (rst) begin
      writes_issued <= '0;
      issued_then   <= '0;
    end else begin
      writes_issued[0] <= writes_issued[0] + 16'(issued_now[0]);
      writes_issued[1] <= writes_issued[1] + 16'(issued_now[1]);
      issued_then      <= issued_now;
    end
    bank_caught_up[0] <= writes_issued[0] == writes_done[0];
    bank_caught_up[1] <= writes_issued[1] == writes_done[1];
  end

  assign bank_drained = bank_caught_up & ~issued_now & ~issued_then;
  assign drained      = &bank_drained;

  // --------------------------------------------------------------------------------------
  // Commit tracking: each commit waits here until its writes are written through, and then
  // its response leaves in commit order.

  localparam int TRACK = 8;

  typedef struct packed {
    logic              has_rsp;
    response_t         rsp;
    logic [STAMP_BITS-1:0] stamp;
    logic              held;
    logic              mark_valid;
    logic [7:0]        mark_vol;
    logic [7:0]        record_mark;
    logic              record_own;
    logic              record;
    logic [15:0]       seq;
    logic [1:0][15:0]  snap;
  } track_t;

  // A held response leaves once the records queued up to its own have been sent, that is
  // those queued before its commit ended and the one it queued at the end, if any.
  typedef struct packed {
    logic              has_rsp;
    response_t         rsp;
    logic [STAMP_BITS-1:0] stamp;
    logic              held;
    logic              mark_valid;
    logic [7:0]        mark_vol;
    logic [7:0]        record_mark;
    logic              record_own;
  } track_rsp_t;

  typedef struct packed {
    logic              record;
    logic [1:0][15:0]  snap;
  } track_snap_t;

  // one distributed RAM per read pointer
  track_rsp_t  track_rsp_mem  [TRACK];
  track_snap_t track_snap_mem [TRACK];
  track_rsp_t  track_rsp_head;
  track_snap_t track_snap_head;
  logic [3:0]  track_wr, track_through, track_sent;
  logic        track_push;
  track_t      track_new;
  logic        track_full;

  assign track_full      = (track_wr - track_sent) == 4'(TRACK);
  assign track_rsp_head  = track_rsp_mem[track_sent[2:0]];
  assign track_snap_head = track_snap_mem[track_through[2:0]];

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic written(logic [1:0][15:0] snap, logic [1:0][15:0] done);
    logic [15:0] d0, d1;
    d0 = done[0] - snap[0];
    d1 = done[1] - snap[1];
    return !d0[15] && !d1[15];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (track_push) begin
      track_rsp_mem[track_wr[2:0]]  <= '{has_rsp: track_new.has_rsp, rsp: track_new.rsp, stamp: track_new.stamp,
                                         held: track_new.held, mark_valid: track_new.mark_valid,
                                         mark_vol: track_new.mark_vol, record_mark: track_new.record_mark,
                                         record_own: track_new.record_own};
      track_snap_mem[track_wr[2:0]] <= '{record: track_new.record, snap: track_new.snap};
    end
  end

  // Records queued for the mirror, sent in order. The queue never holds more than its
  // depth less two, because the loop checks the registered count before a push.
  localparam int RECORD_QUEUE = 16;

  logic [5:0][31:0] record_mem [RECORD_QUEUE];
  logic [7:0]       records_queued, records_sent;
  logic [5:0][31:0] record_words;
  logic             record_room, records_caught_up;

  // The slot at the write position is never in use, so it is written in every cycle of a
  // state that may queue a record, and only the count carries the condition.
  always_ff @(posedge clk) begin
    if (record_write) record_mem[records_queued[3:0]] <= record_words;
  end

  always_ff @(posedge clk) begin
    if (rst || !IS_D) begin
      records_queued <= '0;
      records_sent   <= '0;
      record_room    <= 1'b1;
    end else begin
      if (record_queue) records_queued <= records_queued + 1'b1;
      if (record_sent) records_sent <= records_sent + 1'b1;
      record_room <= records_queued - records_sent < 8'(RECORD_QUEUE - 2);
    end
  end

  assign rec_out_valid = IS_D && records_queued != records_sent;
  assign rec_out_words = record_mem[records_sent[3:0]];
  assign record_sent   = rec_out_valid && rec_out_ready;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] records_behind;
  /* verilator lint_on UNUSEDSIGNAL */
  assign records_behind    = records_sent - track_rsp_head.record_mark - 8'(track_rsp_head.record_own);
  assign records_caught_up = !track_rsp_head.held || !records_behind[7];

  always_ff @(posedge clk) begin
    if (rst) begin
      track_wr      <= '0;
      track_through <= '0;
      track_sent    <= '0;
      rec_in_done   <= 1'b0;
    end else begin
      rec_in_done <= 1'b0;
      if (track_push) track_wr <= track_wr + 1'b1;
      if (track_through != track_wr && written(track_snap_head.snap, writes_done)) begin
        track_through <= track_through + 1'b1;
        rec_in_done   <= IS_D && track_snap_head.record;
      end
      if (track_sent != track_through && (!track_rsp_head.has_rsp || (upd_rsp_ready && records_caught_up)))
        track_sent <= track_sent + 1'b1;
    end
  end

  // A commit's writes are all issued by the time it is pushed here, so a walk that starts
  // later reads them through the bank order and needs no stamp check against them. The
  // topmost entry a SET or CLEAR rewrites is passed to the walks then.
  assign extend_valid = track_push && extend_pending;

  always_ff @(posedge clk) begin
    if (rst) issued_horizon <= '0;
    else if (track_push) issued_horizon <= track_new.seq;
  end

  assign upd_rsp_valid      = track_sent != track_through && track_rsp_head.has_rsp && records_caught_up;
  assign upd_rsp            = track_rsp_head.rsp;
  assign upd_rsp_stamp      = IS_D ? track_rsp_head.stamp : '0;
  assign upd_rsp_held       = IS_D && track_rsp_head.held;
  assign upd_rsp_mark_valid = IS_D && track_rsp_head.mark_valid;
  assign upd_rsp_mark_vol   = IS_D ? track_rsp_head.mark_vol : '0;

  // --------------------------------------------------------------------------------------
  // Audit port, answered in the sixth cycle after the request

  logic        audit_stage0, audit_stage1, audit_stage2, audit_stage3, audit_stage4;
  logic        audit_write0;
  logic        audit_read_node, audit_read_volume, audit_read_free;
  logic [15:0] audit_addr0, audit_addr1, audit_addr2, audit_addr3;
  logic [31:0] audit_wdata0;
  logic        freeze;
  logic [31:0] audit_ram_data, audit_result;

  logic [31:0] reclaim_steps, scrub_steps, quarantines, forced_busy, rewalks, forwards;
  logic [19:0] inject_word;
  logic        inject_bank;
  logic [35:0] inject_mask;
  logic        inject_go;
  logic [13:0] free_read_sel;

  // An audit read takes the table and RAM read ports in the cycle after the request, so
  // the loop issues nothing for that cycle while the request is on the port.
  assign freeze = audit_req_valid && !audit_req_write;

  always_comb begin
    logic [NODE_BITS-1:0] node;
    node = audit_addr0[12:0];
    audit_cnt_op = '0;
    audit_occ_op = '0;
    audit_vt_read = 1'b0;
    audit_vt_vol  = audit_addr0[7:0];
    free_peek = '0;
    free_peek_index = free_read_sel[11:0];
    if (audit_read_node) begin
      audit_cnt_op = '{valid: 1'b1, addr: node, write: 1'b0, replace: 1'b0, down: 1'b0,
                       value: '0, zero_set: '0, tag: {TAG_AUDIT, 2'b00}};
      audit_occ_op = '{valid: 1'b1, addr: node, write: 1'b0, replace: 1'b0, down: 1'b0,
                       value: '0, tag: {TAG_AUDIT, 2'b00}};
    end
    if (audit_read_volume) audit_vt_read = 1'b1;
    if (audit_read_free) begin
      for (int l = 0; l < LISTS; l++)
        if (free_read_sel[13:12] == 2'(l)) free_peek[l] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      audit_stage0 <= 1'b0;
      audit_stage1 <= 1'b0;
      audit_stage2 <= 1'b0;
      audit_stage3 <= 1'b0;
      audit_stage4 <= 1'b0;
      audit_rsp_valid <= 1'b0;
    end else begin
      audit_stage0 <= audit_req_valid;
      audit_stage1 <= audit_stage0;
      audit_stage2 <= audit_stage1;
      audit_stage3 <= audit_stage2;
      audit_stage4 <= audit_stage3;
      audit_rsp_valid <= audit_stage4;
    end
    audit_write0 <= audit_req_write;
    audit_addr0  <= audit_req_addr;
    audit_read_node   <= !rst && audit_req_valid && !audit_req_write && audit_req_addr[15:13] == 3'b010;
    audit_read_volume <= !rst && audit_req_valid && !audit_req_write && audit_req_addr[15:8] == 8'h20;
    audit_read_free   <= !rst && audit_req_valid && !audit_req_write && audit_req_addr == 16'h1240;
    audit_wdata0 <= audit_req_wdata;
    audit_addr1  <= audit_addr0;
    audit_addr2  <= audit_addr1;
    audit_addr3  <= audit_addr2;
  end

  // RAM answers arrive in stage 2, table answers in stage 3
  always_ff @(posedge clk) begin
    if (audit_stage2) begin
      audit_ram_data <= '0;
      if (audit_addr2[15:8] == 8'h20)
        audit_ram_data <= {vt_read_row.valid, vt_read_row.depth_m1, vt_read_row.root,
                           vt_read_row.pool, owner[audit_addr2[$clog2(VOLUMES)-1:0]],
                           out_of_sync[audit_addr2[$clog2(VOLUMES)-1:0]], 5'd0, vt_read_row.generation};
      if (audit_addr2 == 16'h1240) begin
        for (int l = 0; l < LISTS; l++) begin
          if (free_read_sel[13:12] == 2'(l)) begin
            if (13'(free_read_sel[11:0]) < free_count[l])
              audit_ram_data <= {19'd0, free_peek_data[l], 1'(l % 2)};
          end
        end
      end
    end
  end

  // registers and owners are chosen a stage early, off the RAM data's path
  logic [31:0] register_read;
  logic        owner_read;

  always_ff @(posedge clk) begin
    owner_read    <= IS_D && owner[audit_addr2[$clog2(VOLUMES)-1:0]];
    register_read <= '0;
    case (audit_addr2)
      16'h1030: register_read <= reclaim_steps;
      16'h1031: register_read <= scrub_steps;
      16'h1032: register_read <= quarantines;
      16'h1033: register_read <= forced_busy;
      16'h1034: register_read <= rewalks;
      16'h1035: register_read <= forwards;
      16'h1220: register_read <= quarantines;
      16'h1230: register_read <= {4'd0, inject_bank, 7'd0, inject_word};
      16'h1231: register_read <= inject_mask[31:0];
      16'h1232: register_read <= {28'd0, inject_mask[35:32]};
      16'h1240: register_read <= '0;
      default: begin
        for (int l = 0; l < LISTS; l++)
          if (audit_addr2 == 16'h1200 + 16'(l)) register_read <= {19'd0, free_count[l]};
        for (int p = 0; p < POOLS; p++)
          if (audit_addr2 == 16'h1210 + 16'(p)) register_read <= {18'd0, queue_count[p]};
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (audit_stage3) begin
      logic [15:0] a;
      a = audit_addr3;
      audit_result <= '0;
      if (a[15:13] == 3'b010)
        audit_result <= {occ_res_old[7:0], occ_res_old[8], cnt_res_old[17], cnt_res_old[16], 5'd0,
                         cnt_res_old[15:0]};
      else if (a[15:8] == 8'h20 || a == 16'h1240)
        audit_result <= audit_ram_data;
      else if (a[15:8] == 8'h21 && IS_D)
        audit_result <= {31'd0, owner_read};
      else
        audit_result <= register_read;
    end
  end

  always_ff @(posedge clk) begin
    audit_rsp_data <= audit_stage4 ? audit_result : '0;
  end

  // Out-of-sync marks from the loop and from the mirror, the resynced bits, and owners set by
  // partner records. A mark wins over a VOLUME_SYNC write in the same cycle.
  logic               loop_mark, loop_resynced, loop_owner, loop_owner_value;
  logic [7:0]         loop_mark_vol, loop_resynced_vol, loop_owner_vol;
  logic [VOLUMES-1:0] resynced, marks;

  // decoded into one flop per volume, so the marks reach every volume's flags from beside them
  always_ff @(posedge clk)
    for (int v = 0; v < VOLUMES; v++)
      marks[v] <= !rst && IS_D && ((sync_mark_valid && sync_mark_vol == 8'(v)) ||
                                   (sync_mark_all && owner[v] == own_id) ||
                                   (loop_mark && loop_mark_vol == 8'(v)));

  always_ff @(posedge clk) begin
    if (rst || !IS_D) begin
      resynced <= '0;
    end else begin
      for (int v = 0; v < VOLUMES; v++) begin
        if (marks[v]) resynced[v] <= 1'b0;
        else if (loop_resynced && loop_resynced_vol == 8'(v)) resynced[v] <= 1'b1;
      end
    end
  end

  // VOLUME_OWNER and VOLUME_SYNC writes are decoded to one flop per volume first, so
  // each volume's flags take the write from a flop rather than from the address decode.
  logic [VOLUMES-1:0] owner_write, sync_write;
  logic               owner_write_value;

  always_ff @(posedge clk) begin
    owner_write_value <= audit_wdata0[0];
    for (int v = 0; v < VOLUMES; v++) begin
      owner_write[v] <= !rst && IS_D && audit_stage0 && audit_write0 && audit_addr0 == 16'h2100 + 16'(v);
      sync_write[v]  <= !rst && IS_D && audit_stage0 && audit_write0 && audit_addr0 == 16'h2200 + 16'(v);
    end
  end

  // register writes
  always_ff @(posedge clk) begin
    if (rst) begin
      inject_word   <= '0;
      inject_bank   <= 1'b0;
      inject_mask   <= '0;
      inject_go     <= 1'b0;
      free_read_sel <= '0;
      owner         <= '0;
      out_of_sync   <= '0;
    end else begin
      for (int v = 0; v < VOLUMES; v++) begin
        if (marks[v])                          out_of_sync[v] <= 1'b1;
        else if (sync_write[v] && resynced[v]) out_of_sync[v] <= 1'b0;
      end
      if (IS_D && loop_owner) owner[loop_owner_vol[$clog2(VOLUMES)-1:0]] <= loop_owner_value;
      for (int v = 0; v < VOLUMES; v++)
        if (owner_write[v]) owner[v] <= owner_write_value;
      inject_go <= 1'b0;
      if (audit_stage0 && audit_write0) begin
        case (audit_addr0)
          16'h1230: begin
            inject_bank <= audit_wdata0[27];
            inject_word <= audit_wdata0[19:0];
          end
          16'h1231: inject_mask[31:0]  <= audit_wdata0;
          16'h1232: inject_mask[35:32] <= audit_wdata0[3:0];
          16'h1233: inject_go <= 1'b1;
          16'h1240: free_read_sel <= audit_wdata0[13:0];
          default: ;
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------------------
  // Commit loop

  typedef enum logic [6:0] {
    S_INIT, S_IDLE, S_INJECT,
    S_SCRUB_READ, S_SCRUB_WAIT, S_SCRUB_WRITE,
    S_ROW_READ, S_ROW_WAIT, S_CHECK,
    S_PATH_READ, S_PATH_WAIT, S_REWALK_DRAIN, S_REWALK_WAIT,
    S_EVAL_PLAN, S_EVAL_COPY, S_EVAL, S_RESERVE, S_COPY_LEVEL,
    S_STAGE_START, S_STAGE_ISSUE, S_STAGE_WAIT,
    S_ALLOC, S_COPY, S_COPY_FLUSH, S_NEW,
    S_ODD_HOLD, S_ODD_WAIT,
    S_PUB_DRAIN, S_PUB_WRITE, S_PUB_THROUGH, S_EVEN,
    S_BOTTOM_DRAIN, S_BOTTOM,
    S_CLR_WRITE, S_CASCADE, S_CLR_THROUGH,
    S_CREATE_ALLOC, S_CREATE_DRAIN, S_CREATE_ROOT,
    S_VOL_BODY, S_VOL_SETTLE,
    S_DRAIN_LOOP, S_TRICKLE, S_RESPOND, S_SETTLE,
    S_RC_START, S_RC_COUNT, S_RC_WAIT, S_RC_LOAD, S_RC_SCAN, S_RC_READ, S_RC_ACT,
    S_RC_FREE, S_RC_QUARANTINE, S_RC_SETTLE, S_FORCED_BACK,
    S_RESYNC_STEP, S_RESYNC_DROP, S_WIPE
  } state_e;

  typedef enum logic [1:0] {RC_TRICKLE, RC_DRAIN, RC_FORCED} rc_mode_e;

  // one-hot, so that every state test and the state-selected request data stay shallow
  (* fsm_encoding = "one-hot" *) state_e state;
  // the step after the odd generation: 0 publish, 1 CLEAR write, 2 CLONE or DROP body
  logic [1:0] odd_next;

  // current update, with its walk as the walk table gave it
  request_t    req;
  logic        row_owner, row2_owner;
  logic [1:0]  row_pipe, row2_pipe;
  logic [3:0][NODE_BITS-1:0] walk_node;
  entry_t [3:0] walk_entry;
  logic [3:0]  walk_bad;
  logic [1:0]  walk_stop;
  logic        walk_walked;
  row_t        row, row2;
  logic [15:0] seq, seq_next;
  logic        second_walk;
  status_e     status;
  logic [63:0] rsp_data;
  logic        rsp_pool;
  logic        inject_pending;

  // a host update refused at the take, answered BUSY with the refusal flag
  logic        refused;

  // mirror: the update's records go out and its response is held, and the RESYNC walk
  logic        mirrored, reserved_here, prefer_record, diverge_check, diverge_log, resync_beyond;
  logic [7:0]  diverge_bytes;
  logic [63:0] req_desc;
  logic [31:0] diverge_entry;
  logic [1:0]  before_depth, source_depth;
  logic        before_pool, source_pool;
  logic        resync_walk, first_row;
  logic [SEG_BITS-1:0] resync_seg;
  logic [3:0]  resync_left;
  status_e     resync_status;

  // path tables and stamps
  logic [3:0][15:0] path_count;
  logic [3:0][7:0]  path_occ;
  logic [2:0]       path_index;
  logic [1:0]       path_d1;
  logic             path_first, check_pending, check_rewalk, check_fault, entry_load;
  status_e          check_status;
  logic             counts_only;
  logic [3:0]       stamp_pipe;
  logic [15:0]      stamp_age, horizon_age;
  logic [15:0]      stamp_read_horizon, stamp_horizon1, stamp_horizon2;
  logic [2:0]       stamp_read_level, stamp_level1, stamp_level2, stamp_level3, stale_level;
  logic             stale, rewalk_partial;

  // the path left by the last SET or CLEAR, for a stale walk that follows it
  logic                      fwd_valid, fwd_hit;
  logic [15:0]               fwd_seq;
  logic [7:0]                fwd_vol;
  logic [SEG_BITS-1:0]       fwd_seg;
  logic [1:0]                fwd_stop;
  logic [3:0][NODE_BITS-1:0] fwd_node;
  entry_t                    fwd_entry;

  // plan
  logic [1:0]  lowest;
  logic        entry_zero;
  logic        has_copy;
  logic [1:0]  copy_top;
  logic        frees;
  logic [1:0]  cascade_low;
  logic        cascade_stop;
  entry_t      bottom_value;
  logic        bottom_zero;
  logic [1:0][2:0] need;

  logic [3:0][NODE_BITS-1:0] new_node;
  logic [3:0]  alloc_bank_copy, alloc_bank_new;
  logic [3:0][7:0] copy_occ;
  logic [2:0]  alloc_level;
  logic        alloc_new;
  logic [1:0]  alloc_gap;
  logic [1:0]  level;
  logic [7:0]  issue_index;
  logic        pipe1_valid, pipe2_valid;
  logic [6:0]  pipe1_index, pipe2_index;
  logic [2:0]  wait_count;
  logic [9:0]  forced_steps, drain_steps;

  // staging reads, with a flag per group of sixteen entries that holds a nonzero entry
  logic [9:0]  stage_returned, stage_expected;
  logic        stage_bad;
  logic [3:0][7:0] stage_groups, path_map, stage_mask;
  logic [3:0]  path_injected;
  logic [7:0]  copy_groups;
  logic        copy_skip;

  // wipe of a node that an injection hit, before it goes to its free list
  logic [NODE_BITS-1:0] wipe_node;
  logic [7:0]           wipe_groups;
  logic [7:0]           wipe_index;
  logic                 wiped, wipe_for_reclaim;

  // reclaim
  rc_mode_e                rc_mode;
  logic                    rc_pool;
  logic                    rc_index;
  logic                    rc_slot;
  logic [9:0]              rc_budget;
  logic                    rc_path_hit;
  logic [NODE_BITS-1:0]    rc_node;
  logic [POOLS-1:0]        rc_checked, rc_staged, rc_unstage, rc_head_bad, rc_head_slot;
  logic [POOLS-1:0][1:0][7:0] slot_groups;
  logic [POOLS-1:0][1:0]      slot_injected;
  logic                    rc_flush;
  logic [POOLS-1:0][7:0]   rc_remaining;
  logic [POOLS-1:0]        rc_empty, rc_last;
  logic [2:0]              rc_group, rc_group_next;
  logic [15:0]             rc_group_valid, rc_group_bad;
  logic [6:0]              rc_entry;

  // scrub
  logic                    scrub_bank_q;
  logic [18:0]             scrub_addr_q;
  logic                    scrub_back, scrub_fixed, scrub_unc;
  entry_t                  scrub_data;

  // The loop takes only the entry where the head's walk ended, in its first path read
  assign path_first      = (req.op == OP_SET || req.op == OP_CLEAR) && !resync_walk;
  assign head_read_level = walk_stop;
  assign path_level      = path_d1 - 2'(path_index);
  assign head_read_bank  = walk_node[head_read_level][0];
  assign path_bank       = walk_node[path_level][0];

  assign rc_index      = POOLS > 1 ? rc_pool : 1'b0;
  assign rc_group_next = rc_group + 3'd1;

  localparam int LW = IS_D ? 2 : 1;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [LW-1:0] list_index(logic pool, logic bank);
    return LW'({pool & IS_D, bank});
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Lowest entry of the loaded group that is valid or unreadable, as a one-hot mask from
  // the carry chain (x & -x), registered. The scan acts on it only once it is fresh, that
  // is one cycle after the group was loaded or changed.
  logic [15:0] rc_group_map, rc_lowest_next, rc_lowest;
  logic        rc_pick_any, rc_pick_bad, rc_pick_fresh;
  logic [3:0]  rc_pick;

  always_comb begin
    rc_group_map   = rc_group_valid | rc_group_bad;
    rc_lowest_next = rc_group_map & (~rc_group_map + 16'd1);
  end

  always_ff @(posedge clk) begin
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++)
      if (rc_lowest_next[i]) index = index | 4'(i);
    rc_lowest   <= rc_lowest_next;
    rc_pick     <= index;
    rc_pick_any <= rc_group_map != '0;
    rc_pick_bad <= (rc_lowest_next & rc_group_bad) != '0;
  end

  // Valid and unreadable bits of each staged node, sixteen entries to a word. A prefetch's
  // answers come back from one bank in entry order, so a group is gathered in a register
  // and written once complete. The scan loads a group and writes it back as it clears
  // entries. The scan never writes in two cycles running, so a group that meets a scan
  // write waits one cycle in rc_pending, which keeps the map to one write port.
  logic [31:0] rc_map [32];
  logic        rc_fill, rc_fill_pool, rc_fill_slot, rc_fill_bad, rc_fill_valid, rc_fill_last;
  logic [6:0]  rc_fill_entry;
  logic [4:0]  rc_fill_addr, rc_scan_addr, rc_map_write_addr, rc_pending_addr;
  logic [31:0] rc_fill_word, rc_map_group, rc_map_write_data, rc_pending_word;
  logic [15:0] rc_gather_valid, rc_gather_bad;
  logic        rc_scan_write, rc_map_write, rc_pending;

  // Prefetch answers are registered before the gather. The arbiter sits far from the
  // engine in the full design, and its answer straight into the map's write data was
  // the worst core path of D (8.4 ns). The prefetch counts the registered answers, so
  // a node is staged only after its last group is in the map.
  always_ff @(posedge clk) begin
    rc_fill <= 1'b0;
    for (int b = 0; b < 2; b++) begin
      if (eng_rsp_valid[b] && eng_rsp[b].kind == SRAM_READ && eng_rsp[b].id[5:4] == ID_STAGE && eng_rsp[b].id[3]) begin
        rc_fill       <= !rst;
        rc_fill_pool  <= POOLS > 1 ? eng_rsp[b].id[0] : 1'b0;
        rc_fill_slot  <= eng_rsp[b].id[1];
        rc_fill_entry <= eng_rsp[b].addr[6:0];
        rc_fill_bad   <= eng_rsp[b].uncorrectable;
        rc_fill_valid <= eng_rsp[b].rdata[63] && !eng_rsp[b].uncorrectable;
      end
    end
  end

  always_comb begin
    rc_fill_addr = {rc_fill_pool, rc_fill_slot, rc_fill_entry[6:4]};
    rc_fill_last = rc_fill && rc_fill_entry[3:0] == 4'hF;
    rc_fill_word = {rc_gather_bad, rc_gather_valid};
    rc_fill_word[{1'b0, rc_fill_entry[3:0]}] = rc_fill_valid;
    rc_fill_word[{1'b1, rc_fill_entry[3:0]}] = rc_fill_bad;

    rc_scan_addr  = state == S_RC_LOAD ? {rc_index, rc_slot, 3'd0} : {rc_index, rc_slot, rc_group_next};
    rc_map_group  = slot_groups[rc_index][rc_slot][rc_scan_addr[2:0]] ? rc_map[rc_scan_addr] : '0;
    rc_scan_write = state == S_RC_SCAN && !freeze && rc_pick_fresh && !rc_empty[rc_index] &&
                    rc_pick_any && !rc_pick_bad;

    rc_map_write      = rc_scan_write || rc_pending || rc_fill_last;
    rc_map_write_addr = rc_fill_addr;
    rc_map_write_data = rc_fill_word;
    if (rc_scan_write) begin
      rc_map_write_addr = {rc_index, rc_slot, rc_group};
      rc_map_write_data = {rc_group_bad, rc_group_valid & ~rc_lowest};
    end else if (rc_pending) begin
      rc_map_write_addr = rc_pending_addr;
      rc_map_write_data = rc_pending_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rc_map_write) rc_map[rc_map_write_addr] <= rc_map_write_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rc_pending      <= 1'b0;
      rc_gather_valid <= '0;
      rc_gather_bad   <= '0;
    end else begin
      rc_pending <= rc_fill_last && rc_scan_write;
      if (rc_fill) begin
        rc_gather_valid <= rc_fill_last ? '0 : rc_fill_word[15:0];
        rc_gather_bad   <= rc_fill_last ? '0 : rc_fill_word[31:16];
      end
    end
    rc_pending_addr <= rc_fill_addr;
    rc_pending_word <= rc_fill_word;
  end

  // ---- plan, first stage: per-level flags
  logic [1:0]  d1;
  assign d1 = row.depth_m1;

  logic        flag_refcount, flag_bad, flag_zero, flag_malformed, flag_noop, flag_empty;
  logic        flag_shared;
  logic [3:0]  flag_count_shared, flag_count_one, flag_occ_one, flag_on_path;
  entry_t      flag_entry;

  // ---- plan, second stage: status, the lowest level written, and the new bottom entry
  status_e     eval_status;
  logic [1:0]  eval_lowest;
  entry_t      eval_bottom, eval_rsp;

  always_comb begin
    logic found;
    found       = 1'b0;
    eval_status = ST_OK;
    if (flag_refcount) eval_status = ST_REFCOUNT;
    else if (flag_bad) eval_status = ST_ECC;
    else if (flag_zero) eval_status = req.op == OP_SET ? ST_OK : ST_INVALID;
    else if (flag_malformed) eval_status = ST_MALFORMED;

    eval_lowest = walk_stop;
    if (req.op == OP_SET) begin
      eval_bottom = make_descriptor(req.flags, req.slot, flag_zero ? req.mask : (flag_entry[31:0] | req.mask));
      eval_rsp    = eval_bottom;
    end else begin
      eval_lowest = 2'd0;
      eval_bottom = {flag_entry[63:32], flag_entry[31:0] & ~req.mask};
      eval_rsp    = flag_noop ? flag_entry : eval_bottom;
      if (flag_empty) begin
        eval_bottom = '0;
        eval_rsp    = '0;
        found = 1'b0;
        for (int k = 0; k <= 3; k++) begin
          if (!found && (2'(k) == d1 || !flag_occ_one[k])) begin
            found = 1'b1;
            eval_lowest = 2'(k);
          end
        end
      end
    end
  end

  // ---- third stage: the copies and the CLEAR cascade
  logic [1:0]  eval_top, eval_cascade_low;
  logic        eval_frees, eval_copy, eval_stop;

  always_comb begin
    logic found;
    eval_copy = 1'b0;
    eval_top  = '0;
    found = 1'b0;
    for (int k = 3; k >= 0; k--) begin
      if (!found && flag_on_path[k] && 2'(k) >= lowest && flag_count_shared[k]) begin
        found     = 1'b1;
        eval_copy = 1'b1;
        eval_top  = 2'(k);
      end
    end

    // a CLEAR that empties N[r] frees the nodes below it while their counts reach zero
    eval_frees = 1'b0;
    eval_stop  = 1'b0;
    eval_cascade_low = '0;
    if (req.op == OP_CLEAR && flag_empty && !eval_copy && lowest != 2'd0) begin
      if (flag_count_one[lowest - 2'd1]) begin
        eval_frees = 1'b1;
        found = 1'b0;
        for (int k = 2; k >= 0; k--) begin
          if (!found && 2'(k) < lowest) begin
            if (flag_count_one[k]) begin
              eval_cascade_low = 2'(k);
            end else begin
              found     = 1'b1;
              eval_stop = 1'b1;
            end
          end
        end
      end
    end
  end

  // ---- fourth stage: nodes needed from each bank's list
  logic [1:0][2:0] eval_need;

  always_comb begin
    logic bank;
    bank      = 1'b0;
    eval_need = '0;
    for (int k = 0; k <= 3; k++) begin
      if (has_copy && 2'(k) >= lowest && 2'(k) <= copy_top) begin
        bank = walk_node[k][0];
        eval_need[bank] = eval_need[bank] + 3'd1;
      end
      if (req.op == OP_SET && 2'(k) < lowest) begin
        bank = walk_node[lowest][0] ^ lowest[0] ^ 1'(k);
        eval_need[bank] = eval_need[bank] + 3'd1;
      end
    end
  end

  // a reclaimed pointer names a node of the update's path, so the plan must be made again
  logic rc_child_on_path;

  always_comb begin
    rc_child_on_path = 1'b0;
    for (int k = 0; k < 4; k++)
      if (flag_on_path[k] && walk_node[k] == reclaim_rd_data[12:0]) rc_child_on_path = 1'b1;
    rc_child_on_path = rc_child_on_path && reclaim_rd_data[13] && rc_mode == RC_FORCED &&
                       (req.op == OP_SET || req.op == OP_CLEAR);
  end

  // free-list shortfall of the current plan, registered, so the reservation waits a cycle
  // after its inputs change
  logic reserve_short, reserve_queue_empty;

  always_ff @(posedge clk) begin
    reserve_short <= 13'(need[0]) > free_count[list_index(rsp_pool, 1'b0)] ||
                     13'(need[1]) > free_count[list_index(rsp_pool, 1'b1)];
    reserve_queue_empty <= queue_count[rsp_pool & IS_D] == '0;
  end

  // Copy pipeline, one entry per cycle from the staging RAM, with the level's own values
  // latched when the level starts. Entries to write go through a small queue, so the read
  // side stalls on the queue's registered fill level rather than on the SRAM port.
  logic [NODE_BITS-1:0] copy_node;
  logic [6:0]           copy_index;
  entry_t               copy_path_value;
  logic                 copy_path_nonzero;
  logic                 pipe2_path;
  logic                 copy_advance, copy_needs;
  entry_t               copy_value;

  typedef struct packed {
    logic [NODE_BITS-1:0] node;
    logic [6:0]           index;
    entry_t               value;
  } copy_write_t;

  copy_write_t       copy_queue [4];
  logic [1:0]        copy_queue_rd, copy_queue_wr;
  logic [2:0]        copy_queue_count;
  logic              copy_queue_room, copy_queue_empty;
  copy_write_t       copy_head;
  logic              copy_push, copy_pop;

  always_comb begin
    copy_skip    = !issue_index[7] && issue_index[3:0] == '0 && !copy_groups[issue_index[6:4]];
    copy_value   = pipe2_path ? copy_path_value : stage_rd_data[63:0];
    copy_needs   = pipe2_valid && (pipe2_path ? copy_path_nonzero : stage_rd_data[64]);
    copy_advance = state == S_COPY && !freeze && copy_queue_room;
    copy_push    = copy_advance && copy_needs;
    copy_head    = copy_queue[copy_queue_rd];
    copy_pop     = !copy_queue_empty && loop_free[copy_head.node[0]] && !freeze;
  end

  always_ff @(posedge clk) begin
    if (copy_push) copy_queue[copy_queue_wr] <= '{node: copy_node, index: pipe2_index, value: copy_value};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_queue_rd    <= '0;
      copy_queue_wr    <= '0;
      copy_queue_count <= '0;
      copy_queue_room  <= 1'b1;
      copy_queue_empty <= 1'b1;
    end else begin
      logic [2:0] count;
      count = copy_queue_count + 3'(copy_push) - 3'(copy_pop);
      if (copy_push) copy_queue_wr <= copy_queue_wr + 1'b1;
      if (copy_pop) copy_queue_rd <= copy_queue_rd + 1'b1;
      copy_queue_count <= count;
      copy_queue_room  <= count < 3'd2;
      copy_queue_empty <= count == '0;
    end
  end

  assign stage_rd_en     = copy_advance;
  assign stage_rd_addr   = {level[1], issue_index[6:0]};
  assign stage_rd_parity = level[0];
  // the scan reads the picked entry's child straight away, so it is there two cycles later
  assign reclaim_rd_addr = state == S_RC_SCAN ? {rc_index, rc_slot, rc_group, rc_pick} : {rc_index, rc_slot, rc_entry};

  logic [1:0] stage_answers;

  always_comb begin
    stage_answers = '0;
    for (int b = 0; b < 2; b++)
      if (eng_rsp_valid[b] && eng_rsp[b].kind == SRAM_READ && eng_rsp[b].id[5:4] == ID_STAGE && !eng_rsp[b].id[3])
        stage_answers = stage_answers + 2'd1;
  end

  // staging writes straight from the SRAM answers
  always_comb begin
    stage_wr_en     = '0;
    stage_wr_addr   = '0;
    stage_wr_data   = '0;
    reclaim_wr_en   = 1'b0;
    reclaim_wr_addr = '0;
    reclaim_wr_data = '0;
    for (int b = 0; b < 2; b++) begin
      if (eng_rsp_valid[b] && eng_rsp[b].kind == SRAM_READ && eng_rsp[b].id[5:4] == ID_STAGE) begin
        if (eng_rsp[b].id[3]) begin
          reclaim_wr_en   = 1'b1;
          reclaim_wr_addr = {POOLS > 1 ? eng_rsp[b].id[0] : 1'b0, eng_rsp[b].id[1], eng_rsp[b].addr[6:0]};
          reclaim_wr_data = {is_pointer(eng_rsp[b].rdata), eng_rsp[b].rdata[12:0]};
        end else begin
          stage_wr_en[eng_rsp[b].id[0]]   = 1'b1;
          stage_wr_addr[eng_rsp[b].id[0]] = {eng_rsp[b].id[1], eng_rsp[b].addr[6:0]};
          stage_wr_data[eng_rsp[b].id[0]] = {eng_rsp[b].rdata != '0, eng_rsp[b].rdata};
        end
      end
    end
  end

  assign scrub_ready    = state == S_IDLE && !freeze && !inject_pending;
  always_ff @(posedge clk) hold_check_vol <= req.op == OP_CLONE ? req.vol2 : req.vol;

  // table operations
  function automatic cnt_op_t count_read(logic [NODE_BITS-1:0] node, logic [1:0] lvl);
    return '{valid: 1'b1, addr: node, write: 1'b0, replace: 1'b0, down: 1'b0,
             value: '0, zero_set: '0, tag: {TAG_PATH, lvl}};
  endfunction

  function automatic cnt_op_t count_step(logic [NODE_BITS-1:0] node, logic down, logic queue);
    return '{valid: 1'b1, addr: node, write: 1'b1, replace: 1'b0, down: down,
             value: '0, zero_set: queue ? CNT_QUEUED : '0, tag: '0};
  endfunction

  function automatic cnt_op_t count_set(logic [NODE_BITS-1:0] node, logic [CNT_W-1:0] value);
    return '{valid: 1'b1, addr: node, write: 1'b1, replace: 1'b1, down: 1'b0,
             value: value, zero_set: '0, tag: '0};
  endfunction

  function automatic occ_op_t occ_read(logic [NODE_BITS-1:0] node, logic [3:0] tag);
    return '{valid: 1'b1, addr: node, write: 1'b0, replace: 1'b0, down: 1'b0, value: '0, tag: tag};
  endfunction

  function automatic occ_op_t occ_step(logic [NODE_BITS-1:0] node, logic down);
    return '{valid: 1'b1, addr: node, write: 1'b1, replace: 1'b0, down: down, value: '0, tag: '0};
  endfunction

  function automatic occ_op_t occ_set(logic [NODE_BITS-1:0] node, logic [OCC_W-1:0] value);
    return '{valid: 1'b1, addr: node, write: 1'b1, replace: 1'b1, down: 1'b0, value: value, tag: '0};
  endfunction

  function automatic sram_req_t write_req(logic [NODE_BITS-1:0] node, logic [6:0] index, entry_t value);
    return '{kind: SRAM_WRITE, addr: entry_address(node, index), wdata: {8'd0, value}, id: {ID_WRITE, 4'd0}};
  endfunction

  function automatic sram_req_t read_req(logic [NODE_BITS-1:0] node, logic [6:0] index, logic [5:0] id);
    return '{kind: SRAM_READ, addr: entry_address(node, index), wdata: '0, id: id};
  endfunction

  function automatic row_t with_generation(row_t r);
    row_t n;
    n = r;
    n.generation = r.generation + 1'b1;
    return n;
  endfunction

  // Staging masks and their read count, registered in turn. The plan settles at least
  // four cycles before staging starts.
  logic [3:0][3:0] stage_count, stage_copied;
  logic [5:0]      stage_groups_total;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      stage_mask[k]   <= path_map[k] | group_bit(seg_index(req.seg, 2'(k)));
      stage_count[k]  <= 4'($countones(stage_mask[k]));
      stage_copied[k] <= 2'(k) >= lowest && 2'(k) <= copy_top ? stage_count[k] : '0;
    end
    stage_groups_total <= 6'(stage_copied[0]) + 6'(stage_copied[1]) + 6'(stage_copied[2]) +
                          6'(stage_copied[3]);
  end

  // The table operations each state issues, chosen by the state alone
  cnt_op_t cnt_op_now;
  occ_op_t occ_op_now;

  always_comb begin
    logic [1:0]           l;
    logic [NODE_BITS-1:0] alloc_node;
    logic                 alloc_bank;
    l          = path_d1 - 2'(path_index);
    alloc_bank = alloc_new ? alloc_bank_new[alloc_level[1:0]] : alloc_bank_copy[alloc_level[1:0]];
    alloc_node = {free_head[list_index(rsp_pool, alloc_bank)], alloc_bank};
    cnt_op_now = count_set(rc_node, '0);
    occ_op_now = occ_set(rc_node, '0);
    case (state)
      S_PATH_READ: begin
        cnt_op_now = count_read(walk_node[l], l);
        occ_op_now = occ_read(walk_node[l], {TAG_PATH, l});
      end
      S_ALLOC: begin
        cnt_op_now = count_set(alloc_node, 18'd1);
        occ_op_now = occ_set(alloc_node, {1'b1, alloc_new ? 8'd1 : copy_occ[alloc_level[1:0]]});
      end
      S_COPY:
        cnt_op_now = count_step(stage_rd_data[12:0], 1'b0, 1'b0);
      S_PUB_WRITE:
        cnt_op_now = count_step(walk_node[copy_top], 1'b1, 1'b0);
      S_BOTTOM: begin
        cnt_op_now = count_step(walk_node[lowest - 2'd1], 1'b1, 1'b0);
        occ_op_now = occ_step(walk_node[lowest], bottom_zero);
      end
      S_CLR_WRITE:
        occ_op_now = occ_step(walk_node[lowest], 1'b1);
      S_CASCADE: begin
        if (level == 2'd3 || level < cascade_low) cnt_op_now = count_step(walk_node[level], 1'b1, 1'b0);
        else cnt_op_now = count_set(walk_node[level], '0);
        occ_op_now = occ_set(walk_node[level], '0);
      end
      S_CREATE_ALLOC: begin
        cnt_op_now = count_set({free_head[list_index(rsp_pool, req.vol[0])], req.vol[0]}, 18'd1);
        occ_op_now = occ_set({free_head[list_index(rsp_pool, req.vol[0])], req.vol[0]}, {1'b1, 8'd0});
      end
      S_VOL_BODY:
        cnt_op_now = count_step(row.root, req.op != OP_CLONE, req.op != OP_CLONE);
      S_RC_COUNT:
        occ_op_now = occ_read(rc_node, {TAG_RECLAIM, 2'b00});
      S_RC_ACT: begin
        cnt_op_now = count_step(reclaim_rd_data[12:0], 1'b1, 1'b1);
        occ_op_now = occ_step(rc_node, 1'b1);
      end
      S_RC_QUARANTINE:
        cnt_op_now = count_set(rc_node, CNT_QUARANTINED);
      default: ;
    endcase
  end

  always_comb begin
    logic [1:0] l;
    l = path_d1 - 2'(path_index);
    map_op_now = '0;
    case (state)
      S_PATH_READ:
        map_op_now = '{valid: 1'b1, addr: walk_node[l], kind: MAP_READ, bits: '0, tag: {TAG_PATH, l}};
      S_NEW:
        map_op_now = map_set(new_node[level], {1'b0, group_bit(seg_index(req.seg, level))});
      S_BOTTOM:
        map_op_now = map_set(walk_node[lowest], {1'b0, group_bit(seg_index(req.seg, lowest))});
      S_COPY_LEVEL:
        map_op_now = map_set(new_node[level], {1'b0, stage_groups[level] | group_bit(seg_index(req.seg, level))});
      S_INJECT:
        map_op_now = map_set({inject_word[19:8], inject_bank}, {1'b1, group_bit(inject_word[7:1])});
      S_CASCADE:
        if (level != 2'd3 && level >= cascade_low)
          map_op_now = '{valid: 1'b1, addr: walk_node[level], kind: MAP_CLEAR, bits: '0, tag: '0};
      S_RC_FREE:
        map_op_now = '{valid: 1'b1, addr: rc_node, kind: MAP_CLEAR, bits: '0, tag: '0};
      default: ;
    endcase
  end

  // the stamp each state writes, chosen by the state alone like the request data
  logic [10:0] stamp_slot_now;

  always_comb begin
    case (state)
      S_INJECT:    stamp_slot_now = entry_slot({inject_word[19:8], inject_bank}, inject_word[7:1], 1'b0);
      S_SETTLE:    stamp_slot_now = entry_slot({inject_word[19:8], inject_bank}, inject_word[7:1], 1'b1);
      S_PUB_WRITE: stamp_slot_now = copy_top == d1 ? volume_slot(req.vol)
                                                   : entry_slot(walk_node[copy_top + 2'd1],
                                                                seg_index(req.seg, copy_top + 2'd1), 1'b1);
      S_BOTTOM, S_CLR_WRITE:
                   stamp_slot_now = entry_slot(walk_node[lowest], seg_index(req.seg, lowest), lowest != '0);
      S_CASCADE:   stamp_slot_now = entry_slot(walk_node[level], seg_index(req.seg, level), level != '0);
      S_CREATE_ROOT:
                   stamp_slot_now = volume_slot(req.vol);
      default:     stamp_slot_now = volume_slot(hold_check_vol);
    endcase
  end

  // Staging reads two levels at a time, one in each bank, since path levels alternate banks
  sram_req_t [1:0] stage_issue_data;
  logic            stage_pair;

  assign stage_pair = level != lowest;

  always_comb begin
    logic [1:0] lower;
    lower = level - 2'd1;
    for (int b = 0; b < 2; b++) begin
      if (walk_node[level][0] == 1'(b))
        stage_issue_data[b] = read_req(walk_node[level], issue_index[6:0], {ID_STAGE, 2'b00, level});
      else
        stage_issue_data[b] = read_req(walk_node[lower], issue_index[6:0], {ID_STAGE, 2'b00, lower});
    end
  end

  always_ff @(posedge clk) begin
    stamp_write_slot <= stamp_slot_now;
    stamp_write_seq  <= state == S_INJECT ? seq_next : state == S_SETTLE ? seq_next - 1'b1 : seq;
  end

  // The request each state issues, chosen by the state alone, so that the conditions of
  // a state drive only the register enables.
  sram_req_t issue_data;

  always_comb begin
    case (state)
      S_INJECT:
        issue_data = '{kind: SRAM_XOR, addr: inject_word[19:1],
                       wdata: inject_word[0] ? {inject_mask, 36'd0} : {36'd0, inject_mask},
                       id: {ID_WRITE, 4'd0}};
      S_SCRUB_READ:
        issue_data = read_req({scrub_addr_q[18:7], scrub_bank_q}, scrub_addr_q[6:0], {ID_SCRUB, 4'd0});
      S_SCRUB_WRITE:
        issue_data = write_req({scrub_addr_q[18:7], scrub_bank_q}, scrub_addr_q[6:0], scrub_data);
      S_NEW:
        issue_data = write_req(new_node[level], seg_index(req.seg, level),
                               level == 2'd0 ? bottom_value : make_pointer(level, new_node[level - 2'd1]));
      S_PUB_WRITE:
        issue_data = write_req(walk_node[copy_top + 2'd1], seg_index(req.seg, copy_top + 2'd1),
                               make_pointer(copy_top + 2'd1, new_node[copy_top]));
      S_BOTTOM:
        issue_data = write_req(walk_node[lowest], seg_index(req.seg, lowest),
                               (req.op == OP_SET && lowest != 2'd0) ? make_pointer(lowest, new_node[lowest - 2'd1])
                                                                    : bottom_value);
      S_CLR_WRITE:
        issue_data = write_req(walk_node[lowest], seg_index(req.seg, lowest), '0);
      S_CASCADE:
        issue_data = write_req(walk_node[level], seg_index(req.seg, level), '0);
      S_RC_ACT:
        issue_data = write_req(rc_node, rc_entry, '0);
      S_WIPE:
        issue_data = write_req(wipe_node, wipe_index[6:0], '0);
      default:
        issue_data = write_req(copy_head.node, copy_head.index, copy_head.value);
    endcase
  end

  // Mirror decisions at the end of a commit. A host update that passed its checks goes to
  // the partner if it was taken with its slots reserved and the mirror was still active
  // when the loop took it, and is answered MIRROR_DOWN otherwise.
  logic        answer_would, answer_down, answer_held, respond_push, respond_go, resync_fault;
  logic [63:0] result_data;

  always_comb begin
    answer_would = IS_D && !from_record && !refused && status != ST_NOT_OWNER && status != ST_BAD_REQUEST;
    answer_down  = answer_would && !mirrored;
    answer_held  = answer_would && mirrored;
    respond_push = answer_held && (req.op != OP_RESYNC || (req.mode != 2'd0 && status == ST_OK));
    respond_go   = !track_full && (!IS_D || record_room);
    resync_fault = status != ST_OK && status != ST_INVALID;
    result_data  = status == ST_OK ? rsp_data : '0;

    record_queue = IS_D && !freeze &&
                   ((state == S_RESPOND && respond_go && respond_push) ||
                    (state == S_RESYNC_DROP && record_room) ||
                    (state == S_RESYNC_STEP && !resync_fault && record_room));
    record_write = IS_D && (state == S_RESPOND || state == S_RESYNC_DROP || state == S_RESYNC_STEP);
    reserve_release       = IS_D && !freeze && state == S_RESPOND && respond_go && reserved_here;
    reserve_release_slots = record_slots(req);
    rewalk_seg            = resync_walk ? resync_seg : req.seg;
  end

  // the record each state sends, in the owner's format
  always_comb begin
    logic [3:0]  op;
    logic [7:0]  vol, vol2;
    logic [1:0]  depth;
    logic        pool;
    logic [31:0] segment_word, mask_word, slot_word;
    logic [63:0] descriptor;
    op           = req.op;
    vol          = req.vol;
    vol2         = '0;
    depth        = before_depth;
    pool         = before_pool;
    segment_word = '0;
    mask_word    = '0;
    slot_word    = '0;
    descriptor   = '0;
    case (state)
      S_RESYNC_DROP: op = OP_DROP;
      S_RESYNC_STEP: begin
        if (status == ST_OK) begin
          op           = OP_SET;
          segment_word = {flag_entry[59:56], resync_seg};
          mask_word    = flag_entry[31:0];
          slot_word    = {8'd0, flag_entry[55:32]};
          descriptor   = flag_entry;
        end else begin
          op           = OP_CLEAR;
          segment_word = {4'd0, resync_seg};
          mask_word    = '1;
        end
      end
      default: begin
        case (req.op)
          OP_CREATE: begin
            depth = req.depth_m1;
            pool  = own_id;
          end
          OP_SET: begin
            segment_word = {req.flags, req.seg};
            mask_word    = req.mask;
            slot_word    = {8'd0, req.slot};
            descriptor   = result_data;
          end
          OP_CLEAR: begin
            segment_word = {4'd0, req.seg};
            mask_word    = req.mask;
            descriptor   = result_data;
          end
          OP_CLONE: vol2 = req.vol2;
          OP_DRAIN: begin
            vol   = '0;
            depth = '0;
            pool  = own_id;
          end
          OP_RESYNC: begin
            if (req.mode == 2'd1) begin
              op = OP_RESTART;
            end else begin
              op    = OP_CLONE;
              vol   = req.vol2;
              vol2  = req.vol;
              depth = source_depth;
              pool  = source_pool;
            end
          end
          default: ;
        endcase
      end
    endcase
    record_words[0] = {op, vol, vol2, depth, pool, own_id, 8'd0};
    record_words[1] = segment_word;
    record_words[2] = mask_word;
    record_words[3] = slot_word;
    record_words[4] = descriptor[63:32];
    record_words[5] = descriptor[31:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= S_INIT;
      loop_req_valid <= '0;
      issued_now     <= '0;
      writes_done    <= '0;
      fsm_cnt_op     <= '0;
      fsm_occ_op     <= '0;
      fsm_map_op     <= '0;
      fsm_free_push  <= '0;
      free_pop       <= '0;
      queue_pop      <= '0;
      fsm_vt_read    <= 1'b0;
      row_pipe       <= '0;
      row2_pipe      <= '0;
      vt_write       <= 1'b0;
      stamp_write    <= 1'b0;
      stamp_pipe     <= '0;
      track_push     <= 1'b0;
      host_pop       <= 1'b0;
      record_pop     <= 1'b0;
      host_rewalk    <= 1'b0;
      record_rewalk  <= 1'b0;
      extend_pending <= 1'b0;
      error_valid    <= 1'b0;
      loop_mark      <= 1'b0;
      loop_resynced  <= 1'b0;
      loop_owner     <= 1'b0;
      diverge_check  <= 1'b0;
      diverge_log    <= 1'b0;
      from_record    <= 1'b0;
      prefer_record  <= 1'b0;
      refused        <= 1'b0;
      resync_walk    <= 1'b0;
      seq_next       <= 16'd1;
      rc_checked     <= '0;
      rc_unstage     <= '0;
      rc_flush       <= 1'b0;
      stage_returned <= '0;
      stage_bad      <= 1'b0;
      reclaim_steps  <= '0;
      scrub_steps    <= '0;
      quarantines    <= '0;
      forced_busy    <= '0;
      rewalks        <= '0;
      inject_pending <= 1'b0;
      wiped          <= 1'b0;
      scrub_back     <= 1'b0;
      pipe1_valid    <= 1'b0;
      pipe2_valid    <= 1'b0;
      even_pending   <= 1'b0;
      even_open      <= 1'b0;
      fwd_valid      <= 1'b0;
      forwards       <= '0;
      even_settle    <= 1'b0;
    end else begin
      fsm_cnt_op    <= cnt_op_now;
      fsm_occ_op    <= occ_op_now;
      fsm_cnt_op.valid <= 1'b0;
      fsm_occ_op.valid <= 1'b0;
      fsm_map_op    <= map_op_now;
      fsm_map_op.valid <= 1'b0;
      issued_now    <= '0;
      fsm_free_push <= '0;
      free_pop      <= '0;
      queue_pop     <= '0;
      fsm_vt_read   <= 1'b0;
      vt_write      <= 1'b0;
      stamp_write   <= 1'b0;
      track_push    <= 1'b0;
      rc_unstage    <= '0;
      rc_flush      <= 1'b0;
      host_pop      <= 1'b0;
      record_pop    <= 1'b0;
      host_rewalk   <= 1'b0;
      record_rewalk <= 1'b0;
      if (track_push) extend_pending <= 1'b0;
      error_valid   <= 1'b0;
      loop_mark     <= 1'b0;
      loop_resynced <= 1'b0;
      loop_owner    <= 1'b0;
      even_settle   <= 1'b0;

      if (inject_go) inject_pending <= 1'b1;

      // A partner's SET or CLEAR whose result differs from the owner's. The bytes are
      // compared in the cycle after the commit, while the descriptor is still at the
      // head, and the entry is logged a cycle later, before the loop takes the next one.
      diverge_check <= 1'b0;
      diverge_log   <= diverge_check;
      for (int i = 0; i < 8; i++) diverge_bytes[i] <= result_data[8*i +: 8] != req_desc[8*i +: 8];
      if (diverge_check) diverge_entry <= {4'd4, req.vol, req.seg[19:0]};
      if (diverge_log && diverge_bytes != '0) begin
        error_valid <= 1'b1;
        error_entry <= diverge_entry;
      end

      // The tracking entry follows the state every cycle, and only track_push carries the
      // conditions, which keeps them off the entry's enables.
      track_new.has_rsp     <= state != S_INJECT && !from_record;
      track_new.record      <= state != S_INJECT && from_record;
      track_new.rsp.op      <= req.op;
      track_new.rsp.tag     <= req.tag;
      track_new.rsp.status  <= answer_down ? ST_MIRROR_DOWN : status;
      track_new.rsp.map     <= {15'd0, refused};
      track_new.stamp       <= req.stamp;
      track_new.rsp.data    <= status == ST_OK && !answer_down && !(IS_D && req.op == OP_RESYNC) ? rsp_data : '0;
      track_new.held        <= answer_held;
      track_new.mark_valid  <= IS_D && req.op != OP_DRAIN;
      track_new.mark_vol    <= !IS_D ? '0 : req.op == OP_CLONE ? req.vol2 : req.vol;
      track_new.record_mark <= IS_D ? records_queued : '0;
      track_new.record_own  <= respond_push;
      track_new.seq        <= state == S_INJECT ? seq_next : seq;
      track_new.snap[0]    <= writes_issued[0] + 16'(issued_now[0]) + 16'(state == S_INJECT && !inject_bank);
      track_new.snap[1]    <= writes_issued[1] + 16'(issued_now[1]) + 16'(state == S_INJECT && inject_bank);

      // a row the loop writes while an even generation is pending goes into it
      if (even_fire) even_pending <= 1'b0;
      if (vt_write && even_pending && vt_write_vol == even_vol) begin
        even_row.valid    <= vt_write_row.valid;
        even_row.depth_m1 <= vt_write_row.depth_m1;
        even_row.root     <= vt_write_row.root;
        even_row.pool     <= vt_write_row.pool;
      end

      // The request data follows the state whenever the bank's output is free, and only the
      // valid bit carries the conditions of the state.
      for (int b = 0; b < 2; b++) begin
        if (loop_req_valid[b] && eng_req_ready[b]) loop_req_valid[b] <= 1'b0;
        if (loop_free[b]) loop_req[b] <= state == S_STAGE_ISSUE ? stage_issue_data[b] : issue_data;
      end

      // answers to the loop's own requests
      stage_returned <= stage_returned + 10'(stage_answers);
      for (int b = 0; b < 2; b++) begin
        if (eng_rsp_valid[b]) begin
          if (eng_rsp[b].kind != SRAM_READ) begin
            writes_done[b] <= writes_done[b] + 1'b1;
          end else if (eng_rsp[b].id[5:4] == ID_STAGE && !eng_rsp[b].id[3]) begin
            if (eng_rsp[b].uncorrectable) stage_bad <= 1'b1;
            if (eng_rsp[b].rdata != '0) stage_groups[eng_rsp[b].id[1:0]][eng_rsp[b].addr[6:4]] <= 1'b1;
          end else if (eng_rsp[b].id[5:4] == ID_SCRUB) begin
            scrub_back  <= 1'b1;
            scrub_data  <= eng_rsp[b].rdata;
            scrub_fixed <= eng_rsp[b].corrected;
            scrub_unc   <= eng_rsp[b].uncorrectable;
          end
        end
      end

      // rows come out of the volume RAM two cycles after the loop's read
      row_pipe <= {row_pipe[0], fsm_vt_read && !fsm_vt_second};
      row2_pipe <= {row2_pipe[0], fsm_vt_read && fsm_vt_second};
      if (row_pipe[1]) begin
        row       <= vt_read_row;
        row_owner <= owner[req.vol[$clog2(VOLUMES)-1:0]];
      end
      if (row2_pipe[1]) begin
        row2       <= vt_read_row;
        row2_owner <= owner[req.vol2[$clog2(VOLUMES)-1:0]];
      end

      if (cnt_res_valid && cnt_res_tag[3:2] == TAG_PATH) path_count[cnt_res_tag[1:0]] <= cnt_res_new[15:0];
      if (occ_res_valid && occ_res_tag[3:2] == TAG_PATH) path_occ[occ_res_tag[1:0]] <= occ_res_new[7:0];
      if (map_res_valid && map_res_tag[3:2] == TAG_PATH) begin
        path_map[map_res_tag[1:0]]      <= map_res[7:0];
        path_injected[map_res_tag[1:0]] <= map_res[8];
      end
      // the zero and one tests of the remaining count are kept beside it, off the scan's path
      if (occ_res_valid && occ_res_tag[3:2] == TAG_RECLAIM) begin
        rc_remaining[rc_index] <= occ_res_new[7:0];
        rc_empty[rc_index]     <= occ_res_new[7:0] == 8'd0;
        rc_last[rc_index]      <= occ_res_new[7:0] == 8'd1;
      end

      // Stamp reads come back three cycles after they are issued. A stamp is newer than the
      // horizon of the read it checks when it is younger, counted back from this commit.
      // The row comes first and the levels top-down, so the first hit is the highest.
      // A refused head reads no stamp. Its answer from a stale slot would land after the
      // next update has cleared stale, and would pin that update's rewalk level.
      stamp_pipe     <= {stamp_pipe[2:0], !freeze && ((state == S_PATH_READ && !counts_only) ||
                                                      (state == S_ROW_READ && path_first && !second_walk &&
                                                       !refused))};
      stamp_horizon1 <= stamp_read_horizon;
      stamp_horizon2 <= stamp_horizon1;
      stamp_level1   <= stamp_read_level;
      stamp_level2   <= stamp_level1;
      stamp_level3   <= stamp_level2;
      stamp_age      <= seq - stamp_read_seq;
      horizon_age    <= seq - stamp_horizon2;
      if (stamp_pipe[3] && stamp_age < horizon_age) begin
        stale <= 1'b1;
        if (!stale) stale_level <= stamp_level3;
      end

      // copy writes leave the queue while the copy states run
      if (copy_pop) begin
        loop_req_valid[copy_head.node[0]] <= 1'b1;
        issued_now[copy_head.node[0]] <= 1'b1;
      end

      if (!freeze) begin
        case (state)

          S_INIT: if (!filling) state <= S_IDLE;

          S_IDLE: begin
            if (inject_pending) begin
              state <= S_INJECT;
            end else if (scrub_valid) begin
              scrub_bank_q <= scrub_bank;
              scrub_addr_q <= scrub_addr;
              state        <= S_SCRUB_READ;
            end else if (host_take || record_take) begin
              // A late host head goes ahead of a waiting record, because refusing it takes
              // a few cycles and a record ahead of it could hold it for a whole update.
              logic pick, refuse;
              pick   = record_take && (!host_take || prefer_record) && !(host_take && host_late);
              refuse = !pick && host_late;
              from_record   <= pick;
              prefer_record <= !pick;
              refused       <= refuse;
              req           <= pick ? record_req : host_req;
              mirrored      <= IS_D && !pick && head_reserved && mirror_active;
              reserved_here <= IS_D && !pick && head_reserved;
              resync_walk   <= 1'b0;
              second_walk   <= 1'b0;
              first_row     <= 1'b1;
              state         <= S_ROW_READ;
            end
          end

          // ordered error injection
          S_INJECT: begin
            if (loop_free[inject_bank] && !track_full) begin
              loop_req_valid[inject_bank] <= 1'b1;
              issued_now[inject_bank] <= 1'b1;
              fsm_map_op.valid <= 1'b1;
              stamp_write      <= 1'b1;
              // every reclaim head is read again before its next step
              rc_flush          <= 1'b1;
              inject_pending    <= 1'b0;
              track_push <= 1'b1;
              seq_next   <= seq_next + 1'b1;
              wait_count <= '0;
              state      <= S_SETTLE;
            end
          end

          // scrub: re-read once the bank's writes are through, write back only a corrected word
          S_SCRUB_READ: if (bank_drained[scrub_bank_q] && loop_free[scrub_bank_q]) begin
            loop_req_valid[scrub_bank_q] <= 1'b1;
            scrub_back <= 1'b0;
            state      <= S_SCRUB_WAIT;
          end

          S_SCRUB_WAIT: if (scrub_back) begin
            scrub_steps <= scrub_steps + 1'b1;
            state <= scrub_fixed && !scrub_unc ? S_SCRUB_WRITE : S_IDLE;
          end

          S_SCRUB_WRITE: if (loop_free[scrub_bank_q]) begin
            loop_req_valid[scrub_bank_q] <= 1'b1;
            issued_now[scrub_bank_q] <= 1'b1;
            state <= S_IDLE;
          end

          // volume rows, and the update's own registers when it is new to the loop
          S_ROW_READ: begin
            first_row <= 1'b0;
            if (first_row) begin
              req_desc     <= record_desc;
              seq          <= seq_next;
              forced_steps <= '0;
              drain_steps  <= '0;
              rsp_data     <= '0;
              status       <= ST_OK;
            end
            walk_node    <= head_node;
            walk_bad     <= head_bad;
            walk_stop    <= head_stop;
            walk_walked  <= walk_head_walked;
            fsm_vt_read   <= 1'b1;
            fsm_vt_second <= 1'b0;
            fsm_vt_vol    <= req.vol;
            wait_count    <= '0;
            state         <= S_ROW_WAIT;

            // SET and CLEAR read the volume's stamp now and go on to the path reads, on the
            // walk's depth, and the row is checked once it has arrived
            if (path_first && !refused) begin
              path_d1         <= head_depth_m1;
              path_index      <= '0;
              counts_only     <= second_walk;
              check_pending   <= 1'b1;
              entry_load      <= 1'b1;
              stale           <= 1'b0;
              stamp_read_slot    <= volume_slot(req.vol);
              stamp_read_horizon <= head_horizon_row;
              stamp_read_level   <= 3'b100;
              state           <= S_PATH_READ;
            end

            // RESYNC mode 0 starts from these, loaded here rather than under the
            // request checks to keep them off the check logic's long paths
            if (!resync_walk) begin
              resync_seg    <= req.seg;
              resync_left   <= req.count_m1;
              resync_status <= ST_OK;
            end

            // A refused head passes through here for its own registers and is answered.
            // Deciding this in the idle state put the refusal on the clears of rsp_data.
            if (refused) begin
              status <= ST_BUSY;
              state  <= S_RESPOND;
            end
          end

          S_ROW_WAIT: begin
            wait_count <= wait_count + 1'b1;
            if (wait_count == 3'd0) begin
              fsm_vt_read   <= 1'b1;
              fsm_vt_second <= 1'b1;
              fsm_vt_vol    <= req.vol2;
            end
            if (wait_count == 3'd3) state <= S_CHECK;
          end

          S_CHECK: begin
            rsp_pool <= IS_D ? row.pool : 1'b0;
            path_d1     <= row.depth_m1;
            path_index  <= '0;
            counts_only <= second_walk;
            check_pending <= 1'b0;
            stale       <= 1'b0;
            before_depth <= row.depth_m1;
            before_pool  <= row.pool;
            source_depth <= row2.depth_m1;
            source_pool  <= row2.pool;
            if (IS_D && !from_record && req.op != OP_DRAIN &&
                (row_owner != own_id ||
                 ((req.op == OP_CLONE || (req.op == OP_RESYNC && req.mode == 2'd2)) &&
                  row2_owner != own_id))) begin
              status <= ST_NOT_OWNER;
              state  <= S_RESPOND;
            end else begin
              case (req.op)
                OP_CREATE: begin
                  rsp_pool <= IS_D ? (from_record ? req.tag[1] : own_id) : 1'b0;
                  if (row.valid) begin
                    status <= ST_CONFLICT;
                    state  <= S_RESPOND;
                  end else begin
                    need <= '0;
                    need[req.vol[0]] <= 3'd1;
                    wait_count <= '0;
                    state <= S_RESERVE;
                  end
                end
                OP_CLONE, OP_DROP: begin
                  if (!row.valid) begin
                    status <= ST_INVALID;
                    state  <= S_RESPOND;
                  end else if (req.op == OP_CLONE && row2.valid) begin
                    status <= ST_CONFLICT;
                    state  <= S_RESPOND;
                  end else begin
                    odd_next <= 2'd2;
                    state    <= S_ODD_HOLD;
                  end
                end
                OP_DRAIN: begin
                  rsp_pool <= IS_D ? (from_record ? req.tag[1] : own_id) : 1'b0;
                  state    <= S_DRAIN_LOOP;
                end
                // a partner's RESTART drops the volume if it is valid, then creates it
                OP_RESTART: begin
                  if (!IS_D || !from_record) begin
                    status <= ST_BAD_REQUEST;
                    state  <= S_RESPOND;
                  end else begin
                    rsp_pool <= req.tag[1];
                    need <= '0;
                    need[req.vol[0]] <= 3'd1;
                    wait_count <= '0;
                    odd_next <= 2'd2;
                    state <= row.valid ? S_ODD_HOLD : S_RESERVE;
                  end
                end
                // Mode 0 walks each segment again at the commit, after every earlier write
                // has been issued, and sends one record per segment. Without the mirror the
                // answer is MIRROR_DOWN whatever the walks would find, so they are left out.
                OP_RESYNC: begin
                  if (!IS_D) begin
                    status <= ST_BAD_REQUEST;
                    state  <= S_RESPOND;
                  end else if (resync_walk) begin
                    entry_load <= 1'b1;
                    state      <= S_PATH_READ;
                  end else if (!row.valid) begin
                    status <= ST_INVALID;
                    state  <= S_RESPOND;
                  end else if (req.mode == 2'd0 && resync_beyond) begin
                    status <= ST_RANGE;
                    state  <= S_RESPOND;
                  end else if (req.mode == 2'd2 && !row2.valid) begin
                    status <= ST_INVALID;
                    state  <= S_RESPOND;
                  end else if (!mirrored || req.mode == 2'd1) begin
                    state <= S_RESPOND;
                  end else if (req.mode == 2'd2) begin
                    state <= S_RESYNC_DROP;
                  end else begin
                    resync_walk   <= 1'b1;
                    state         <= S_REWALK_DRAIN;
                  end
                end
                default: begin
                  status <= ST_BAD_REQUEST;
                  state  <= S_RESPOND;
                end
              endcase
            end
          end

          // Stamps of the volume row and of each entry the walk read, to be checked against
          // the walk's horizon, and the counts and occupancies of the path nodes.
          S_PATH_READ: begin
            logic [1:0] l;
            l = path_d1 - 2'(path_index);
            if (entry_load) walk_entry[walk_stop] <= head_entry;
            entry_load <= 1'b0;
            stamp_read_slot    <= entry_slot(walk_node[l], seg_index(req.seg, l), l != '0);
            stamp_read_horizon <= head_horizon;
            stamp_read_level   <= {1'b0, l};
            fsm_cnt_op.valid <= 1'b1;
            fsm_occ_op.valid <= 1'b1;
            fsm_map_op.valid <= 1'b1;
            path_index <= path_index + 1'b1;
            wait_count <= '0;
            if (path_index == 3'(path_d1 - walk_stop)) state <= S_PATH_WAIT;
          end

          // A stale walk on the path of the commit just before takes that commit's path and
          // reads the counts again, instead of walking again.
          // The row of a SET or CLEAR is there by the third cycle, and its checks are made then.
          // The first plan stage takes the counts in the fifth, with the stamps.
          S_PATH_WAIT: begin
            entry_t e;
            logic   found;
            wait_count <= wait_count + 1'b1;
            if (wait_count == 3'd2) begin
              rsp_pool     <= IS_D ? row.pool : 1'b0;
              before_depth <= row.depth_m1;
              before_pool  <= row.pool;
              check_rewalk <= !second_walk && (!walk_walked || path_d1 != row.depth_m1 ||
                                               walk_node[row.depth_m1] != row.root);
              check_fault  <= 1'b1;
              if (IS_D && !from_record && row_owner != own_id) check_status <= ST_NOT_OWNER;
              else if (!row.valid) check_status <= ST_INVALID;
              else if (out_of_range(req.seg, row.depth_m1)) check_status <= ST_RANGE;
              else check_fault <= 1'b0;
            end

            e = walk_entry[walk_stop];
            flag_entry     <= e;
            flag_bad       <= walk_bad[walk_stop];
            flag_zero      <= e == '0;
            flag_malformed <= malformed(e, walk_stop, walk_node[walk_stop]);
            flag_noop      <= (e[31:0] & ~req.mask) == e[31:0];
            flag_empty     <= (e[31:0] & ~req.mask) == '0 && e[31:0] != '0;
            found = 1'b0;
            for (int k = 3; k >= 1; k--)
              if (2'(k) <= d1 && 2'(k) > walk_stop && path_count[k-1] == '0) found = 1'b1;
            flag_refcount <= found;
            found = 1'b0;
            for (int k = 0; k < 4; k++) begin
              flag_on_path[k]      <= 2'(k) <= d1 && 2'(k) >= walk_stop;
              flag_count_shared[k] <= path_count[k] > 16'd1;
              flag_count_one[k]    <= path_count[k] == 16'd1;
              flag_occ_one[k]      <= path_occ[k] == 8'd1;
              if (2'(k) <= d1 && 2'(k) >= walk_stop && path_count[k] > 16'd1) found = 1'b1;
            end
            flag_shared <= found;

            if (wait_count == 3'd4) begin
              check_pending <= 1'b0;
              if (check_pending && check_fault) begin
                status <= check_status;
                state  <= S_RESPOND;
              end else if (check_pending && check_rewalk) begin
                rewalk_partial <= 1'b0;
                state          <= S_REWALK_DRAIN;
              end else if (!stale || counts_only) begin
                state <= S_EVAL_PLAN;
              end else if (fwd_hit) begin
                forwards    <= forwards + 1'b1;
                second_walk <= 1'b1;
                counts_only <= 1'b1;
                walk_node   <= fwd_node;
                walk_stop   <= fwd_stop;
                walk_bad    <= '0;
                for (int k = 0; k < 4; k++)
                  walk_entry[k] <= 2'(k) > fwd_stop ? make_pointer(2'(k), fwd_node[k - 1]) : fwd_entry;
                path_d1       <= d1;
                path_index    <= '0;
                check_pending <= 1'b0;
                state         <= S_PATH_READ;
              end else begin
                // the levels above the stale entry still hold, so the walk goes on from it
                rewalk_partial <= !stale_level[2];
                state          <= S_REWALK_DRAIN;
              end
            end
          end

          // the second walk reads behind every write the loop has issued
          S_REWALK_DRAIN: if (loop_req_valid == '0) begin
            if (!resync_walk) rewalks <= rewalks + 1'b1;
            host_rewalk       <= !from_record;
            record_rewalk     <= from_record;
            rewalk_from_level <= rewalk_partial && !resync_walk;
            rewalk_level      <= stale_level[1:0];
            second_walk <= 1'b1;
            wait_count  <= '0;
            state       <= S_REWALK_WAIT;
          end

          S_REWALK_WAIT: begin
            if (wait_count != 3'd3) wait_count <= wait_count + 1'b1;
            else if (head_ready) state <= S_ROW_READ;
          end

          // Second plan stage. A refused update, a CLEAR that changes nothing, and a SET or
          // CLEAR that writes one entry of a leaf on an unshared path leave the plan here.
          S_EVAL_PLAN: begin
            status       <= eval_status;
            lowest       <= eval_lowest;
            entry_zero   <= flag_zero;
            bottom_value <= eval_bottom;
            bottom_zero  <= req.op == OP_CLEAR && flag_empty;
            rsp_data     <= eval_rsp;
            has_copy     <= flag_shared;
            if (IS_D && req.op == OP_RESYNC) begin
              state <= S_RESYNC_STEP;
            end else if (eval_status != ST_OK) begin
              state <= S_RESPOND;
            end else if (req.op == OP_CLEAR && flag_noop) begin
              rc_mode   <= RC_TRICKLE;
              rc_budget <= 10'(TRICKLE_STEPS);
              state     <= reserve_queue_empty ? S_RESPOND : S_TRICKLE;
            end else if (walk_stop == '0 && eval_lowest == '0 && !flag_shared) begin
              state <= S_BOTTOM;
            end else begin
              state <= S_EVAL_COPY;
            end
          end

          // one record per segment, SET for a mapped one and CLEAR with a full mask for an
          // unmapped one, and the lowest-indexed fault is the answer
          S_RESYNC_STEP: if (resync_fault || record_room) begin
            if (resync_fault && resync_status == ST_OK) resync_status <= status;
            if (resync_left == '0) begin
              status <= resync_fault && resync_status == ST_OK ? status : resync_status;
              state  <= S_RESPOND;
            end else begin
              resync_left <= resync_left - 1'b1;
              resync_seg  <= resync_seg + 1'b1;
              state       <= S_REWALK_DRAIN;
            end
          end

          // mode 2 drops the volume on the partner before the CLONE
          S_RESYNC_DROP: if (record_room) state <= S_RESPOND;

          S_EVAL_COPY: begin
            has_copy     <= eval_copy;
            copy_top     <= eval_top;
            frees        <= eval_frees;
            cascade_low  <= eval_cascade_low;
            cascade_stop <= eval_stop;
            state        <= S_EVAL;
          end

          S_EVAL: begin
            need <= eval_need;
            for (int k = 0; k < 4; k++) begin
              alloc_bank_copy[k] <= walk_node[k][0];
              alloc_bank_new[k]  <= walk_node[lowest][0] ^ lowest[0] ^ 1'(k);
              copy_occ[k]        <= path_occ[k];
              if (2'(k) == lowest && req.op == OP_SET && entry_zero) copy_occ[k] <= path_occ[k] + 8'd1;
              if (2'(k) == lowest && bottom_zero) copy_occ[k] <= path_occ[k] - 8'd1;
            end
            wait_count <= '0;
            state      <= S_RESERVE;
          end

          // reservation, with forced reclaim while a needed list falls short
          S_RESERVE: begin
            wait_count <= 3'd1;
            if (wait_count == '0) begin
              // the registered shortfall catches up
            end else if (!reserve_short) begin
              alloc_gap <= '0;
              if (req.op == OP_CREATE || (IS_D && req.op == OP_RESTART)) begin
                state <= S_CREATE_ALLOC;
              end else if (has_copy) begin
                level     <= copy_top;
                stage_bad <= 1'b0;
                state     <= S_STAGE_START;
              end else begin
                alloc_level <= {1'b0, lowest} - 3'd1;
                alloc_new   <= 1'b1;
                state       <= S_ALLOC;
              end
            end else if (reserve_queue_empty) begin
              status <= ST_NO_SPACE;
              state  <= S_RESPOND;
            end else if (forced_steps >= 10'(STEP_CAP)) begin
              status      <= ST_BUSY;
              forced_busy <= forced_busy + 1'b1;
              state       <= S_RESPOND;
            end else begin
              rc_mode     <= RC_FORCED;
              rc_pool     <= rsp_pool;
              rc_budget   <= 10'(STEP_CAP) - forced_steps;
              rc_path_hit <= 1'b0;
              state       <= S_RC_START;
            end
          end

          // read every node to be copied and check it before any write
          S_STAGE_START: begin
            issue_index    <= '0;
            stage_returned <= '0;
            stage_groups   <= '0;
            stage_expected <= {stage_groups_total, 4'd0};
            state          <= S_STAGE_ISSUE;
          end

          // marked groups only, with the path's own group always read
          S_STAGE_ISSUE: begin
            logic upper_on, lower_on;
            upper_on = stage_mask[level][issue_index[6:4]];
            lower_on = stage_pair && stage_mask[level - 2'd1][issue_index[6:4]];
            if (issue_index[7]) begin
              issue_index <= '0;
              level       <= stage_pair ? level - 2'd2 : level - 2'd1;
              if (level == lowest || level - 2'd1 == lowest) state <= S_STAGE_WAIT;
            end else if (!upper_on && !lower_on) begin
              issue_index <= issue_index + 8'd16;
            end else if ((!upper_on || loop_free[walk_node[level][0]]) &&
                         (!lower_on || loop_free[!walk_node[level][0]])) begin
              if (upper_on) loop_req_valid[walk_node[level][0]] <= 1'b1;
              if (lower_on) loop_req_valid[!walk_node[level][0]] <= 1'b1;
              issue_index <= issue_index + 1'b1;
            end
          end

          S_STAGE_WAIT: if (stage_returned == stage_expected) begin
            if (stage_bad) begin
              status <= ST_ECC;
              state  <= S_RESPOND;
            end else begin
              alloc_level <= {1'b0, copy_top};
              alloc_new   <= 1'b0;
              state       <= S_ALLOC;
            end
          end

          // allocation, top-down: the copies, then the new nodes below the path end
          S_ALLOC: begin
            logic [1:0]    l;
            logic          bank;
            logic [LW-1:0] list;
            l    = alloc_level[1:0];
            bank = alloc_new ? alloc_bank_new[l] : alloc_bank_copy[l];
            list = list_index(rsp_pool, bank);
            if (alloc_gap != '0) begin
              alloc_gap <= alloc_gap - 1'b1;
            end else if (!alloc_new && (alloc_level[2] || l < lowest)) begin
              alloc_new   <= 1'b1;
              alloc_level <= {1'b0, lowest} - 3'd1;
            end else if (alloc_new && (alloc_level[2] || req.op != OP_SET)) begin
              issue_index <= '0;
              pipe1_valid <= 1'b0;
              pipe2_valid <= 1'b0;
              level       <= has_copy ? copy_top : lowest - 2'd1;
              state       <= has_copy ? S_COPY_LEVEL : S_NEW;
            end else if (free_head_valid[list]) begin
              logic [NODE_BITS-1:0] node;
              node = {free_head[list], bank};
              free_pop[list] <= 1'b1;
              new_node[l]    <= node;
              alloc_gap      <= 2'd3;
              alloc_level    <= alloc_level - 3'd1;
              fsm_cnt_op.valid     <= 1'b1;
              fsm_occ_op.valid     <= 1'b1;
            end
          end

          S_COPY_LEVEL: begin
            logic [6:0] path;
            path = seg_index(req.seg, level);
            copy_node   <= new_node[level];
            copy_index  <= path;
            fsm_map_op.valid <= 1'b1;
            copy_groups <= stage_groups[level] | (8'd1 << path[6:4]);
            issue_index <= '0;
            pipe1_valid <= 1'b0;
            pipe2_valid <= 1'b0;
            if (level != lowest || (req.op == OP_SET && lowest != 2'd0)) begin
              copy_path_value   <= make_pointer(level, new_node[level - 2'd1]);
              copy_path_nonzero <= 1'b1;
            end else begin
              copy_path_value   <= bottom_value;
              copy_path_nonzero <= !bottom_zero;
            end
            state <= S_COPY;
          end

          // Copies, one entry per cycle. A group of sixteen with no nonzero entry and without
          // the path entry is passed over in one cycle.
          S_COPY: begin
            if (copy_advance) begin
              pipe1_valid <= !issue_index[7] && !copy_skip;
              pipe1_index <= issue_index[6:0];
              pipe2_valid <= pipe1_valid;
              pipe2_index <= pipe1_index;
              pipe2_path  <= pipe1_index == copy_index;
              if (copy_skip) issue_index <= issue_index + 8'd16;
              else if (!issue_index[7]) issue_index <= issue_index + 1'b1;
              if (copy_needs && !pipe2_path && is_pointer(stage_rd_data[63:0]))
                fsm_cnt_op.valid <= 1'b1;
              if (issue_index[7] && !pipe1_valid) begin
                pipe2_valid <= 1'b0;
                level <= level - 2'd1;
                state <= level == lowest ? S_COPY_FLUSH : S_COPY_LEVEL;
              end
            end
          end

          S_COPY_FLUSH: if (copy_queue_empty && !copy_pop) state <= S_NEW;

          // new nodes below the path end, each holding one entry
          S_NEW: begin
            if (req.op != OP_SET || lowest == 2'd0 || level == 2'd3) begin
              state <= has_copy ? S_PUB_DRAIN : S_BOTTOM_DRAIN;
            end else if (loop_free[new_node[level][0]]) begin
              loop_req_valid[new_node[level][0]] <= 1'b1;
              issued_now[new_node[level][0]] <= 1'b1;
              fsm_map_op.valid <= 1'b1;
              level <= level - 2'd1;
            end
          end

          // publish the copies with one root or parent write inside an odd generation
          S_PUB_DRAIN: if (drained) begin
            odd_next <= 2'd0;
            state    <= S_ODD_HOLD;
          end

          S_PUB_WRITE: begin
            logic parent_bank;
            parent_bank = walk_node[copy_top + 2'd1][0];
            if (copy_top == d1) begin
              vt_write         <= 1'b1;
              vt_write_vol     <= req.vol;
              vt_write_row     <= '{valid: row.valid, depth_m1: row.depth_m1, root: new_node[copy_top],
                                    pool: row.pool, generation: row.generation};
              row.root         <= new_node[copy_top];
              stamp_write      <= 1'b1;
              fsm_cnt_op.valid       <= 1'b1;
              wait_count       <= '0;
              state            <= S_PUB_THROUGH;
            end else if (loop_free[parent_bank]) begin
              extend_pending <= 1'b1;
              extend_node    <= walk_node[copy_top + 2'd1];
              extend_level   <= copy_top + 2'd1;
              extend_seg     <= req.seg;
              loop_req_valid[parent_bank] <= 1'b1;
              issued_now[parent_bank] <= 1'b1;
              stamp_write      <= 1'b1;
              fsm_cnt_op.valid       <= 1'b1;
              wait_count       <= '0;
              state            <= S_PUB_THROUGH;
            end
          end

          S_PUB_THROUGH: begin
            wait_count <= wait_count + 1'b1;
            if (wait_count == 3'd3) state <= S_EVEN;
          end

          // The even generation is written once this commit's writes are through, while the
          // loop goes on. A later commit of the same volume extends the odd window instead.
          S_EVEN: begin
            row_t current;
            current = req.op == OP_CLONE ? row2 : row;
            even_pending    <= 1'b1;
            even_open       <= 1'b0;
            even_settle     <= 1'b1;
            even_vol        <= hold_check_vol;
            even_row        <= current;
            even_row.generation <= even_pending ? even_row.generation + GEN_BITS'(2) : current.generation + 1'b1;
            even_snap[0]    <= writes_issued[0] + 16'(issued_now[0]);
            even_snap[1]    <= writes_issued[1] + 16'(issued_now[1]);
            rc_mode   <= RC_TRICKLE;
            rc_budget <= 10'(TRICKLE_STEPS);
            state     <= reserve_queue_empty ? S_RESPOND : S_TRICKLE;
            if (IS_D && req.op == OP_RESTART) begin
              wait_count <= '0;
              state      <= S_RESERVE;
            end
          end

          // The one write into a reachable node when nothing was copied. New nodes below it
          // need only the clears of their previous use written through, because until
          // their own writes land they read as the invalid entry that was there before.
          S_BOTTOM_DRAIN: begin
            if (req.op == OP_CLEAR && frees) begin
              odd_next <= 2'd1;
              state    <= S_ODD_HOLD;
            end else if (req.op != OP_SET || lowest == 2'd0 || (free_through && !free_settle)) begin
              state <= S_BOTTOM;
            end
          end

          S_BOTTOM: begin
            logic node_bank;
            node_bank = walk_node[lowest][0];
            if (loop_free[node_bank]) begin
              extend_pending <= 1'b1;
              extend_node    <= walk_node[lowest];
              extend_level   <= lowest;
              extend_seg     <= req.seg;
              loop_req_valid[node_bank] <= 1'b1;
              issued_now[node_bank] <= 1'b1;
              stamp_write      <= 1'b1;
              fsm_map_op.valid <= 1'b1;
              if (req.op == OP_SET && entry_zero) fsm_occ_op.valid <= 1'b1;
              if (bottom_zero) begin
                fsm_occ_op.valid <= 1'b1;
                if (lowest != 2'd0) fsm_cnt_op.valid <= 1'b1;
              end
              rc_mode   <= RC_TRICKLE;
              rc_budget <= 10'(TRICKLE_STEPS);
              state     <= reserve_queue_empty ? S_RESPOND : S_TRICKLE;
            end
          end

          // a CLEAR that frees nodes runs inside an odd generation

          S_CLR_WRITE: begin
            logic node_bank;
            node_bank = walk_node[lowest][0];
            if (loop_free[node_bank]) begin
              extend_pending <= 1'b1;
              extend_node    <= walk_node[lowest];
              extend_level   <= lowest;
              extend_seg     <= req.seg;
              loop_req_valid[node_bank] <= 1'b1;
              issued_now[node_bank] <= 1'b1;
              stamp_write      <= 1'b1;
              fsm_occ_op.valid <= 1'b1;
              level      <= lowest - 2'd1;
              state      <= S_CASCADE;
            end
          end

          // nodes freed top-down, each with its one entry cleared
          S_CASCADE: begin
            logic [NODE_BITS-1:0] node;
            node = walk_node[level];
            if (level == 2'd3 || level < cascade_low) begin
              if (cascade_stop && level != 2'd3) fsm_cnt_op.valid <= 1'b1;
              wait_count <= '0;
              state      <= S_CLR_THROUGH;
            end else if (path_injected[level] && !wiped) begin
              wipe_node        <= node;
              wipe_groups      <= path_map[level];
              wipe_index       <= '0;
              wipe_for_reclaim <= 1'b0;
              state            <= S_WIPE;
            end else if (loop_free[node[0]]) begin
              wiped <= 1'b0;
              loop_req_valid[node[0]] <= 1'b1;
              issued_now[node[0]] <= 1'b1;
              stamp_write      <= 1'b1;
              fsm_cnt_op.valid <= 1'b1;
              fsm_occ_op.valid <= 1'b1;
              fsm_map_op.valid <= 1'b1;
              fsm_free_push[list_index(rsp_pool, node[0])] <= 1'b1;
              fsm_free_push_data <= node[12:1];
              level <= level - 2'd1;
            end
          end

          S_CLR_THROUGH: begin
            wait_count <= wait_count + 1'b1;
            if (wait_count == 3'd4) state <= S_EVEN;
          end

          // CREATE: the root is installed once the node's previous clears are written through
          S_CREATE_ALLOC: begin
            logic [LW-1:0] list;
            list = list_index(rsp_pool, req.vol[0]);
            if (alloc_gap != '0) begin
              alloc_gap <= alloc_gap - 1'b1;
            end else if (free_head_valid[list]) begin
              free_pop[list] <= 1'b1;
              new_node[0]    <= {free_head[list], req.vol[0]};
              fsm_cnt_op.valid     <= 1'b1;
              fsm_occ_op.valid     <= 1'b1;
              state          <= S_CREATE_DRAIN;
            end
          end

          S_CREATE_DRAIN: if (free_through && !free_settle) state <= S_CREATE_ROOT;

          S_CREATE_ROOT: begin
            vt_write         <= 1'b1;
            vt_write_vol     <= req.vol;
            vt_write_row     <= '{valid: 1'b1, depth_m1: req.depth_m1, root: new_node[0],
                                  pool: rsp_pool, generation: row.generation};
            stamp_write      <= 1'b1;
            rc_mode          <= RC_TRICKLE;
            rc_budget        <= 10'(TRICKLE_STEPS);
            state            <= reserve_queue_empty ? S_RESPOND : S_TRICKLE;
          end

          // Publishing copies, freeing nodes, CLONE and DROP run inside an odd generation,
          // which an even generation still pending for the volume already gives.
          S_ODD_HOLD: if (!held && (!even_pending || even_vol == hold_check_vol)) begin
            if (even_pending) begin
              even_open <= 1'b1;
            end else begin
              vt_write     <= 1'b1;
              vt_write_vol <= hold_check_vol;
              if (req.op == OP_CLONE) begin
                vt_write_row <= with_generation(row2);
                row2         <= with_generation(row2);
              end else begin
                vt_write_row <= with_generation(row);
                row          <= with_generation(row);
              end
            end
            wait_count <= even_pending ? 3'd3 : 3'd0;
            state      <= S_ODD_WAIT;
          end

          // the pipes take two cycles to see the odd generation, unless it was odd already
          S_ODD_WAIT: begin
            wait_count <= wait_count + 1'b1;
            if (wait_count == 3'd3) begin
              case (odd_next)
                2'd0:    state <= S_PUB_WRITE;
                2'd1:    state <= S_CLR_WRITE;
                default: state <= S_VOL_BODY;
              endcase
            end
          end

          S_VOL_BODY: begin
            row_t changed;
            vt_write         <= 1'b1;
            vt_write_vol     <= hold_check_vol;
            stamp_write      <= 1'b1;
            if (req.op == OP_CLONE) begin
              changed = '{valid: 1'b1, depth_m1: row.depth_m1, root: row.root, pool: row.pool,
                          generation: row2.generation};
              row2       <= changed;
              fsm_cnt_op.valid <= 1'b1;
            end else begin
              changed = '{valid: 1'b0, depth_m1: 2'd0, root: '0, pool: 1'b0, generation: row.generation};
              row        <= changed;
              fsm_cnt_op.valid <= 1'b1;
            end
            vt_write_row <= changed;
            wait_count   <= '0;
            state        <= S_VOL_SETTLE;
          end

          S_VOL_SETTLE: begin
            wait_count <= wait_count + 1'b1;
            if (wait_count == 3'd5) state <= S_EVEN;
          end

          // DRAIN
          S_DRAIN_LOOP: begin
            if (queue_count[rsp_pool & IS_D] == '0) begin
              status <= ST_OK;
              state  <= S_RESPOND;
            end else if (drain_steps >= 10'(STEP_CAP)) begin
              status <= ST_BUSY;
              state  <= S_RESPOND;
            end else begin
              rc_mode   <= RC_DRAIN;
              rc_pool   <= rsp_pool;
              rc_budget <= 10'(STEP_CAP) - drain_steps;
              state     <= S_RC_START;
            end
          end

          // two reclaim steps after an OK update of the pool
          S_TRICKLE: begin
            rc_pool   <= rsp_pool;
            state     <= S_RC_START;
          end

          S_RESPOND: begin
            fwd_valid <= status == ST_OK && (req.op == OP_SET || req.op == OP_CLEAR) && !has_copy;
            fwd_seq   <= seq;
            fwd_vol   <= req.vol;
            fwd_seg   <= req.seg;
            fwd_stop  <= req.op == OP_SET ? 2'd0 : lowest;
            fwd_entry <= bottom_value;
            for (int k = 0; k < 4; k++)
              fwd_node[k] <= req.op == OP_SET && 2'(k) < lowest ? new_node[k] : walk_node[k];
            if (respond_go) begin
              track_push <= 1'b1;
              host_pop   <= !from_record;
              record_pop <= from_record;
              seq_next   <= seq_next + 1'b1;
              state      <= S_IDLE;
              // A mode 2 from a source that is out of sync marks the clone as well, because
              // the partner clones its own copy of the source, which may lack an update.
              loop_mark         <= (answer_down && req.op != OP_DRAIN) ||
                                   (answer_held && req.op == OP_RESYNC && req.mode == 2'd2 && status == ST_OK &&
                                    out_of_sync[req.vol2[$clog2(VOLUMES)-1:0]]);
              loop_mark_vol     <= req.op == OP_CLONE ? req.vol2 : req.vol;
              loop_resynced     <= answer_held && req.op == OP_RESYNC && req.mode == 2'd1 && status == ST_OK;
              loop_resynced_vol <= req.vol;
              loop_owner        <= from_record && (req.op == OP_CREATE || req.op == OP_RESTART || req.op == OP_CLONE) &&
                                   status == ST_OK;
              loop_owner_vol    <= req.op == OP_CLONE ? req.vol2 : req.vol;
              loop_owner_value  <= req.tag[0];
              diverge_check     <= from_record && (req.op == OP_SET || req.op == OP_CLEAR);
            end
          end

          // two cycles for the walk table to move its head and for head_ready to follow
          // after an injection: its second stamp, and the flush of the reclaim slots
          S_SETTLE: begin
            wait_count  <= wait_count + 1'b1;
            stamp_write <= wait_count == '0;
            if (wait_count == 3'd1) state <= S_IDLE;
          end

          // ------------------------------------------------------------------------------
          // Reclaim steps on the head of rc_pool's queue, at most rc_budget of them. Forced
          // reclaim goes back to the reservation after a step that frees a node or lowers
          // the count of a node on the update's path.

          S_RC_START: begin
            if (queue_count[rc_index] == '0 || rc_budget == '0) begin
              state <= rc_mode == RC_FORCED ? S_FORCED_BACK : rc_mode == RC_DRAIN ? S_DRAIN_LOOP : S_RESPOND;
            end else if (queue_head_valid[rc_index]) begin
              rc_node <= queue_node(queue_head[rc_index], rc_pool);
              rc_slot <= rc_head_slot[rc_index];
              if (rc_staged[rc_index] && rc_checked[rc_index]) state <= S_RC_LOAD;
              else state <= S_RC_COUNT;
            end
          end

          // occupancy of a head not yet checked, while its prefetch completes
          S_RC_COUNT: begin
            fsm_occ_op.valid <= 1'b1;
            wait_count       <= '0;
            state            <= S_RC_WAIT;
          end

          // The first step on a node checks the whole prefetched copy. After an injection
          // the node is read again but only the scan meets a bad entry.
          S_RC_WAIT: begin
            if (wait_count != 3'd4) begin
              wait_count <= wait_count + 1'b1;
            end else if (rc_staged[rc_index]) begin
              rc_checked[rc_index] <= 1'b1;
              // the check counts towards the cap of forced reclaim and DRAIN, and the step
              // it belongs to still runs when the cap is passed
              if (!rc_checked[rc_index] && rc_mode != RC_TRICKLE) begin
                rc_budget <= rc_budget > 10'(CHECK_STEPS) ? rc_budget - 10'(CHECK_STEPS) : 10'd1;
                if (rc_mode == RC_FORCED) forced_steps <= forced_steps + 10'(CHECK_STEPS);
                if (rc_mode == RC_DRAIN) drain_steps <= drain_steps + 10'(CHECK_STEPS);
              end
              rc_slot              <= rc_head_slot[rc_index];
              if (!rc_checked[rc_index] && rc_head_bad[rc_index]) state <= S_RC_QUARANTINE;
              else state <= S_RC_LOAD;
            end
          end

          S_RC_LOAD: begin
            rc_pick_fresh  <= 1'b0;
            rc_group       <= '0;
            rc_group_valid <= rc_map_group[15:0];
            rc_group_bad   <= rc_map_group[31:16];
            state          <= S_RC_SCAN;
          end

          // lowest valid entry, one group of sixteen at a time
          S_RC_SCAN: begin
            rc_pick_fresh <= 1'b1;
            if (!rc_pick_fresh) begin
              // wait for the pick of the group just loaded or changed
            end else if (rc_empty[rc_index] || (!rc_pick_any && rc_group == 3'd7)) begin
              // an empty node takes one step of its own
              reclaim_steps <= reclaim_steps + 1'b1;
              rc_budget     <= rc_budget - 1'b1;
              if (rc_mode == RC_FORCED) forced_steps <= forced_steps + 1'b1;
              if (rc_mode == RC_DRAIN) drain_steps <= drain_steps + 1'b1;
              state <= S_RC_FREE;
            end else if (!rc_pick_any) begin
              rc_pick_fresh  <= 1'b0;
              rc_group       <= rc_group + 1'b1;
              rc_group_valid <= rc_map_group[15:0];
              rc_group_bad   <= rc_map_group[31:16];
            end else if (rc_pick_bad) begin
              state <= S_RC_QUARANTINE;
            end else begin
              rc_entry       <= {rc_group, rc_pick};
              rc_pick_fresh  <= 1'b0;
              rc_group_valid <= rc_group_valid & ~rc_lowest;
              wait_count <= '0;
              state <= S_RC_READ;
            end
          end

          S_RC_READ: begin
            rc_pick_fresh <= 1'b1;
            state         <= S_RC_ACT;
          end

          S_RC_ACT: if (loop_free[rc_node[0]]) begin
            loop_req_valid[rc_node[0]] <= 1'b1;
            issued_now[rc_node[0]] <= 1'b1;
            reclaim_steps    <= reclaim_steps + 1'b1;
            rc_budget        <= rc_budget - 1'b1;
            if (rc_mode == RC_FORCED) forced_steps <= forced_steps + 1'b1;
            if (rc_mode == RC_DRAIN) drain_steps <= drain_steps + 1'b1;
            rc_remaining[rc_index] <= rc_remaining[rc_index] - 1'b1;
            rc_empty[rc_index]     <= rc_last[rc_index];
            rc_last[rc_index]      <= rc_remaining[rc_index] == 8'd2;
            if (reclaim_rd_data[13]) fsm_cnt_op.valid <= 1'b1;
            if (rc_child_on_path) rc_path_hit <= 1'b1;
            if (rc_last[rc_index]) begin
              state <= S_RC_FREE;
            end else begin
              fsm_occ_op.valid <= 1'b1;
              if (rc_budget == 10'd1 || rc_child_on_path)
                state <= rc_mode == RC_FORCED ? S_FORCED_BACK : rc_mode == RC_DRAIN ? S_DRAIN_LOOP : S_RESPOND;
              else state <= S_RC_SCAN;
            end
          end

          // the node leaves the queue for its free list
          S_RC_FREE: if (slot_injected[rc_index][rc_slot] && !wiped) begin
            wipe_node        <= rc_node;
            wipe_groups      <= slot_groups[rc_index][rc_slot];
            wipe_index       <= '0;
            wipe_for_reclaim <= 1'b1;
            state            <= S_WIPE;
          end else begin
            wiped                      <= 1'b0;
            fsm_cnt_op.valid           <= 1'b1;
            fsm_occ_op.valid           <= 1'b1;
            fsm_map_op.valid           <= 1'b1;
            queue_pop[rc_index]  <= 1'b1;
            rc_checked[rc_index] <= 1'b0;
            rc_unstage[rc_index] <= 1'b1;
            fsm_free_push[list_index(rc_pool, rc_node[0])] <= 1'b1;
            fsm_free_push_data <= rc_node[12:1];
            wait_count <= '0;
            state      <= S_RC_SETTLE;
          end

          // Every entry of the groups that the map marks is written invalid, one per cycle, and
          // an unmarked group is passed over in a cycle.
          S_WIPE: begin
            if (wipe_index[7]) begin
              wiped <= 1'b1;
              state <= wipe_for_reclaim ? S_RC_FREE : S_CASCADE;
            end else if (!wipe_groups[wipe_index[6:4]]) begin
              wipe_index <= wipe_index + 8'd16;
            end else if (loop_free[wipe_node[0]]) begin
              loop_req_valid[wipe_node[0]] <= 1'b1;
              issued_now[wipe_node[0]] <= 1'b1;
              wipe_index <= wipe_index + 8'd1;
            end
          end

          // quarantine: the node stays allocated and keeps its children's counts
          S_RC_QUARANTINE: begin
            fsm_cnt_op.valid           <= 1'b1;
            queue_pop[rc_index]  <= 1'b1;
            rc_checked[rc_index] <= 1'b0;
            rc_unstage[rc_index] <= 1'b1;
            quarantines   <= quarantines + 1'b1;
            reclaim_steps <= reclaim_steps + 1'b1;
            rc_budget     <= rc_budget - 1'b1;
            if (rc_mode == RC_FORCED) forced_steps <= forced_steps + 1'b1;
            if (rc_mode == RC_DRAIN) drain_steps <= drain_steps + 1'b1;
            error_valid <= 1'b1;
            error_entry <= {4'd3, rc_node[0], 7'd0, rc_node[12:1], 8'd0};
            wait_count  <= '0;
            state       <= S_RC_SETTLE;
          end

          // the queue and the lists settle before the next head is taken
          S_RC_SETTLE: begin
            wait_count <= wait_count + 1'b1;
            if (wait_count == 3'd5) state <= rc_mode == RC_FORCED ? S_FORCED_BACK : S_RC_START;
          end

          // after a forced step, plan again if a path count moved, else look at the lists
          S_FORCED_BACK: begin
            path_index  <= '0;
            counts_only <= 1'b1;
            wait_count  <= '0;
            state       <= rc_path_hit ? S_PATH_READ : S_RESERVE;
          end

          default: state <= S_IDLE;
        endcase
      end

      // the loop's copies of the rows follow the even generation
      if (even_fire && req.vol == even_vol) row.generation <= even_row.generation;
      if (even_fire && req.vol2 == even_vol) row2.generation <= even_row.generation;
    end
  end

  // a RESYNC range that runs past the span, ready by the time the row has been read
  always_ff @(posedge clk) begin
    logic [28:0] last;
    last = {1'b0, req.seg} + 29'(req.count_m1);
    resync_beyond <= last[28] || out_of_range(last[27:0], row.depth_m1);
  end

  // The last commit's path serves a walk when nothing has committed since, on the same
  // volume, for a segment that shares the path down to where that path ends.
  always_ff @(posedge clk) begin
    logic [SEG_BITS-1:0] differ;
    logic                prefix;
    differ = req.seg ^ fwd_seg;
    case (fwd_stop)
      2'd0: prefix = differ == '0;
      2'd1: prefix = differ[27:7] == '0;
      2'd2: prefix = differ[27:14] == '0;
      default: prefix = differ[27:21] == '0;
    endcase
    fwd_hit <= fwd_valid && fwd_seq + 16'd1 == seq && fwd_vol == req.vol && prefix &&
               fwd_node[row.depth_m1] == row.root;
  end

  // The pending even generation waits for its writes, for the settling cycle after it was
  // set, and for any loop step about to write the same row from its own copy.
  always_ff @(posedge clk) even_through <= written(even_snap, writes_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      free_snap   <= '0;
      free_settle <= 1'b0;
    end else begin
      free_settle <= fsm_free_push != '0;
      if (fsm_free_push != '0) begin
        free_snap[0] <= writes_issued[0] + 16'(issued_now[0]);
        free_snap[1] <= writes_issued[1] + 16'(issued_now[1]);
      end
    end
    free_through <= written(free_snap, writes_done);
  end

  always_comb begin
    case (state)
      S_ROW_READ, S_ROW_WAIT:             even_block = 1'b1;
      S_PATH_READ, S_PATH_WAIT:           even_block = row_pipe != '0 || fsm_vt_read;
      S_ODD_HOLD:                         even_block = !held && even_vol == hold_check_vol;
      S_CREATE_ROOT:                      even_block = even_vol == req.vol;
      default:                            even_block = 1'b0;
    endcase
  end

  assign even_fire = even_pending && !even_open && !even_settle && even_through && !vt_write && !even_block;

  // --------------------------------------------------------------------------------------
  // Reclaim prefetch. Each pool reads its queue head, and then the node behind it, whole
  // into one of two staging slots, using bank cycles that the loop leaves free. A slot is
  // known by its node, so the node behind the head keeps its slot when it moves up.
  // No drain is needed first, because every engine request to a bank is served in order
  // and the reads see every earlier write. A queued node is written only by reclaim steps
  // while it is the staged head, and by injections, which empty every slot and make a
  // prefetch in progress start over.

  logic [POOLS-1:0][1:0]                slot_ready, slot_bad;
  logic [POOLS-1:0][1:0][NODE_BITS-1:0] slot_node;
  logic [POOLS-1:0][1:0]                head_in_slot;

  logic                 prefetch_active, prefetch_pool, prefetch_slot, prefetch_bad, prefetch_stale;
  logic [NODE_BITS-1:0] prefetch_node;
  logic [7:0]           prefetch_index, prefetch_returned, prefetch_issued;
  logic [7:0]           prefetch_groups;
  logic                 prefetch_marked, prefetch_injected;
  logic                 prefetch_map_asked, prefetch_map_ready;
  logic                 prefetch_idle, head_start, head_pool, next_start, next_pool;
  logic [POOLS-1:0]     peek_request;
  logic [1:0]           peek_pipe;
  logic                 peek_pool, peek_slot;
  logic                 queue_settling;

  always_comb begin
    for (int p = 0; p < POOLS; p++) begin
      for (int s = 0; s < 2; s++)
        head_in_slot[p][s] = slot_ready[p][s] && queue_head_valid[p] &&
                             slot_node[p][s] == queue_node(queue_head[p], 1'(p));
      rc_staged[p]    = head_in_slot[p] != '0;
      rc_head_slot[p] = head_in_slot[p][1];
      rc_head_bad[p]  = slot_bad[p][rc_head_slot[p]];
    end
  end

  assign queue_settling = state == S_RC_FREE || state == S_RC_QUARANTINE || state == S_RC_SETTLE ||
                          rc_unstage != '0 || rc_flush;
  assign prefetch_idle  = !prefetch_active && queue_peek == '0 && peek_pipe == '0 && !queue_settling && !filling;

  // an unstaged head first, then the node behind a staged one
  always_comb begin
    head_start = 1'b0;
    head_pool  = 1'b0;
    next_start = 1'b0;
    next_pool  = 1'b0;
    for (int p = POOLS - 1; p >= 0; p--) begin
      if (queue_head_valid[p] && !rc_staged[p]) begin
        head_start = 1'b1;
        head_pool  = 1'(p);
      end
      if (rc_staged[p] && !slot_ready[p][!rc_head_slot[p]] && queue_count[p] > 14'd1) begin
        next_start = 1'b1;
        next_pool  = 1'(p);
      end
    end
    peek_request = '0;
    if (prefetch_idle && !head_start && next_start) peek_request[next_pool & IS_D] = 1'b1;
    for (int b = 0; b < 2; b++)
      prefetch_want[b] = prefetch_active && prefetch_map_ready && !prefetch_index[7] && prefetch_marked &&
                         prefetch_node[0] == 1'(b);
    prefetch_map_want = prefetch_active && !prefetch_map_asked;
    prefetch_map_node = prefetch_node;
    prefetch_req = read_req(prefetch_node, prefetch_index[6:0],
                            {ID_STAGE, 2'b10, prefetch_slot, prefetch_pool});
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_active <= 1'b0;
      queue_peek      <= '0;
      peek_pipe       <= '0;
      slot_ready      <= '0;
    end else begin
      for (int p = 0; p < POOLS; p++)
        if (rc_unstage[p]) slot_ready[p][rc_slot] <= 1'b0;
      if (rc_flush) begin
        slot_ready     <= '0;
        prefetch_stale <= 1'b1;
      end

      // The peek is registered to keep it off the queue's RAM address path, and the queue
      // answers it two cycles after that. No pop can land in between, because a pop
      // follows a settling state.
      queue_peek <= peek_request;
      peek_pipe  <= {peek_pipe[0], queue_peek != '0};
      if (peek_request != '0) begin
        peek_pool      <= next_pool;
        peek_slot      <= !rc_head_slot[next_pool & IS_D];
        prefetch_stale <= 1'b0;
      end

      if (peek_pipe[1]) begin
        prefetch_active   <= 1'b1;
        prefetch_pool     <= peek_pool;
        prefetch_slot     <= peek_slot;
        prefetch_node     <= queue_node(queue_peek_data[peek_pool & IS_D], peek_pool);
        prefetch_index    <= '0;
        prefetch_returned <= '0;
        prefetch_issued   <= '0;
        prefetch_map_asked <= 1'b0;
        prefetch_map_ready <= 1'b0;
        prefetch_bad      <= 1'b0;
      end else if (prefetch_idle && head_start) begin
        prefetch_active   <= 1'b1;
        prefetch_pool     <= head_pool;
        prefetch_slot     <= slot_ready[head_pool & IS_D][0];
        prefetch_node     <= queue_node(queue_head[head_pool & IS_D], head_pool);
        prefetch_index    <= '0;
        prefetch_returned <= '0;
        prefetch_issued   <= '0;
        prefetch_map_asked <= 1'b0;
        prefetch_map_ready <= 1'b0;
        prefetch_bad      <= 1'b0;
        prefetch_stale    <= 1'b0;
        slot_ready[head_pool & IS_D][slot_ready[head_pool & IS_D][0]] <= 1'b0;
      end

      // The map first, then the marked groups, an unmarked one passed over in a cycle.
      // prefetch_marked holds the mark of the group that prefetch_index is in, so the bank
      // requests start from flops. The index is still 0 when the map arrives.
      if (prefetch_active) begin
        if (prefetch_map_want && !filling && !fsm_map_op.valid) prefetch_map_asked <= 1'b1;
        if (map_res_valid && map_res_tag[3:2] == TAG_RECLAIM) begin
          prefetch_groups    <= map_res[7:0];
          prefetch_marked    <= map_res[0];
          prefetch_injected  <= map_res[8];
          prefetch_map_ready <= 1'b1;
        end
        if (prefetch_map_ready && !prefetch_index[7]) begin
          if (!prefetch_marked) begin
            prefetch_index  <= prefetch_index + 8'd16;
            prefetch_marked <= prefetch_groups[prefetch_index[6:4] + 3'd1];
          end else if (prefetch_grant != '0) begin
            prefetch_index  <= prefetch_index + 1'b1;
            prefetch_issued <= prefetch_issued + 1'b1;
            if (prefetch_index[3:0] == 4'hF) prefetch_marked <= prefetch_groups[prefetch_index[6:4] + 3'd1];
          end
        end
        if (rc_fill) prefetch_returned <= prefetch_returned + 1'b1;
        if (rc_fill && rc_fill_bad) prefetch_bad <= 1'b1;
        if (prefetch_index[7] && prefetch_returned == prefetch_issued) begin
          prefetch_active <= 1'b0;
          if (!prefetch_stale && !rc_flush) begin
            slot_ready[prefetch_pool & IS_D][prefetch_slot]  <= 1'b1;
            slot_node[prefetch_pool & IS_D][prefetch_slot]   <= prefetch_node;
            slot_bad[prefetch_pool & IS_D][prefetch_slot]    <= prefetch_bad;
            slot_groups[prefetch_pool & IS_D][prefetch_slot] <= prefetch_groups;
            slot_injected[prefetch_pool & IS_D][prefetch_slot] <= prefetch_injected;
          end
        end
      end
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = &{1'b0, loop_owner_vol, cnt_res_new[17], occ_res_write, occ_res_addr, occ_res_new[8], free_peek_index,
                          map_res_write, map_res_addr, map_res_new, record_head_late, record_next_late};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
