// ----------------------------------------------------------------------------
// vcc_lane_bank_bits.sv: sticky hit and error bits of one bank
// ----------------------------------------------------------------------------

// The hierarchy is kept so that each bit's enable stays one LUT after the
// bank's result and the floorplan can place the pair beside its bank.
(* keep_hierarchy *)
module vcc_lane_bank_bits (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic clear,
  input  logic take_hit,
  input  logic take_err,
  input  logic bank_hit,
  input  logic bank_err,
  output logic hit,
  output logic err
);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      hit <= 1'b0;
      err <= 1'b0;
    end else if (enable) begin
      if (clear) begin
        hit <= 1'b0;
        err <= 1'b0;
      end else begin
        if (take_hit && bank_hit)
          hit <= 1'b1;
        if (take_err && bank_err)
          err <= 1'b1;
      end
    end

endmodule
