// ----------------------------------------------------------------------------
// dunbar_host_bridge.sv: host FIFO bridge between chip pins and core
// ----------------------------------------------------------------------------

module dunbar_host_bridge #(
  parameter int CHIP_RESET_CYCLES = 1024,
  parameter int LOCK_HOLD_CYCLES  = 4096
) (
  // Host clock from the PLL, the pin's own clock for the watchdog, and the
  // system reset in the pin clock
  input  logic        host_clk,
  input  logic        host_pin_clk,
  input  logic        host_locked,
  input  logic        host_rst_n,

  // Core clock: bridge reset and checker reset
  input  logic        core_clk,
  input  logic        bridge_rst_n,
  input  logic        core_rst_n,

  // Bridge chip
  input  logic [31:0] pin_data_in,
  output logic [31:0] pin_data_out,
  output logic [31:0] pin_data_t,
  output logic [3:0]  pin_be_out,
  output logic [3:0]  pin_be_t,
  input  logic        pin_rxf_n,
  input  logic        pin_txe_n,
  output logic        pin_rd_n,
  output logic        pin_wr_n,
  output logic        pin_oe_n,
  output logic        pin_reset_n,

  // Core port
  output logic        req_valid,
  input  logic        req_ready,
  output logic [31:0] req_data,
  output logic        req_first,
  output logic        req_last,
  input  logic        rsp_valid,
  output logic        rsp_ready,
  input  logic [31:0] rsp_data,
  input  logic        rsp_last,
  output logic        link_up,
  input  logic        link_fault,

  // Shell register block, in host_clk
  output logic        shell_valid,
  output logic        shell_write,
  output logic [4:0]  shell_address,
  output logic [31:0] shell_write_data,
  input  logic        shell_done,
  input  logic [31:0] shell_read_data,
  input  logic        shell_bad_address,

  // Link state for the shell, host_lock_held in host_pin_clk
  output logic        host_core_up,
  output logic        host_link_up,
  output logic        host_lock_held
);

  // ---------------------------------------------------------------------------
  // Host PLL lock
  // ---------------------------------------------------------------------------
  // The lock is held in host_pin_clk, which runs on the chip's clock whatever
  // the PLL does. These flops start from their configuration value and have
  // no reset, so the hold also runs while the host domain is held.
  localparam int LOCK_BITS = $clog2(LOCK_HOLD_CYCLES + 1);

  logic                 locked, lock_lost, strobe_rst_n;
  logic [LOCK_BITS-1:0] lock_hold;

  dunbar_sync lock_sync (.clk(host_pin_clk), .rst_n(1'b1), .d(host_locked), .q(locked));

  initial begin
    lock_hold = '0;
    lock_lost = 1'b1;
  end

  always_ff @(posedge host_pin_clk)
    if (!locked) begin
      lock_hold <= '0;
      lock_lost <= 1'b1;
    end else if (lock_hold != LOCK_BITS'(LOCK_HOLD_CYCLES)) begin
      lock_hold <= lock_hold + 1'b1;
    end else begin
      lock_lost <= 1'b0;
    end

  // A lost lock sets the strobe flops at once. They run on host_clk, which an
  // unlocked PLL may stop or garble, so a reset taken in that clock would
  // come too late or not at all.
  dunbar_reset_sync strobe_reset_sync (.clk(host_clk), .arst_n(!lock_lost), .rst_n(strobe_rst_n));

  // ---------------------------------------------------------------------------
  // Host domain resets
  // ---------------------------------------------------------------------------
  // The beat runs on the system reset alone, so the watchdog sees the host
  // clock while the link holds the rest of the domain in reset. It runs on
  // the pin's clock, which stops with the chip's, and only while the PLL's
  // lock has held, because an unlocked PLL may keep running without its input.
  logic       link_down, fifo_reset_core;
  logic       link_rst_n, fifo_reset_sync;
  logic       host_running, host_fifo_reset, fifo_open, core_up, core_up_copy;
  logic [2:0] beat_count;
  logic       host_beat;

  dunbar_reset_sync link_reset_sync (
    .clk(host_clk), .arst_n(host_rst_n && !link_down), .rst_n(link_rst_n)
  );

  always_ff @(posedge host_pin_clk or negedge host_rst_n)
    if (!host_rst_n) begin
      beat_count <= '0;
      host_beat  <= 1'b0;
    end else if (!lock_lost) begin
      beat_count <= beat_count + 1'b1;
      if (beat_count == 3'd7) host_beat <= !host_beat;
    end

  dunbar_sync #(.RESET(1'b1)) fifo_reset_in (
    .clk(host_clk), .rst_n(link_rst_n), .d(fifo_reset_core), .q(fifo_reset_sync)
  );

  // fifo_open is host_fifo_reset inverted in a flop of its own, because that
  // one also drives the FIFO resets. It gives the parser core_up a cycle early.
  always_ff @(posedge host_clk or negedge link_rst_n)
    if (!link_rst_n) begin
      host_running    <= 1'b0;
      host_fifo_reset <= 1'b1;
      fifo_open       <= 1'b0;
      core_up         <= 1'b0;
      core_up_copy    <= 1'b0;
    end else begin
      host_running    <= 1'b1;
      host_fifo_reset <= fifo_reset_sync;
      fifo_open       <= !fifo_reset_sync;
      core_up         <= fifo_open;
      core_up_copy    <= core_up;
    end

  // ---------------------------------------------------------------------------
  // Host side
  // ---------------------------------------------------------------------------
  logic        rx_valid, rx_room, tx_valid, tx_ready;
  logic [31:0] rx_data, tx_data;
  logic        h2c_valid, h2c_ready, c2h_valid, c2h_ready;
  logic [33:0] h2c_word;
  logic [32:0] c2h_word;

  dunbar_host_phy phy (
    .clk(host_clk), .rst_n(link_rst_n), .strobe_rst_n,
    .pin_data_in, .pin_data_out, .pin_data_t, .pin_be_out, .pin_be_t,
    .pin_rxf_n, .pin_txe_n, .pin_rd_n, .pin_wr_n, .pin_oe_n,
    .rx_valid, .rx_data, .rx_room,
    .tx_valid, .tx_ready, .tx_data
  );

  dunbar_host_stream stream (
    .clk(host_clk), .rst_n(link_rst_n),
    .core_up, .core_up_next(fifo_open),
    .rx_valid, .rx_data, .rx_room,
    .req_valid(h2c_valid), .req_ready(h2c_ready), .req_word(h2c_word),
    .rsp_valid(c2h_valid), .rsp_ready(c2h_ready), .rsp_word(c2h_word),
    .tx_valid, .tx_ready, .tx_data,
    .shell_valid, .shell_write, .shell_address, .shell_write_data,
    .shell_done, .shell_read_data, .shell_bad_address
  );

  // The shell reads its own copy of core_up, a cycle later, so that the
  // parser's flop keeps its placement
  assign host_core_up   = core_up_copy;
  assign host_link_up   = host_running;
  assign host_lock_held = !lock_lost;

  // ---------------------------------------------------------------------------
  // Crossings
  // ---------------------------------------------------------------------------
  logic host_fifo_rst_n, core_fifo_rst_n;

  assign host_fifo_rst_n = !host_fifo_reset;
  assign core_fifo_rst_n = !fifo_reset_core;

  dunbar_async_fifo #(.WIDTH(34), .ADDR_BITS(9)) to_core (
    .wclk(host_clk), .wrst_n(host_fifo_rst_n),
    .wvalid(h2c_valid), .wready(h2c_ready), .wdata(h2c_word),
    .rclk(core_clk), .rrst_n(core_fifo_rst_n),
    .rvalid(req_valid), .rready(req_ready), .rdata({req_first, req_last, req_data})
  );

  dunbar_async_fifo #(.WIDTH(33), .ADDR_BITS(9)) to_host (
    .wclk(core_clk), .wrst_n(core_fifo_rst_n),
    .wvalid(rsp_valid), .wready(rsp_ready), .wdata({rsp_last, rsp_data}),
    .rclk(host_clk), .rrst_n(host_fifo_rst_n),
    .rvalid(c2h_valid), .rready(c2h_ready), .rdata(c2h_word)
  );

  // ---------------------------------------------------------------------------
  // Link control
  // ---------------------------------------------------------------------------
  logic chip_reset;

  dunbar_host_link #(.CHIP_RESET_CYCLES(CHIP_RESET_CYCLES)) link_control (
    .clk(core_clk), .rst_n(bridge_rst_n), .core_rst_n,
    .host_beat, .host_running, .host_fifo_reset, .host_lock_lost(lock_lost),
    .link_down, .fifo_reset(fifo_reset_core),
    .link_up, .link_fault,
    .chip_reset
  );

  dunbar_io_reg #(.RESET(1'b0)) reset_flop (
    .clk(core_clk), .rst(!bridge_rst_n), .d(!chip_reset), .q(pin_reset_n)
  );

endmodule
