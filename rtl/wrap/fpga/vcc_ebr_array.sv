// ----------------------------------------------------------------------------
// vcc_ebr_array.sv: DP16KD tiling for any depth and width
// ----------------------------------------------------------------------------

module vcc_ebr_array #(
  parameter  int DEPTH = 2048,
  parameter  int WIDTH = 72,
  localparam int ABITS = $clog2(DEPTH)
) (
  input  logic             clk_a,
  input  logic             a_en,
  input  logic             a_we,
  input  logic [ABITS-1:0] a_addr,
  input  logic [WIDTH-1:0] a_wdata,
  output logic [WIDTH-1:0] a_rdata,

  input  logic             clk_b,
  input  logic             b_en,
  input  logic [ABITS-1:0] b_addr,
  output logic [WIDTH-1:0] b_rdata
);

  // Tile shape
  function automatic int tile_depth(int width);
    return width == 18 ? 1024 : width == 9 ? 2048 : 16384 / width;
  endfunction

  // The shape with the fewest blocks wins, and among equals the one with the
  // fewest rows, so that the read mux stays small. The candidate widths 18,
  // 9, 4, 2 and 1 are written as shifts, because Icarus Verilog takes no
  // array parameter.
  function automatic int tile_width();
    int best_width  = 18;
    int best_blocks = 1 << 30;
    int best_rows   = 1 << 30;
    for (int i = 0; i < 5; i++) begin
      int rows   = (DEPTH + tile_depth(18 >> i) - 1) / tile_depth(18 >> i);
      int blocks = rows * ((WIDTH + (18 >> i) - 1) / (18 >> i));
      if (blocks < best_blocks || (blocks == best_blocks && rows < best_rows)) begin
        best_width  = 18 >> i;
        best_blocks = blocks;
        best_rows   = rows;
      end
    end
    return best_width;
  endfunction

  localparam int TILE_WIDTH = tile_width();
  localparam int TILE_DEPTH = tile_depth(TILE_WIDTH);
  localparam int TILE_BITS  = $clog2(TILE_DEPTH);
  localparam int ROWS       = (DEPTH + TILE_DEPTH - 1) / TILE_DEPTH;
  localparam int COLUMNS    = (WIDTH + TILE_WIDTH - 1) / TILE_WIDTH;
  localparam int ROW_BITS   = ROWS > 1 ? $clog2(ROWS) : 1;
  localparam int LINE       = COLUMNS * TILE_WIDTH;

  // Row decode
  logic [TILE_BITS-1:0] a_tile_addr, b_tile_addr;
  logic [ROW_BITS-1:0]  a_row, b_row;
  logic [ROW_BITS-1:0]  a_row_q, b_row_q;
  logic [LINE-1:0]      a_line_wdata;
  // Read bits above WIDTH pad the last column
  // verilator lint_off UNUSEDSIGNAL
  logic [LINE-1:0]      a_line, b_line;
  // verilator lint_on UNUSEDSIGNAL
  logic [LINE-1:0]      a_row_data [ROWS];
  logic [LINE-1:0]      b_row_data [ROWS];

  assign a_line_wdata = LINE'(a_wdata);

  if (ROWS > 1) begin : g_rows
    assign a_tile_addr = a_addr[TILE_BITS-1:0];
    assign b_tile_addr = b_addr[TILE_BITS-1:0];
    assign a_row       = a_addr[ABITS-1:TILE_BITS];
    assign b_row       = b_addr[ABITS-1:TILE_BITS];
  end else begin : g_one_row
    assign a_tile_addr = TILE_BITS'(a_addr);
    assign b_tile_addr = TILE_BITS'(b_addr);
    assign a_row       = '0;
    assign b_row       = '0;
  end

  // The row select follows each read, so the output holds through writes and
  // idle cycles exactly as the blocks themselves do.
  always_ff @(posedge clk_a)
    if (a_en && !a_we)
      a_row_q <= a_row;

  always_ff @(posedge clk_b)
    if (b_en)
      b_row_q <= b_row;

  // Blocks
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    for (genvar column = 0; column < COLUMNS; column++) begin : g_column
      vcc_ebr_tile #(
        .WIDTH (TILE_WIDTH)
      ) tile (
        .clk_a   (clk_a),
        .a_en    (a_en && a_row == ROW_BITS'(row)),
        .a_we    (a_we),
        .a_addr  (a_tile_addr),
        .a_wdata (a_line_wdata[column*TILE_WIDTH +: TILE_WIDTH]),
        .a_rdata (a_row_data[row][column*TILE_WIDTH +: TILE_WIDTH]),
        .clk_b   (clk_b),
        .b_en    (b_en && b_row == ROW_BITS'(row)),
        .b_we    (1'b0),
        .b_addr  (b_tile_addr),
        .b_wdata ('0),
        .b_rdata (b_row_data[row][column*TILE_WIDTH +: TILE_WIDTH])
      );
    end
  end

  // Read mux
  assign a_line = a_row_data[a_row_q];
  assign b_line = b_row_data[b_row_q];
  assign a_rdata = a_line[WIDTH-1:0];
  assign b_rdata = b_line[WIDTH-1:0];

endmodule
