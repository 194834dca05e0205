// ----------------------------------------------------------------------------
// vcc_responder.sv: response order queue and response writer
// ----------------------------------------------------------------------------

module vcc_responder
  import vcc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // One entry per request packet, in request order
  input  logic        order_push,
  input  logic [1:0]  order_kind,
  input  logic [7:0]  order_opcode,
  input  logic [7:0]  order_status,
  input  logic [8:0]  order_count,
  input  logic [31:0] order_data,
  output logic        order_full,

  // Pose and barrier results, in queue order
  input  logic        result_valid,
  input  logic [31:0] result_word,
  output logic        result_ready,

  // Trace records, for the one read in progress
  input  logic        trace_available,
  input  logic [31:0] trace_record,
  output logic        trace_pop,
  input  logic        trace_cut,
  output logic        trace_finished,

  // Response stream
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [31:0] rsp_data,
  output logic        rsp_last,

  // Link loss
  input  logic        link_up,
  input  logic        link_drop,
  output logic [7:0]  results_dropped,
  output logic        result_written
);

  localparam logic [1:0] KIND_PLAIN   = 2'd0;
  localparam logic [1:0] KIND_POSE    = 2'd1;
  localparam logic [1:0] KIND_BARRIER = 2'd2;
  localparam logic [1:0] KIND_TRACE   = 2'd3;

  localparam int ORDER_DEPTH  = 32;
  localparam int RESULT_DEPTH = 16;

  // ==========================================================================
  // Queues
  // ==========================================================================

  logic        order_empty;
  logic        order_pop;
  logic [1:0]  head_kind;
  logic [7:0]  head_opcode;
  logic [7:0]  head_status;
  logic [8:0]  head_count;
  logic [31:0] head_data;

  vcc_fifo #(
    .WIDTH (59),
    .DEPTH (ORDER_DEPTH)
  ) u_order (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (link_drop),
    .push      (order_push),
    .push_data ({order_kind, order_opcode, order_status, order_count, order_data}),
    .full      (order_full),
    .pop       (order_pop),
    .head      ({head_kind, head_opcode, head_status, head_count, head_data}),
    .empty     (order_empty)
  );

  logic        result_full;
  logic        result_empty;
  logic [31:0] result_head;
  logic        needs_result;

  vcc_fifo #(
    .WIDTH (32),
    .DEPTH (RESULT_DEPTH)
  ) u_result (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (link_drop),
    .push      (result_valid),
    .push_data (result_word),
    .full      (result_full),
    .pop       (order_pop && needs_result),
    .head      (result_head),
    .empty     (result_empty)
  );

  assign result_ready = !result_full;
  assign needs_result = head_kind == KIND_POSE || head_kind == KIND_BARRIER;

  // ==========================================================================
  // Writer
  // ==========================================================================

  logic        busy;
  logic [1:0]  kind;
  logic [7:0]  opcode;
  logic [7:0]  status;
  logic [8:0]  count;
  logic [31:0] data;
  logic [31:0] result;
  logic [8:0]  index;
  logic [31:0] word;
  logic        word_last;
  logic        word_ready;
  logic        word_valid;
  logic        accepted;
  logic        trace_read;
  logic        records_live;
  logic [7:0]  header_status;

  assign order_pop = !busy && link_up && !order_empty && (!needs_result || !result_empty);
  assign word_last = index == count;

  // A read cut before its header is sent is answered ABORTED, and filler
  // takes the place of every record not yet passed on
  assign trace_read     = kind == KIND_TRACE && status == ST_OK;
  assign records_live   = trace_read && !trace_cut && index != 0;
  assign header_status  = trace_read && trace_cut ? ST_ABORTED : status;
  assign word_valid     = busy && (!records_live || trace_available);
  assign accepted       = word_valid && word_ready;
  assign trace_pop      = accepted && records_live;
  assign trace_finished = accepted && word_last && trace_read;

  always_comb begin
    if (index == 0)
      word = {opcode, header_status, 7'd0, count};
    else if (records_live)
      word = trace_record;
    else if (kind == KIND_TRACE)
      word = FILLER_WORD;
    else if (kind == KIND_POSE && index == 2)
      word = result;
    else
      word = data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy   <= 1'b0;
      kind   <= KIND_PLAIN;
      opcode <= '0;
      status <= '0;
      count  <= '0;
      data   <= '0;
      result <= '0;
      index  <= '0;
    end else if (link_drop) begin
      busy <= 1'b0;
    end else if (order_pop) begin
      busy   <= 1'b1;
      kind   <= head_kind;
      opcode <= head_opcode;
      status <= head_status;
      count  <= head_count;
      data   <= head_data;
      result <= result_head;
      index  <= '0;
    end else if (accepted) begin
      index <= index + 1'b1;
      if (word_last)
        busy <= 1'b0;
    end
  end

  // Output slice, emptied while the link is down
  logic pose_end;
  logic delivered;

  vcc_skid #(
    .WIDTH (34)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (!link_up),
    .in_valid  (word_valid),
    .in_ready  (word_ready),
    .in_data   ({word_last && kind == KIND_POSE, word_last, word}),
    .out_valid (rsp_valid),
    .out_ready (rsp_ready),
    .out_data  ({pose_end, rsp_last, rsp_data})
  );

  assign delivered = rsp_valid && rsp_ready && link_up;

  // ==========================================================================
  // Pose accounting
  // ==========================================================================

  // Every pose that has an entry but whose response has not left the port is
  // lost on a link loss, including one that is partly sent.
  logic [7:0] poses_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      poses_waiting <= '0;
    else if (link_drop)
      poses_waiting <= '0;
    else
      poses_waiting <= poses_waiting + 8'(order_push && order_kind == KIND_POSE)
                                     - 8'(delivered && pose_end);
  end

  assign results_dropped = link_drop ? poses_waiting : 8'd0;
  assign result_written  = delivered && pose_end;

endmodule
