// Write-cache directory engine, top level of both variants

module wcd_top
  import wcd_pkg::*;
#(
  parameter string VARIANT    = "S",
  parameter int    ZERO_WORDS = 1 << 20
) (
  input  logic        osc_25,
  input  logic        rst_n,
  input  logic        ctrl_id,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq_n,

  input  logic        hrx_clk,
  input  logic [7:0]  hrx_data,
  output logic        htx_clk,
  output logic [7:0]  htx_data,

  input  logic        mrx_clk,
  input  logic [3:0]  mrx_data,
  output logic        mtx_clk,
  output logic [3:0]  mtx_data,

  output logic        sa_clk,
  output logic [19:0] sa_addr,
  inout  wire  [35:0] sa_dq,
  output logic        sa_ce_n,
  output logic        sa_we_n,
  output logic        sa_adv,
  output logic        sa_oe_n,

  output logic        sb_clk,
  output logic [19:0] sb_addr,
  inout  wire  [35:0] sb_dq,
  output logic        sb_ce_n,
  output logic        sb_we_n,
  output logic        sb_adv,
  output logic        sb_oe_n
);

  initial
    if (VARIANT != "S" && VARIANT != "D") $fatal(1, "wcd_top: VARIANT must be \"S\" or \"D\"");

  // Clocks
  logic clk_core;
  logic clk_reg;
  logic clk_sram;
  logic clk_sram_fwd;
  logic clk_htx_edge;
  logic clk_mtx_edge;
  logic lock_core;
  logic lock_sram;
  logic lock_htx;
  logic lock_mtx;

  wcd_clocks u_clocks (
    .osc_25(osc_25),
    .clk_core(clk_core), .clk_reg(clk_reg), .clk_sram(clk_sram), .clk_sram_fwd(clk_sram_fwd),
    .clk_htx_edge(clk_htx_edge), .clk_mtx_edge(clk_mtx_edge),
    .lock_core(lock_core), .lock_sram(lock_sram), .lock_htx(lock_htx), .lock_mtx(lock_mtx)
  );

  // Resets
  logic        soft_core;
  logic        soft_sram_a;
  logic        soft_sram_b;
  logic        soft_host_rx;
  logic        soft_host_tx;
  logic        soft_reg;
  logic [2:0]  soft_pending;
  logic        rst_async;
  logic        rst_reg;
  logic        rst_sram_a;
  logic        rst_sram_b;
  logic [15:0] boot_epoch;

  // The core takes rst_core as a synchronous reset. The crossing bridges also
  // use it to assert their own resets at once, which is intended.
  /* verilator lint_off SYNCASYNCNET */
  logic        rst_core;
  /* verilator lint_on SYNCASYNCNET */

  wcd_resets u_resets (
    .rst_n(rst_n), .clk_core(clk_core), .clk_reg(clk_reg), .clk_sram(clk_sram),
    .lock_core(lock_core), .lock_sram(lock_sram),
    .soft_core(soft_core), .soft_sram_a(soft_sram_a), .soft_sram_b(soft_sram_b),
    .soft_pending(soft_pending), .soft_reg(soft_reg),
    .rst_async(rst_async), .rst_core(rst_core), .rst_reg(rst_reg),
    .rst_sram_a(rst_sram_a), .rst_sram_b(rst_sram_b), .boot_epoch(boot_epoch)
  );

  // Controller identifier strap, used in D only
  logic strap_core;
  logic strap_reg;
  logic controller_id;
  logic controller_id_reg;

  wcd_sync u_strap_core (.clk(clk_core), .rst(rst_core), .d(ctrl_id), .q(strap_core));
  wcd_sync u_strap_reg (.clk(clk_reg), .rst(rst_reg), .d(ctrl_id), .q(strap_reg));

  assign controller_id     = (VARIANT == "D") ? strap_core : 1'b0;
  assign controller_id_reg = (VARIANT == "D") ? strap_reg : 1'b0;

  // SRAM banks: bank 0 is SRAM A, bank 1 is SRAM B
  logic [1:0]             sram_req_valid;
  logic [1:0]             sram_req_ready;
  sram_req_t [1:0]        sram_req;
  logic [1:0]             sram_rsp_valid;
  sram_rsp_t [1:0]        sram_rsp;
  logic [1:0]             zero_done;
  logic [1:0]             bank_ready;
  logic [1:0][2:0][15:0]  sram_counts;
  logic                   core_ready;

  wcd_sram_ctrl #(.ZERO_WORDS(ZERO_WORDS)) u_sram_a (
    .clk_core(clk_core), .rst_core(rst_core),
    .req_valid(sram_req_valid[0]), .req_ready(sram_req_ready[0]), .req(sram_req[0]),
    .rsp_valid(sram_rsp_valid[0]), .rsp(sram_rsp[0]),
    .zero_done(zero_done[0]), .bank_ready(bank_ready[0]),
    .corrected_count(sram_counts[0][0]), .uncorrectable_count(sram_counts[0][1]),
    .reissue_count(sram_counts[0][2]),
    .clk_sram(clk_sram), .clk_sram_fwd(clk_sram_fwd), .rst_sram(rst_sram_a),
    .sram_clk(sa_clk), .sram_addr(sa_addr), .sram_dq(sa_dq),
    .sram_ce_n(sa_ce_n), .sram_we_n(sa_we_n), .sram_adv(sa_adv), .sram_oe_n(sa_oe_n)
  );

  wcd_sram_ctrl #(.ZERO_WORDS(ZERO_WORDS)) u_sram_b (
    .clk_core(clk_core), .rst_core(rst_core),
    .req_valid(sram_req_valid[1]), .req_ready(sram_req_ready[1]), .req(sram_req[1]),
    .rsp_valid(sram_rsp_valid[1]), .rsp(sram_rsp[1]),
    .zero_done(zero_done[1]), .bank_ready(bank_ready[1]),
    .corrected_count(sram_counts[1][0]), .uncorrectable_count(sram_counts[1][1]),
    .reissue_count(sram_counts[1][2]),
    .clk_sram(clk_sram), .clk_sram_fwd(clk_sram_fwd), .rst_sram(rst_sram_b),
    .sram_clk(sb_clk), .sram_addr(sb_addr), .sram_dq(sb_dq),
    .sram_ce_n(sb_ce_n), .sram_we_n(sb_we_n), .sram_adv(sb_adv), .sram_oe_n(sb_oe_n)
  );

  // The links stay in training until both banks are zeroed.
  assign core_ready = &zero_done;

  // Host link
  logic             host_req_valid;
  logic             host_req_ready;
  logic [3:0][31:0] host_req_words;
  logic [2:0]       host_req_len;
  logic             host_rsp_valid;
  logic             host_rsp_ready;
  logic [2:0][31:0] host_rsp_words;
  logic [1:0]       host_rsp_len;
  logic             core_rsp_valid, core_rsp_ready;
  logic [2:0][31:0] core_rsp_words;
  logic [1:0]       core_rsp_len;
  logic             host_link_up;
  logic [5:0][15:0] host_link_stat;

  wcd_host_link #(.LANES(8)) u_host_link (
    .rx_clk_pad(hrx_clk), .rx_data_pad(hrx_data), .tx_clk_pad(htx_clk), .tx_data_pad(htx_data),
    .clk_tx_edge(clk_htx_edge), .tx_pll_locked(lock_htx), .rst_async(rst_async),
    .clk_core(clk_core), .rst_core(rst_core), .core_ready(core_ready),
    .soft_rx_reset(soft_host_rx), .soft_tx_reset(soft_host_tx), .boot_epoch(boot_epoch),
    .host_req_valid(host_req_valid), .host_req_ready(host_req_ready),
    .host_req_words(host_req_words), .host_req_len(host_req_len),
    .host_rsp_valid(host_rsp_valid), .host_rsp_ready(host_rsp_ready),
    .host_rsp_words(host_rsp_words), .host_rsp_len(host_rsp_len),
    .link_up(host_link_up), .stat(host_link_stat)
  );

  // Register bus
  logic [15:0] mirror_timeout_us;
  logic        reg_req_valid;
  logic        reg_req_write;
  logic [15:0] reg_req_addr;
  logic [31:0] reg_req_wdata;
  logic        reg_rsp_valid;
  logic [31:0] reg_rsp_rdata;
  logic        error_pending;

  wcd_reg_bus u_reg_bus (
    .clk_reg(clk_reg), .rst_reg(rst_reg), .clk_core(clk_core), .rst_core(rst_core),
    .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso), .irq_n(irq_n),
    .variant_code((VARIANT == "D") ? 8'h44 : 8'h53), .controller_id(controller_id_reg),
    .pll_locks({lock_mtx, lock_htx, lock_sram, lock_core}),
    .core_ready(core_ready), .host_link_up(host_link_up), .host_link_stat(host_link_stat),
    .sram_a_ready(bank_ready[0]), .sram_b_ready(bank_ready[1]),
    .sram_a_counts(sram_counts[0]), .sram_b_counts(sram_counts[1]),
    .error_pending(error_pending),
    .soft_pending(soft_pending), .soft_core(soft_core), .soft_sram_a(soft_sram_a),
    .soft_sram_b(soft_sram_b), .soft_host_rx(soft_host_rx),
    .soft_host_tx(soft_host_tx), .soft_reg(soft_reg),
    .mirror_timeout_us(mirror_timeout_us),
    .core_req_valid(reg_req_valid), .core_req_write(reg_req_write),
    .core_req_addr(reg_req_addr), .core_req_wdata(reg_req_wdata),
    .core_rsp_valid(reg_rsp_valid), .core_rsp_rdata(reg_rsp_rdata)
  );

  // Responses cross the die from the reorder buffer to the link's replay buffer, and
  // the link's ready depends on its reset and replay space, so a slice registers both ways.
  wcd_core_skid #(.WIDTH(98)) response_slice (
    .clk(clk_core), .rst(rst_core),
    .in_valid(core_rsp_valid), .in_ready(core_rsp_ready), .in_data({core_rsp_len, core_rsp_words}),
    .out_valid(host_rsp_valid), .out_ready(host_rsp_ready), .out_data({host_rsp_len, host_rsp_words})
  );

  // Core
  wcd_core #(.VARIANT(VARIANT)) u_core (
    .clk_core(clk_core), .rst_core(rst_core), .core_ready(core_ready), .controller_id(controller_id),
    .mirror_timeout_us(mirror_timeout_us),
    .host_req_valid(host_req_valid), .host_req_ready(host_req_ready),
    .host_req_words(host_req_words), .host_req_len(host_req_len),
    .host_rsp_valid(core_rsp_valid), .host_rsp_ready(core_rsp_ready),
    .host_rsp_words(core_rsp_words), .host_rsp_len(core_rsp_len),
    .sram_req_valid(sram_req_valid), .sram_req_ready(sram_req_ready), .sram_req(sram_req),
    .sram_rsp_valid(sram_rsp_valid), .sram_rsp(sram_rsp),
    .reg_req_valid(reg_req_valid), .reg_req_write(reg_req_write), .reg_req_addr(reg_req_addr),
    .reg_req_wdata(reg_req_wdata), .reg_rsp_valid(reg_rsp_valid), .reg_rsp_rdata(reg_rsp_rdata),
    .error_pending(error_pending)
  );

  // Mirror pins in the safe state, the same in both variants until the mirror
  // link is built: every transmit pair at a steady differential zero and the
  // receive pairs ignored.
  assign mtx_clk  = 1'b0;
  assign mtx_data = '0;

  logic unused;
  assign unused = ^{mrx_clk, mrx_data, clk_mtx_edge};

endmodule
