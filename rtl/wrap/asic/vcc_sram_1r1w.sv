// ----------------------------------------------------------------------------
// vcc_sram_1r1w.sv: SRAM with one read and one write port
// ----------------------------------------------------------------------------
// Port contract only. Read data is valid in the cycle after the address.

module vcc_sram_1r1w #(
  parameter int DEPTH = 2048,
  parameter int WIDTH = 72
) (
  input  logic                     rclk,
  input  logic                     ren,
  input  logic [$clog2(DEPTH)-1:0] raddr,
  output logic [WIDTH-1:0]         rdata,

  input  logic                     wclk,
  input  logic                     wen,
  input  logic [$clog2(DEPTH)-1:0] waddr,
  input  logic [WIDTH-1:0]         wdata
);
endmodule
