// ----------------------------------------------------------------------------
// vcc_dispatch.sv: request packet parser and router
// ----------------------------------------------------------------------------

module vcc_dispatch
  import vcc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Request stream
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [31:0] req_data,
  input  logic        req_first,
  input  logic        req_last,

  // Link state
  input  logic        link_up,
  input  logic        link_drop,
  input  logic        scheduler_clean,
  output logic        packet_open,
  output logic        packet_dropped,
  output logic        flushing,

  // Pose queue
  input  logic        slot_free,
  output logic        queue_we,
  output logic [6:0]  queue_waddr,
  output logic [31:0] queue_wdata,
  output logic        queue_commit,
  output logic        queue_barrier,
  output logic [7:0]  queue_map,
  input  logic        barrier_done,

  // Map loader
  input  logic        loading,
  output logic        word_valid,
  input  logic        word_ready,
  output logic [31:0] word_data,
  output logic [1:0]  word_op,
  output logic        word_first,
  output logic        word_last,
  output logic        word_length_ok,
  input  logic        word_done,
  input  logic [7:0]  word_status,

  // Register bus
  output logic        reg_valid,
  input  logic        reg_ready,
  output logic        reg_write,
  output logic [31:0] reg_address,
  output logic [31:0] reg_data,
  input  logic        reg_done,
  input  logic [7:0]  reg_status,
  input  logic [31:0] reg_rdata,

  // Link margins
  input  logic [7:0][11:0] link_margin,
  input  logic [11:0]      margin_largest,

  // Trace reads
  input  logic        trace_up,
  input  logic        capture_running,
  output logic        read_start,
  output logic [23:0] read_address,
  output logic [8:0]  read_count,
  input  logic        read_busy,

  // Response order queue
  output logic        order_push,
  output logic [1:0]  order_kind,
  output logic [7:0]  order_opcode,
  output logic [7:0]  order_status,
  output logic [8:0]  order_count,
  output logic [31:0] order_data,
  input  logic        order_full
);

  localparam logic [3:0] SEQUENCE_WORD = 4'd10;
  localparam logic [3:0] LINK_WORD     = 4'd7;
  localparam logic [3:0] MARGIN_WORD   = 4'd9;

  localparam logic [1:0] KIND_PLAIN   = 2'd0;
  localparam logic [1:0] KIND_POSE    = 2'd1;
  localparam logic [1:0] KIND_BARRIER = 2'd2;
  localparam logic [1:0] KIND_TRACE   = 2'd3;

  typedef enum logic [2:0] {
    S_HEADER,
    S_PAYLOAD,
    S_REGISTER,
    S_MAP_WAIT,
    S_TRACE,
    S_FLUSH
  } state_t;

  typedef enum logic [2:0] {
    C_POSE,
    C_BARRIER,
    C_REGISTER,
    C_MAP,
    C_TRACE,
    C_SYNC,
    C_DROP
  } class_t;

  // ==========================================================================
  // Header decode
  // ==========================================================================

  logic [7:0]  header_opcode;
  logic [15:0] header_length;
  logic        length_allowed;
  class_t      header_class;
  logic [7:0]  header_drop_status;
  logic        header_can;
  logic [7:0]  barriers_queued;

  assign header_opcode = req_data[31:24];
  assign header_length = req_data[15:0];

  always_comb begin
    case (header_opcode)
      OP_POSE:       length_allowed = header_length == 16'd81;
      OP_REG_READ:   length_allowed = header_length == 16'd1;
      OP_REG_WRITE:  length_allowed = header_length == 16'd2;
      OP_LOAD_BEGIN: length_allowed = header_length == 16'd4;
      OP_MAP_BRICK:  length_allowed = header_length == 16'd17;
      OP_MAP_NODES:  length_allowed = header_length >= 16'd2 && header_length <= 16'd65;
      OP_MAP_COMMIT: length_allowed = header_length == 16'd2;
      OP_TRACE_READ: length_allowed = header_length == 16'd2;
      OP_SYNC:       length_allowed = header_length == 16'd0;
      default:       length_allowed = 1'b0;
    endcase
  end

  // Every header after LOAD_BEGIN waits until the barrier has run
  always_comb begin
    header_drop_status = ST_BAD_PACKET;
    header_can         = !order_full && barriers_queued == 0;
    header_class       = C_DROP;
    if (length_allowed) begin
      case (header_opcode)
        OP_POSE: begin
          header_class = C_POSE;
          header_can   = !order_full && barriers_queued == 0 && slot_free;
        end
        OP_LOAD_BEGIN: begin
          header_class = C_BARRIER;
          header_can   = !order_full && barriers_queued == 0 && slot_free;
        end
        OP_REG_READ, OP_REG_WRITE: header_class = C_REGISTER;
        OP_TRACE_READ:             header_class = C_TRACE;
        OP_SYNC:                   header_class = C_SYNC;
        default: begin
          if (loading) begin
            header_class = C_MAP;
          end else begin
            header_class       = C_DROP;
            header_drop_status = ST_NOT_LOADING;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Packet state
  // ==========================================================================

  state_t      state;
  class_t      packet_class;
  logic [7:0]  opcode;
  logic [7:0]  tag;
  logic [15:0] length;
  logic [15:0] index;
  logic [7:0]  drop_status;
  logic [31:0] sequence_number;
  logic [2:0]  box;
  logic [3:0]  box_word;
  logic        reg_issued;

  logic        idle_fill;
  logic        header_take;
  logic        payload_take;
  logic        finish;
  logic        length_ok;
  logic [31:0] record_count;
  logic        trace_legal;
  logic [7:0]  trace_status;

  assign packet_open = state == S_PAYLOAD;
  assign flushing    = state == S_FLUSH;

  always_comb begin
    req_ready = 1'b0;
    if (link_up) begin
      if (state == S_HEADER)
        req_ready = !req_first || idle_fill || header_can;
      else if (state == S_PAYLOAD)
        req_ready = packet_class != C_MAP || word_ready;
    end
  end

  // An all-ones word where a header is expected is idle fill, and is dropped
  assign idle_fill    = req_data == 32'hFFFF_FFFF;
  assign header_take  = state == S_HEADER && req_valid && req_ready && req_first && !idle_fill;
  assign payload_take = state == S_PAYLOAD && req_valid && req_ready;

  // A packet ends on req_last, and its length is checked there
  assign finish       = (header_take || payload_take) && req_last;
  assign length_ok    = header_take ? header_length == 16'd0 : index + 16'd1 == length;
  assign record_count = req_data;

  // ==========================================================================
  // Trace reads
  // ==========================================================================

  // The status is decided when the last word of the read is taken
  assign trace_legal  = length_ok && record_count != 0 && record_count <= 32'd256;
  assign trace_status = !trace_up ? ST_IN_RESET : capture_running ? ST_ABORTED : ST_OK;

  assign read_start   = payload_take && req_last && packet_class == C_TRACE && trace_legal &&
                        trace_status == ST_OK && !link_drop;
  assign read_address = sequence_number[23:0];
  assign read_count   = record_count[8:0];

  // ==========================================================================
  // Margin binding
  // ==========================================================================

  // Word 9 of a box carries the margin of its link into the queue, in place
  // of the reserved field. The link comes from word 7, two words earlier.
  logic [7:0]  box_link;
  logic [11:0] bound_margin;
  logic        link_take;
  logic        margin_take;

  assign link_take   = payload_take && packet_class == C_POSE && index != 0 && box_word == LINK_WORD;
  assign margin_take = payload_take && packet_class == C_POSE && index != 0 && box_word == MARGIN_WORD;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      box_link     <= '0;
      bound_margin <= '0;
    end else begin
      if (link_take)
        box_link <= req_data[23:16];
      bound_margin <= box_link[7:3] != 0 ? margin_largest : link_margin[box_link[2:0]];
    end
  end

