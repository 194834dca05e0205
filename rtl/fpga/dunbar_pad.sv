// ----------------------------------------------------------------------------
// dunbar_pad.sv: bidirectional pad
// ----------------------------------------------------------------------------

module dunbar_pad (
  inout  wire  pad,
  input  logic out,
  input  logic t,
  output logic in
);

`ifdef SIMULATION
  assign pad = t ? 1'bz : out;
  assign in  = pad;
`else
  BB buffer (.I(out), .T(t), .O(in), .B(pad));
`endif

endmodule
