// ----------------------------------------------------------------------------
// vcc_clock_gate.sv: clock gate, passed through on the FPGA
// ----------------------------------------------------------------------------

module vcc_clock_gate (
  input  logic clk,
  // Every register behind the gate also takes the enable itself.
  // verilator lint_off UNUSEDSIGNAL
  input  logic enable,
  input  logic scan_en,
  // verilator lint_on UNUSEDSIGNAL
  output logic gclk
);

  assign gclk = clk;

endmodule
