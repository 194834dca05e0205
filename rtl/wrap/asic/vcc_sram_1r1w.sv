// ----------------------------------------------------------------------------
// vcc_sram_1r1w.sv: SRAM macro model, one read and one write port
// ----------------------------------------------------------------------------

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

  logic [WIDTH-1:0] mem [DEPTH];

  always_ff @(posedge wclk)
    if (wen)
      mem[waddr] <= wdata;

  // A read of the word being written on the same edge returns X. The
  // collision test assumes rclk and wclk are the same clock.
  always_ff @(posedge rclk)
    if (ren)
      rdata <= (wen && waddr == raddr) ? 'x : mem[raddr];

endmodule
