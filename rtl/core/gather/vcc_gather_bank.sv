// ----------------------------------------------------------------------------
// vcc_gather_bank.sv: one occupancy bank with its arbiter and decode
// ----------------------------------------------------------------------------

// The hierarchy is kept so that the floorplan can place each bank's decode
// beside its own blocks.
(* keep_hierarchy *)
module vcc_gather_bank
  import vcc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Grant cycle
  input  logic [LANES-1:0]                      request,
  input  logic [LANES-1:0][BRICK_BITS-1:0]      brick,
  input  logic [LANES-1:0][63:0]                mask,
  output logic [LANES-1:0]                      grant,

  // Read cycle
  output logic                                  hit,
  output logic                                  err,

  // Map loader write port
  input  logic                                  load_we,
  input  logic [BRICK_BITS-1:0]                 load_addr,
  input  logic [71:0]                           load_data,

  // Error flags, registered after the read cycle
  output logic                                  event_corrected,
  output logic                                  event_uncorrectable,
  output logic [BRICK_BITS-1:0]                 event_brick
);

  localparam int LANE_BITS = $clog2(LANES);

  logic [LANE_BITS-1:0]  first;
  logic [LANE_BITS-1:0]  granted_lane;
  logic                  any_grant;
  logic [BRICK_BITS-1:0] read_brick;
  logic [63:0]           read_mask;

  logic [BRICK_BITS-1:0] brick_q;
  logic [63:0]           mask_q;
  logic                  valid_q;

  logic [71:0]           stored;
  logic [63:0]           data;
  logic                  corrected;
  logic                  uncorrectable;

  // Rotating priority
  // first is the lane after the last one granted, so a waiting lane is
  // passed over at most LANES-1 times.
  always_comb begin
    grant        = '0;
    granted_lane = first;
    for (int step = LANES - 1; step >= 0; step--) begin
      logic [LANE_BITS-1:0] lane;
      lane = first + LANE_BITS'(step);
      if (request[lane]) begin
        grant        = '0;
        grant[lane]  = 1'b1;
        granted_lane = lane;
      end
    end
  end

  assign any_grant = |request;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      first <= '0;
    else if (any_grant)
      first <= granted_lane + 1'b1;

  // Crossbar
  always_comb begin
    read_brick = '0;
    read_mask  = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      read_brick |= grant[lane] ? brick[lane] : '0;
      read_mask  |= grant[lane] ? mask[lane]  : '0;
    end
  end

  // The mask register is cleared when nothing is granted, so an idle bank
  // reports no hit without a separate valid term on the read path.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      valid_q <= 1'b0;
      mask_q  <= '0;
      brick_q <= '0;
    end else begin
      valid_q <= any_grant;
      mask_q  <= read_mask;
      if (any_grant)
        brick_q <= read_brick;
    end

  // Bank memory
  vcc_sram_1r1w #(
    .DEPTH (BRICKS),
    .WIDTH (72)
  ) memory (
    .rclk  (clk),
    .ren   (any_grant),
    .raddr (read_brick),
    .rdata (stored),
    .wclk  (clk),
    .wen   (load_we),
    .waddr (load_addr),
    .wdata (load_data)
  );

  // Read cycle
  // verilator lint_off PINCONNECTEMPTY
  vcc_secded_decode decode (
    .word          (stored),
    .data          (data),
    .flip          (),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );
  // verilator lint_on PINCONNECTEMPTY

  // An uncorrectable word reaches the lane as err, which the lane counts as a
  // hit, so the error class stays off the 64-bit OR of the read path.
  assign hit = |(data & mask_q);
  assign err = uncorrectable && valid_q;

  // Error flags
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      event_corrected     <= 1'b0;
      event_uncorrectable <= 1'b0;
      event_brick         <= '0;
    end else begin
      event_corrected     <= valid_q && corrected;
      event_uncorrectable <= valid_q && uncorrectable;
      if (valid_q)
        event_brick <= brick_q;
    end

endmodule
