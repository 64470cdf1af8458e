// SRAM arbiter of one bank: merges walker reads with the update engine's requests,
// renames ids, and passes every completion through the walk cache's ordered write path.
// Read data is broadcast to all walkers as soon as it arrives, while engine responses
// leave in order and only once their fill, write-through or invalidation has landed.
module wcd_sram_arbiter #(
  parameter int PIPES = 6,
  parameter int OUTSTANDING = 64
) (
  input  logic                          clk,
  input  logic                          rst,

  input  logic [PIPES-1:0]              walk_valid,
  output logic [PIPES-1:0]              walk_ready,
  input  logic [PIPES-1:0][18:0]        walk_addr,

  input  logic                          eng_valid,
  output logic                          eng_ready,
  input  wcd_pkg::sram_req_t            eng_req,
  output logic                          eng_rsp_valid,
  output wcd_pkg::sram_rsp_t            eng_rsp,

  output logic                          req_valid,
  input  logic                          req_ready,
  output wcd_pkg::sram_req_t            req,
  input  logic                          rsp_valid,
  input  wcd_pkg::sram_rsp_t            rsp,

  output logic                          op_valid,
  input  logic                          op_ready,
  output logic                          op_invalidate,
  output logic [18:0]                   op_addr,
  output logic [63:0]                   op_data,
  input  logic                          op_done,

  output logic                          fill_valid,
  output logic [18:0]                   fill_addr,
  output logic [63:0]                   fill_data,
  output logic                          fill_uncorrectable,
  output logic                          walk_corrected,
  output logic                          walk_uncorrectable
);

  import wcd_pkg::*;

  localparam int PIPE_BITS = (PIPES > 1) ? $clog2(PIPES) : 1;

  typedef struct packed {
    logic                    engine;
    logic [SRAM_ID_BITS-1:0] id;
    sram_kind_e              kind;
    logic [EADDR_BITS-1:0]   addr;
    logic [63:0]             data;
  } issued_t;

  typedef struct packed {
    issued_t                 issued;
    logic                    corrected;
    logic                    uncorrectable;
  } completion_t;

  // issue, engine first
  logic [6:0] outstanding;
  logic [SRAM_ID_BITS-1:0] next_id;
  logic slot_free, issue_engine, issue_walk, issue;
  logic [PIPE_BITS-1:0] walk_index;
  logic walk_picked;
  logic retire;

  logic request_slice_ready;

  // Engine requests pass a register slice. A walker read is picked in one cycle and
  // issued in a later one, and the walker learns of it from a registered walk_ready the
  // cycle after that, being left out of the pick until then.
  logic             engine_valid;
  sram_req_t        engine_request;
  logic [PIPES-1:0] walk_taken;

  wcd_core_skid #(.WIDTH($bits(sram_req_t))) engine_slice (
    .clk, .rst,
    .in_valid(eng_valid), .in_ready(eng_ready), .in_data(eng_req),
    .out_valid(engine_valid), .out_ready(issue_engine), .out_data(engine_request)
  );

  assign slot_free = (outstanding < 7'(OUTSTANDING)) && request_slice_ready;
  assign issue_engine = slot_free && engine_valid;
  assign issue_walk = slot_free && !engine_valid && walk_picked;
  assign issue = issue_engine || issue_walk;

  wcd_core_pick #(.N(PIPES), .INDEX_BITS(PIPE_BITS)) walk_pick (
    .clk, .rst, .request(walk_valid & ~walk_taken), .take(issue_walk), .drop(1'b0),
    .valid(walk_picked), .index(walk_index)
  );

  always_ff @(posedge clk) begin
    if (rst || !issue_walk) walk_taken <= '0;
    else walk_taken <= PIPES'(1) << walk_index;
  end

  assign walk_ready = walk_taken;

  issued_t issue_record;

  always_comb begin
    issue_record.engine = issue_engine;
    issue_record.id     = engine_request.id;
    issue_record.kind   = issue_engine ? engine_request.kind : SRAM_READ;
    issue_record.addr   = issue_engine ? engine_request.addr : walk_addr[walk_index];
    issue_record.data   = issue_engine ? engine_request.wdata[63:0] : '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_id <= '0;
      outstanding <= '0;
    end else begin
      if (issue) next_id <= next_id + 1'b1;
      outstanding <= outstanding + 7'(issue) - 7'(retire);
    end
  end

  sram_req_t issue_request;

  always_comb begin
    issue_request.kind  = issue_record.kind;
    issue_request.addr  = issue_record.addr;
    issue_request.wdata = issue_engine ? engine_request.wdata : '0;
    issue_request.id    = next_id;
  end

  wcd_core_skid #(.WIDTH($bits(sram_req_t))) request_slice (
    .clk, .rst,
    .in_valid(issue), .in_ready(request_slice_ready), .in_data(issue_request),
    .out_valid(req_valid), .out_ready(req_ready), .out_data(req)
  );

  // Responses come back in request order, so the issued records wait in a queue and the
  // head is ready when the response arrives. The record is taken as authoritative for
  // kind and address, and the echoed fields of the response are not used.
  logic        issued_valid;
  issued_t     issued_head;
  logic        response_valid;
  logic [63:0] response_data;
  logic        response_corrected, response_uncorrectable;
  issued_t     response_issued;
  completion_t completion;

  /* verilator lint_off UNUSEDSIGNAL */
  logic        issued_full;
  sram_rsp_t   response_echo;
  assign response_echo = rsp;
  /* verilator lint_on UNUSEDSIGNAL */

  wcd_core_fifo #(.WIDTH($bits(issued_t)), .DEPTH(OUTSTANDING)) issued_fifo (
    .clk, .rst,
    .push(issue), .push_data(issue_record), .full(issued_full),
    .pop(rsp_valid), .head_valid(issued_valid), .head_data(issued_head)
  );

  always_ff @(posedge clk) begin
    response_valid         <= rsp_valid && issued_valid && !rst;
    response_data          <= rsp.rdata;
    response_corrected     <= rsp.corrected;
    response_uncorrectable <= rsp.uncorrectable;
    response_issued        <= issued_head;
  end

  always_comb begin
    completion.issued = response_issued;
    if (response_issued.kind != SRAM_WRITE) completion.issued.data = response_data;
    completion.corrected = response_corrected;
    completion.uncorrectable = response_uncorrectable;
  end

  // completion queue towards the write path; it cannot overflow because every entry
  // holds one of the OUTSTANDING slots until it is retired here
  // Neither queue can overflow: the completion queue holds at most OUTSTANDING entries
  // and the write path returns op_done only for an entry it took from the waiting queue.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        completion_full, waiting_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        completion_valid;
  completion_t completion_head;
  logic        waiting_full;
  completion_t waiting_head;

  wcd_core_fifo #(.WIDTH($bits(completion_t)), .DEPTH(OUTSTANDING)) completion_fifo (
    .clk, .rst,
    .push(response_valid), .push_data(completion), .full(completion_full),
    .pop(retire), .head_valid(completion_valid), .head_data(completion_head)
  );

  logic        op_slice_ready;
  completion_t op_record;

  assign retire = completion_valid && op_slice_ready && !waiting_full;

  wcd_core_skid #(.WIDTH($bits(completion_t))) op_slice (
    .clk, .rst,
    .in_valid(retire), .in_ready(op_slice_ready), .in_data(completion_head),
    .out_valid(op_valid), .out_ready(op_ready), .out_data(op_record)
  );

  assign op_invalidate = op_record.issued.kind == SRAM_XOR ||
                         (op_record.issued.kind == SRAM_READ && op_record.uncorrectable);
  assign op_addr = op_record.issued.addr;
  assign op_data = op_record.issued.data;

  wcd_core_fifo #(.WIDTH($bits(completion_t)), .DEPTH(8)) waiting_fifo (
    .clk, .rst,
    .push(op_valid && op_ready), .push_data(op_record), .full(waiting_full),
    .pop(op_done), .head_valid(waiting_valid), .head_data(waiting_head)
  );

  // Fills go to the walkers ahead of the cache write. That keeps the order that matters,
  // because an engine response still waits for its own cache write and every read that
  // completed before it has then been delivered.
  always_ff @(posedge clk) begin
    fill_valid         <= !rst && response_valid && response_issued.kind == SRAM_READ;
    walk_corrected     <= !rst && response_valid && !response_issued.engine && response_corrected;
    walk_uncorrectable <= !rst && response_valid && !response_issued.engine &&
                          response_uncorrectable;
    fill_addr          <= response_issued.addr;
    fill_data          <= response_data;
    fill_uncorrectable <= response_uncorrectable;
  end

  // engine responses, once written through
  always_ff @(posedge clk) begin
    eng_rsp_valid         <= !rst && op_done && waiting_head.issued.engine;
    eng_rsp.kind          <= waiting_head.issued.kind;
    eng_rsp.addr          <= waiting_head.issued.addr;
    eng_rsp.rdata         <= waiting_head.issued.data;
    eng_rsp.corrected     <= waiting_head.corrected;
    eng_rsp.uncorrectable <= waiting_head.uncorrectable;
    eng_rsp.id            <= waiting_head.issued.id;
  end

endmodule
