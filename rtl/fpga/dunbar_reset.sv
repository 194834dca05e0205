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

  input  logic core_clk,
  input  logic host_clk,
  input  logic sdram_clk,

  output logic bridge_rst_n,
  output logic core_rst_n,
  output logic host_rst_n,
  output logic sdram_rst_n
);

  // ---------------------------------------------------------------------------
  // Oscillator domain
  // ---------------------------------------------------------------------------
  logic        button_synced_n, core_lock_synced, sdram_lock_synced;
  logic [10:0] hold;
  logic        system_ready, shell_ready, core_ready, sdram_ready;

  // Pin and lock inputs
  dunbar_sync button_sync     (.clk(osc_clk), .rst_n(1'b1), .d(button_n),     .q(button_synced_n));
  dunbar_sync core_lock_sync  (.clk(osc_clk), .rst_n(1'b1), .d(core_locked),  .q(core_lock_synced));
  dunbar_sync sdram_lock_sync (.clk(osc_clk), .rst_n(1'b1), .d(sdram_locked), .q(sdram_lock_synced));

  // Flops start from their configuration value, because this domain has no
  // reset of its own
  initial begin
    hold         = '0;
    system_ready = 1'b0;
    shell_ready  = 1'b0;
    core_ready   = 1'b0;
    sdram_ready  = 1'b0;
  end

  always_ff @(posedge osc_clk) begin
    // Pin and both locks at start, then each lock for its own domain
    if (!button_synced_n || (!system_ready && !(core_lock_synced && sdram_lock_synced))) begin
      hold         <= '0;
      system_ready <= 1'b0;
    end else if (hold != 11'(HOLD_CYCLES)) begin
      hold <= hold + 1'b1;
    end else begin
      system_ready <= 1'b1;
    end

    shell_ready <= system_ready;
    core_ready  <= system_ready && core_lock_synced;
    sdram_ready <= system_ready && sdram_lock_synced;
  end

  // ---------------------------------------------------------------------------
  // Release per domain
  // ---------------------------------------------------------------------------
  dunbar_reset_sync bridge_sync (.clk(core_clk),  .arst_n(shell_ready),  .rst_n(bridge_rst_n));
  dunbar_reset_sync core_sync   (.clk(core_clk),  .arst_n(core_ready),   .rst_n(core_rst_n));
  dunbar_reset_sync host_sync   (.clk(host_clk),  .arst_n(shell_ready),  .rst_n(host_rst_n));
  dunbar_reset_sync sdram_sync  (.clk(sdram_clk), .arst_n(sdram_ready),  .rst_n(sdram_rst_n));

endmodule
