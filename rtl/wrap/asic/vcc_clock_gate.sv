// ----------------------------------------------------------------------------
// vcc_clock_gate.sv: integrated clock gate
// ----------------------------------------------------------------------------
// Port contract only.

module vcc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);
endmodule
