// ----------------------------------------------------------------------------
// vcc_skid.sv: two-entry register slice with registered ready
// ----------------------------------------------------------------------------

module vcc_skid #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             spare_next;
  logic             out_load;
  logic             in_take;

  assign in_take    = in_valid && in_ready;
  assign out_load   = out_ready || !out_valid;
  assign spare_next = out_load ? 1'b0 : spare_valid || in_take;

  // in_ready is a register, low in reset, so the port never takes a word
  // while the logic behind it is held
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready    <= 1'b0;
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      out_data    <= '0;
    end else if (flush) begin
      in_ready    <= 1'b0;
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      in_ready    <= !spare_next;
      spare_valid <= spare_next;
      if (out_load) begin
        out_valid <= spare_valid || in_take;
        out_data  <= spare_valid ? spare_data : in_data;
      end
    end
  end

  always_ff @(posedge clk)
    if (!out_load && !spare_valid && in_take)
      spare_data <= in_data;

endmodule
