// ----------------------------------------------------------------------------
// crossing_slow.sv: synchronized crossing through a long LUT chain
// ----------------------------------------------------------------------------

module crossing_slow (
  input  logic clk_a,
  input  logic clk_b,
  output logic q
);

  logic toggle, delayed;

  always_ff @(posedge clk_a) toggle <= !toggle;

  // Sixteen stages, well over the 10 ns pointer skew bound
  delay_chain #(.STAGES(16)) path_delay (.a(toggle), .z(delayed));

  dunbar_sync receiver (.clk(clk_b), .rst_n(1'b1), .d(delayed), .q(q));

endmodule
