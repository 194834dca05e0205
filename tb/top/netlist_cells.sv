// ----------------------------------------------------------------------------
// netlist_cells.sv: stand-ins for ECP5 cells without simulation models
// ----------------------------------------------------------------------------

// The installed cell library declares the PLL, multiplier and output DDR
// cell as blackboxes, so the netlist smoke test takes them from here, with
// the pad whose library model Verilator rejects. Only the settings that the
// design uses are modelled, and anything else stops the run.

/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */

// ----------------------------------------------------------------------------
// PLL
// ----------------------------------------------------------------------------

// The testbench drives the core and SDRAM clocks and the lock inputs, as the
// SIMULATION build of dunbar_clocks does, so their ratio and drift stay under
// its control. The host PLL passes host_clk through and stays locked. The
// three PLLs are told apart by their divider settings. CLKOS of the SDRAM
// PLL is the testbench's forwarded clock at the configured phase, and a
// dynamic phase step stops the run, because the phase is not counted here.
module EHXPLLL #(
  parameter CLKI_DIV         = 1,
  parameter CLKFB_DIV        = 1,
  parameter CLKOP_DIV        = 8,
  parameter CLKOS_DIV        = 8,
  parameter CLKOS2_DIV       = 8,
  parameter CLKOS3_DIV       = 8,
  parameter CLKOP_ENABLE     = "ENABLED",
  parameter CLKOS_ENABLE     = "DISABLED",
  parameter CLKOS2_ENABLE    = "DISABLED",
  parameter CLKOS3_ENABLE    = "DISABLED",
  parameter CLKOP_CPHASE     = 0,
  parameter CLKOS_CPHASE     = 0,
  parameter CLKOS2_CPHASE    = 0,
  parameter CLKOS3_CPHASE    = 0,
  parameter CLKOP_FPHASE     = 0,
  parameter CLKOS_FPHASE     = 0,
  parameter CLKOS2_FPHASE    = 0,
  parameter CLKOS3_FPHASE    = 0,
  parameter FEEDBK_PATH      = "CLKOP",
  parameter CLKOP_TRIM_POL   = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL   = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA  = "DIVA",
  parameter OUTDIVIDER_MUXB  = "DIVB",
  parameter OUTDIVIDER_MUXC  = "DIVC",
  parameter OUTDIVIDER_MUXD  = "DIVD",
  parameter PLL_LOCK_MODE    = 0,
  parameter PLL_LOCK_DELAY   = 200,
  parameter STDBY_ENABLE     = "DISABLED",
  parameter REFIN_RESET      = "DISABLED",
  parameter SYNC_ENABLE      = "DISABLED",
  parameter INT_LOCK_STICKY  = "ENABLED",
  parameter DPHASE_SOURCE    = "DISABLED",
  parameter PLLRST_ENA       = "DISABLED",
  parameter INTFB_WAKE       = "DISABLED"
) (
  input  CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB
);

  localparam bit CORE  = CLKI_DIV == 1 && CLKFB_DIV == 2 && CLKOP_DIV == 12;
  localparam bit SDRAM = CLKI_DIV == 3 && CLKFB_DIV == 16 && CLKOP_DIV == 5 && CLKOS_DIV == 5;
  localparam bit HOST  = CLKI_DIV == 1 && CLKFB_DIV == 1 && CLKOP_DIV == 6 && CLKOS_DIV == 6;

  initial
    if (!CORE && !SDRAM && !HOST)
      $fatal(1, "EHXPLLL stand-in: divider settings %0d/%0d/%0d match no PLL",
             CLKI_DIV, CLKFB_DIV, CLKOP_DIV);

  if (CORE) begin : core_pll
    assign CLKOP = $root.tb_top.core_clk;
    assign CLKOS = 1'b0;
    assign LOCK  = !$root.tb_top.core_reset_req;
  end else if (SDRAM) begin : sdram_pll
    assign CLKOP = $root.tb_top.sdram_clk;
    assign CLKOS = $root.tb_top.sdram_clk_forward;
    assign LOCK  = !$root.tb_top.sdram_reset_req;

    initial
      if (DPHASE_SOURCE != "ENABLED")
        $fatal(1, "EHXPLLL stand-in: SDRAM PLL without its dynamic phase ports");

    always @(negedge PHASESTEP)
      if ($time > 0)
        $fatal(1, "EHXPLLL stand-in: SDRAM phase step at %0t is not modelled", $time);
  end else begin : host_pll
    assign CLKOP = CLKI;
    assign CLKOS = CLKI;
    assign LOCK  = 1'b1;
  end

  assign {CLKOS2, CLKOS3, INTLOCK, REFCLK, CLKINTFB} = '0;

endmodule

// Global clock buffer
module DCCA (
  input  CLKI, CE,
  output CLKO
);

  assign CLKO = CLKI;

endmodule

// ----------------------------------------------------------------------------
// Multiplier
// ----------------------------------------------------------------------------

// synth_ecp5 maps every product as an unregistered 18x18 multiply with the
// sign of each operand on a pin and the shift-register sources tied low
module MULT18X18D (
  input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
  output P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0
);

  logic [17:0]        a, b;
  logic signed [18:0] a_wide, b_wide;
  logic signed [37:0] product;

  assign a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  assign b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  assign a_wide  = {SIGNEDA & a[17], a};
  assign b_wide  = {SIGNEDB & b[17], b};
  assign product = a_wide * b_wide;

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
          P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = product[35:0];

endmodule

// ----------------------------------------------------------------------------
// Forwarded clock
// ----------------------------------------------------------------------------

module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK, RST, D0, D1,
  output Q
);

  logic rise, fall;

  always @(posedge SCLK or posedge RST)
    if (RST) {rise, fall} <= 2'b00;
    else     {rise, fall} <= {D0, D1};

  assign Q = SCLK ? rise : fall;

endmodule

// ----------------------------------------------------------------------------
// Pad
// ----------------------------------------------------------------------------

// The library model tests its enable against z, which Verilator takes for a
// tristate and rejects on a port. The design places only bidirectional pads.
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  B,
  input  I, T,
  output O
);

  initial
    if (DIR != "BIDIR")
      $fatal(1, "TRELLIS_IO stand-in: direction %s is not modelled", DIR);

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule

/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on DECLFILENAME */
