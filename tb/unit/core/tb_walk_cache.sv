// Unit testbench of the walk cache: random fills, write-through and invalidations on a
// few addresses, probed against the last value written to each address
module tb_walk_cache;

  localparam int PIPES = 2;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic                   ready;
  logic [PIPES-1:0]       probe_valid, probe_ready, probe_bank;
  logic [PIPES-1:0][18:0] probe_addr;
  logic [PIPES-1:0][1:0]  probe_context;
  logic [PIPES-1:0]       early_valid, early_hit, early_miss;
  logic [PIPES-1:0][1:0]  early_context;
  logic [PIPES-1:0]       result_valid, result_hit, result_retry;
  logic [PIPES-1:0][1:0]  result_context;
  logic [PIPES-1:0][63:0] result_data;
  logic [1:0]             op_valid, op_ready, op_invalidate, op_done;
  logic [1:0][18:0]       op_addr;
  logic [1:0][63:0]       op_data;

  wcd_walk_cache #(.PIPES(PIPES), .CONTEXT_BITS(2)) dut (.*);

  // 36 addresses only, so that operations on one address and set follow closely
  function automatic logic [18:0] address(int pick);
    return {8'(pick % 12), 4'd3, 7'(5 + 2 * (pick / 12))};
  endfunction

  logic [63:0] latest [2][int];
  bit          present [2][int];
  int          failures = 0, hits = 0, checks = 0;

  // operations of one bank, kept in order
  for (genvar b = 0; b < 2; b++) begin : g_bank
    always @(posedge clk) begin
      if (rst) begin
        op_valid[b] <= 1'b0;
      end else if (!op_valid[b] || op_ready[b]) begin
        if (op_valid[b] && op_ready[b]) begin
          // the model follows the order in which the cache accepts operations
          if (op_invalidate[b]) present[b][int'(op_addr[b])] = 1'b0;
          else begin
            latest[b][int'(op_addr[b])] = op_data[b];
            present[b][int'(op_addr[b])] = 1'b1;
          end
        end
        op_valid[b] <= ready && ($urandom_range(0, 2) != 0);
        op_addr[b] <= address($urandom_range(0, 35));
        op_invalidate[b] <= $urandom_range(0, 3) == 0;
        op_data[b] <= {$urandom, $urandom};
      end
    end
  end

  // probes, checked when they come back
  typedef struct {logic bank; logic [18:0] addr; bit known; bit was_present; logic [63:0] data;} probe_t;
  probe_t outstanding [PIPES][$];

  for (genvar p = 0; p < PIPES; p++) begin : g_probe
    always @(posedge clk) begin
      if (rst) begin
        probe_valid[p] <= 1'b0;
      end else begin
        if (probe_ready[p]) probe_valid[p] <= 1'b0;
        if (!probe_valid[p] && ready && $urandom_range(0, 1) == 0) begin
          logic [1:0] c;
          c = 2'($urandom_range(0, 3));
          probe_valid[p] <= 1'b1;
          probe_bank[p] <= 1'($urandom_range(0, 1));
          probe_addr[p] <= address($urandom_range(0, 35));
          probe_context[p] <= c;
        end
        if (result_valid[p]) begin
          probe_t q;
          q = outstanding[p].pop_front();
          if (!result_hit[p] || result_retry[p]) q.known = 1'b0;
          else hits++;
          // A hit must return the latest value. One that was not present when probed may
          // race with an operation still in the write path, so only settled ones count.
          if (q.known) begin
            checks++;
            if (!q.was_present || result_data[p] != q.data) begin
              $display("FAIL: pipe %0d bank %0d addr %h hit %h, model %0d %h", p, q.bank, q.addr,
                       result_data[p], q.was_present, q.data);
              failures++;
            end
          end
        end
      end
    end
  end

  // The model state is captured when the probe is taken, and used only while no
  // operation on the same address is in flight from then until the result.
  int quiet [2][int];

  always @(posedge clk) begin
    for (int b = 0; b < 2; b++)
      if (op_valid[b]) quiet[b][int'(op_addr[b])] = 40;
    for (int b = 0; b < 2; b++)
      foreach (quiet[b][a]) if (quiet[b][a] > 0) quiet[b][a]--;
    for (int p = 0; p < PIPES; p++)
      if (probe_ready[p]) begin
        probe_t q;
        int a;
        a = int'(probe_addr[p]);
        q.bank = probe_bank[p];
        q.addr = probe_addr[p];
        q.was_present = present[probe_bank[p]].exists(a) && present[probe_bank[p]][a];
        q.data = latest[probe_bank[p]].exists(a) ? latest[probe_bank[p]][a] : '0;
        q.known = !(quiet[probe_bank[p]].exists(a) && quiet[probe_bank[p]][a] > 0);
        outstanding[p].push_back(q);
      end
  end

  initial begin
    repeat (10) @(posedge clk);
    rst <= 1'b0;
    repeat (60000) @(posedge clk);
    if (failures == 0 && checks > 1000) $display("PASS: %0d hits, %0d checked", hits, checks);
    else $display("FAILED: %0d failures, %0d hits, %0d checked", failures, hits, checks);
    $finish;
  end

endmodule
