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
  logic [1:0]  button_sync, core_lock_sync, sdram_lock_sync;
  logic [10:0] hold;
  logic        system_ready, shell_ready, core_ready, sdram_ready;

  // Flops start from their configuration value, because this domain has no
  // reset of its own
  initial begin
    button_sync     = '0;
    core_lock_sync  = '0;
    sdram_lock_sync = '0;
    hold            = '0;
    system_ready    = 1'b0;
    shell_ready     = 1'b0;
    core_ready      = 1'b0;
    sdram_ready     = 1'b0;
  end

  always_ff @(posedge osc_clk) begin
    button_sync     <= {button_sync[0], button_n};
    core_lock_sync  <= {core_lock_sync[0], core_locked};
    sdram_lock_sync <= {sdram_lock_sync[0], sdram_locked};

    // Pin and both locks at start, then each lock for its own domain
    if (!button_sync[1] || (!system_ready && !(core_lock_sync[1] && sdram_lock_sync[1]))) begin
      hold         <= '0;
      system_ready <= 1'b0;
    end else if (hold != 11'(HOLD_CYCLES)) begin
      hold <= hold + 1'b1;
    end else begin
      system_ready <= 1'b1;
    end

    shell_ready <= system_ready;
    core_ready  <= system_ready && core_lock_sync[1];
    sdram_ready <= system_ready && sdram_lock_sync[1];
  end

  // ---------------------------------------------------------------------------
  // Release per domain
  // ---------------------------------------------------------------------------
  dunbar_reset_sync bridge_sync (.clk(core_clk),  .arst_n(shell_ready),  .rst_n(bridge_rst_n));
  dunbar_reset_sync core_sync   (.clk(core_clk),  .arst_n(core_ready),   .rst_n(core_rst_n));
  dunbar_reset_sync host_sync   (.clk(host_clk),  .arst_n(shell_ready),  .rst_n(host_rst_n));
  dunbar_reset_sync sdram_sync  (.clk(sdram_clk), .arst_n(sdram_ready),  .rst_n(sdram_rst_n));

endmodule
