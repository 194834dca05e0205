// ----------------------------------------------------------------------------
// vcc_clock_div.sv: core-clock divide-by-two for the half-rate domain
// ----------------------------------------------------------------------------
// Port contract only. half_en marks the core cycles on which half_clk logic
// may update. It is tied high where half_clk is a real divided clock.

module vcc_clock_div (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic half_clk,
  output logic half_en
);
endmodule
