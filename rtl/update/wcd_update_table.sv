// Per-node table in block RAM with a pipelined read-modify-write.
// An operation reads a word, optionally adds or subtracts one in the low FIELD bits or
// replaces the word, and writes it back three cycles after issue. The modify stage takes
// the newest of the three writes that the RAM read may have missed, so back-to-back
// operations on one node see each other's results. A decrement stops at zero, and
// zero_set is merged in only when a decrement reaches zero. A merge ORs the value in, and
// a vacate clears the word unless its top bit is set.
module wcd_update_table #(
  parameter int WIDTH = 18,
  parameter int DEPTH = 8192,
  parameter int FIELD = 16,
  parameter int TAG_WIDTH = 4
) (
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     op_valid,
  input  logic [$clog2(DEPTH)-1:0] op_addr,
  input  logic                     op_write,
  input  logic                     op_replace,
  input  logic                     op_down,
  input  logic                     op_merge,
  input  logic                     op_vacate,
  input  logic [WIDTH-1:0]         op_value,
  input  logic [WIDTH-1:0]         op_zero_set,
  input  logic [TAG_WIDTH-1:0]     op_tag,

  output logic                     res_valid,
  output logic                     res_write,
  output logic [$clog2(DEPTH)-1:0] res_addr,
  output logic [WIDTH-1:0]         res_old,
  output logic [WIDTH-1:0]         res_new,
  output logic [TAG_WIDTH-1:0]     res_tag
);

  localparam int AW = $clog2(DEPTH);

  typedef struct packed {
    logic                 valid;
    logic [AW-1:0]        addr;
    logic                 write;
    logic                 replace;
    logic                 down;
    logic                 merge;
    logic                 vacate;
    logic [WIDTH-1:0]     value;
    logic [WIDTH-1:0]     zero_set;
    logic [TAG_WIDTH-1:0] tag;
  } op_t;

  op_t stage1, stage2;
  logic [WIDTH-1:0] ram_data;

  // write history for forwarding
  logic              hist1_valid;
  logic [AW-1:0]     hist1_addr;
  logic [WIDTH-1:0]  hist1_data, hist2_data;

  // Which of the three writes that the RAM read missed is the newest for the operation in
  // stage 2, decided a cycle early to keep the compare out of the modify stage.
  logic use_result, use_hist1, use_hist2;

  wcd_update_ram #(.WIDTH(WIDTH), .DEPTH(DEPTH)) ram (
    .clk(clk),
    .wr_en(res_valid && res_write), .wr_addr(res_addr), .wr_data(res_new),
    .rd_en(1'b1), .rd_addr(op_addr), .rd_data(ram_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1     <= '0;
      stage2     <= '0;
      use_result <= 1'b0;
      use_hist1  <= 1'b0;
      use_hist2  <= 1'b0;
    end else begin
      stage1 <= '{valid: op_valid, addr: op_addr, write: op_write, replace: op_replace,
                  down: op_down, merge: op_merge, vacate: op_vacate, value: op_value,
                  zero_set: op_zero_set, tag: op_tag};
      stage2 <= stage1;
      use_result <= stage1.valid && stage2.valid && stage2.write && stage2.addr == stage1.addr;
      use_hist1  <= stage1.valid && res_valid && res_write && res_addr == stage1.addr;
      use_hist2  <= stage1.valid && hist1_valid && hist1_addr == stage1.addr;
    end
  end

  // modify, with the zero tests taken on the old value beside the adder
  logic [WIDTH-1:0] current, updated;
  logic [FIELD-1:0] field;
  logic             was_zero, was_one;

  always_comb begin
    if (use_result) current = res_new;
    else if (use_hist1) current = hist1_data;
    else if (use_hist2) current = hist2_data;
    else current = ram_data;

    was_zero = current[FIELD-1:0] == '0;
    was_one  = current[FIELD-1:0] == FIELD'(1);
    field    = stage2.down ? current[FIELD-1:0] - 1'b1 : current[FIELD-1:0] + 1'b1;
    updated  = current;
    if (stage2.replace) begin
      updated = stage2.value;
    end else if (stage2.merge) begin
      updated = current | stage2.value;
    end else if (stage2.vacate) begin
      if (!current[WIDTH-1]) updated = '0;
    end else if (stage2.write && !(stage2.down && was_zero)) begin
      updated[FIELD-1:0] = field;
      if (stage2.down && was_one) updated = updated | stage2.zero_set;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid   <= 1'b0;
      hist1_valid <= 1'b0;
    end else begin
      res_valid   <= stage2.valid;
      hist1_valid <= res_valid && res_write;
    end
    res_write  <= stage2.write;
    res_addr   <= stage2.addr;
    res_old    <= current;
    res_new    <= updated;
    res_tag    <= stage2.tag;
    hist1_addr <= res_addr;
    hist1_data <= res_new;
    hist2_data <= hist1_data;
  end

endmodule
