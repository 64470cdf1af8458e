// The four PLLs of the shell

module wcd_clocks (
  input  logic osc_25,
  output logic clk_core,
  output logic clk_reg,
  output logic clk_sram,
  output logic clk_sram_fwd,
  output logic clk_htx_edge,
  output logic clk_mtx_edge,
  output logic lock_core,
  output logic lock_sram,
  output logic lock_htx,
  output logic lock_mtx
);

  // Unused PLL outputs
  logic [4:0] spare_core;
  logic [4:0] spare_sram;
  logic [5:0] spare_htx;
  logic [5:0] spare_mtx;

  // PLL_CORE: 25 MHz / 5 = 5 MHz at the phase detector, feedback 18 x 5 puts
  // the VCO at 450 MHz. CLKOP = 450 / 5 = 90 MHz, CLKOS = 450 / 9 = 50 MHz.
  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "90", FREQUENCY_PIN_CLKOS = "50" *)
  EHXPLLL #(
    .CLKI_DIV(5),
    .CLKFB_DIV(18),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(5),
    .CLKOP_CPHASE(4),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(9),
    .CLKOS_CPHASE(8),
    .CLKOS_FPHASE(0)
  ) u_pll_core (
    .CLKI(osc_25), .CLKFB(clk_core), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_core), .CLKOS(clk_reg), .CLKOS2(spare_core[0]), .CLKOS3(spare_core[1]),
    .LOCK(lock_core), .INTLOCK(spare_core[2]), .REFCLK(spare_core[3]), .CLKINTFB(spare_core[4])
  );

  // PLL_SRAM: 25 MHz / 3 = 8.33 MHz at the phase detector, feedback 16 x 5
  // puts the VCO at 666.7 MHz and CLKOP at 133.33 MHz. CLKOS forwards the
  // SRAM clock 4 VCO periods (6.0 ns, 288 degrees) after CLKOP. The pin plan
  // derives that figure from the SRAM budget.
  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "133.333", FREQUENCY_PIN_CLKOS = "133.333" *)
  EHXPLLL #(
    .CLKI_DIV(3),
    .CLKFB_DIV(16),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(5),
    .CLKOP_CPHASE(4),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(5),
    .CLKOS_CPHASE(8),
    .CLKOS_FPHASE(0)
  ) u_pll_sram (
    .CLKI(osc_25), .CLKFB(clk_sram), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_sram), .CLKOS(clk_sram_fwd), .CLKOS2(spare_sram[0]), .CLKOS3(spare_sram[1]),
    .LOCK(lock_sram), .INTLOCK(spare_sram[2]), .REFCLK(spare_sram[3]), .CLKINTFB(spare_sram[4])
  );

  // PLL_HTX and PLL_MTX: 25 MHz straight into the phase detector, feedback
  // 10 x 2 puts the VCO at 500 MHz and CLKOP at 250 MHz.
  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "250" *)
  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(10),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(2),
    .CLKOP_CPHASE(1),
    .CLKOP_FPHASE(0)
  ) u_pll_htx (
    .CLKI(osc_25), .CLKFB(clk_htx_edge), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_htx_edge), .CLKOS(spare_htx[2]), .CLKOS2(spare_htx[0]), .CLKOS3(spare_htx[1]),
    .LOCK(lock_htx), .INTLOCK(spare_htx[3]), .REFCLK(spare_htx[4]), .CLKINTFB(spare_htx[5])
  );

  // PLL_MTX runs in both variants so the shell netlist is the same. Nothing
  // uses its clock until the mirror link is built, so it is kept by hand.
  (* keep, FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "250" *)
  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(10),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(2),
    .CLKOP_CPHASE(1),
    .CLKOP_FPHASE(0)
  ) u_pll_mtx (
    .CLKI(osc_25), .CLKFB(clk_mtx_edge), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_mtx_edge), .CLKOS(spare_mtx[2]), .CLKOS2(spare_mtx[0]), .CLKOS3(spare_mtx[1]),
    .LOCK(lock_mtx), .INTLOCK(spare_mtx[3]), .REFCLK(spare_mtx[4]), .CLKINTFB(spare_mtx[5])
  );

  logic unused;
  assign unused = ^{spare_core, spare_sram, spare_htx, spare_mtx};

endmodule
