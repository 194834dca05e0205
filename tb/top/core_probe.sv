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
  input logic        link_fault
);
  import "DPI-C" function void tb_core_edge(input bit rst_n, input bit req_valid,
                                            input bit req_ready, input bit req_first,
                                            input bit req_last, input int req_data,
                                            input bit rsp_valid, input bit rsp_ready,
                                            input bit link_up, input bit link_fault);

  always @(posedge clk)
    tb_core_edge(rst_n, req_valid, req_ready, req_first, req_last, req_data, rsp_valid, rsp_ready, link_up, link_fault);
endmodule

// A flattened netlist has no vcc_core to bind into
`ifndef NETLIST
bind vcc_core tb_core_probe probe (.*);
`endif
