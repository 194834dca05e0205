// ----------------------------------------------------------------------------
// vcc_core.sv: voxel collision checker core
// ----------------------------------------------------------------------------

module vcc_core
  import vcc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Requests, whole packets, in the core clock
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [31:0] req_data,
  input  logic        req_first,
  input  logic        req_last,

  // Responses
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [31:0] rsp_data,
  output logic        rsp_last,

  // Link state from the bridge, and a timeout request back
  input  logic        link_up,
  output logic        link_fault,

  // Trigger and status
  input  logic        trigger_in,
  output logic        trigger_out,
  output logic [7:0]  status,

  // Trace capture and readback, to the SDRAM side
  input  logic        trace_up,
  output logic        capture_valid,
  input  logic        capture_ready,
  output logic [35:0] capture_entry,
  input  logic        snapshot_valid,
  input  logic [54:0] snapshot,
  output logic        read_valid,
  input  logic        read_ready,
  output logic [32:0] read_command,
  input  logic        record_valid,
  output logic        record_ready,
  input  logic [31:0] record_data
);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic             half_clk;
  logic             half_en;
  logic             loader_clk;
  logic             loader_enable;
  logic             capture_clk;
  logic             capture_enable;
  logic [LANES-1:0] lane_clk;
  logic [LANES-1:0] lane_enable;

  vcc_clock_div u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .half_clk (half_clk),
    .half_en  (half_en)
  );

  vcc_clock_gate u_loader_gate (
    .clk     (half_clk),
    .enable  (loader_enable),
    .scan_en (scan_en),
    .gclk    (loader_clk)
  );

  vcc_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (capture_enable),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [2:0][31:0]                        map_origin;
  logic [17:0]                             map_inv_pitch;
  logic [LANES-1:0]                        box_valid;
  logic [LANES-1:0]                        box_ready;
  logic [BOX_TAG_BITS-1:0]                 box_tag;
  logic [BOX_WORDS-1:0][31:0]              box_record;
  logic [LANES-1:0]                        done_valid;
  logic [LANES-1:0][BOX_TAG_BITS-1:0]      done_tag;
  logic [LANES-1:0]                        done_hit;
  logic [LANES-1:0]                        done_error;
  logic [LANES-1:0][2:0]                   done_reason;
  logic [LANES-1:0]                        lane_idle;

  logic [LANES-1:0]                        node_req;
  logic [LANES-1:0][NODE_BITS-1:0]         node_addr;
  logic [LANES-1:0]                        node_gnt;
  logic [LANES-1:0]                        node_rvalid;
  logic [LANES-1:0][28:0]                  node_rdata;
  logic [LANES-1:0]                        node_rerr;

  logic [LANES-1:0][BANKS-1:0]             win_valid;
  logic [LANES-1:0][BANKS-1:0][BRICK_BITS-1:0] win_brick;
  logic [LANES-1:0][BANKS-1:0][63:0]       win_mask;
  logic [LANES-1:0][BANKS-1:0]             win_grant;
  logic [BANKS-1:0]                        bank_hit;
  logic [BANKS-1:0]                        bank_err;

  // A lane is clocked while it has work, is offered a box, or clears its
  // done pulse, so that pulse never outlives its cycle.
  assign lane_enable = box_valid | ~lane_idle | done_valid;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    vcc_clock_gate u_gate (
      .clk     (clk),
      .enable  (lane_enable[lane]),
      .scan_en (scan_en),
      .gclk    (lane_clk[lane])
    );

    vcc_lane u_lane (
      .clk           (lane_clk[lane]),
      .rst_n         (rst_n),
      .lane_en       (lane_enable[lane]),
      .map_origin    (map_origin),
      .map_inv_pitch (map_inv_pitch),
      .box_valid     (box_valid[lane]),
      .box_ready     (box_ready[lane]),
      .box_tag       (box_tag),
      .box_record    (box_record),
      .done_valid    (done_valid[lane]),
      .done_tag      (done_tag[lane]),
      .done_hit      (done_hit[lane]),
      .done_error    (done_error[lane]),
      .done_reason   (done_reason[lane]),
      .node_req      (node_req[lane]),
      .node_addr     (node_addr[lane]),
      .node_gnt      (node_gnt[lane]),
      .node_rvalid   (node_rvalid[lane]),
      .node_rdata    (node_rdata[lane]),
      .node_rerr     (node_rerr[lane]),
      .win_valid     (win_valid[lane]),
      .win_brick     (win_brick[lane]),
      .win_mask      (win_mask[lane]),
      .win_grant     (win_grant[lane]),
      .bank_hit      (bank_hit),
      .bank_err      (bank_err),
      .idle          (lane_idle[lane])
    );
  end

  // ==========================================================================
  // Gather and node store
  // ==========================================================================

  logic [BANKS-1:0]      bank_we;
  logic [BRICK_BITS-1:0] bank_addr;
  logic [71:0]           bank_data;
  logic                  node_we;
  logic [NODE_BITS-1:0]  node_waddr;
  logic [35:0]           node_wdata;

  logic [3:0]            bank_corrected;
  logic [3:0]            bank_uncorrectable;
  logic                  bank_fail_valid;
  logic [13:0]           bank_fail_where;
  logic [1:0]            node_corrected;
  logic [1:0]            node_uncorrectable;
  logic                  node_fail_valid;
  logic [NODE_BITS-1:0]  node_fail_addr;

  vcc_gather u_gather (
    .clk               (clk),
    .rst_n             (rst_n),
    .win_valid         (win_valid),
    .win_brick         (win_brick),
    .win_mask          (win_mask),
    .win_grant         (win_grant),
    .bank_hit          (bank_hit),
    .bank_err          (bank_err),
    .load_we           (bank_we),
    .load_addr         (bank_addr),
    .load_data         (bank_data),
    .ecc_corrected     (bank_corrected),
    .ecc_uncorrectable (bank_uncorrectable),
    .fail_valid        (bank_fail_valid),
    .fail_where        (bank_fail_where)
  );

  vcc_node_store u_node_store (
    .clk               (clk),
    .rst_n             (rst_n),
    .rd_req            (node_req),
    .rd_addr           (node_addr),
    .rd_gnt            (node_gnt),
    .rd_valid          (node_rvalid),
    .rd_data           (node_rdata),
    .rd_err            (node_rerr),
    .load_we           (node_we),
    .load_addr         (node_waddr),
    .load_data         (node_wdata),
    .ecc_corrected     (node_corrected),
    .ecc_uncorrectable (node_uncorrectable),
    .fail_valid        (node_fail_valid),
    .fail_addr         (node_fail_addr)
  );

  // ==========================================================================
  // Link watch
  // ==========================================================================

  logic        link_drop;
  logic        packet_open;
  logic [31:0] packet_timeout;
  logic [31:0] drain_timeout;

  vcc_link_watch u_link_watch (
    .clk              (clk),
    .rst_n            (rst_n),
    .link_up          (link_up),
    .link_drop        (link_drop),
    .link_fault       (link_fault),
    .packet_open      (packet_open),
    .packet_timeout   (packet_timeout),
    .response_stalled (rsp_valid && !rsp_ready),
    .drain_timeout    (drain_timeout)
  );

  // ==========================================================================
  // Dispatcher
  // ==========================================================================

  logic        scheduler_clean;
  logic        packet_dropped;
  logic        slot_free;
  logic        queue_we;
  logic [6:0]  queue_waddr;
  logic [31:0] queue_wdata;
  logic        queue_commit;
  logic        queue_barrier;
  logic [7:0]  queue_map;
  logic        barrier_done;

  logic        loading;
  logic        map_valid;
  logic        word_valid;
  logic        word_ready;
  logic [31:0] word_data;
  logic [1:0]  word_op;
  logic        word_first;
  logic        word_last;
  logic        word_length_ok;
  logic        word_done;
  logic [7:0]  word_status;

  logic        reg_valid;
  logic        reg_ready;
  logic        reg_write;
  logic [31:0] reg_address;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [7:0]  reg_status;
  logic [31:0] reg_rdata;

  logic [7:0][11:0] link_margin;
  logic [11:0]      margin_largest;

  logic        order_push;
  logic [1:0]  order_kind;
  logic [7:0]  order_opcode;
  logic [7:0]  order_status;
  logic [8:0]  order_count;
  logic [31:0] order_data;
  logic        order_full;

  logic        request_valid;
  logic        request_ready;
  logic [31:0] request_data;
  logic        request_first;
  logic        request_last;
  logic        dispatch_flushing;

  logic [1:0]  capture_state;
  logic        read_start;
  logic [23:0] read_address;
  logic [8:0]  read_count;
  logic        read_busy;

  // Input slice, held empty from a link loss until the core is clean
  vcc_skid #(
    .WIDTH (34)
  ) u_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (!link_up || dispatch_flushing),
    .in_valid  (req_valid),
    .in_ready  (req_ready),
    .in_data   ({req_first, req_last, req_data}),
    .out_valid (request_valid),
    .out_ready (request_ready),
    .out_data  ({request_first, request_last, request_data})
  );

  vcc_dispatch u_dispatch (
    .clk             (clk),
    .rst_n           (rst_n),
    .req_valid       (request_valid),
    .req_ready       (request_ready),
    .req_data        (request_data),
    .req_first       (request_first),
    .req_last        (request_last),
    .link_up         (link_up),
    .link_drop       (link_drop),
    .scheduler_clean (scheduler_clean),
    .packet_open     (packet_open),
    .packet_dropped  (packet_dropped),
    .flushing        (dispatch_flushing),
    .slot_free       (slot_free),
    .queue_we        (queue_we),
    .queue_waddr     (queue_waddr),
    .queue_wdata     (queue_wdata),
    .queue_commit    (queue_commit),
    .queue_barrier   (queue_barrier),
    .queue_map       (queue_map),
    .barrier_done    (barrier_done),
    .loading         (loading),
    .word_valid      (word_valid),
    .word_ready      (word_ready),
    .word_data       (word_data),
    .word_op         (word_op),
    .word_first      (word_first),
    .word_last       (word_last),
    .word_length_ok  (word_length_ok),
    .word_done       (word_done),
    .word_status     (word_status),
    .reg_valid       (reg_valid),
    .reg_ready       (reg_ready),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_data        (reg_wdata),
    .link_margin     (link_margin),
    .margin_largest  (margin_largest),
    .reg_done        (reg_done),
    .reg_status      (reg_status),
    .reg_rdata       (reg_rdata),
    .trace_up        (trace_up),
    .capture_running (capture_state == 2'd1 || capture_state == 2'd2),
    .read_start      (read_start),
    .read_address    (read_address),
    .read_count      (read_count),
    .read_busy       (read_busy),
    .order_push      (order_push),
    .order_kind      (order_kind),
    .order_opcode    (order_opcode),
    .order_status    (order_status),
    .order_count     (order_count),
    .order_data      (order_data),
    .order_full      (order_full)
  );

  // ==========================================================================
  // Scheduler
  // ==========================================================================

  logic [7:0]  map_number;
  logic [7:0]  queue_count;
  logic        loader_begin;
  logic        loader_abort;
  logic        loader_done;
  logic        result_valid;
  logic [31:0] result_word;
  logic        result_ready;
  logic        pose_retired;
  logic        pose_dispatch;
  logic [31:0] pose_sequence;

  vcc_scheduler u_scheduler (
    .clk           (clk),
    .rst_n         (rst_n),
    .slot_free     (slot_free),
    .queue_we      (queue_we),
    .queue_waddr   (queue_waddr),
    .queue_wdata   (queue_wdata),
    .queue_commit  (queue_commit),
    .queue_barrier (queue_barrier),
    .queue_map     (queue_map),
    .barrier_done  (barrier_done),
    .queue_count   (queue_count),
    .map_valid     (map_valid),
    .map_number    (map_number),
    .map_origin    (map_origin),
    .map_inv_pitch (map_inv_pitch),
    .loader_begin  (loader_begin),
    .loader_abort  (loader_abort),
    .loader_done   (loader_done),
    .box_valid     (box_valid),
    .box_ready     (box_ready),
    .box_tag       (box_tag),
    .box_record    (box_record),
    .done_valid    (done_valid),
    .done_tag      (done_tag),
    .done_hit      (done_hit),
    .done_error    (done_error),
    .done_reason   (done_reason),
    .lane_idle     (lane_idle),
    .result_valid  (result_valid),
    .result_word   (result_word),
    .result_ready  (result_ready),
    .pose_retired  (pose_retired),
    .pose_dispatch (pose_dispatch),
    .pose_sequence (pose_sequence),
    .link_up       (link_up),
    .link_drop     (link_drop),
    .clean         (scheduler_clean)
  );

  // ==========================================================================
  // Responses
  // ==========================================================================

  logic [7:0]  results_dropped;
  logic        result_written;
  logic        trace_available;
  logic [31:0] trace_head;
  logic        trace_pop;
  logic        trace_cut;
  logic        trace_finished;

  vcc_responder u_responder (
    .clk             (clk),
    .rst_n           (rst_n),
    .order_push      (order_push),
    .order_kind      (order_kind),
    .order_opcode    (order_opcode),
    .order_status    (order_status),
    .order_count     (order_count),
    .order_data      (order_data),
    .order_full      (order_full),
    .result_valid    (result_valid),
    .result_word     (result_word),
    .result_ready    (result_ready),
    .trace_available (trace_available),
    .trace_record    (trace_head),
    .trace_pop       (trace_pop),
    .trace_cut       (trace_cut),
    .trace_finished  (trace_finished),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_data        (rsp_data),
    .rsp_last        (rsp_last),
    .link_up         (link_up),
    .link_drop       (link_drop),
    .results_dropped (results_dropped),
    .result_written  (result_written)
  );

  // ==========================================================================
  // Map loader
  // ==========================================================================

  logic [31:0] bricks_loaded;
  logic [31:0] nodes_loaded;
  logic [31:0] inject;
  logic        inject_applied;

  vcc_map_loader u_map_loader (
    .clk            (clk),
    .rst_n          (rst_n),
    .loader_clk     (loader_clk),
    .half_en        (half_en),
    .loader_enable  (loader_enable),
    .begin_req      (loader_begin),
    .abort_req      (loader_abort),
    .command_done   (loader_done),
    .word_valid     (word_valid),
    .word_ready     (word_ready),
    .word_data      (word_data),
    .word_op        (word_op),
    .word_first     (word_first),
    .word_last      (word_last),
    .word_length_ok (word_length_ok),
    .word_done      (word_done),
    .word_status    (word_status),
    .map_valid      (map_valid),
    .loading        (loading),
    .bricks_loaded  (bricks_loaded),
    .nodes_loaded   (nodes_loaded),
    .inject         (inject),
    .inject_applied (inject_applied),
    .bank_we        (bank_we),
    .bank_addr      (bank_addr),
    .bank_data      (bank_data),
    .node_we        (node_we),
    .node_addr      (node_waddr),
    .node_data      (node_wdata)
  );

  // ==========================================================================
  // Registers and counters
  // ==========================================================================

  logic              clear_errors_toggle;
  logic              clear_link_toggle;
  logic [10:0][31:0] counters;
  logic [31:0]       status_word;

  logic              trace_arm_toggle;
  logic              trace_stop_toggle;
  logic              trace_trigger_toggle;
  logic [8:4]        trace_control;
  logic [31:0]       trace_pattern;
  logic [31:0]       trace_mask;
  logic [31:0]       trace_sequence;
  logic [23:0]       trace_post_count;
  logic [31:0]       trace_status;
  logic [3:0]        trace_fired;
  logic [31:0]       trace_dropped;
  logic              trigger_moved;
  logic [49:0]       sdram_status;

  assign status_word = {queue_count, 7'd0, link_up, map_number, 6'd0, loading, map_valid};

  vcc_reg_bus u_reg_bus (
    .clk                 (clk),
    .rst_n               (rst_n),
    .half_clk            (half_clk),
    .half_en             (half_en),
    .request_valid       (reg_valid),
    .request_ready       (reg_ready),
    .request_write       (reg_write),
    .request_address     (reg_address),
    .request_data        (reg_wdata),
    .response_valid      (reg_done),
    .response_status     (reg_status),
    .response_data       (reg_rdata),
    .clear_errors_toggle (clear_errors_toggle),
    .clear_link_toggle   (clear_link_toggle),
    .packet_timeout      (packet_timeout),
    .drain_timeout       (drain_timeout),
    .inject              (inject),
    .inject_applied      (inject_applied),
    .trace_arm_toggle      (trace_arm_toggle),
    .trace_stop_toggle     (trace_stop_toggle),
    .trace_trigger_toggle  (trace_trigger_toggle),
    .trace_control         (trace_control),
    .trace_pattern         (trace_pattern),
    .trace_mask            (trace_mask),
    .trace_sequence        (trace_sequence),
    .trace_post_count      (trace_post_count),
    .trace_status          (trace_status),
    .trace_trigger_address ({sdram_status[48], trigger_moved, 6'd0, sdram_status[47:24]}),
    .trace_write_address   ({8'd0, sdram_status[23:0]}),
    .trace_dropped         (trace_dropped),
    .status_word         (status_word),
    .map_inv_pitch       (map_inv_pitch),
    .map_origin          (map_origin),
    .counters            (counters),
    .bricks_loaded       (bricks_loaded),
    .nodes_loaded        (nodes_loaded),
    .link_margin         (link_margin),
    .margin_largest      (margin_largest)
  );

  vcc_counters u_counters (
    .clk                 (clk),
    .rst_n               (rst_n),
    .clear_errors_toggle (clear_errors_toggle),
    .clear_link_toggle   (clear_link_toggle),
    .bank_corrected      (bank_corrected),
    .bank_uncorrectable  (bank_uncorrectable),
    .bank_fail_valid     (bank_fail_valid),
    .bank_fail_where     (bank_fail_where),
    .node_corrected      (node_corrected),
    .node_uncorrectable  (node_uncorrectable),
    .node_fail_valid     (node_fail_valid),
    .node_fail_addr      (node_fail_addr),
    .pose_retired        (pose_retired),
    .result_written      (result_written),
    .link_drop           (link_drop),
    .results_dropped     (results_dropped),
    .packet_dropped      (packet_dropped),
    .counters            (counters)
  );

  // ==========================================================================
  // Status
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      status <= '0;
    else
      status <= {~lane_idle, link_fault, link_up, loading, map_valid};

  // ==========================================================================
  // Trace
  // ==========================================================================

  vcc_trace_capture u_trace_capture (
    .capture_clk    (capture_clk),
    .rst_n          (rst_n),
    .capture_enable (capture_enable),
    .win_valid      (win_valid),
    .win_grant      (win_grant),
    .lane_idle      (lane_idle),
    .pose_dispatch  (pose_dispatch),
    .pose_sequence  (pose_sequence),
    .trigger_in     (trigger_in),
    .arm_toggle     (trace_arm_toggle),
    .stop_toggle    (trace_stop_toggle),
    .trigger_toggle (trace_trigger_toggle),
    .trigger_enable (trace_control[7:4]),
    .pose_marks     (trace_control[8]),
    .trace_pattern  (trace_pattern),
    .trace_mask     (trace_mask),
    .trace_sequence (trace_sequence),
    .post_count     (trace_post_count),
    .capture_state  (capture_state),
    .fired          (trace_fired),
    .dropped        (trace_dropped),
    .trigger_moved  (trigger_moved),
    .sdram_status   (sdram_status),
    .trace_up       (trace_up),
    .capture_valid  (capture_valid),
    .capture_ready  (capture_ready),
    .capture_entry  (capture_entry),
    .snapshot_valid (snapshot_valid),
    .snapshot       (snapshot),
    .trigger_out    (trigger_out)
  );

  // No register read can meet a trace read, so bit 3 stays clear
  assign trace_status = {24'd0, trace_fired, 1'b0, sdram_status[49], capture_state};

  vcc_trace_read u_trace_read (
    .clk              (clk),
    .rst_n            (rst_n),
    .trace_up         (trace_up),
    .link_drop        (link_drop),
    .start            (read_start),
    .start_address    (read_address),
    .start_count      (read_count),
    .busy             (read_busy),
    .record_available (trace_available),
    .record_head      (trace_head),
    .record_pop       (trace_pop),
    .finished         (trace_finished),
    .cut              (trace_cut),
    .read_valid       (read_valid),
    .read_ready       (read_ready),
    .read_command     (read_command),
    .record_valid     (record_valid),
    .record_ready     (record_ready),
    .record_data      (record_data)
  );

endmodule
