// ----------------------------------------------------------------------------
// vcc_gather_accum.sv: one lane's hit and error accumulators
// ----------------------------------------------------------------------------

(* keep_hierarchy *)
module vcc_gather_accum
  import vcc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              enable,

  // Grant cycle, the lane's window
  input  logic [BANKS-1:0]  win_grant,
  input  logic [BANKS-1:0]  win_slot,

  // Read cycle, from the banks
  input  logic [BANKS-1:0]  bank_hit,
  input  logic [BANKS-1:0]  bank_err,

  // Box slots
  input  logic [1:0]        box_clear,
  output logic [1:0]        box_hit,
  output logic [1:0]        box_err,
  output logic [1:0]        box_busy
);

  logic [1:0][BANKS-1:0] returning;

  // Qualifiers
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      returning <= '0;
    else if (enable) begin
      returning[0] <= win_grant & ~win_slot;
      returning[1] <= win_grant & win_slot;
    end

  // Accumulators
  // Each slot keeps one sticky bit per bank rather than one flag, and the
  // box result is their OR. A bit's enable then needs only its qualifier,
  // the bank's result, the clear and the gate enable, one level of logic,
  // and the bit can be placed beside its bank. box_clear wins and drops the
  // returns of its own cycle.
  logic [1:0][BANKS-1:0] hit_bits;
  logic [1:0][BANKS-1:0] err_bits;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      vcc_lane_bank_bits u_bits (
        .clk      (clk),
        .rst_n    (rst_n),
        .enable   (enable),
        .clear    (box_clear[slot]),
        .take_hit (returning[slot][bank]),
        .take_err (returning[slot][bank]),
        .bank_hit (bank_hit[bank]),
        .bank_err (bank_err[bank]),
        .hit      (hit_bits[slot][bank]),
        .err      (err_bits[slot][bank])
      );
    end

    assign box_hit[slot]  = |hit_bits[slot];
    assign box_err[slot]  = |err_bits[slot];
    assign box_busy[slot] = |returning[slot];
  end

endmodule
