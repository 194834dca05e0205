// ----------------------------------------------------------------------------
// dunbar_clocks.sv: core and SDRAM PLLs
// ----------------------------------------------------------------------------

module dunbar_clocks (
  input  logic osc_clk,
`ifdef SIMULATION
  input  logic sim_core_clk,
  input  logic sim_sdram_clk,
  input  logic sim_core_locked,
  input  logic sim_sdram_locked,
`endif
  output logic core_clk,
  output logic core_locked,
  output logic sdram_clk,
  output logic sdram_clk_shifted,
  output logic sdram_locked
);

`ifdef SIMULATION
  // The testbench drives the clocks, so it can set their ratio and drift
  assign core_clk          = sim_core_clk;
  assign core_locked       = sim_core_locked;
  assign sdram_clk         = sim_sdram_clk;
  assign sdram_clk_shifted = !sim_sdram_clk;
  assign sdram_locked      = sim_sdram_locked;

  logic unused;
  assign unused = osc_clk;
`else
  // ---------------------------------------------------------------------------
  // Core PLL
  // ---------------------------------------------------------------------------
  // 25 MHz / 1 x 2 = 50 MHz, VCO 600 MHz
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "50" *)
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
    .CLKI_DIV        (1),
    .CLKFB_DIV       (2),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (12),
    .CLKOP_CPHASE    (11),
    .CLKOP_FPHASE    (0),
    .FEEDBK_PATH     ("CLKOP")
  ) core_pll (
    .RST(1'b0), .STDBY(1'b0), .CLKI(osc_clk), .CLKFB(core_clk),
    .CLKOP(core_clk), .CLKOS(), .CLKOS2(), .CLKOS3(), .CLKINTFB(),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .LOCK(core_locked), .INTLOCK(), .REFCLK()
  );

  // ---------------------------------------------------------------------------
  // SDRAM PLL
  // ---------------------------------------------------------------------------
  // 25 MHz / 3 x 16 = 133.33 MHz, VCO 533.33 MHz. CLKOS lags CLKOP by two
  // VCO cycles of its divide-by-four, which is 180 degrees.
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "133.333333" *)
  (* FREQUENCY_PIN_CLKOS = "133.333333" *)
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
    .CLKI_DIV        (3),
    .CLKFB_DIV       (16),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (4),
    .CLKOP_CPHASE    (3),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (4),
    .CLKOS_CPHASE    (5),
    .CLKOS_FPHASE    (0),
    .FEEDBK_PATH     ("CLKOP")
  ) sdram_pll (
    .RST(1'b0), .STDBY(1'b0), .CLKI(osc_clk), .CLKFB(sdram_clk),
    .CLKOP(sdram_clk), .CLKOS(sdram_clk_shifted), .CLKOS2(), .CLKOS3(), .CLKINTFB(),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .LOCK(sdram_locked), .INTLOCK(), .REFCLK()
  );
`endif

endmodule
