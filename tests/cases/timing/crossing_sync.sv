// ----------------------------------------------------------------------------
// crossing_sync.sv: clock crossing through the two-flop synchronizer
// ----------------------------------------------------------------------------

module crossing_sync (
  input  logic clk_a,
  input  logic clk_b,
  output logic q
);

  logic toggle;

  always_ff @(posedge clk_a) toggle <= !toggle;

  dunbar_sync receiver (.clk(clk_b), .rst_n(1'b1), .d(toggle), .q(q));

endmodule
