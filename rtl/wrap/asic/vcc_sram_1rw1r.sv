// ----------------------------------------------------------------------------
// vcc_sram_1rw1r.sv: SRAM with a read-write and a read port
// ----------------------------------------------------------------------------
// Port contract only. Both ports share one clock.

module vcc_sram_1rw1r #(
  parameter int DEPTH = 8192,
  parameter int WIDTH = 36
) (
  input  logic                     clk,

  input  logic                     a_en,
  input  logic                     a_we,
  input  logic [$clog2(DEPTH)-1:0] a_addr,
  input  logic [WIDTH-1:0]         a_wdata,
  output logic [WIDTH-1:0]         a_rdata,

  input  logic                     b_en,
  input  logic [$clog2(DEPTH)-1:0] b_addr,
  output logic [WIDTH-1:0]         b_rdata
);
endmodule
