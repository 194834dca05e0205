// ----------------------------------------------------------------------------
// vcc_node_store.sv: octree node memory with two shared read ports
// ----------------------------------------------------------------------------

module vcc_node_store
  import vcc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Walker ports, data one cycle after the grant
  input  logic [LANES-1:0]                      rd_req,
  input  logic [LANES-1:0][NODE_BITS-1:0]       rd_addr,
  output logic [LANES-1:0]                      rd_gnt,
  output logic [LANES-1:0]                      rd_valid,
  output logic [LANES-1:0][28:0]                rd_data,
  output logic [LANES-1:0]                      rd_err,

  // Map loader write port, used only while every lane is idle
  input  logic                                  load_we,
  input  logic [NODE_BITS-1:0]                  load_addr,
  input  logic [35:0]                           load_data,

  // Error events, registered
  output logic [1:0]                            ecc_corrected,
  output logic [1:0]                            ecc_uncorrectable,
  output logic                                  fail_valid,
  output logic [NODE_BITS-1:0]                  fail_addr
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int PORTS     = 2;

  logic [LANE_BITS-1:0]                first;
  logic [PORTS-1:0]                    port_busy;
  logic [PORTS-1:0][LANE_BITS-1:0]     port_lane;
  logic [PORTS-1:0][NODE_BITS-1:0]     port_addr;
  logic [LANE_BITS-1:0]                last_lane;

  logic [PORTS-1:0]                    valid_q;
  logic [PORTS-1:0][LANE_BITS-1:0]     lane_q;
  logic [PORTS-1:0][NODE_BITS-1:0]     addr_q;
  logic [PORTS-1:0][35:0]              stored;
  logic [PORTS-1:0][28:0]              data;
  logic [PORTS-1:0]                    corrected;
  logic [PORTS-1:0]                    uncorrectable;

  logic [PORTS-1:0]                    event_corrected;
  logic [PORTS-1:0]                    event_uncorrectable;
  logic [PORTS-1:0][NODE_BITS-1:0]     event_addr;

  // Round-robin grant
  // Up to two requests are granted a cycle, searching from the lane after the
  // last one granted. Port A is taken first, unless the loader holds it.
  always_comb begin
    rd_gnt    = '0;
    port_busy = '0;
    port_lane = '0;
    port_addr = '0;
    last_lane = first;
    for (int step = 0; step < LANES; step++) begin
      logic [LANE_BITS-1:0] lane;
      lane = first + LANE_BITS'(step);
      if (rd_req[lane]) begin
        if (!port_busy[0] && !load_we) begin
          port_busy[0] = 1'b1;
          port_lane[0] = lane;
          port_addr[0] = rd_addr[lane];
          rd_gnt[lane] = 1'b1;
          last_lane    = lane;
        end else if (!port_busy[1]) begin
          port_busy[1] = 1'b1;
          port_lane[1] = lane;
          port_addr[1] = rd_addr[lane];
          rd_gnt[lane] = 1'b1;
          last_lane    = lane;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      first <= '0;
    else if (|rd_gnt)
      first <= last_lane + 1'b1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      valid_q <= '0;
      lane_q  <= '0;
      addr_q  <= '0;
    end else begin
      valid_q <= port_busy;
      for (int port = 0; port < PORTS; port++)
        if (port_busy[port]) begin
          lane_q[port] <= port_lane[port];
          addr_q[port] <= port_addr[port];
        end
    end

  // Node memory
  // A read on port B of the node that the loader writes in the same cycle
  // returns undefined data. The loader writes only while every lane is idle.
  vcc_sram_1rw1r #(
    .DEPTH (NODES),
    .WIDTH (36)
  ) memory (
    .clk     (clk),
    .a_en    (port_busy[0] || load_we),
    .a_we    (load_we),
    .a_addr  (load_we ? load_addr : port_addr[0]),
    .a_wdata (load_data),
    .a_rdata (stored[0]),
    .b_en    (port_busy[1]),
    .b_addr  (port_addr[1]),
    .b_rdata (stored[1])
  );

  // Read cycle
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    // verilator lint_off PINCONNECTEMPTY
    vcc_secded_decode #(
      .DATA    (secded_pkg::SECDED36_DATA),
      .CHECK   (secded_pkg::SECDED36_CHECK),
      .COLUMNS (secded_pkg::SECDED36_COL),
      .ROWS    (secded_pkg::SECDED36_ROW)
    ) decode (
      .word          (stored[port]),
      .data          (data[port]),
      .flip          (),
      .corrected     (corrected[port]),
      .uncorrectable (uncorrectable[port])
    );
    // verilator lint_on PINCONNECTEMPTY
  end

  // Return to the walkers
  always_comb begin
    rd_valid = '0;
    rd_data  = '0;
    rd_err   = '0;
    for (int port = 0; port < PORTS; port++)
      if (valid_q[port]) begin
        rd_valid[lane_q[port]] = 1'b1;
        rd_data[lane_q[port]]  = data[port];
        rd_err[lane_q[port]]   = uncorrectable[port];
      end
  end

  // Error flags
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      event_corrected     <= '0;
      event_uncorrectable <= '0;
      event_addr          <= '0;
    end else begin
      event_corrected     <= valid_q & corrected;
      event_uncorrectable <= valid_q & uncorrectable;
      for (int port = 0; port < PORTS; port++)
        if (valid_q[port])
          event_addr[port] <= addr_q[port];
    end

  // Error events
  // An uncorrectable read is reported ahead of a corrected one, port A
  // ahead of port B.
  always_comb begin
    ecc_corrected     = 2'(event_corrected[0]) + 2'(event_corrected[1]);
    ecc_uncorrectable = 2'(event_uncorrectable[0]) + 2'(event_uncorrectable[1]);
    fail_valid        = |{event_corrected, event_uncorrectable};
    fail_addr         = '0;
    for (int port = PORTS - 1; port >= 0; port--)
      if (event_corrected[port])
        fail_addr = event_addr[port];
    for (int port = PORTS - 1; port >= 0; port--)
      if (event_uncorrectable[port])
        fail_addr = event_addr[port];
  end

endmodule
