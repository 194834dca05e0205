// ----------------------------------------------------------------------------
// vcc_sram_1r1w.sv: SRAM on DP16KD blocks, one read and one write port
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

  // verilator lint_off PINCONNECTEMPTY
  vcc_ebr_array #(
    .DEPTH (DEPTH),
    .WIDTH (WIDTH)
  ) array (
    .clk_a   (wclk),
    .a_en    (wen),
    .a_we    (wen),
    .a_addr  (waddr),
    .a_wdata (wdata),
    .a_rdata (),
    .clk_b   (rclk),
    .b_en    (ren),
    .b_addr  (raddr),
    .b_rdata (rdata)
  );
  // verilator lint_on PINCONNECTEMPTY

endmodule
