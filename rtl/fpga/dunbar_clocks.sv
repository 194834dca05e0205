// ----------------------------------------------------------------------------
// dunbar_clocks.sv: core, SDRAM and host PLLs
// ----------------------------------------------------------------------------

module dunbar_clocks
  import dunbar_shell_pkg::*;
(
  input  logic       osc_clk,
  input  logic       host_clk,
`ifdef SIMULATION
  input  logic       sim_core_clk,
  input  logic       sim_sdram_clk,
  input  logic       sim_sdram_clk_forward,
  input  logic       sim_core_locked,
  input  logic       sim_sdram_locked,
  input  logic       sim_host_unlock,
  output logic [5:0] sim_sdram_phase,
`endif

  // SDRAM PLL dynamic phase, oscillator domain
  input  logic       phase_step,
  input  logic       phase_direction,
  input  logic [1:0] phase_select,

  output logic       osc_clock,
  output logic       core_clk,
  output logic       core_locked,
  output logic       sdram_clk,
  output logic       sdram_clk_shifted,
  output logic       sdram_locked,
  output logic       host_clock,
  output logic       host_pin_clock,
  output logic       host_locked
);

`ifdef SIMULATION
  // The testbench drives the clocks, so it can set their ratio and drift
  assign osc_clock         = osc_clk;
  assign core_clk          = sim_core_clk;
  assign core_locked       = sim_core_locked;
  assign sdram_clk         = sim_sdram_clk;
  assign sdram_clk_shifted = sim_sdram_clk_forward;
  assign sdram_locked      = sim_sdram_locked;

  // The testbench makes the forwarded clock at the phase counted here from
  // the PHASESTEP falls that select CLKOS, one VCO step each
  logic [5:0] trim_phase;

  initial trim_phase = PHASE_CONFIGURED;

  always_ff @(negedge phase_step)
    if (phase_select == 2'b00) begin
      if (!phase_direction) trim_phase <= trim_phase == 6'(PHASE_STEPS - 1) ? '0 : trim_phase + 1'b1;
      else                  trim_phase <= trim_phase == '0 ? 6'(PHASE_STEPS - 1) : trim_phase - 1'b1;
    end

  assign sim_sdram_phase = trim_phase;

  // The host PLL is a zero-delay buffer here. Its lock falls once the
  // oscillator has seen no change of an eighth-rate host flag for four of its
  // cycles, and rises again after sixteen host cycles. sim_host_unlock takes
  // the lock away while host_clock runs on, as a PLL that loses its lock
  // without losing its input may do.
  logic       host_seen, host_heard;
  logic [2:0] host_count;
  logic [1:0] host_quiet;
  logic [4:0] host_edges;

  assign host_clock     = host_clk;
  assign host_pin_clock = host_clk;
  assign host_locked    = host_edges[4] && host_quiet != 2'd3 && !sim_host_unlock;

  initial begin
    host_seen  = 1'b0;
    host_heard = 1'b0;
    host_count = '0;
    host_quiet = 2'd3;
    host_edges = '0;
  end

  always_ff @(posedge host_clk) begin
    host_count <= host_count + 1'b1;
    if (host_count == 3'd7)  host_seen  <= !host_seen;
    if (host_quiet == 2'd3)  host_edges <= '0;
    else if (!host_edges[4]) host_edges <= host_edges + 1'b1;
  end

  always_ff @(posedge osc_clk) begin
    host_heard <= host_seen;
    if (host_heard != host_seen) host_quiet <= '0;
    else if (host_quiet != 2'd3) host_quiet <= host_quiet + 1'b1;
  end
`else
  // ---------------------------------------------------------------------------
  // Oscillator
  // ---------------------------------------------------------------------------
  // The pin net keeps only the SDRAM PLL input and this buffer, so that
  // nextpnr does not promote it and move the PLL input onto the global net.
  // A24 reaches the upper right PLL on dedicated routing and no other PLL.
  DCCA osc_buffer (.CLKI(osc_clk), .CE(1'b1), .CLKO(osc_clock));

  // ---------------------------------------------------------------------------
  // Core PLL
  // ---------------------------------------------------------------------------
  // 25 MHz / 1 x 2 = 50 MHz, VCO 600 MHz. The input comes from the
  // oscillator's global net, because the pin's dedicated route serves the
  // SDRAM PLL.
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "50" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  (* BEL = "X124/Y94/EHXPLL_LR" *)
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
    .RST(1'b0), .STDBY(1'b0), .CLKI(osc_clock), .CLKFB(core_clk),
    .CLKOP(core_clk), .CLKOS(), .CLKOS2(), .CLKOS3(), .CLKINTFB(),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .LOCK(core_locked), .INTLOCK(), .REFCLK()
  );

  // ---------------------------------------------------------------------------
  // SDRAM PLL
  // ---------------------------------------------------------------------------
  // 25 MHz / 3 x 16 = 133.33 MHz, VCO 666.67 MHz. CLKOS, the forwarded
  // SDRAM clock, lags CLKOP by 2.25 VCO cycles of its divide-by-five, which
  // is 162 degrees. Two fine steps short of half a cycle move the read data
  // 0.375 ns earlier, so that the DQ capture keeps 0.725 ns of setup and
  // 0.675 ns of hold. That is the configured phase, and the dynamic phase
  // ports move CLKOS from it in steps of 187.5 ps. PHASELOADREG stays high,
  // because the trim counts steps from the configured phase and never
  // reloads it.
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "133.333333" *)
  (* FREQUENCY_PIN_CLKOS = "133.333333" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  (* BEL = "X125/Y4/EHXPLL_UR" *)
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("ENABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (3),
    .CLKFB_DIV       (16),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (5),
    .CLKOP_CPHASE    (4),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (5),
    .CLKOS_CPHASE    (6),
    .CLKOS_FPHASE    (2),
    .FEEDBK_PATH     ("CLKOP")
  ) sdram_pll (
    .RST(1'b0), .STDBY(1'b0), .CLKI(osc_clk), .CLKFB(sdram_clk),
    .CLKOP(sdram_clk), .CLKOS(sdram_clk_shifted), .CLKOS2(), .CLKOS3(), .CLKINTFB(),
    .PHASESEL0(phase_select[0]), .PHASESEL1(phase_select[1]), .PHASEDIR(phase_direction),
    .PHASESTEP(phase_step), .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .LOCK(sdram_locked), .INTLOCK(), .REFCLK()
  );

  // ---------------------------------------------------------------------------
  // Host PLL
  // ---------------------------------------------------------------------------
  // 100 MHz / 1 x 1, VCO 600 MHz. CLKOP runs through a global buffer back to
  // CLKFB, so the PLL cancels the global network's insertion delay. CLKOS
  // lags CLKOP by 5.375 VCO cycles, which puts the I/O registers' edge
  // 1.04 ns ahead of the pin. That cancels the pad's input buffer and its
  // path to CLKI, and the fine step left over balances the input setup and
  // hold margins. Only the PLL at the lower left takes the host_clk pin on
  // dedicated routing, so it is placed there.
  logic host_feedback_out, host_feedback, host_clock_out;

  (* FREQUENCY_PIN_CLKI = "100" *)
  (* FREQUENCY_PIN_CLKOP = "100" *)
  (* FREQUENCY_PIN_CLKOS = "100" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  (* BEL = "X2/Y94/EHXPLL_LL" *)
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
    .CLKFB_DIV       (1),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (6),
    .CLKOP_CPHASE    (5),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (6),
    .CLKOS_CPHASE    (10),
    .CLKOS_FPHASE    (3),
    .FEEDBK_PATH     ("CLKOP")
  ) host_pll (
    .RST(1'b0), .STDBY(1'b0), .CLKI(host_clk), .CLKFB(host_feedback),
    .CLKOP(host_feedback_out), .CLKOS(host_clock_out), .CLKOS2(), .CLKOS3(), .CLKINTFB(),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .LOCK(host_locked), .INTLOCK(), .REFCLK()
  );

  // Global buffers are placed by hand so that nextpnr does not move the PLL
  // input onto a global net, which has no route to CLKI.
  DCCA host_feedback_buffer (.CLKI(host_feedback_out), .CE(1'b1), .CLKO(host_feedback));
  DCCA host_clock_buffer    (.CLKI(host_clock_out),    .CE(1'b1), .CLKO(host_clock));
  DCCA host_pin_buffer      (.CLKI(host_clk),          .CE(1'b1), .CLKO(host_pin_clock));
`endif

endmodule
