// ----------------------------------------------------------------------------
// dunbar_io_reg.sv: flop placed in the I/O cell
// ----------------------------------------------------------------------------

// verilator lint_off UNUSEDPARAM
module dunbar_io_reg #(
  parameter logic RESET = 1'b0,
  parameter bit   INPUT = 1'b0
) (
// verilator lint_on UNUSEDPARAM
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

`ifdef SIMULATION
  // The flop starts from its configuration value, as the device's global
  // set and reset leaves it. A reset that is already high at time zero gives
  // no edge, so without this the pin holds its random start value until the
  // first clock.
  initial q = RESET;

  always_ff @(posedge clk or posedge rst)
    if (rst) q <= RESET;
    else     q <= d;
`else
  // Primitives carry the I/O flop attribute, so nextpnr packs them into IOLOGIC
  if (INPUT) begin : input_flop
    if (RESET) IFS1P3BX flop (.SCLK(clk), .PD(rst), .SP(1'b1), .D(d), .Q(q));
    else       IFS1P3DX flop (.SCLK(clk), .CD(rst), .SP(1'b1), .D(d), .Q(q));
  end else begin : output_flop
    if (RESET) OFS1P3BX flop (.SCLK(clk), .PD(rst), .SP(1'b1), .D(d), .Q(q));
    else       OFS1P3DX flop (.SCLK(clk), .CD(rst), .SP(1'b1), .D(d), .Q(q));
  end
`endif

endmodule
