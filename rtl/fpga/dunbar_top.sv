// ----------------------------------------------------------------------------
// dunbar_top.sv: FPGA top level of the collision checker
// ----------------------------------------------------------------------------

module dunbar_top #(
  parameter int SDRAM_POWER_UP_CYCLES = 26_800
) (
  // Board
  input  logic        osc_clk,
  input  logic        reset_n,
  input  logic        trigger_in,
  output logic        trigger_out,
  output logic [7:0]  led,

  // Host bridge chip
  input  logic        host_clk,
  inout  wire  [31:0] host_data,
  inout  wire  [3:0]  host_be,
  input  logic        host_rxf_n,
  input  logic        host_txe_n,
  output logic        host_rd_n,
  output logic        host_wr_n,
  output logic        host_oe_n,
  output logic        host_siwu_n,
  output logic        host_reset_n,
  output logic        host_wakeup_n,
  output logic [1:0]  host_gpio,

  // SDRAM
`ifdef SIMULATION
  input  logic        sim_core_clk,
  input  logic        sim_sdram_clk,
  input  logic        sim_sdram_clk_forward,
  input  logic        sim_core_locked,
  input  logic        sim_sdram_locked,
  input  logic        sim_host_unlock,
  output logic [5:0]  sim_sdram_phase,
`endif
  inout  wire  [31:0] sdram_dq,
  output logic [12:0] sdram_a,
  output logic [1:0]  sdram_ba,
  output logic [3:0]  sdram_dqm,
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n
);

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic osc_clock, core_clk, core_locked, sdram_clock, sdram_clock_shifted, sdram_locked;
  logic host_clock, host_pin_clock, host_locked;
  logic bridge_rst_n, core_rst_n, host_rst_n, sdram_rst_n;
  logic phase_step, phase_direction, sdram_trim_hold, core_lock_seen, sdram_lock_seen;
  logic [1:0] phase_select;

  dunbar_clocks clocks (
    .osc_clk, .host_clk,
`ifdef SIMULATION
    .sim_core_clk, .sim_sdram_clk, .sim_sdram_clk_forward,
    .sim_core_locked, .sim_sdram_locked, .sim_host_unlock, .sim_sdram_phase,
`endif
    .phase_step, .phase_direction, .phase_select,
    .osc_clock, .core_clk, .core_locked,
    .sdram_clk(sdram_clock), .sdram_clk_shifted(sdram_clock_shifted), .sdram_locked,
    .host_clock, .host_pin_clock, .host_locked
  );

  dunbar_reset resets (
    .osc_clk(osc_clock), .button_n(reset_n), .core_locked, .sdram_locked, .sdram_trim_hold,
    .core_clk, .host_clk(host_pin_clock), .sdram_clk(sdram_clock),
    .bridge_rst_n, .core_rst_n, .host_rst_n, .sdram_rst_n,
    .core_lock_seen, .sdram_lock_seen
  );

  // ---------------------------------------------------------------------------
  // Host bridge
  // ---------------------------------------------------------------------------
  logic [31:0] data_in, data_out, data_t;
  logic [3:0]  be_in, be_out, be_t;
  logic        req_valid, req_ready, req_first, req_last;
  logic        rsp_valid, rsp_ready, rsp_last;
  logic [31:0] req_data, rsp_data;
  logic        link_up, link_fault;
  logic        shell_valid, shell_write, shell_done, shell_bad_address;
  logic [4:0]  shell_address;
  logic [31:0] shell_write_data, shell_read_data;
  logic        host_core_up, host_link_up, host_lock_held;

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : host_data_pad
    dunbar_pad buffer (.pad(host_data[bit_index]), .out(data_out[bit_index]),
                    .t(data_t[bit_index]), .in(data_in[bit_index]));
  end

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : host_be_pad
    dunbar_pad buffer (.pad(host_be[bit_index]), .out(be_out[bit_index]),
                    .t(be_t[bit_index]), .in(be_in[bit_index]));
  end

  dunbar_host_bridge bridge (
    .host_clk(host_clock), .host_pin_clk(host_pin_clock), .host_locked, .host_rst_n,
    .core_clk, .bridge_rst_n, .core_rst_n,
    .pin_data_in(data_in), .pin_data_out(data_out), .pin_data_t(data_t),
    .pin_be_out(be_out), .pin_be_t(be_t),
    .pin_rxf_n(host_rxf_n), .pin_txe_n(host_txe_n),
    .pin_rd_n(host_rd_n), .pin_wr_n(host_wr_n), .pin_oe_n(host_oe_n),
    .pin_reset_n(host_reset_n),
    .req_valid, .req_ready, .req_data, .req_first, .req_last,
    .rsp_valid, .rsp_ready, .rsp_data, .rsp_last,
    .link_up, .link_fault,
    .shell_valid, .shell_write, .shell_address, .shell_write_data,
    .shell_done, .shell_read_data, .shell_bad_address,
    .host_core_up, .host_link_up, .host_lock_held
  );

  // Whole words only, so the byte enables are not read
  logic unused_be;
  assign unused_be = ^be_in;

  // The FPGA never asks for immediate send or remote wakeup. GPIO low
  // selects the chip's single-channel 245 mode. These levels never change,
  // so their flops run in the clock of the reset that clears them.
  dunbar_io_reg #(.RESET(1'b1)) siwu_flop   (.clk(host_pin_clock), .rst(!host_rst_n), .d(1'b1), .q(host_siwu_n));
  dunbar_io_reg #(.RESET(1'b1)) wakeup_flop (.clk(host_pin_clock), .rst(!host_rst_n), .d(1'b1), .q(host_wakeup_n));
  for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : gpio_flop
    dunbar_io_reg flop (.clk(host_pin_clock), .rst(!host_rst_n), .d(1'b0), .q(host_gpio[bit_index]));
  end

  // ---------------------------------------------------------------------------
  // Checker core
  // ---------------------------------------------------------------------------
  logic        trigger_sync, trigger_seen, trigger_pulse, trigger_core;
  logic [7:0]  status;
  logic        trace_up, capture_valid, capture_ready, snapshot_valid;
  logic        read_valid, read_ready, record_valid, record_ready;
  logic [35:0] capture_entry;
  logic [54:0] snapshot;
  logic [32:0] read_command;
  logic [31:0] record_data;

  dunbar_sync trigger_in_sync (.clk(core_clk), .rst_n(core_rst_n), .d(trigger_in), .q(trigger_sync));

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) trigger_seen <= 1'b0;
    else             trigger_seen <= trigger_sync;

  assign trigger_pulse = trigger_sync && !trigger_seen;

  vcc_core core (
    .clk(core_clk), .rst_n(core_rst_n), .scan_en(1'b0),
    .req_valid, .req_ready, .req_data, .req_first, .req_last,
    .rsp_valid, .rsp_ready, .rsp_data, .rsp_last,
    .link_up, .link_fault,
    .trigger_in(trigger_pulse), .trigger_out(trigger_core), .status,
    .trace_up,
    .capture_valid, .capture_ready, .capture_entry,
    .snapshot_valid, .snapshot,
    .read_valid, .read_ready, .read_command,
    .record_valid, .record_ready, .record_data
  );

  dunbar_io_reg trigger_flop (.clk(core_clk), .rst(!core_rst_n), .d(trigger_core), .q(trigger_out));
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : led_flop
    dunbar_io_reg flop (.clk(core_clk), .rst(!core_rst_n), .d(status[bit_index]), .q(led[bit_index]));
  end

  // ---------------------------------------------------------------------------
  // Trace SDRAM
  // ---------------------------------------------------------------------------
  logic [31:0] dq_in, dq_out, dq_t;
  logic        test_access, test_write, test_running, sdram_initialized;
  logic [4:0]  test_address;
  logic [31:0] test_write_data, test_read_data;

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : sdram_dq_pad
    dunbar_pad buffer (.pad(sdram_dq[bit_index]), .out(dq_out[bit_index]),
                    .t(dq_t[bit_index]), .in(dq_in[bit_index]));
  end

  dunbar_trace #(.POWER_UP_CYCLES(SDRAM_POWER_UP_CYCLES)) trace (
    .core_clk, .core_rst_n,
    .sdram_clk(sdram_clock), .sdram_rst_n,
    .trace_up,
    .capture_valid, .capture_ready, .capture_entry,
    .snapshot_valid, .snapshot,
    .read_valid, .read_ready, .read_command,
    .record_valid, .record_ready, .record_data,
    .test_access, .test_write, .test_address, .test_write_data,
    .test_read_data, .test_running, .sdram_initialized,
    .pin_dq_in(dq_in), .pin_dq_out(dq_out), .pin_dq_t(dq_t),
    .pin_a(sdram_a), .pin_ba(sdram_ba), .pin_dqm(sdram_dqm),
    .pin_cke(sdram_cke), .pin_cs_n(sdram_cs_n),
    .pin_ras_n(sdram_ras_n), .pin_cas_n(sdram_cas_n), .pin_we_n(sdram_we_n)
  );

  // ---------------------------------------------------------------------------
  // Shell registers
  // ---------------------------------------------------------------------------
  dunbar_shell shell (
    .host_clk(host_clock),
    .shell_valid, .shell_write, .shell_address, .shell_write_data,
    .shell_done, .shell_read_data, .shell_bad_address,
    .host_core_up, .host_link_up, .host_lock_held,
    .osc_clk(osc_clock), .host_locked, .core_lock_seen, .sdram_lock_seen,
    .sdram_trim_hold, .phase_step, .phase_direction, .phase_select,
    .sdram_clk(sdram_clock),
    .test_access, .test_write, .test_address, .test_write_data,
    .test_read_data, .test_running, .sdram_initialized
  );

  // Forwarded SDRAM clock
`ifdef SIMULATION
  assign sdram_clk = sdram_clock_shifted;
`else
  ODDRX1F sdram_clk_ddr (.SCLK(sdram_clock_shifted), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_clk));
`endif

endmodule
