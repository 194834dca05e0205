// ----------------------------------------------------------------------------
// tb_top.sv: simulation adapter around dunbar_top
// ----------------------------------------------------------------------------

module tb_top (
  input  logic        osc_clk,
  input  logic        core_clk,
  input  logic        sdram_clk,
  input  logic        host_clk,
  input  logic        board_reset_n,
  input  logic        trigger_in,

  // Domain resets alone, through the simulation PLL lock inputs
  input  logic        core_reset_req,
  input  logic        host_reset_req,
  input  logic        sdram_reset_req,

  // Host PLL lock taken away while host_clk runs on
  input  logic        host_unlock_req,

  // Forwarded SDRAM clock at the pad, made by the harness at the phase that
  // the design reports
  input  logic        sdram_clk_forward,
  output logic [5:0]  sdram_phase,

  // Bridge chip side of the host pins
  input  logic        chip_rxf_n,
  input  logic        chip_txe_n,
  input  logic        chip_drive,
  input  logic [31:0] chip_data,
  output logic [31:0] bus_data,
  output logic [3:0]  bus_be,
  output logic        fpga_oe_n,
  output logic        fpga_rd_n,
  output logic        fpga_wr_n,
  output logic        fpga_siwu_n,
  output logic        fpga_chip_reset_n,

  output logic [7:0]  leds,
  output logic        trigger_out,

  // SDRAM chip side of the memory pins
  input  logic [3:0]  sdram_chip_drive,
  input  logic [31:0] sdram_chip_dq,
  output logic [31:0] sdram_bus,
  output logic        sdram_clk_pin,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm
);

  wire [31:0] host_data;
  wire [3:0]  host_be;
  wire [31:0] sdram_dq;
  logic       unused_outputs;
  logic       host_wakeup_n;
  logic [1:0] host_gpio;

  // Chip drives the bus while OE_N is low
  assign host_data = chip_drive ? chip_data : 32'bz;
  assign host_be   = chip_drive ? 4'hF : 4'bz;
  assign bus_data  = host_data;
  assign bus_be    = host_be;

  // SDRAM drives each byte lane of DQ on its own, as DQM allows
  for (genvar lane = 0; lane < 4; lane++)
    assign sdram_dq[8*lane +: 8] = sdram_chip_drive[lane] ? sdram_chip_dq[8*lane +: 8] : 8'bz;
  assign sdram_bus = sdram_dq;

  dunbar_top u_top (
    .osc_clk          (osc_clk),
    .reset_n          (board_reset_n),
    .trigger_in       (trigger_in),
    .trigger_out      (trigger_out),
    .led              (leds),
    .host_clk         (host_clk),
    .host_data        (host_data),
    .host_be          (host_be),
    .host_rxf_n       (chip_rxf_n),
    .host_txe_n       (chip_txe_n),
    .host_rd_n        (fpga_rd_n),
    .host_wr_n        (fpga_wr_n),
    .host_oe_n        (fpga_oe_n),
    .host_siwu_n      (fpga_siwu_n),
    .host_reset_n     (fpga_chip_reset_n),
    .host_wakeup_n    (host_wakeup_n),
    .host_gpio        (host_gpio),
    // A netlist takes these clocks and locks through its PLL stand-ins
`ifndef NETLIST
    .sim_core_clk     (core_clk),
    .sim_sdram_clk    (sdram_clk),
    .sim_core_locked  (!core_reset_req),
    .sim_sdram_locked (!sdram_reset_req),
    .sim_host_unlock  (host_unlock_req),
    .sim_sdram_phase  (sdram_phase),
    .sim_sdram_clk_forward (sdram_clk_forward),
`endif
    .sdram_dq         (sdram_dq),
    .sdram_a          (sdram_a),
    .sdram_ba         (sdram_ba),
    .sdram_dqm        (sdram_dqm),
    .sdram_clk        (sdram_clk_pin),
    .sdram_cke        (sdram_cke),
    .sdram_cs_n       (sdram_cs_n),
    .sdram_ras_n      (sdram_ras_n),
    .sdram_cas_n      (sdram_cas_n),
    .sdram_we_n       (sdram_we_n)
  );

`ifdef NETLIST
  initial $display("  netlist under test: core port probe not bound, its counts read zero");
`endif

  // The netlist's PLL stand-in forwards sdram_clk_forward and stops the run
  // on a phase step, so a netlist stays at the configured phase
  `ifdef NETLIST
  assign sdram_phase    = 6'd18;
  assign unused_outputs = ^{host_reset_req, host_unlock_req, host_wakeup_n, host_gpio};
`else
  assign unused_outputs = ^{host_reset_req, host_wakeup_n, host_gpio};
`endif

endmodule
