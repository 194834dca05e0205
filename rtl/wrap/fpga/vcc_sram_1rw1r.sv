// ----------------------------------------------------------------------------
// vcc_sram_1rw1r.sv: SRAM on DP16KD blocks, read-write and read ports
// ----------------------------------------------------------------------------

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

  vcc_ebr_array #(
    .DEPTH (DEPTH),
    .WIDTH (WIDTH)
  ) array (
    .clk_a   (clk),
    .a_en    (a_en),
    .a_we    (a_we),
    .a_addr  (a_addr),
    .a_wdata (a_wdata),
    .a_rdata (a_rdata),
    .clk_b   (clk),
    .b_en    (b_en),
    .b_addr  (b_addr),
    .b_rdata (b_rdata)
  );

endmodule
