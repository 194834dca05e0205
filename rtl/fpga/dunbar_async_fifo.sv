// ----------------------------------------------------------------------------
// dunbar_async_fifo.sv: gray-pointer FIFO across two clocks in EBR
// ----------------------------------------------------------------------------

module dunbar_async_fifo #(
  parameter int WIDTH      = 36,
  parameter int ADDR_BITS  = 9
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
  // late push into the start of a ten-LUT compare chain.
  logic [PTR_BITS-1:0] wptr_gray_step, full_pattern;
  (* keep *) logic     full_after_push, full_after_hold;

  assign wptr_gray_step  = to_gray(wptr + 1'b1);
  assign full_pattern    = {~rptr_gray_w[PTR_BITS-1 -: 2], rptr_gray_w[PTR_BITS-3:0]};
  assign full_after_push = wptr_gray_step == full_pattern;
  assign full_after_hold = wptr_gray == full_pattern;
  assign wready          = wrst_n && !wfull;
  assign wpush           = wvalid && wready;

  always_ff @(posedge wclk or negedge wrst_n)
    if (!wrst_n) begin
      wptr      <= '0;
      wptr_gray <= '0;
      wfull     <= 1'b0;
    end else if (wpush) begin
      wptr      <= wptr + 1'b1;
      wptr_gray <= wptr_gray_step;
      wfull     <= full_after_push;
    end else begin
      wfull     <= full_after_hold;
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
  // Read pointer and two-word output queue
  // ---------------------------------------------------------------------------
  // The SRAM answers a cycle after the address, so a fetch is issued only
  // while the queue has a free place counting the word still in the SRAM.
  logic             fetched;
  logic [1:0]       held;
  logic [WIDTH-1:0] queue [2];
  logic             pop;

  dunbar_sync #(.WIDTH(PTR_BITS)) wptr_sync (
    .clk(rclk), .rst_n(rrst_n), .d(wptr_gray), .q(wptr_gray_r)
  );

  assign pop    = rvalid && rready;
  assign fetch  = rrst_n && rptr_gray != wptr_gray_r
               && (2'(held) + 2'(fetched) - 2'(pop)) < 2'd2;
  assign rvalid = held != 2'd0;
  assign rdata  = queue[0];

  always_ff @(posedge rclk or negedge rrst_n)
    if (!rrst_n) begin
      rptr      <= '0;
      rptr_gray <= '0;
      fetched   <= 1'b0;
      held      <= 2'd0;
    end else begin
      if (fetch) begin
        rptr      <= rptr + 1'b1;
        rptr_gray <= to_gray(rptr + 1'b1);
      end
      fetched <= fetch;
      held    <= held + 2'(fetched) - 2'(pop);
    end

  always_ff @(posedge rclk) begin
    if (pop) queue[0] <= queue[1];
    if (fetched) begin
      if (held == 2'd0 || (held == 2'd1 && pop)) queue[0] <= mem_rdata;
      else                                        queue[1] <= mem_rdata;
    end
  end

endmodule
