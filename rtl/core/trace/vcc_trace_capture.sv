// ----------------------------------------------------------------------------
// vcc_trace_capture.sv: trace trigger, capture states and entries
// ----------------------------------------------------------------------------

module vcc_trace_capture
  import vcc_pkg::*;
(
  input  logic                        capture_clk,
  input  logic                        rst_n,
  output logic                        capture_enable,

  // Crossbar, lanes and scheduler
  input  logic [LANES-1:0][BANKS-1:0] win_valid,
  input  logic [LANES-1:0][BANKS-1:0] win_grant,
  input  logic [LANES-1:0]            lane_idle,
  input  logic                        pose_dispatch,
  input  logic [31:0]                 pose_sequence,
  input  logic                        trigger_in,

  // Registers
  input  logic                        arm_toggle,
  input  logic                        stop_toggle,
  input  logic                        trigger_toggle,
  input  logic [3:0]                  trigger_enable,
  input  logic                        pose_marks,
  input  logic [31:0]                 trace_pattern,
  input  logic [31:0]                 trace_mask,
  input  logic [31:0]                 trace_sequence,
  input  logic [23:0]                 post_count,
  output logic [1:0]                  capture_state,
  output logic [3:0]                  fired,
  output logic [31:0]                 dropped,
  output logic [49:0]                 sdram_status,

  // SDRAM side
  input  logic                        trace_up,
  output logic                        capture_valid,
  input  logic                        capture_ready,
  output logic [35:0]                 capture_entry,
  input  logic                        snapshot_valid,
  input  logic [54:0]                 snapshot,
  output logic                        trigger_out
);

  localparam logic [1:0] IDLE      = 2'd0;
  localparam logic [1:0] ARMED     = 2'd1;
  localparam logic [1:0] TRIGGERED = 2'd2;
  localparam logic [1:0] STOPPED   = 2'd3;

  // Trigger sources, in TRACE_CONTROL and TRACE_STATUS order
  localparam int SOURCE_PATTERN  = 0;
  localparam int SOURCE_SEQUENCE = 1;
  localparam int SOURCE_PIN      = 2;
  localparam int SOURCE_REGISTER = 3;

  // Entry flags
  localparam int ENTRY_RECORD  = 32;
  localparam int ENTRY_TRIGGER = 33;
  localparam int ENTRY_END     = 35;

  // ==========================================================================
  // Register requests
  // ==========================================================================

  logic arm_seen;
  logic stop_seen;
  logic trigger_seen;
  logic arm;
  logic stop;
  logic register_trigger;

  assign arm              = arm_toggle != arm_seen && trace_up;
  assign stop             = stop_toggle != stop_seen;
  assign register_trigger = trigger_toggle != trigger_seen;

  // ==========================================================================
  // Grant cycle sample
  // ==========================================================================

  logic [LANES-1:0][BANKS-1:0] offer_sample;
  logic [LANES-1:0][BANKS-1:0] grant_sample;
  logic [LANES-1:0]            idle_sample;
  logic                        dispatch_sample;
  logic [23:0]                 sequence_sample;
  logic [SOURCE_REGISTER:SOURCE_SEQUENCE] source_sample;

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_sample    <= '0;
      grant_sample    <= '0;
      idle_sample     <= '0;
      dispatch_sample <= 1'b0;
      sequence_sample <= '0;
      source_sample   <= '0;
    end else if (capture_enable) begin
      offer_sample    <= win_valid;
      grant_sample    <= win_grant;
      idle_sample     <= lane_idle;
      dispatch_sample <= pose_dispatch;
      sequence_sample <= pose_sequence[23:0];
      source_sample   <= {register_trigger,
                          trigger_in,
                          pose_dispatch && pose_sequence == trace_sequence};
    end
  end

  // ==========================================================================
  // Record and trigger
  // ==========================================================================

  logic [31:0] record;
  logic [3:0]  seen;
  logic        forming;
  logic        fire;

  vcc_trace_record u_record (
    .offer           (offer_sample),
    .grant           (grant_sample),
    .idle            (idle_sample),
    .mark            (dispatch_sample && pose_marks),
    .sequence_number (sequence_sample),
    .record          (record)
  );

  // The register source is qualified by its enable in the register bus
  assign seen[SOURCE_PATTERN]  = trigger_enable[SOURCE_PATTERN] &&
                                 ((record ^ trace_pattern) & trace_mask) == '0;
  assign seen[SOURCE_SEQUENCE] = trigger_enable[SOURCE_SEQUENCE] && source_sample[SOURCE_SEQUENCE];
  assign seen[SOURCE_PIN]      = trigger_enable[SOURCE_PIN] && source_sample[SOURCE_PIN];
  assign seen[SOURCE_REGISTER] = source_sample[SOURCE_REGISTER];

  assign fire = forming && capture_state == ARMED && seen != '0;

  // ==========================================================================
  // Capture state
  // ==========================================================================

  logic [3:0]  number;
  logic [23:0] post_left;
  logic        end_load;
  logic        last;
  logic        end_pending;
  logic        end_sent;
  logic        stopped;
  logic [54:0] snapshot_held;

  assign sdram_status = snapshot_held[49:0];

  // The record formed with the stop request is the last one
  assign last = stop ||
                (fire && post_count == '0) ||
                (capture_state == TRIGGERED && post_left == 24'd1);

  assign stopped = end_sent && snapshot_held[54] && snapshot_held[53:50] == number;

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_seen      <= 1'b0;
      stop_seen     <= 1'b0;
      trigger_seen  <= 1'b0;
      capture_state <= IDLE;
      number        <= '0;
      forming       <= 1'b0;
      post_left     <= '0;
      end_pending   <= 1'b0;
      fired         <= '0;
      trigger_out   <= 1'b0;
      snapshot_held <= '0;
    end else if (capture_enable) begin
      arm_seen     <= arm_toggle;
      stop_seen    <= stop_toggle;
      trigger_seen <= trigger_toggle;

      if (snapshot_valid)
        snapshot_held <= snapshot;

      if (!trace_up) begin
        capture_state <= IDLE;
        forming       <= 1'b0;
        end_pending   <= 1'b0;
      end else if (arm) begin
        capture_state <= ARMED;
        number        <= number + 1'b1;
        forming       <= 1'b1;
        end_pending   <= 1'b0;
        fired         <= '0;
        trigger_out   <= 1'b0;
      end else begin
        if (fire) begin
          capture_state <= TRIGGERED;
          post_left     <= post_count;
          fired         <= seen;
          trigger_out   <= 1'b1;
        end else if (forming && capture_state == TRIGGERED) begin
          post_left <= post_left - 1'b1;
        end

        if (forming && last) begin
          forming     <= 1'b0;
          end_pending <= 1'b1;
        end

        if (end_pending && end_load)
          end_pending <= 1'b0;

        if ((capture_state == ARMED || capture_state == TRIGGERED) && stopped)
          capture_state <= STOPPED;
      end
    end
  end

  // ==========================================================================
  // Capture entries
  // ==========================================================================

  logic       marker_wait;
  logic       record_lost;
  logic       start_pending;
  logic       start_load;
  logic       record_load;
  logic       record_refused;
  logic       carry;
  logic       carry_in;
  logic [1:0] drops;

  // A marker that finds capture_ready low waits in the entry register. A
  // record that finds it low is dropped, and its trigger flag moves on to
  // the next entry.

  assign marker_wait    = capture_valid && !capture_ready && !capture_entry[ENTRY_RECORD];
  assign record_lost    = capture_valid && !capture_ready && capture_entry[ENTRY_RECORD];
  assign carry_in       = carry || (record_lost && capture_entry[ENTRY_TRIGGER]);
  assign start_load     = (arm || start_pending) && !marker_wait;
  assign record_load    = forming && !arm && !marker_wait && !start_load;
  assign record_refused = forming && !arm && (marker_wait || start_load || !trace_up);
  assign end_load       = end_pending && !forming && !marker_wait && !start_load;
  assign drops          = 2'(record_lost && !arm) + 2'(record_refused);

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_entry <= '0;
      start_pending <= 1'b0;
      end_sent      <= 1'b0;
      carry         <= 1'b0;
      dropped       <= '0;
    end else if (capture_enable) begin
      if (arm)
        dropped <= '0;
      else if (dropped > ~32'(drops))
        dropped <= '1;
      else
        dropped <= dropped + 32'(drops);

      if (!trace_up || arm)
        end_sent <= 1'b0;
      else if (capture_valid && capture_ready && capture_entry[ENTRY_END])
        end_sent <= 1'b1;

      if (!trace_up) begin
        capture_valid <= 1'b0;
        start_pending <= 1'b0;
        carry         <= 1'b0;
      end else if (start_load) begin
        capture_valid <= 1'b1;
        capture_entry <= {4'b0100, 28'd0, arm ? number + 1'b1 : number};
        start_pending <= 1'b0;
        carry         <= !arm && (carry || (record_refused && fire));
      end else if (record_load) begin
        capture_valid <= 1'b1;
        capture_entry <= {2'b00, fire || carry_in, 1'b1, record};
        carry         <= 1'b0;
      end else if (end_load) begin
        capture_valid <= 1'b1;
        capture_entry <= {2'b10, carry_in, 1'b0, 28'd0, number};
        carry         <= 1'b0;
      end else begin
        if (arm)
          start_pending <= 1'b1;
        if (!marker_wait)
          capture_valid <= 1'b0;
        carry <= !arm && (carry_in || (record_refused && fire));
      end
    end
  end

  // The gate opens for every register request, so the toggles are followed
  assign capture_enable = arm_toggle != arm_seen || stop || register_trigger ||
                          capture_state == ARMED || capture_state == TRIGGERED ||
                          (capture_state == STOPPED && !trace_up) ||
                          capture_valid || start_pending || end_pending || snapshot_valid;

endmodule
