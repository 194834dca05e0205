// ----------------------------------------------------------------------------
// vcc_clock_div.sv: core-clock divide-by-two model, gated pulses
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

  // Pass every other core pulse through the gate model. A clock taken from
  // a flop output would rise after the core flops update in simulation and
  // let half-rate logic sample core signals one cycle early.
  vcc_clock_gate gate (
    .clk     (clk),
    .enable  (phase),
    .scan_en (scan_en),
    .gclk    (half_clk)
  );

  assign half_en = 1'b1;

endmodule
