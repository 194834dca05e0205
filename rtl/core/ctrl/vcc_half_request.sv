// ----------------------------------------------------------------------------
// vcc_half_request.sv: core side of a request into the half-rate domain
// ----------------------------------------------------------------------------

module vcc_half_request #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             valid,
  output logic             ready,
  input  logic [WIDTH-1:0] data,

  output logic             toggle,
  output logic [WIDTH-1:0] held,
  input  logic             ack_toggle,
  output logic             done
);

  // The request is held in core flops and a toggle is flipped. The half-rate
  // side takes it on its next enabled edge and copies the toggle back, so no
  // request is shorter than one half-rate cycle.
  logic waiting;

  assign ready = !waiting;
  assign done  = waiting && toggle == ack_toggle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle  <= 1'b0;
      waiting <= 1'b0;
      held    <= '0;
    end else if (valid && ready) begin
      toggle  <= ~toggle;
      waiting <= 1'b1;
      held    <= data;
    end else if (done) begin
      waiting <= 1'b0;
    end
  end

endmodule
