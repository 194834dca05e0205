// ----------------------------------------------------------------------------
// hold_skew.sv: launch on a delayed clock, capture on its source
// ----------------------------------------------------------------------------

module hold_skew (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic late_clk, late;

  delay_chain #(.STAGES(4)) clock_delay (.a(clk), .z(late_clk));

  always_ff @(posedge late_clk) late <= d;

  always_ff @(posedge clk) q <= late;

endmodule
