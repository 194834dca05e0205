// ----------------------------------------------------------------------------
// reset_probe.sv: transfers at reset boundaries, bound into dunbar_top
// ----------------------------------------------------------------------------

module tb_reset_probe (
  input logic host_clk,
  input logic core_clk,
  input logic sdram_clk,

  // Resets of the logic behind each port
  input logic link_rst_n,
  input logic host_fifo_rst_n,
  input logic bridge_fifo_rst_n,
  input logic core_rst_n,
  input logic trace_fifo_rst_n,
  input logic sdram_rst_n,
  input logic sdram_side_rst_n,

  // Host pins and the host sides of the crossing FIFOs
  input logic host_rxf_n,
  input logic host_rd_n,
  input logic host_wr_n,
  input logic h2c_valid,
  input logic h2c_ready,
  input logic c2h_valid,
  input logic c2h_ready,

  // Core ports
  input logic req_valid,
  input logic req_ready,
  input logic rsp_valid,
  input logic rsp_ready,
  input logic trace_up,
  input logic capture_valid,
  input logic capture_ready,
  input logic read_valid,
  input logic read_ready,
  input logic record_valid,
  input logic record_ready,

  // SDRAM sides of the trace FIFOs
  input logic entry_valid,
  input logic entry_ready,
  input logic command_valid,
  input logic command_ready,
  input logic sdram_record_valid,
  input logic sdram_record_ready,

  // Core events counted by registers
  input logic pose_retired,
  input logic result_written
);
  import "DPI-C" function void tb_reset_transfer(input string port);
  import "DPI-C" function void tb_reset_open(input string port, input bit presented);
  import "DPI-C" function void tb_reset_core_event(input bit pose_retired, input bit result_written);
  import "DPI-C" function void tb_reset_sdram_domain(input bit rst_n);

  // ---------------------------------------------------------------------------
  // Host clock
  // ---------------------------------------------------------------------------
  // The first edges of a two-state simulation sample random start values,
  // because a reset that is low from time zero gives no edge
  logic [1:0] host_edges = '0, core_edges = '0, sdram_edges = '0;
  logic       host_was_reset = 1'b1;

  always @(posedge host_clk) begin
    if (host_edges != 2'd3) host_edges <= host_edges + 1'b1;
    else begin
      if (!link_rst_n && (!host_rd_n || !host_wr_n)) tb_reset_transfer("host pins");
      if (!host_fifo_rst_n && h2c_valid && h2c_ready) tb_reset_transfer("request FIFO, host side");
      if (!host_fifo_rst_n && c2h_valid && c2h_ready) tb_reset_transfer("response FIFO, host side");
    end

    // First host edge out of reset, with the chip's RXF_N at that edge
    if (link_rst_n && host_was_reset) tb_reset_open("host pins", !host_rxf_n);
    host_was_reset <= !link_rst_n;
  end

  // ---------------------------------------------------------------------------
  // Core clock
  // ---------------------------------------------------------------------------
  logic core_closed, trace_closed, core_waiting = 1'b0, word_waiting = 1'b0;

  assign core_closed  = !core_rst_n || !bridge_fifo_rst_n;
  assign trace_closed = !core_rst_n || !trace_fifo_rst_n;

  always @(posedge core_clk) begin
    if (core_edges != 2'd3) core_edges <= core_edges + 1'b1;
    else begin
      if (core_closed && req_valid && req_ready) tb_reset_transfer("core request port");
      if (core_closed && rsp_valid && rsp_ready) tb_reset_transfer("core response port");
      if (trace_closed && capture_valid && capture_ready) tb_reset_transfer("capture port");
      if (trace_closed && read_valid && read_ready) tb_reset_transfer("read command port");
      if (trace_closed && record_valid && record_ready) tb_reset_transfer("record port");
    end

    // First edge with req_ready high after the core reset, with req_valid,
    // and first edge with req_valid high, with req_ready
    if (!core_rst_n) begin
      core_waiting <= 1'b1;
      word_waiting <= 1'b1;
    end else begin
      if (core_waiting && req_ready) begin
        tb_reset_open("core request port", req_valid);
        core_waiting <= 1'b0;
      end
      if (word_waiting && req_valid) begin
        tb_reset_open("core request word", req_ready);
        word_waiting <= 1'b0;
      end
    end

    if (core_rst_n && (pose_retired || result_written)) tb_reset_core_event(pose_retired, result_written);
  end

  // ---------------------------------------------------------------------------
  // SDRAM clock
  // ---------------------------------------------------------------------------
  logic sdram_domain_n = 1'b0;

  always @(posedge sdram_clk) begin
    if (sdram_edges != 2'd3) sdram_edges <= sdram_edges + 1'b1;
    else begin
      if (sdram_rst_n != sdram_domain_n) tb_reset_sdram_domain(sdram_rst_n);
      sdram_domain_n <= sdram_rst_n;
      if (!sdram_side_rst_n && entry_valid && entry_ready) tb_reset_transfer("capture FIFO, SDRAM side");
      if (!sdram_side_rst_n && command_valid && command_ready) tb_reset_transfer("command FIFO, SDRAM side");
      if (!sdram_side_rst_n && sdram_record_valid && sdram_record_ready)
        tb_reset_transfer("record FIFO, SDRAM side");
    end
  end
endmodule

// A flattened netlist has none of these nets
`ifndef NETLIST
bind dunbar_top tb_reset_probe reset_probe (
  .host_clk, .core_clk, .sdram_clk(sdram_clock),
  .link_rst_n(bridge.link_rst_n), .host_fifo_rst_n(bridge.host_fifo_rst_n),
  .bridge_fifo_rst_n(bridge.core_fifo_rst_n), .core_rst_n,
  .trace_fifo_rst_n(trace.core_fifo_rst_n), .sdram_rst_n, .sdram_side_rst_n(trace.sdram_side_rst_n),
  .host_rxf_n, .host_rd_n, .host_wr_n,
  .h2c_valid(bridge.h2c_valid), .h2c_ready(bridge.h2c_ready),
  .c2h_valid(bridge.c2h_valid), .c2h_ready(bridge.c2h_ready),
  .req_valid, .req_ready, .rsp_valid, .rsp_ready,
  .trace_up, .capture_valid, .capture_ready, .read_valid, .read_ready, .record_valid, .record_ready,
  .entry_valid(trace.entry_valid), .entry_ready(trace.entry_ready),
  .command_valid(trace.command_valid), .command_ready(trace.command_ready),
  .sdram_record_valid(trace.sdram_record_valid), .sdram_record_ready(trace.sdram_record_ready),
  .pose_retired(core.pose_retired), .result_written(core.result_written)
);
`endif
