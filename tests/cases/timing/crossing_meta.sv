// ----------------------------------------------------------------------------
// crossing_meta.sv: logic fed from a synchronizer's first flop
// ----------------------------------------------------------------------------

module crossing_meta (
  input  logic clk_a,
  input  logic clk_b,
  output logic q
);

  logic toggle, early, synced;

  always_ff @(posedge clk_a) toggle <= !toggle;

  dunbar_sync receiver (.clk(clk_b), .rst_n(1'b1), .d(toggle), .q(synced));

  // This flop matches the synchronizer's first flop, so synthesis merges the
  // two and the output logic reads the first flop
  initial early = 1'b0;

  always_ff @(posedge clk_b) begin
    early <= toggle;
    q     <= early ^ synced;
  end

endmodule
