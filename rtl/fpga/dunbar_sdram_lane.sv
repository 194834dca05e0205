// ----------------------------------------------------------------------------
// dunbar_sdram_lane.sv: registers and pins of one SDRAM byte lane
// ----------------------------------------------------------------------------

// The hierarchy is kept so that synthesis does not merge the four lanes'
// drive registers into one, which would fan out to 32 output enables across
// two I/O banks
(* keep_hierarchy *)
module dunbar_sdram_lane (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       drive,
  input  logic [7:0] write_data,
  output logic [7:0] read_data,

  input  logic [7:0] pin_dq_in,
  output logic [7:0] pin_dq_out,
  output logic [7:0] pin_dq_t
);

  logic       driving;
  logic [7:0] data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) driving <= 1'b0;
    else        driving <= drive;

  always_ff @(posedge clk)
    data <= write_data;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : dq_pin
    dunbar_io_reg #(.INPUT(1'b1)) capture (
      .clk, .rst(1'b0), .d(pin_dq_in[bit_index]), .q(read_data[bit_index])
    );
    dunbar_io_reg launch (
      .clk, .rst(1'b0), .d(data[bit_index]), .q(pin_dq_out[bit_index])
    );
    dunbar_io_reg #(.RESET(1'b1)) enable (
      .clk, .rst(1'b0), .d(!driving), .q(pin_dq_t[bit_index])
    );
  end

endmodule
