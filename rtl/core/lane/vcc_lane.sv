// ----------------------------------------------------------------------------
// vcc_lane.sv: pose transform, rasterizer, walker and word window
// ----------------------------------------------------------------------------
// Port contract only. The body is written against doc/specification.rst.

module vcc_lane
  import vcc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  lane_en,

  // Map frame, stable while the lane is not idle
  input  logic [2:0][31:0]                      map_origin,
  input  logic [17:0]                           map_inv_pitch,

  // Box from the scheduler
  input  logic                                  box_valid,
  output logic                                  box_ready,
  input  logic [BOX_TAG_BITS-1:0]               box_tag,
  input  logic [BOX_WORDS-1:0][31:0]            box_record,

  // Box result, one cycle pulse, always taken
  output logic                                  done_valid,
  output logic [BOX_TAG_BITS-1:0]               done_tag,
  output logic                                  done_hit,
  output logic                                  done_error,
  output logic [2:0]                            done_reason,

  // Node store port
  output logic                                  node_req,
  output logic [NODE_BITS-1:0]                  node_addr,
  input  logic                                  node_gnt,
  input  logic                                  node_rvalid,
  input  logic [28:0]                           node_rdata,
  input  logic                                  node_rerr,

  // Word window, one slot per bank
  output logic [BANKS-1:0]                      win_valid,
  output logic [BANKS-1:0][BRICK_BITS-1:0]      win_brick,
  output logic [BANKS-1:0][63:0]                win_mask,
  input  logic [BANKS-1:0]                      win_grant,

  // Bank results, in the cycle after the grant
  input  logic [BANKS-1:0]                      bank_hit,
  input  logic [BANKS-1:0]                      bank_err,

  output logic                                  idle
);
endmodule