`ifdef SIMULATION
  // The bound margin must equal the registers in force at word 9
  logic [11:0] margin_expected;

  always_comb begin
    margin_expected = link_margin[box_link[2:0]];
    if (box_link[7:3] != 0)
      for (int n = 0; n < 8; n++)
        if (link_margin[n] > margin_expected)
          margin_expected = link_margin[n];
  end

  always_ff @(posedge clk)
    if (margin_take && bound_margin != margin_expected)
      $error("margin %03x bound for link %0d, registers give %03x", bound_margin, box_link,
             margin_expected);
`endif

  // ==========================================================================
  // Routing
  // ==========================================================================

  // Pose queue
  // A pose's sequence number is kept in word 10 of box 0, for the trace
  assign queue_we      = payload_take && ((packet_class == C_POSE && index <= 16'd80) ||
                                          (packet_class == C_BARRIER && index < 16'd4));
  assign queue_waddr   = packet_class == C_BARRIER ? {3'b000, index[3:0]} :
                         index == 0                ? {3'b000, SEQUENCE_WORD} :
                                                     {box, box_word};
  assign queue_wdata   = margin_take ? {4'd0, bound_margin, req_data[15:0]} : req_data;
  assign queue_commit  = payload_take && req_last && length_ok &&
                         (packet_class == C_POSE || packet_class == C_BARRIER);
  assign queue_barrier = packet_class == C_BARRIER;
  assign queue_map     = tag;

  // Map loader
  assign word_valid     = state == S_PAYLOAD && packet_class == C_MAP && req_valid && link_up;
  assign word_data      = req_data;
  assign word_op        = opcode[1:0] - 2'd1;
  assign word_first     = index == 0;
  assign word_last      = req_last;
  assign word_length_ok = length_ok;

  // Register bus
  assign reg_valid = state == S_REGISTER && !reg_issued;
  assign reg_write = opcode == OP_REG_WRITE;

  // ==========================================================================
  // Response order entries
  // ==========================================================================

  always_comb begin
    order_push   = 1'b0;
    order_kind   = KIND_PLAIN;
    order_opcode = header_take ? header_opcode : opcode;
    order_status = ST_OK;
    order_count  = '0;
    order_data   = '0;

    if (finish && state != S_FLUSH) begin
      case (header_take ? header_class : packet_class)
        C_POSE: begin
          order_push = 1'b1;
          if (length_ok) begin
            order_kind  = KIND_POSE;
            order_count = 9'd2;
            order_data  = sequence_number;
          end else begin
            order_status = ST_BAD_PACKET;
          end
        end
        C_BARRIER: begin
          order_push = 1'b1;
          if (length_ok)
            order_kind = KIND_BARRIER;
          else
            order_status = ST_BAD_PACKET;
        end
        C_REGISTER: begin
          order_push   = !length_ok;
          order_status = ST_BAD_PACKET;
        end
        C_TRACE: begin
          order_push = 1'b1;
          if (trace_legal) begin
            order_kind   = KIND_TRACE;
            order_status = trace_status;
            order_count  = record_count[8:0];
          end else begin
            order_status = ST_BAD_PACKET;
          end
        end
        C_SYNC: order_push = 1'b1;
        C_DROP: begin
          order_push   = 1'b1;
          order_status = header_take ? header_drop_status : drop_status;
        end
        default: ;
      endcase
    end

    if (state == S_REGISTER && reg_done) begin
      order_push   = 1'b1;
      order_status = reg_status;
      order_count  = reg_write ? 9'd0 : 9'd1;
      order_data   = reg_rdata;
    end

    if (state == S_MAP_WAIT && word_done) begin
      order_push   = 1'b1;
      order_status = word_status;
    end

    if (link_drop)
      order_push = 1'b0;
  end

  // ==========================================================================
  // State machine
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= S_HEADER;
      packet_class    <= C_DROP;
      opcode          <= '0;
      tag             <= '0;
      length          <= '0;
      index           <= '0;
      drop_status     <= ST_BAD_PACKET;
      sequence_number <= '0;
      box             <= '0;
      box_word        <= '0;
      reg_issued      <= 1'b0;
      reg_address     <= '0;
      reg_data        <= '0;
    end else if (link_drop) begin
      state <= S_FLUSH;
    end else begin
      case (state)
        S_HEADER: begin
          if (header_take) begin
            packet_class <= header_class;
            opcode       <= header_opcode;
            tag          <= req_data[23:16];
            length       <= header_length;
            drop_status  <= header_drop_status;
            index        <= '0;
            box          <= '0;
            box_word     <= '0;
            reg_issued   <= 1'b0;
            if (!req_last)
              state <= S_PAYLOAD;
          end
        end

        S_PAYLOAD: begin
          if (payload_take) begin
            if (index != 16'hFFFF)
              index <= index + 1'b1;

            // Pose words after the sequence number, ten to a box
            if (packet_class == C_POSE && index != 0) begin
              if (box_word == 4'(BOX_WORDS - 1)) begin
                box_word <= '0;
                box      <= box + 1'b1;
              end else begin
                box_word <= box_word + 1'b1;
              end
            end
            if (index == 0) begin
              sequence_number <= req_data;
              reg_address     <= req_data;
            end
            if (index == 1)
              reg_data <= req_data;

            if (req_last) begin
              if (packet_class == C_MAP)
                state <= S_MAP_WAIT;
              else if (packet_class == C_REGISTER && length_ok)
                state <= S_REGISTER;
              else if (read_start)
                state <= S_TRACE;
              else
                state <= S_HEADER;
            end
          end
        end

        S_REGISTER: begin
          if (reg_valid && reg_ready)
            reg_issued <= 1'b1;
          if (reg_done)
            state <= S_HEADER;
        end

        S_MAP_WAIT: begin
          if (word_done)
            state <= S_HEADER;
        end

        S_TRACE: begin
          if (!read_busy)
            state <= S_HEADER;
        end

        // Requests already in flight complete, and their answers are dropped.
        // A trace read still takes its records, which are dropped.
        S_FLUSH: begin
          if (link_up && scheduler_clean && reg_ready && !read_busy)
            state <= S_HEADER;
        end

        default: state <= S_HEADER;
      endcase
    end
  end

  // Barriers accepted and not yet run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      barriers_queued <= '0;
    else if (link_drop)
      barriers_queued <= '0;
    else
      barriers_queued <= barriers_queued + 8'(queue_commit && queue_barrier) - 8'(barrier_done);
  end

  assign packet_dropped = link_drop && state == S_PAYLOAD;

endmodule
