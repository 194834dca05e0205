// ----------------------------------------------------------------------------
// vcc_clock_div.sv: half-rate phase enable on the core clock
// ----------------------------------------------------------------------------

module vcc_clock_div (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic half_clk,
  output logic half_en
);

  logic phase;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      phase <= 1'b0;
    else
      phase <= ~phase;

  assign half_clk = clk;
  assign half_en  = phase | scan_en;

endmodule
