// ----------------------------------------------------------------------------
// vcc_core.sv: voxel collision checker core
// ----------------------------------------------------------------------------
// Port contract only.

module vcc_core
  import vcc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Requests, whole packets, in the core clock
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [31:0] req_data,
  input  logic        req_first,
  input  logic        req_last,

  // Responses
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [31:0] rsp_data,
  output logic        rsp_last,

  // Link state from the bridge, and a timeout request back
  input  logic        link_up,
  output logic        link_fault,

  // Trigger, status and trace record
  input  logic        trigger_in,
  output logic        trigger_out,
  output logic [7:0]  status,
  output logic        trace_valid,
  output logic [31:0] trace_record
);
endmodule
