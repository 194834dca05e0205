// ----------------------------------------------------------------------------
// vcc_clock_gate.sv: latch-based integrated clock gate model
// ----------------------------------------------------------------------------

module vcc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  logic open;

  always_latch
    if (!clk)
      open = enable | scan_en;

  assign gclk = clk & open;

endmodule
