// ----------------------------------------------------------------------------
// crossing_plain.sv: clock crossing into a plain flop
// ----------------------------------------------------------------------------

module crossing_plain (
  input  logic clk_a,
  input  logic clk_b,
  output logic q
);

  logic toggle, captured;

  always_ff @(posedge clk_a) toggle <= !toggle;

  always_ff @(posedge clk_b) begin
    captured <= toggle;
    q        <= captured;
  end

endmodule
