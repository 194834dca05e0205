// ----------------------------------------------------------------------------
// vcc_gather.sv: bank arbiters, crossbar and occupancy banks
// ----------------------------------------------------------------------------
// Port contract only.

module vcc_gather
  import vcc_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,

  // Lane windows
  input  logic [LANES-1:0][BANKS-1:0]                  win_valid,
  input  logic [LANES-1:0][BANKS-1:0][BRICK_BITS-1:0]  win_brick,
  input  logic [LANES-1:0][BANKS-1:0][63:0]            win_mask,
  output logic [LANES-1:0][BANKS-1:0]                  win_grant,

  // Read cycle results, to every lane
  output logic [BANKS-1:0]                             bank_hit,
  output logic [BANKS-1:0]                             bank_err,

  // Map loader write port, enables already qualified
  input  logic [BANKS-1:0]                             load_we,
  input  logic [BRICK_BITS-1:0]                        load_addr,
  input  logic [71:0]                                  load_data,

  // Error events, registered, one cycle after the read cycle
  output logic [3:0]                                   ecc_corrected,
  output logic [3:0]                                   ecc_uncorrectable,
  output logic                                         fail_valid,
  output logic [13:0]                                  fail_where
);
endmodule
