// ============================================================================
// clocks.sv : transmit, core and SRAM clock PLLs
// ============================================================================

module clocks #(
  parameter int SRAM_PHASE = 0
) (
  input  logic clk_ref,
  output logic clk_tx,
  output logic clk_core,
  output logic clk_sram,
  output logic lock_tx,
  output logic lock_core
);

  // Unused PLL outputs are left open
  /* verilator lint_off PINCONNECTEMPTY */

  // ==========================================================================
  // PLL 0, 25 MHz to 125 MHz
  // ==========================================================================

  // VCO 625 MHz = 25 MHz / 1 * 5 * 5
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "125" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKI_DIV        (1),
    .CLKFB_DIV       (5),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (5),
    .CLKOP_CPHASE    (2),
    .CLKOP_FPHASE    (0)
  ) u_pll_tx (
    .CLKI(clk_ref), .CLKFB(clk_tx), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_tx), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(lock_tx), .INTLOCK(), .REFCLK(), .CLKINTFB());

  // ==========================================================================
  // PLL 1, 25 MHz to 90 MHz core and SRAM clocks
  // ==========================================================================

  // VCO 630 MHz = 25 MHz / 5 * 18 * 7. SRAM_PHASE delays clk_sram in steps
  // of one eighth of a VCO period, 1/56 of the 90 MHz period (198 ps), and
  // may run from 0 to 55.
  localparam int SRAM_CPHASE = 3 + SRAM_PHASE / 8;
  localparam int SRAM_FPHASE = SRAM_PHASE % 8;

  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "90" *)
  (* FREQUENCY_PIN_CLKOS = "90" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKI_DIV        (5),
    .CLKFB_DIV       (18),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (7),
    .CLKOP_CPHASE    (3),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (7),
    .CLKOS_CPHASE    (SRAM_CPHASE),
    .CLKOS_FPHASE    (SRAM_FPHASE)
  ) u_pll_core (
    .CLKI(clk_ref), .CLKFB(clk_core), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_core), .CLKOS(clk_sram), .CLKOS2(), .CLKOS3(),
    .LOCK(lock_core), .INTLOCK(), .REFCLK(), .CLKINTFB());

  /* verilator lint_on PINCONNECTEMPTY */

endmodule
