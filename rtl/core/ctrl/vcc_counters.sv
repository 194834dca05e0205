// ----------------------------------------------------------------------------
// vcc_counters.sv: error, traffic and link event counters
// ----------------------------------------------------------------------------

module vcc_counters
  import vcc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Clear requests from the register bus
  input  logic                  clear_errors_toggle,
  input  logic                  clear_link_toggle,

  // Memory error events
  input  logic [3:0]            bank_corrected,
  input  logic [3:0]            bank_uncorrectable,
  input  logic                  bank_fail_valid,
  input  logic [13:0]           bank_fail_where,
  input  logic [1:0]            node_corrected,
  input  logic [1:0]            node_uncorrectable,
  input  logic                  node_fail_valid,
  input  logic [NODE_BITS-1:0]  node_fail_addr,

  // Traffic and link events
  input  logic                  pose_retired,
  input  logic                  result_written,
  input  logic                  link_drop,
  input  logic [7:0]            results_dropped,
  input  logic                  packet_dropped,

  // Registers 0x00A to 0x014 in address order
  output logic [10:0][31:0]     counters
);

  localparam int BANK_CORRECTED     = 0;
  localparam int BANK_UNCORRECTABLE = 1;
  localparam int BANK_LAST_FAIL     = 2;
  localparam int NODE_CORRECTED     = 3;
  localparam int NODE_UNCORRECTABLE = 4;
  localparam int NODE_LAST_FAIL     = 5;
  localparam int POSES_DONE         = 6;
  localparam int RESULTS_WRITTEN    = 7;
  localparam int LINK_LOSSES        = 8;
  localparam int RESULTS_DROPPED    = 9;
  localparam int PACKETS_DROPPED    = 10;

  // Clear edges
  logic errors_seen;
  logic link_seen;
  logic clear_errors;
  logic clear_link;

  assign clear_errors = clear_errors_toggle != errors_seen;
  assign clear_link   = clear_link_toggle != link_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      errors_seen <= 1'b0;
      link_seen   <= 1'b0;
      counters    <= '0;
    end else begin
      errors_seen <= clear_errors_toggle;
      link_seen   <= clear_link_toggle;

      // Memory errors
      if (clear_errors) begin
        counters[BANK_CORRECTED]     <= '0;
        counters[BANK_UNCORRECTABLE] <= '0;
        counters[BANK_LAST_FAIL]     <= '0;
        counters[NODE_CORRECTED]     <= '0;
        counters[NODE_UNCORRECTABLE] <= '0;
        counters[NODE_LAST_FAIL]     <= '0;
      end else begin
        counters[BANK_CORRECTED]     <= counters[BANK_CORRECTED] + 32'(bank_corrected);
        counters[BANK_UNCORRECTABLE] <= counters[BANK_UNCORRECTABLE] + 32'(bank_uncorrectable);
        counters[NODE_CORRECTED]     <= counters[NODE_CORRECTED] + 32'(node_corrected);
        counters[NODE_UNCORRECTABLE] <= counters[NODE_UNCORRECTABLE] + 32'(node_uncorrectable);
        if (bank_fail_valid)
          counters[BANK_LAST_FAIL] <= {1'b1, 17'd0, bank_fail_where};
        if (node_fail_valid)
          counters[NODE_LAST_FAIL] <= {1'b1, 18'd0, node_fail_addr};
      end

      // Traffic
      if (pose_retired)
        counters[POSES_DONE] <= counters[POSES_DONE] + 1'b1;

      // Link
      if (clear_link) begin
        counters[RESULTS_WRITTEN] <= '0;
        counters[LINK_LOSSES]     <= '0;
        counters[RESULTS_DROPPED] <= '0;
        counters[PACKETS_DROPPED] <= '0;
      end else begin
        if (result_written)
          counters[RESULTS_WRITTEN] <= counters[RESULTS_WRITTEN] + 1'b1;
        if (link_drop)
          counters[LINK_LOSSES] <= counters[LINK_LOSSES] + 1'b1;
        if (packet_dropped)
          counters[PACKETS_DROPPED] <= counters[PACKETS_DROPPED] + 1'b1;
        counters[RESULTS_DROPPED] <= counters[RESULTS_DROPPED] + 32'(results_dropped);
      end
    end
  end

endmodule
