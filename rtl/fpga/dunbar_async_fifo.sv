// ----------------------------------------------------------------------------
// dunbar_async_fifo.sv: gray-pointer FIFO across two clocks in EBR
// ----------------------------------------------------------------------------

module dunbar_async_fifo #(
  parameter int WIDTH         = 36,
  parameter int ADDR_BITS     = 9,
  parameter bit READ_REGISTER = 1'b0
) (
  // Write side
  input  logic             wclk,
  input  logic             wrst_n,
  input  logic             wvalid,
  output logic             wready,
  input  logic [WIDTH-1:0] wdata,

  // Read side, first word shown ahead
  input  logic             rclk,
  input  logic             rrst_n,
  output logic             rvalid,
  input  logic             rready,
  output logic [WIDTH-1:0] rdata
);

  localparam int PTR_BITS = ADDR_BITS + 1;

  function automatic logic [PTR_BITS-1:0] to_gray(logic [PTR_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // ---------------------------------------------------------------------------
  // Write pointer
  // ---------------------------------------------------------------------------
  logic [PTR_BITS-1:0] wptr, wptr_gray, rptr_gray_w;
  logic [PTR_BITS-1:0] rptr, rptr_gray, wptr_gray_r;
  logic                wfull, wpush;

  dunbar_sync #(.WIDTH(PTR_BITS)) rptr_sync (
    .clk(wclk), .rst_n(wrst_n), .d(rptr_gray), .q(rptr_gray_w)
  );

  // Full is registered. Both outcomes of a push are compared ahead of it, so
  // the push decision only selects one. A read pointer that moves in the
  // same cycle frees the place one cycle later, which is only slower. The
  // two outcomes are kept as wires, because synthesis otherwise folds the
  // late push into the start of a ten-LUT compare chain. The pointer after
  // the push is held in gray code, so that no carry chain precedes the
  // compare.
  logic [PTR_BITS-1:0] wptr_gray_step, full_pattern;
  (* keep *) logic     full_after_push, full_after_hold;

  assign full_pattern    = {~rptr_gray_w[PTR_BITS-1 -: 2], rptr_gray_w[PTR_BITS-3:0]};
  assign full_after_push = wptr_gray_step == full_pattern;
  assign full_after_hold = wptr_gray == full_pattern;
  assign wready          = wrst_n && !wfull;
  assign wpush           = wvalid && wready;

  always_ff @(posedge wclk or negedge wrst_n)
    if (!wrst_n) begin
      wptr           <= '0;
      wptr_gray      <= '0;
      wptr_gray_step <= to_gray(PTR_BITS'(1));
      wfull          <= 1'b0;
    end else if (wpush) begin
      wptr           <= wptr + 1'b1;
      wptr_gray      <= wptr_gray_step;
      wptr_gray_step <= to_gray(wptr + PTR_BITS'(2));
      wfull          <= full_after_push;
    end else begin
      wfull          <= full_after_hold;
    end

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------
  logic                fetch;
  logic [WIDTH-1:0]    mem_rdata;

  vcc_sram_1r1w #(.DEPTH(1 << ADDR_BITS), .WIDTH(WIDTH)) storage (
    .rclk (rclk),
    .ren  (fetch),
    .raddr(rptr[ADDR_BITS-1:0]),
    .rdata(mem_rdata),
    .wclk (wclk),
    .wen  (wpush),
    .waddr(wptr[ADDR_BITS-1:0]),
    .wdata(wdata)
  );

  // ---------------------------------------------------------------------------
  // Read pointer and output queue
  // ---------------------------------------------------------------------------
  // The SRAM answers a cycle after the address, so a fetch is issued only
  // while the queue has a free place counting the words still on their way.
  // READ_REGISTER puts a fabric flop behind the SRAM, because the block's
  // clock-to-out alone takes three quarters of a 178 MHz cycle. The fetch
  // then ignores this cycle's pop, so that the reader's decision does not
  // reach the block's enable, and the queue has two more places, so that a
  // word can still leave every cycle.
  localparam int LATENCY = 1 + int'(READ_REGISTER);
  localparam int SLOTS   = READ_REGISTER ? 4 : 2;

  logic [LATENCY-1:0]       in_flight;
  logic [2:0]               held, coming;
  logic [$clog2(SLOTS)-1:0] slot;
  logic [WIDTH-1:0]         queue [SLOTS];
  logic [WIDTH-1:0]         arriving;
  logic                     pop, space;

  dunbar_sync #(.WIDTH(PTR_BITS)) wptr_sync (
    .clk(rclk), .rst_n(rrst_n), .d(wptr_gray), .q(wptr_gray_r)
  );

  always_comb begin
    coming = '0;
    for (int stage = 0; stage < LATENCY; stage++) coming += 3'(in_flight[stage]);
  end

  assign pop   = rvalid && rready;
  assign space = READ_REGISTER ? held + coming < 3'(SLOTS) : held + coming - 3'(pop) < 3'(SLOTS);
  assign fetch = rrst_n && rptr_gray != wptr_gray_r && space;
  assign slot  = $bits(slot)'(held - 3'(pop));
  assign rdata  = queue[0];

  always_ff @(posedge rclk or negedge rrst_n)
    if (!rrst_n) begin
      rptr      <= '0;
      rptr_gray <= '0;
      in_flight <= '0;
      held      <= 3'd0;
      rvalid    <= 1'b0;
    end else begin
      if (fetch) begin
        rptr      <= rptr + 1'b1;
        rptr_gray <= to_gray(rptr + 1'b1);
      end
      in_flight <= LATENCY'({in_flight, fetch});
      held      <= held + 3'(in_flight[LATENCY-1]) - 3'(pop);
      rvalid    <= held + 3'(in_flight[LATENCY-1]) - 3'(pop) != 3'd0;
    end

  if (READ_REGISTER) begin : read_register
    always_ff @(posedge rclk) arriving <= mem_rdata;
  end else begin : read_direct
    assign arriving = mem_rdata;
  end

  always_ff @(posedge rclk) begin
    if (pop)
      for (int place = 0; place < SLOTS - 1; place++) queue[place] <= queue[place + 1];
    if (in_flight[LATENCY-1]) queue[slot] <= arriving;
  end

endmodule
