// ----------------------------------------------------------------------------
// vcc_lane_queue.sv: brick queue in SRAM with a two-entry head
// ----------------------------------------------------------------------------

module vcc_lane_queue
  import vcc_lane_pkg::*;
#(
  parameter int DEPTH = 512,
  parameter int WIDTH = 36
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     enable,

  input  logic                     push,
  input  brick_entry_t             push_entry,

  output logic                     head_valid,
  output brick_entry_t             head,
  input  logic                     pop,

  output logic [$clog2(DEPTH):0]   count
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);

  logic [ADDRESS_BITS-1:0]         write_address;
  logic [ADDRESS_BITS-1:0]         read_address;
  logic [ADDRESS_BITS:0]           stored;
  logic                            reading;
  logic [1:0]                      held;
  brick_entry_t [1:0]              buffer;
  logic                            issue;
  logic [1:0]                      held_after_pop;
  // verilator lint_off UNUSEDSIGNAL
  logic [WIDTH-1:0]                read_data;
  // verilator lint_on UNUSEDSIGNAL
  brick_entry_t                    read_entry;

  // Reads are issued only for entries written in an earlier cycle, so the
  // SRAM never sees a read and a write to one address together.
  assign held_after_pop = held - 2'(pop);
  assign issue          = stored != 0 && (3'(held_after_pop) + 3'(reading)) < 3'd2;
  assign read_entry     = read_data[ENTRY_BITS-1:0];

  vcc_sram_1r1w #(
    .DEPTH (DEPTH),
    .WIDTH (WIDTH)
  ) u_sram (
    .rclk  (clk),
    .ren   (enable && issue),
    .raddr (read_address),
    .rdata (read_data),
    .wclk  (clk),
    .wen   (enable && push),
    .waddr (write_address),
    .wdata (WIDTH'(push_entry))
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      read_address  <= '0;
      stored        <= '0;
      reading       <= 1'b0;
      held          <= '0;
    end else if (enable) begin
      if (push)
        write_address <= write_address + 1'b1;
      if (issue)
        read_address <= read_address + 1'b1;
      stored  <= stored + (ADDRESS_BITS + 1)'(push) - (ADDRESS_BITS + 1)'(issue);
      reading <= issue;
      held    <= held_after_pop + 2'(reading);
    end
  end

  // Head buffer
  always_ff @(posedge clk) begin
    if (enable) begin
      if (pop)
        buffer[0] <= buffer[1];
      if (reading)
        buffer[held_after_pop[0]] <= read_entry;
    end
  end

  assign head_valid = held != 0;
  assign head       = buffer[0];
  assign count      = stored + (ADDRESS_BITS + 1)'(held) + (ADDRESS_BITS + 1)'(reading);

endmodule
