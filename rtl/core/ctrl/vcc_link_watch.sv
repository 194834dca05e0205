// ----------------------------------------------------------------------------
// vcc_link_watch.sv: link-loss edge and packet and drain timeouts
// ----------------------------------------------------------------------------

module vcc_link_watch (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        link_up,
  output logic        link_drop,
  output logic        link_fault,

  input  logic        packet_open,
  input  logic [31:0] packet_timeout,
  input  logic        response_stalled,
  input  logic [31:0] drain_timeout
);

  logic        link_seen;
  logic [31:0] packet_cycles;
  logic [31:0] drain_cycles;
  logic        packet_expired;
  logic        drain_expired;

  assign link_drop      = link_seen && !link_up;
  assign packet_expired = packet_open && packet_cycles >= packet_timeout;
  assign drain_expired  = response_stalled && drain_cycles >= drain_timeout;

  // Cycle counters saturate, so a fault stays asserted until the link drops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_seen     <= 1'b0;
      link_fault    <= 1'b0;
      packet_cycles <= '0;
      drain_cycles  <= '0;
    end else begin
      link_seen <= link_up;

      if (!packet_open || !link_up)
        packet_cycles <= '0;
      else if (packet_cycles != '1)
        packet_cycles <= packet_cycles + 1'b1;

      if (!response_stalled || !link_up)
        drain_cycles <= '0;
      else if (drain_cycles != '1)
        drain_cycles <= drain_cycles + 1'b1;

      if (!link_up)
        link_fault <= 1'b0;
      else if (packet_expired || drain_expired)
        link_fault <= 1'b1;
    end
  end

endmodule
