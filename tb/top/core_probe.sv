// ----------------------------------------------------------------------------
// core_probe.sv: core port monitor bound into vcc_core
// ----------------------------------------------------------------------------

module tb_core_probe (
  input logic        clk,
  input logic        rst_n,
  input logic        req_valid,
  input logic        req_ready,
  input logic        req_first,
  input logic        req_last,
  input logic [31:0] req_data,
  input logic        rsp_valid,
  input logic        rsp_ready,
  input logic        link_up,
  input logic        link_fault,

  // Trace ports
  input logic        trigger_in,
  input logic        trigger_out,
  input logic        trace_up,
  input logic        capture_valid,
  input logic        capture_ready,
  input logic [35:0] capture_entry,
  input logic        snapshot_valid,
  input logic [54:0] snapshot,
  input logic        read_valid,
  input logic        read_ready,
  input logic [32:0] read_command,
  input logic        record_valid,
  input logic        record_ready,
  input logic [31:0] record_data
);
  import "DPI-C" function void tb_core_edge(input bit rst_n, input bit req_valid,
                                            input bit req_ready, input bit req_first,
                                            input bit req_last, input int req_data,
                                            input bit rsp_valid, input bit rsp_ready,
                                            input bit link_up, input bit link_fault);
  import "DPI-C" function void tb_trace_edge(input bit trigger_in, input bit trigger_out,
                                             input bit trace_up, input bit capture_valid,
                                             input bit capture_ready, input longint capture_entry,
                                             input bit snapshot_valid, input longint snapshot,
                                             input bit read_valid, input bit read_ready,
                                             input longint read_command, input bit record_valid,
                                             input bit record_ready, input int record_data);

  always @(posedge clk) begin
    tb_core_edge(rst_n, req_valid, req_ready, req_first, req_last, req_data, rsp_valid, rsp_ready, link_up, link_fault);
    tb_trace_edge(trigger_in, trigger_out, trace_up, capture_valid, capture_ready, {28'd0, capture_entry},
                  snapshot_valid, {9'd0, snapshot}, read_valid, read_ready, {31'd0, read_command},
                  record_valid, record_ready, record_data);
  end
endmodule

// A flattened netlist has no vcc_core to bind into
`ifndef NETLIST
bind vcc_core tb_core_probe probe (.*);
`endif
