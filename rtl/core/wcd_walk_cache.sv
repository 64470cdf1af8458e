// Walk cache: 4 ways x 2048 sets of one SRAM entry, shared by the lookup pipes.
// Port A of every RAM serves the pipes' probes, port B takes the ordered write path
// (fills, write-through, invalidation) plus best-effort pseudo-LRU touches from hits.
// The write path keeps its own copy of the tags so that a fill costs one port-B cycle,
// and it holds back an operation whose set is still being written.
module wcd_walk_cache #(
  parameter int PIPES = 6,
  parameter int CONTEXT_BITS = 2,
  parameter int PIPE_BITS = (PIPES > 1) ? $clog2(PIPES) : 1
) (
  input  logic                                 clk,
  input  logic                                 rst,
  output logic                                 ready,

  input  logic [PIPES-1:0]                     probe_valid,
  output logic [PIPES-1:0]                     probe_ready,
  input  logic [PIPES-1:0]                     probe_bank,
  input  logic [PIPES-1:0][18:0]               probe_addr,
  input  logic [PIPES-1:0][CONTEXT_BITS-1:0]   probe_context,

  output logic [PIPES-1:0]                     early_valid,
  output logic [PIPES-1:0][CONTEXT_BITS-1:0]   early_context,
  output logic [PIPES-1:0]                     early_hit,
  output logic [PIPES-1:0]                     early_miss,

  output logic [PIPES-1:0]                     result_valid,
  output logic [PIPES-1:0][CONTEXT_BITS-1:0]   result_context,
  output logic [PIPES-1:0]                     result_hit,
  output logic [PIPES-1:0]                     result_retry,
  output logic [PIPES-1:0][63:0]               result_data,

  input  logic [1:0]                           op_valid,
  output logic [1:0]                           op_ready,
  input  logic [1:0]                           op_invalidate,
  input  logic [1:0][18:0]                     op_addr,
  input  logic [1:0][63:0]                     op_data,
  output logic [1:0]                           op_done
);

  localparam int SETS = 2048;
  localparam int WORD_BITS = 43;

  typedef enum logic [1:0] {
    WRITE_UPDATE,
    WRITE_INVALIDATE,
    WRITE_TOUCH,
    WRITE_CLEAR
  } write_kind_e;

  // {tag, set} of a bank address. The tag bits are folded into the set index, because
  // the same entry of many nodes would otherwise share a handful of sets.
  function automatic logic [19:0] place_of(logic bank, logic [18:0] addr);
    return {bank, addr[18:11], addr[10:0] ^ {bank, addr[18:11], addr[18:17]}};
  endfunction

  // tag word: {plru[2:0], way 3 .. way 0 as {valid, tag[8:0]}}
  function automatic logic way_valid(logic [WORD_BITS-1:0] word, int way);
    return word[10*way + 9];
  endfunction

  function automatic logic [8:0] way_tag(logic [WORD_BITS-1:0] word, int way);
    return word[10*way +: 9];
  endfunction

  function automatic logic [2:0] plru_touch(logic [2:0] plru, logic [1:0] way);
    logic [2:0] next;
    next = plru;
    next[0] = ~way[1];
    if (way[1]) next[2] = ~way[0];
    else        next[1] = ~way[0];
    return next;
  endfunction

  function automatic logic [1:0] plru_victim(logic [2:0] plru);
    return plru[0] ? {1'b1, plru[2]} : {1'b0, plru[1]};
  endfunction

  // storage
  logic [WORD_BITS-1:0] probe_tags [SETS];
  logic [WORD_BITS-1:0] write_tags [SETS];

  // invalidation after reset; ready waits until the last clear has been written
  logic        init_active;
  logic [10:0] init_set;
  logic [2:0]  init_drain;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_active <= 1'b1;
      init_set    <= '0;
      init_drain  <= '1;
      ready       <= 1'b0;
    end else begin
      if (init_active) begin
        init_set <= init_set + 1'b1;
        if (init_set == 11'(SETS - 1)) init_active <= 1'b0;
      end else if (init_drain != '0) begin
        init_drain <= init_drain - 1'b1;
      end
      ready <= !init_active && init_drain == '0;
    end
  end

  // write stage registers, declared early for the probe collision check
  logic                 w4_valid;
  logic [10:0]          w4_set;
  logic [WORD_BITS-1:0] w4_word;
  logic                 w4_data_write;
  logic [1:0]           w4_way;
  logic [63:0]          w4_data;
  logic                 w4_bank_op;
  logic                 w4_bank;

  // probe path

  // The pipes sit far apart, so a pipe is picked in one cycle and its probe taken in the
  // next. The grant goes back as a registered probe_ready a cycle after the probe was
  // taken, and that pipe is left out of the pick until then.
  logic [PIPE_BITS-1:0] probe_index;
  logic                 probe_picked;
  logic [PIPES-1:0]     probe_taken;

  wcd_core_pick #(.N(PIPES), .INDEX_BITS(PIPE_BITS)) probe_pick (
    .clk, .rst,
    .request (probe_valid & ~probe_taken & {PIPES{ready}}),
    .take    (probe_picked),
    .drop    (1'b0),
    .valid   (probe_picked),
    .index   (probe_index)
  );

  always_ff @(posedge clk) begin
    if (rst || !probe_picked) probe_taken <= '0;
    else probe_taken <= PIPES'(1) << probe_index;
  end

  assign probe_ready = probe_taken;

  // R0: registered request, RAM address
  logic                    r0_valid;
  logic [PIPE_BITS-1:0]    r0_pipe;
  logic [CONTEXT_BITS-1:0] r0_context;
  logic [10:0]             r0_set;
  logic [8:0]              r0_tag;

  always_ff @(posedge clk) begin
    r0_valid   <= probe_picked && !rst;
    r0_pipe    <= probe_index;
    r0_context <= probe_context[probe_index];
    {r0_tag, r0_set} <= place_of(probe_bank[probe_index], probe_addr[probe_index]);
  end

  // R1: RAM read registers
  logic [WORD_BITS-1:0]    tags_r1;
  logic [3:0][63:0]        data_r1;
  logic                    r1_valid, r1_collide;
  logic [PIPE_BITS-1:0]    r1_pipe;
  logic [CONTEXT_BITS-1:0] r1_context;
  logic [10:0]             r1_set;
  logic [8:0]              r1_tag;

  always_ff @(posedge clk) begin
    tags_r1 <= probe_tags[r0_set];
  end

  // A read on one port while the other port writes the same set returns undefined data,
  // so such a probe is answered with retry and the pipe probes again.
  always_ff @(posedge clk) begin
    r1_valid   <= r0_valid && !rst;
    r1_collide <= w4_valid && (w4_set == r0_set);
    r1_pipe    <= r0_pipe;
    r1_context <= r0_context;
    r1_set     <= r0_set;
    r1_tag     <= r0_tag;
  end

  // R2: RAM output registers
  logic [WORD_BITS-1:0]    tags_r2;
  logic [3:0][63:0]        data_r2;
  logic                    r2_valid, r2_collide;
  logic [PIPE_BITS-1:0]    r2_pipe;
  logic [CONTEXT_BITS-1:0] r2_context;
  logic [10:0]             r2_set;
  logic [8:0]              r2_tag;

  always_ff @(posedge clk) begin
    tags_r2    <= tags_r1;
    data_r2    <= data_r1;
    r2_valid   <= r1_valid && !rst;
    r2_collide <= r1_collide;
    r2_pipe    <= r1_pipe;
    r2_context <= r1_context;
    r2_set     <= r1_set;
    r2_tag     <= r1_tag;
  end

  // R3: tag compare
  logic [3:0]              r3_hit;
  logic [3:0][63:0]        data_r3;
  logic                    r3_valid, r3_collide;
  logic [PIPE_BITS-1:0]    r3_pipe;
  logic [CONTEXT_BITS-1:0] r3_context;
  logic [10:0]             r3_set;
  logic [8:0]              r3_tag;

  always_ff @(posedge clk) begin
    for (int way = 0; way < 4; way++)
      r3_hit[way] <= way_valid(tags_r2, way) && (way_tag(tags_r2, way) == r2_tag);
    data_r3    <= data_r2;
    r3_valid   <= r2_valid && !rst;
    r3_collide <= r2_collide;
    r3_pipe    <= r2_pipe;
    r3_context <= r2_context;
    r3_set     <= r2_set;
    r3_tag     <= r2_tag;
  end

  // The outcome is known a cycle before the data, which lets a pipe prepare the context
  // that the result is for.
  logic [PIPES-1:0] r3_mine;

  always_ff @(posedge clk)
    for (int p = 0; p < PIPES; p++)
      r3_mine[p] <= r2_valid && (r2_pipe == PIPE_BITS'(p)) && !rst;

  always_comb
    for (int p = 0; p < PIPES; p++) begin
      early_valid[p]   = r3_mine[p];
      early_context[p] = r3_context;
      early_hit[p]     = |r3_hit && !r3_collide;
      early_miss[p]    = !(|r3_hit) && !r3_collide;
    end

  // R4: way select into one result register per pipe
  logic [63:0] r3_selected;
  logic [1:0]  r3_way;

  always_comb begin
    r3_selected = '0;
    r3_way = '0;
    for (int way = 0; way < 4; way++) begin
      if (r3_hit[way]) begin
        r3_selected = r3_selected | data_r3[way];
        r3_way = 2'(way);
      end
    end
  end

  for (genvar p = 0; p < PIPES; p++) begin : g_result
    (* keep *) logic [63:0] data_copy;
    always_ff @(posedge clk) begin
      result_valid[p]   <= r3_valid && (r3_pipe == PIPE_BITS'(p)) && !rst;
      result_context[p] <= r3_context;
      result_hit[p]     <= |r3_hit && !r3_collide;
      result_retry[p]   <= r3_collide;
      data_copy         <= r3_selected;
    end
    assign result_data[p] = data_copy;
  end

  // pseudo-LRU touch from the latest hit, dropped when the write path is busy
  logic        touch_valid;
  logic [10:0] touch_set;
  logic [8:0]  touch_tag;
  logic [1:0]  touch_way;
  logic        touch_taken;

  always_ff @(posedge clk) begin
    if (rst) touch_valid <= 1'b0;
    else if (r3_valid && |r3_hit && !r3_collide) touch_valid <= 1'b1;
    else if (touch_taken) touch_valid <= 1'b0;
    if (r3_valid && |r3_hit && !r3_collide) begin
      touch_set <= r3_set;
      touch_tag <= r3_tag;
      touch_way <= r3_way;
    end
  end

  // write path

  // The arbiters sit apart from the cache, so their operations pass a register slice
  // first and the arbitration below only sees local registers.
  logic [1:0]       slice_valid, slice_ready, slice_invalidate;
  logic [1:0][18:0] slice_addr;
  logic [1:0][63:0] slice_data;

  for (genvar b = 0; b < 2; b++) begin : g_op_slice
    wcd_core_skid #(.WIDTH(84)) op_slice (
      .clk, .rst,
      .in_valid(op_valid[b]), .in_ready(op_ready[b]),
      .in_data({op_invalidate[b], op_addr[b], op_data[b]}),
      .out_valid(slice_valid[b]), .out_ready(slice_ready[b]),
      .out_data({slice_invalidate[b], slice_addr[b], slice_data[b]})
    );
  end

  // An operation enters only when no operation on the same set is still in flight, so
  // every tag read sees the writes before it and needs no forwarding. The choice is
  // registered in a select stage, and the chosen slice pops on that register a cycle
  // later, which keeps the wide fan-out off the arbitration path.
  logic [1:0][10:0] op_set;
  logic [1:0][8:0]  op_tag;
  logic [3:0]       flight_valid;
  logic [3:0][10:0] flight_set;
  logic [1:0]       op_blocked, op_taking;
  logic             touch_blocked;
  logic             bank_index, bank_any;

  logic        sel_valid, sel_bank_op, sel_bank;
  write_kind_e sel_kind;
  logic [10:0] sel_set;
  logic [8:0]  sel_tag;
  logic [1:0]  sel_way;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      {op_tag[b], op_set[b]} = place_of(b[0], slice_addr[b]);
      op_taking[b] = sel_valid && sel_bank_op && sel_bank == b[0];
      op_blocked[b] = 1'b0;
      for (int f = 0; f < 4; f++)
        if (flight_valid[f] && flight_set[f] == op_set[b]) op_blocked[b] = 1'b1;
    end
    touch_blocked = 1'b0;
    for (int f = 0; f < 4; f++)
      if (flight_valid[f] && flight_set[f] == touch_set) touch_blocked = 1'b1;
  end

  wcd_core_rr #(.N(2), .INDEX_BITS(1)) bank_arbiter (
    .clk, .rst,
    .request (slice_valid & ~op_blocked & ~op_taking & {2{!init_active}}),
    .advance (1'b1),
    .index   (bank_index),
    .any     (bank_any)
  );

  assign touch_taken = !init_active && !bank_any && touch_valid && !touch_blocked;

  always_ff @(posedge clk) begin
    sel_valid   <= !rst && (init_active || bank_any || touch_taken);
    sel_bank_op <= !init_active && bank_any;
    sel_bank    <= bank_index;
    sel_way     <= touch_way;
    if (init_active) begin
      sel_kind <= WRITE_CLEAR;
      sel_set  <= init_set;
      sel_tag  <= '0;
    end else if (bank_any) begin
      sel_kind <= slice_invalidate[bank_index] ? WRITE_INVALIDATE : WRITE_UPDATE;
      sel_set  <= op_set[bank_index];
      sel_tag  <= op_tag[bank_index];
    end else begin
      sel_kind <= WRITE_TOUCH;
      sel_set  <= touch_set;
      sel_tag  <= touch_tag;
    end
  end

  assign slice_ready = op_taking;

  // W0: selected operation, tag copy read
  logic        w0_valid;
  write_kind_e w0_kind;
  logic        w0_bank_op;
  logic        w0_bank;
  logic [10:0] w0_set;
  logic [8:0]  w0_tag;
  logic [1:0]  w0_way;
  logic [63:0] w0_data;

  always_ff @(posedge clk) begin
    w0_valid   <= sel_valid && !rst;
    w0_kind    <= sel_kind;
    w0_bank_op <= sel_bank_op;
    w0_bank    <= sel_bank;
    w0_set     <= sel_set;
    w0_tag     <= sel_tag;
    w0_way     <= sel_way;
    w0_data    <= slice_data[sel_bank];
  end

  // W1, W2: RAM read and output registers
  logic [WORD_BITS-1:0] tags_w1, tags_w2;
  logic                 w1_valid, w2_valid;
  write_kind_e          w1_kind, w2_kind;
  logic                 w1_bank_op, w2_bank_op, w1_bank, w2_bank;
  logic [10:0]          w1_set, w2_set;
  logic [8:0]           w1_tag, w2_tag;
  logic [1:0]           w1_way, w2_way;
  logic [63:0]          w1_data, w2_data;

  always_ff @(posedge clk) begin
    tags_w1 <= write_tags[w0_set];
  end

  always_ff @(posedge clk) begin
    tags_w2    <= tags_w1;
    w1_valid   <= w0_valid && !rst;
    w2_valid   <= w1_valid && !rst;
    w1_kind    <= w0_kind;
    w2_kind    <= w1_kind;
    w1_bank_op <= w0_bank_op;
    w2_bank_op <= w1_bank_op;
    w1_bank    <= w0_bank;
    w2_bank    <= w1_bank;
    w1_set     <= w0_set;
    w2_set     <= w1_set;
    w1_tag     <= w0_tag;
    w2_tag     <= w1_tag;
    w1_way     <= w0_way;
    w2_way     <= w1_way;
    w1_data    <= w0_data;
    w2_data    <= w1_data;
  end

  // W3: tag compare
  logic                 w3_valid;
  write_kind_e          w3_kind;
  logic                 w3_bank_op, w3_bank;
  logic [10:0]          w3_set;
  logic [8:0]           w3_tag;
  logic [1:0]           w3_touch_way;
  logic [63:0]          w3_data;
  logic [WORD_BITS-1:0] w3_word;
  logic [3:0]           w3_hit, w3_empty;

  always_ff @(posedge clk) begin
    for (int way = 0; way < 4; way++) begin
      w3_hit[way]   <= way_valid(tags_w2, way) && (way_tag(tags_w2, way) == w2_tag);
      w3_empty[way] <= !way_valid(tags_w2, way);
    end
    w3_word      <= tags_w2;
    w3_valid     <= w2_valid && !rst;
    w3_kind      <= w2_kind;
    w3_bank_op   <= w2_bank_op;
    w3_bank      <= w2_bank;
    w3_set       <= w2_set;
    w3_tag       <= w2_tag;
    w3_touch_way <= w2_way;
    w3_data      <= w2_data;
  end

  // W3: way choice and new tag word
  logic [WORD_BITS-1:0] next_word;
  logic [1:0]           next_way;
  logic                 next_data_write;

  always_comb begin
    logic       found;
    logic [2:0] plru;
    plru = w3_word[42:40];
    next_word = w3_word;
    next_way = plru_victim(plru);
    next_data_write = 1'b0;
    found = 1'b0;

    case (w3_kind)
      WRITE_UPDATE: begin
        for (int way = 0; way < 4; way++)
          if (!found && w3_hit[way]) begin found = 1'b1; next_way = 2'(way); end
        for (int way = 0; way < 4; way++)
          if (!found && w3_empty[way]) begin found = 1'b1; next_way = 2'(way); end
        for (int way = 0; way < 4; way++)
          if (next_way == 2'(way)) next_word[10*way +: 10] = {1'b1, w3_tag};
        next_word[42:40] = plru_touch(plru, next_way);
        next_data_write = 1'b1;
      end
      WRITE_INVALIDATE: begin
        for (int way = 0; way < 4; way++)
          if (w3_hit[way]) next_word[10*way + 9] = 1'b0;
      end
      WRITE_TOUCH: begin
        next_way = w3_touch_way;
        if (w3_hit[w3_touch_way]) next_word[42:40] = plru_touch(plru, w3_touch_way);
      end
      default: next_word = '0;
    endcase
  end

  // W4: RAM writes
  always_ff @(posedge clk) begin
    w4_valid      <= w3_valid && !rst;
    w4_set        <= w3_set;
    w4_word       <= next_word;
    w4_way        <= next_way;
    w4_data_write <= next_data_write;
    w4_data       <= w3_data;
    w4_bank_op    <= w3_bank_op;
    w4_bank       <= w3_bank;
  end

  always_comb begin
    flight_valid = {w2_valid, w1_valid, w0_valid, sel_valid};
    flight_set   = {w2_set, w1_set, w0_set, sel_set};
  end

  always_ff @(posedge clk) begin
    if (w4_valid) begin
      probe_tags[w4_set] <= w4_word;
      write_tags[w4_set] <= w4_word;
    end
  end

  for (genvar way = 0; way < 4; way++) begin : g_way
    logic [63:0] data_ram [SETS];
    always_ff @(posedge clk) begin
      if (w4_valid && w4_data_write && w4_way == 2'(way)) data_ram[w4_set] <= w4_data;
      data_r1[way] <= data_ram[r0_set];
    end
  end

  assign op_done[0] = w4_valid && w4_bank_op && !w4_bank;
  assign op_done[1] = w4_valid && w4_bank_op && w4_bank;

endmodule
