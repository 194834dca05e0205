// ----------------------------------------------------------------------------
// vcc_lane_window.sv: prepared words, one slot per bank
// ----------------------------------------------------------------------------

module vcc_lane_window
  import vcc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              enable,

  input  logic [BANKS-1:0]                  load,
  input  logic [1:0][63:0]                  load_mask,
  input  logic [BRICK_BITS-1:0]             load_brick,
  input  logic                              load_slot,
  input  logic [1:0]                        stopped,

  output logic [BANKS-1:0]                  win_valid,
  output logic [BANKS-1:0][BRICK_BITS-1:0]  win_brick,
  output logic [BANKS-1:0][63:0]            win_mask,
  input  logic [BANKS-1:0]                  win_grant,

  // Registered grant qualifiers per box slot, and words held per box slot
  output logic [1:0][BANKS-1:0]             granted,
  output logic [1:0]                        holds
);

  logic [BANKS-1:0]                         box;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= '0;
      granted   <= '0;
    end else if (enable) begin
      for (int k = 0; k < BANKS; k++) begin
        win_valid[k]       <= load[k] || (win_valid[k] && !win_grant[k] && !stopped[box[k]]);
        granted[0][k]      <= win_valid[k] && win_grant[k] && !box[k];
        granted[1][k]      <= win_valid[k] && win_grant[k] && box[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      for (int k = 0; k < BANKS; k++) begin
        if (load[k]) begin
          win_brick[k] <= load_brick;
          win_mask[k]  <= load_mask[k % 2];
          box[k]       <= load_slot;
        end
      end
    end
  end

  assign holds[0] = |(win_valid & ~box);
  assign holds[1] = |(win_valid & box);

endmodule
