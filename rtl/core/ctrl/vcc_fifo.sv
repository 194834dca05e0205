// ----------------------------------------------------------------------------
// vcc_fifo.sv: small register FIFO with flush
// ----------------------------------------------------------------------------

module vcc_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,

  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty
);

  localparam int BITS = $clog2(DEPTH);

  logic [WIDTH-1:0] store [DEPTH];
  logic [BITS:0]    write_ptr;
  logic [BITS:0]    read_ptr;

  assign empty = write_ptr == read_ptr;
  assign full  = write_ptr == {~read_ptr[BITS], read_ptr[BITS-1:0]};
  assign head  = store[read_ptr[BITS-1:0]];

  // Pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else if (flush) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      if (push && !full)
        write_ptr <= write_ptr + 1'b1;
      if (pop && !empty)
        read_ptr <= read_ptr + 1'b1;
    end
  end

  // Storage, no reset
  always_ff @(posedge clk)
    if (push && !full)
      store[write_ptr[BITS-1:0]] <= push_data;

endmodule
