// ----------------------------------------------------------------------------
// vcc_sram_1rw1r.sv: SRAM macro model, read-write and read ports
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

  logic [WIDTH-1:0] mem [DEPTH];

  // Port A, read data held during a write
  always_ff @(posedge clk)
    if (a_en) begin
      if (a_we)
        mem[a_addr] <= a_wdata;
      else
        a_rdata <= mem[a_addr];
    end

  // Port B, X when port A writes the same word
  always_ff @(posedge clk)
    if (b_en)
      b_rdata <= (a_en && a_we && a_addr == b_addr) ? 'x : mem[b_addr];

endmodule
