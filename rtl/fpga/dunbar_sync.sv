// ----------------------------------------------------------------------------
// dunbar_sync.sv: two-flop synchronizer
// ----------------------------------------------------------------------------

module dunbar_sync #(
  parameter int   WIDTH = 1,
  parameter logic RESET = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  (* async_reg = "true" *) logic [WIDTH-1:0] meta;

  // Start from the reset value, as the configured device does, because the
  // oscillator domain ties rst_n high
  initial begin
    meta = {WIDTH{RESET}};
    q    = {WIDTH{RESET}};
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      meta <= {WIDTH{RESET}};
      q    <= {WIDTH{RESET}};
    end else begin
      meta <= d;
      q    <= meta;
    end

endmodule
