// ----------------------------------------------------------------------------
// dunbar_reset.sv: reset sequencer and per-domain resets
// ----------------------------------------------------------------------------

module dunbar_reset #(
  parameter int HOLD_CYCLES = 1024
) (
  input  logic osc_clk,
  input  logic button_n,
  input  logic core_locked,
  input  logic sdram_locked,
  input  logic sdram_trim_hold,

  input  logic core_clk,
  input  logic host_clk,
  input  logic sdram_clk,

  output logic bridge_rst_n,
  output logic core_rst_n,
  output logic host_rst_n,
  output logic sdram_rst_n,

  // Synchronized locks for the lock-loss counts
  output logic core_lock_seen,
  output logic sdram_lock_seen
);

  localparam int HOLD_BITS = $clog2(HOLD_CYCLES + 1);

  // ---------------------------------------------------------------------------
  // Oscillator domain
  // ---------------------------------------------------------------------------
  logic                 button_synced_n, core_lock_synced, sdram_lock_synced;
  logic [HOLD_BITS-1:0] core_hold, sdram_hold;
  logic                 core_steady, sdram_steady;
  logic                 system_ready, shell_ready, core_ready, sdram_ready;

  // Pin and lock inputs
  dunbar_sync button_sync     (.clk(osc_clk), .rst_n(1'b1), .d(button_n),     .q(button_synced_n));
  dunbar_sync core_lock_sync  (.clk(osc_clk), .rst_n(1'b1), .d(core_locked),  .q(core_lock_synced));
  dunbar_sync sdram_lock_sync (.clk(osc_clk), .rst_n(1'b1), .d(sdram_locked), .q(sdram_lock_synced));

  // Flops start from their configuration value, because this domain has no
  // reset of its own
  initial begin
    core_hold    = '0;
    sdram_hold   = '0;
    system_ready = 1'b0;
    shell_ready  = 1'b0;
    core_ready   = 1'b0;
    sdram_ready  = 1'b0;
  end

  assign core_steady  = core_hold == HOLD_BITS'(HOLD_CYCLES);
  assign sdram_steady = sdram_hold == HOLD_BITS'(HOLD_CYCLES);

  assign core_lock_seen  = core_lock_synced;
  assign sdram_lock_seen = sdram_lock_synced;

  // Lock hold per PLL, restarted by any fall. A phase trim holds the SDRAM
  // side as a lost lock would, so it is released a full hold after the trim.
  always_ff @(posedge osc_clk) begin
    if (!button_synced_n || !core_lock_synced) core_hold <= '0;
    else if (!core_steady)                     core_hold <= core_hold + 1'b1;

    if (!button_synced_n || !sdram_lock_synced || sdram_trim_hold) sdram_hold <= '0;
    else if (!sdram_steady)                                        sdram_hold <= sdram_hold + 1'b1;
  end

  // Both locks held at start, then each lock for its own domain. The lock
  // itself is also taken, so that a fall asserts the reset a cycle sooner.
  always_ff @(posedge osc_clk) begin
    if (!button_synced_n)                 system_ready <= 1'b0;
    else if (core_steady && sdram_steady) system_ready <= 1'b1;

    shell_ready <= system_ready;
    core_ready  <= system_ready && core_steady && core_lock_synced;
    sdram_ready <= system_ready && sdram_steady && sdram_lock_synced && !sdram_trim_hold;
  end

  // ---------------------------------------------------------------------------
  // Release per domain
  // ---------------------------------------------------------------------------
  dunbar_reset_sync bridge_sync (.clk(core_clk),  .arst_n(shell_ready),  .rst_n(bridge_rst_n));
  dunbar_reset_sync core_sync   (.clk(core_clk),  .arst_n(core_ready),   .rst_n(core_rst_n));
  dunbar_reset_sync host_sync   (.clk(host_clk),  .arst_n(shell_ready),  .rst_n(host_rst_n));
  dunbar_reset_sync sdram_sync  (.clk(sdram_clk), .arst_n(sdram_ready),  .rst_n(sdram_rst_n));

endmodule
