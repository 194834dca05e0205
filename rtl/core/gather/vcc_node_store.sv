// ----------------------------------------------------------------------------
// vcc_node_store.sv: octree node memory with two shared read ports
// ----------------------------------------------------------------------------
// Port contract only.

module vcc_node_store
  import vcc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Walker ports, data one cycle after the grant
  input  logic [LANES-1:0]                      rd_req,
  input  logic [LANES-1:0][NODE_BITS-1:0]       rd_addr,
  output logic [LANES-1:0]                      rd_gnt,
  output logic [LANES-1:0]                      rd_valid,
  output logic [LANES-1:0][28:0]                rd_data,
  output logic [LANES-1:0]                      rd_err,

  // Map loader write port, used only while every lane is idle
  input  logic                                  load_we,
  input  logic [NODE_BITS-1:0]                  load_addr,
  input  logic [35:0]                           load_data,

  // Error events, registered
  output logic [1:0]                            ecc_corrected,
  output logic [1:0]                            ecc_uncorrectable,
  output logic                                  fail_valid,
  output logic [NODE_BITS-1:0]                  fail_addr
);
endmodule
