// Register bus: SPI target, the registers below 0x1000 and the core crossing
//
// Transfers arrive through the SPI target. Addresses below 0x1000 are served
// here in the register domain, every other address crosses to the core. Core
// and SRAM status reach the registers through held-data crossings that refresh
// every few cycles, and MIRROR_TIMEOUT crosses back the same way. Link losses
// and SRAM reissues, which the core does not see, go into its error log
// through the core crossing.

module wcd_reg_bus (
  input  logic             clk_reg,
  // The register domain's soft reset flop clears itself synchronously from this reset
  /* verilator lint_off SYNCASYNCNET */
  input  logic             rst_reg,
  /* verilator lint_on SYNCASYNCNET */
  input  logic             clk_core,
  input  logic             rst_core,

  input  logic             spi_sclk,
  input  logic             spi_cs_n,
  input  logic             spi_mosi,
  output logic             spi_miso,
  output logic             irq_n,

  // Fixed identification, tied at the top level
  input  logic [7:0]       variant_code,
  input  logic             controller_id,

  // Status, asynchronous to the register clock
  input  logic [3:0]       pll_locks,

  // Core-domain status and counters
  input  logic             core_ready,
  input  logic             host_link_up,
  input  logic [5:0][15:0] host_link_stat,
  input  logic             mirror_link_up,
  input  logic [5:0][15:0] mirror_link_stat,
  input  logic             mirror_down,
  input  logic             sram_a_ready,
  input  logic             sram_b_ready,
  input  logic [2:0][15:0] sram_a_counts,
  input  logic [2:0][15:0] sram_b_counts,
  input  logic             sram_a_reissue = 1'b0,
  input  logic [19:0]      sram_a_reissue_word = '0,
  input  logic             sram_b_reissue = 1'b0,
  input  logic [19:0]      sram_b_reissue_word = '0,
  input  logic             error_pending,

  // SOFT_RESET
  input  logic [2:0]       soft_pending,
  output logic             soft_core,
  output logic             soft_sram_a,
  output logic             soft_sram_b,
  output logic             soft_host_rx,
  output logic             soft_host_tx,
  output logic             soft_mirror_rx,
  output logic             soft_mirror_tx,
  output logic             soft_reg,

  // SRAM_PHASE, index 0 bank A
  output logic             sram_phase_write,
  output logic [1:0][6:0]  sram_phase_wdata,
  input  logic [1:0][6:0]  sram_phase_current,
  input  logic             sram_phase_busy,

  // Core side
  output logic [15:0]      mirror_timeout_us,
  output logic             core_req_valid,
  output logic             core_req_write,
  output logic [15:0]      core_req_addr,
  output logic [31:0]      core_req_wdata,
  input  logic             core_rsp_valid,
  input  logic [31:0]      core_rsp_rdata
);

  localparam logic [7:0]  REVISION        = 8'h01;
  localparam logic [15:0] TIMEOUT_DEFAULT = 16'd50;

  localparam logic [15:0] ADDR_ID             = 16'h0000;
  localparam logic [15:0] ADDR_STATUS         = 16'h0001;
  localparam logic [15:0] ADDR_CONTROLLER_ID  = 16'h0002;
  localparam logic [15:0] ADDR_SOFT_RESET     = 16'h0003;
  localparam logic [15:0] ADDR_MIRROR_TIMEOUT = 16'h0004;
  localparam logic [15:0] ADDR_IRQ_MASK       = 16'h0005;
  localparam logic [15:0] ADDR_IRQ_STATUS     = 16'h0006;
  localparam logic [15:0] ADDR_REG_CORE_BUSY  = 16'h0007;
  localparam logic [15:0] ADDR_SRAM_PHASE     = 16'h0008;
  localparam logic [15:0] ADDR_ERROR_LOG      = 16'h1100;

  // SPI target
  logic        bus_valid;
  logic        bus_ready;
  logic        bus_write;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_rvalid;
  logic [31:0] bus_rdata;
  logic        late_read;

  wcd_spi_target u_spi (
    .clk(clk_reg), .rst(rst_reg),
    .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .bus_valid(bus_valid), .bus_ready(bus_ready), .bus_write(bus_write), .bus_addr(bus_addr),
    .bus_wdata(bus_wdata), .bus_rvalid(bus_rvalid), .bus_rdata(bus_rdata), .late_read(late_read)
  );

  // Core crossing
  logic        to_core;
  logic        core_ready_to_take;
  logic        core_answer_valid;
  logic [31:0] core_answer;
  logic        core_busy;
  logic        event_valid;
  logic [31:0] event_entry;
  logic        event_taken;

  // ERROR_LOG takes writes from the shell's own events only
  assign to_core = bus_addr >= 16'h1000 && !(bus_write && bus_addr == ADDR_ERROR_LOG);

  wcd_reg_bridge u_core_bridge (
    .clk_reg(clk_reg), .rst_reg(rst_reg),
    .req_valid(bus_valid && to_core), .req_ready(core_ready_to_take),
    .req_write(bus_write), .req_addr(bus_addr), .req_wdata(bus_wdata),
    .rsp_valid(core_answer_valid), .rsp_rdata(core_answer), .busy(core_busy),
    .clk_core(clk_core), .rst_core(rst_core),
    .core_req_valid(core_req_valid), .core_req_write(core_req_write),
    .core_req_addr(core_req_addr), .core_req_wdata(core_req_wdata),
    .core_rsp_valid(core_rsp_valid), .core_rsp_rdata(core_rsp_rdata),
    .event_valid(event_valid), .event_entry(event_entry), .event_taken(event_taken)
  );

  // Error log events: host and mirror link losses (kind 5, link in bit 27) and
  // reissues of SRAM A and B (kind 6, bank in bit 27, oldest word address).
  // Each source holds one event until the crossing takes it, and drops a new
  // one meanwhile, as the core's own sources do.
  logic [3:0]       event_new;
  logic [3:0][31:0] event_new_entry;
  logic [3:0]       event_waiting;
  logic [3:0][31:0] event_held;
  logic [1:0]       event_pick;
  logic             host_up_last;
  logic             mirror_up_last;

  assign event_new = {sram_b_reissue, sram_a_reissue, mirror_up_last && !mirror_link_up,
                      host_up_last && !host_link_up};
  assign event_new_entry = {{4'd6, 1'b1, 7'd0, sram_b_reissue_word}, {4'd6, 1'b0, 7'd0, sram_a_reissue_word},
                            {4'd5, 1'b1, 27'd0}, {4'd5, 1'b0, 27'd0}};

  always_comb begin
    event_pick = '0;
    for (int i = 3; i >= 0; i--)
      if (event_waiting[i]) event_pick = 2'(i);
  end

  assign event_valid = event_waiting != '0;
  assign event_entry = event_held[event_pick];

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      host_up_last   <= 1'b0;
      mirror_up_last <= 1'b0;
      event_waiting  <= '0;
      event_held     <= '0;
    end else begin
      host_up_last   <= host_link_up;
      mirror_up_last <= mirror_link_up;
      for (int i = 0; i < 4; i++) begin
        logic leaving;
        leaving = event_taken && event_pick == 2'(i);
        if (event_new[i] && (!event_waiting[i] || leaving)) begin
          event_waiting[i] <= 1'b1;
          event_held[i]    <= event_new_entry[i];
        end else if (leaving) begin
          event_waiting[i] <= 1'b0;
        end
      end
    end

  // Status crossings
  logic status_reg_reset;
  logic status_core_reset;
  logic status_reg_up;
  logic status_core_up;

  wcd_reset_bridge u_status_bridge (
    .clk_a(clk_reg), .rst_a(rst_reg), .clk_b(clk_core), .rst_b(rst_core),
    .a_reset(status_reg_reset), .a_up(status_reg_up),
    .b_reset(status_core_reset), .b_up(status_core_up)
  );

  localparam int STATUS_WIDTH = 6 * 16 + 6 * 16 + 6 * 16 + 3;

  logic [STATUS_WIDTH-1:0] status_core;
  logic [STATUS_WIDTH-1:0] status_held;
  logic                    status_valid;

  assign status_core = {mirror_link_stat, host_link_stat, sram_b_counts, sram_a_counts, sram_b_ready, sram_a_ready, core_ready};

  wcd_cdc_hold #(.WIDTH(STATUS_WIDTH)) u_status (
    .src_clk(clk_core), .src_rst(status_core_reset), .src_data(status_core),
    .dst_clk(clk_reg), .dst_rst(status_reg_reset), .dst_data(status_held), .dst_valid(status_valid)
  );

  logic [5:0][15:0] link_counts;
  logic [5:0][15:0] mirror_counts;
  logic [2:0][15:0] a_counts;
  logic [2:0][15:0] b_counts;
  logic             zero_done;
  logic             a_ready;
  logic             b_ready;

  assign {mirror_counts, link_counts, b_counts, a_counts, b_ready, a_ready, zero_done} = status_held;

  // Single-bit status
  logic [3:0] locks;
  logic       link_up;
  logic       mirror_up;
  logic       mirror_is_down;
  logic       pending_error;
  logic       core_out_of_reset;

  wcd_sync #(.WIDTH(4)) u_locks (.clk(clk_reg), .rst(rst_reg), .d(pll_locks), .q(locks));
  wcd_sync #(.WIDTH(4)) u_levels (
    .clk(clk_reg), .rst(status_reg_reset), .d({mirror_down, mirror_link_up, host_link_up, error_pending}),
    .q({mirror_is_down, mirror_up, link_up, pending_error})
  );

  assign core_out_of_reset = status_reg_up && status_valid;

  // Registers
  logic [15:0] mirror_timeout;
  logic [2:0]  irq_mask;
  logic [2:0]  irq_status;
  logic [15:0] core_busy_count;
  logic        link_up_last;
  logic        mirror_down_last;
  logic        host_rx_toggle;
  logic        host_tx_toggle;
  logic        mirror_rx_toggle;
  logic        mirror_tx_toggle;
  logic        local_rvalid;
  logic [31:0] local_rdata;
  logic        local_write;

  assign bus_ready   = to_core ? core_ready_to_take : 1'b1;
  assign local_write = bus_valid && bus_ready && !to_core && bus_write;

  // Host link counters at 0x0010 to 0x0015, the mirror's at 0x0018 to 0x001D
  function automatic logic [31:0] link_register(logic [3:0] offset, logic [5:0][15:0] host,
                                                logic [5:0][15:0] mirror);
    if (offset[2:0] >= 3'd6) return '0;
    return {16'h0, offset[3] ? mirror[offset[2:0]] : host[offset[2:0]]};
  endfunction

  // SRAM counters: corrected, uncorrectable and reissues, A at 0x0020 and B
  // at 0x0024
  function automatic logic [31:0] sram_register(logic [2:0] offset, logic [2:0][15:0] a, logic [2:0][15:0] b);
    if (offset[1:0] == 2'd3) return '0;
    return {16'h0, offset[2] ? b[offset[1:0]] : a[offset[1:0]]};
  endfunction

  always_ff @(posedge clk_reg or posedge rst_reg)
    if (rst_reg) begin
      mirror_timeout  <= TIMEOUT_DEFAULT;
      irq_mask        <= '0;
      irq_status      <= '0;
      core_busy_count <= '0;
      link_up_last    <= 1'b0;
      mirror_down_last <= 1'b0;
      soft_core       <= 1'b0;
      soft_sram_a     <= 1'b0;
      soft_sram_b     <= 1'b0;
      local_rvalid    <= 1'b0;
      local_rdata     <= '0;
      irq_n           <= 1'b1;
    end else begin
      soft_core    <= 1'b0;
      soft_sram_a  <= 1'b0;
      soft_sram_b  <= 1'b0;
      link_up_last <= link_up;
      mirror_down_last <= mirror_is_down;

      // Interrupt sources. The error log bit follows the level, so it comes
      // back at once when cleared while the log is still not empty.
      if (pending_error) irq_status[0] <= 1'b1;
      if (link_up_last && !link_up) irq_status[1] <= 1'b1;
      if (mirror_is_down && !mirror_down_last) irq_status[2] <= 1'b1;

      if (local_write) begin
        case (bus_addr)
          ADDR_SOFT_RESET: begin
            soft_core   <= bus_wdata[0];
            soft_sram_a <= bus_wdata[1];
            soft_sram_b <= bus_wdata[2];
          end
          ADDR_MIRROR_TIMEOUT: mirror_timeout <= bus_wdata[15:0];
          ADDR_IRQ_MASK:       irq_mask <= bus_wdata[2:0];
          ADDR_IRQ_STATUS:     irq_status <= irq_status & ~bus_wdata[2:0];
          default: ;
        endcase
      end

      if ((core_busy || late_read) && core_busy_count != '1) core_busy_count <= core_busy_count + 16'd1;

      local_rvalid <= bus_valid && bus_ready && !to_core && !bus_write;
      if (bus_addr[15:4] == 12'h001)      local_rdata <= link_register(bus_addr[3:0], link_counts, mirror_counts);
      else if (bus_addr[15:3] == 13'h0004) local_rdata <= sram_register(bus_addr[2:0], a_counts, b_counts);
      else begin
        case (bus_addr)
          ADDR_ID:             local_rdata <= {16'h5743, variant_code, REVISION};
          ADDR_STATUS:         local_rdata <= {25'h0, b_ready, a_ready, mirror_up, link_up, zero_done,
                                               core_out_of_reset, &locks};
          ADDR_CONTROLLER_ID:  local_rdata <= {31'h0, controller_id};
          ADDR_SOFT_RESET:     local_rdata <= {29'h0, soft_pending};
          ADDR_MIRROR_TIMEOUT: local_rdata <= {16'h0, mirror_timeout};
          ADDR_IRQ_MASK:       local_rdata <= {29'h0, irq_mask};
          ADDR_IRQ_STATUS:     local_rdata <= {29'h0, irq_status};
          ADDR_REG_CORE_BUSY:  local_rdata <= {16'h0, core_busy_count};
          ADDR_SRAM_PHASE:     local_rdata <= {sram_phase_busy, 16'h0, sram_phase_current[1],
                                               1'b0, sram_phase_current[0]};
          default:             local_rdata <= '0;
        endcase
      end

      irq_n <= ~|(irq_status & irq_mask);
    end

  assign bus_rvalid = local_rvalid || core_answer_valid;
  assign bus_rdata  = local_rvalid ? local_rdata : core_answer;

  // SRAM_PHASE writes go to the phase stepper next to PLL_SRAM
  assign sram_phase_write = local_write && bus_addr == ADDR_SRAM_PHASE;
  assign sram_phase_wdata = {bus_wdata[14:8], bus_wdata[6:0]};

  // MIRROR_TIMEOUT to the core
  logic timeout_valid;

  wcd_cdc_hold #(.WIDTH(16), .RESET_VALUE(TIMEOUT_DEFAULT)) u_timeout (
    .src_clk(clk_reg), .src_rst(status_reg_reset), .src_data(mirror_timeout),
    .dst_clk(clk_core), .dst_rst(status_core_reset), .dst_data(mirror_timeout_us), .dst_valid(timeout_valid)
  );

  // Register domain soft reset. This flop has no reset of its own, because the
  // reset it starts would otherwise clear it at once through a loop of
  // asynchronous paths. It clears itself on the next edge instead.
  initial soft_reg = 1'b0;

  always_ff @(posedge clk_reg)
    soft_reg <= !rst_reg && local_write && bus_addr == ADDR_SOFT_RESET && bus_wdata[7];

  // Link soft resets, one core cycle each, in the order host receive, host
  // transmit, mirror receive, mirror transmit. The toggles are reset by the
  // status crossing's bridge together with the core side, so a core reset
  // cannot set the two apart and fake a pulse. A write during a core reset
  // is dropped.
  always_ff @(posedge clk_reg or posedge status_reg_reset)
    if (status_reg_reset) begin
      host_rx_toggle   <= 1'b0;
      host_tx_toggle   <= 1'b0;
      mirror_rx_toggle <= 1'b0;
      mirror_tx_toggle <= 1'b0;
    end else if (local_write && bus_addr == ADDR_SOFT_RESET) begin
      if (bus_wdata[3]) host_rx_toggle   <= ~host_rx_toggle;
      if (bus_wdata[4]) mirror_rx_toggle <= ~mirror_rx_toggle;
      if (bus_wdata[5]) host_tx_toggle   <= ~host_tx_toggle;
      if (bus_wdata[6]) mirror_tx_toggle <= ~mirror_tx_toggle;
    end

  logic [3:0] link_soft_seen;
  logic [3:0] link_soft_last;
  logic [3:0] link_soft;

  wcd_sync #(.WIDTH(4)) u_link_soft (
    .clk(clk_core), .rst(status_core_reset),
    .d({mirror_tx_toggle, mirror_rx_toggle, host_tx_toggle, host_rx_toggle}), .q(link_soft_seen)
  );

  always_ff @(posedge clk_core or posedge status_core_reset)
    if (status_core_reset) begin
      link_soft_last <= '0;
      link_soft      <= '0;
    end else begin
      link_soft_last <= link_soft_seen;
      link_soft      <= link_soft_seen ^ link_soft_last;
    end

  assign {soft_mirror_tx, soft_mirror_rx, soft_host_tx, soft_host_rx} = link_soft;

  logic unused;
  assign unused = ^{status_core_up, timeout_valid, locks};

endmodule
