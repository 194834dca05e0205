// ----------------------------------------------------------------------------
// flop_clock_div.sv: flop-made divider, the broken model for lockstep
// ----------------------------------------------------------------------------

module vcc_clock_div (
  input  logic clk,
  input  logic rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic scan_en,
  // verilator lint_on UNUSEDSIGNAL
  output logic half_clk,
  output logic half_en
);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      half_clk <= 1'b0;
    else
      half_clk <= ~half_clk;

  assign half_en = 1'b1;

endmodule
