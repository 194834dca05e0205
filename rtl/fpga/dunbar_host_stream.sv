// ----------------------------------------------------------------------------
// dunbar_host_stream.sv: packet parser, request list and responder
// ----------------------------------------------------------------------------

module dunbar_host_stream
  import vcc_pkg::*;
#(
  parameter int LIST_BITS = 5
) (
  input  logic        clk,
  input  logic        rst_n,

  // Core path state, a registered level
  input  logic        core_up,

  // Words from the bus sequencer
  input  logic        rx_valid,
  input  logic [31:0] rx_data,
  output logic        rx_room,

  // Requests toward the core: {first, last, word}
  output logic        req_valid,
  input  logic        req_ready,
  output logic [33:0] req_word,

  // Responses from the core: {last, word}
  input  logic        rsp_valid,
  output logic        rsp_ready,
  input  logic [32:0] rsp_word,

  // Words to the bus sequencer
  output logic        tx_valid,
  input  logic        tx_ready,
  output logic [31:0] tx_data
);

  // ---------------------------------------------------------------------------
  // Receive buffer
  // ---------------------------------------------------------------------------
  logic [31:0] rx_buffer [16];
  logic [4:0]  rx_head, rx_tail;
  logic        rx_any, load, word_valid, take;
  logic [31:0] next_word, word;

  assign rx_room   = (rx_tail - rx_head) <= 5'd12;
  assign rx_any    = rx_tail != rx_head;
  assign next_word = rx_buffer[rx_head[3:0]];
  assign load      = rx_any && (!word_valid || take);

  always_ff @(posedge clk)
    if (rx_valid) rx_buffer[rx_tail[3:0]] <= rx_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rx_head    <= '0;
      rx_tail    <= '0;
      word_valid <= 1'b0;
    end else begin
      if (rx_valid) rx_tail <= rx_tail + 1'b1;
      if (load)     rx_head <= rx_head + 1'b1;
      if (load)      word_valid <= 1'b1;
      else if (take) word_valid <= 1'b0;
    end

  // ---------------------------------------------------------------------------
  // Header check
  // ---------------------------------------------------------------------------
  // The word is decoded as it leaves the buffer, so the parser sees flops
  logic [7:0]  opcode;
  logic [15:0] length;
  logic        known, length_ok, fill_word, sync_header, count_good;
  logic [8:0]  answer_length, trace_length;
  logic        next_known, next_length_ok;
  logic [8:0]  next_answer_length;
  logic [15:0] next_length;

  assign opcode      = word[31:24];
  assign length      = word[15:0];
  assign next_length = next_word[15:0];

  always_comb begin
    next_known         = 1'b1;
    next_length_ok     = 1'b0;
    next_answer_length = 9'd1;
    case (next_word[31:24])
      OP_POSE:       begin next_length_ok = next_length == 16'd81; next_answer_length = 9'd3; end
      OP_REG_READ:   begin next_length_ok = next_length == 16'd1;  next_answer_length = 9'd2; end
      OP_REG_WRITE:  next_length_ok = next_length == 16'd2;
      OP_LOAD_BEGIN: next_length_ok = next_length == 16'd4;
      OP_MAP_BRICK:  next_length_ok = next_length == 16'd17;
      OP_MAP_NODES:  next_length_ok = next_length >= 16'd2 && next_length <= 16'd65;
      OP_MAP_COMMIT: next_length_ok = next_length == 16'd2;
      OP_TRACE_READ: next_length_ok = next_length == 16'd2;
      OP_SYNC:       next_length_ok = next_length == 16'd0;
      default:       next_known = 1'b0;
    endcase
  end

  always_ff @(posedge clk)
    if (load) begin
      word          <= next_word;
      known         <= next_known;
      length_ok     <= next_length_ok;
      answer_length <= next_answer_length;
      fill_word     <= next_word == SYNC_WORD;
      sync_header   <= next_word == {OP_SYNC, 24'd0};
      count_good    <= next_length >= 16'd1 && next_length <= 16'd256;
      trace_length  <= 9'd1 + 9'(next_word[8:0]);
    end

  // ---------------------------------------------------------------------------
  // Request list
  // ---------------------------------------------------------------------------
  // An entry is answered by the bridge when bridge is set, otherwise by the core.
  // Core entries up to stale_end lost their answer in a core reset.
  typedef struct packed {
    logic       bridge;
    logic [2:0] status;
    logic [7:0] opcode;
    logic [8:0] length;
  } entry_t;

  entry_t               list [1 << LIST_BITS];
  logic [LIST_BITS:0]   list_head, list_tail, stale_end;
  logic                 stale_active, list_full, list_empty;
  logic [LIST_BITS:0]   list_count;
  logic                 push, pop;
  entry_t               push_entry, head;

  assign list_empty = list_tail == list_head;
  assign head       = list[list_head[LIST_BITS-1:0]];

  always_ff @(posedge clk)
    if (push) list[list_tail[LIST_BITS-1:0]] <= push_entry;

  // ---------------------------------------------------------------------------
  // Parser
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {HUNT, HEADER, BODY, FLUSH} parse_t;
  parse_t      parse;
  logic [6:0]  sync_run;
  logic [15:0] remaining;
  logic        to_core, discard, trace, core_was_up, core_lost;
  logic [7:0]  packet_opcode;
  logic [8:0]  packet_length;
  logic        last_word, idle_fill, header_good, header_bad;
  logic [31:0] held [3];
  logic [1:0]  flush_index;
  logic        flush_done;

  assign core_lost   = core_was_up && !core_up;
  assign last_word   = parse == BODY && remaining == 16'd1;
  assign idle_fill   = parse == HEADER && fill_word;
  assign header_good = parse == HEADER && !idle_fill && known && length_ok;
  assign header_bad  = parse == HEADER && !idle_fill && !(known && length_ok);

  // A trace read is held until its count has been checked, because a bad
  // count is answered here and never reaches the core
  always_comb begin
    take = 1'b0;
    if (word_valid && !list_full) begin
      case (parse)
        HUNT:    take = 1'b1;
        HEADER:  take = !(header_good && core_up && opcode != OP_SYNC && opcode != OP_TRACE_READ)
                     || req_ready;
        BODY:    take = !(to_core && core_up && !trace) || req_ready;
        default: take = 1'b0;
      endcase
    end
  end

  always_comb begin
    req_valid = 1'b0;
    req_word  = {1'b1, 1'b0, word};
    case (parse)
      HEADER:
        req_valid = word_valid && !list_full && core_up && header_good
                 && opcode != OP_SYNC && opcode != OP_TRACE_READ;
      BODY: begin
        req_valid = word_valid && !list_full && core_up && to_core && !trace;
        req_word  = {1'b0, last_word, word};
      end
      FLUSH: begin
        req_valid = core_up && to_core && !list_full;
        req_word  = {flush_index == 2'd0, flush_index == 2'd2, held[flush_index]};
      end
      default: ;
    endcase
  end

  assign flush_done = parse == FLUSH && req_valid && req_ready && flush_index == 2'd2;

  // List entries are pushed when a packet ends, or at a bad header
  always_comb begin
    push       = 1'b0;
    push_entry = '{bridge: 1'b1, status: ST_OK[2:0], opcode: packet_opcode, length: 9'd1};
    case (parse)
      HUNT: begin
        push_entry.opcode = OP_SYNC;
        push              = take && sync_header && sync_run == 7'(SYNC_RUN);
      end
      HEADER: begin
        push_entry.opcode = opcode;
        if (take && header_bad) begin
          push              = 1'b1;
          push_entry.status = ST_BAD_PACKET[2:0];
        end else if (take && header_good && opcode == OP_SYNC) begin
          push = 1'b1;
        end
      end
      BODY:
        if (take && last_word && !discard) begin
          push = 1'b1;
          if (trace && !count_good) begin
            push_entry.status = ST_BAD_PACKET[2:0];
          end else if (trace) begin
            push              = !(to_core && core_up);
            push_entry.status = ST_IN_RESET[2:0];
            push_entry.length = trace_length;
          end else if (to_core && core_up) begin
            push_entry.bridge = 1'b0;
            push_entry.length = packet_length;
          end else begin
            push_entry.status = ST_IN_RESET[2:0];
          end
        end
      default: begin
        push_entry.length = packet_length;
        if (!(to_core && core_up) && !list_full) begin
          push              = 1'b1;
          push_entry.status = ST_IN_RESET[2:0];
        end else if (flush_done) begin
          push              = 1'b1;
          push_entry.bridge = 1'b0;
        end
      end
    endcase
  end

  always_ff @(posedge clk)
    if (take && (parse == HEADER || trace)) held[parse == HEADER ? 2'd0 : 2'd3 - 2'(remaining)] <= word;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      parse         <= HUNT;
      sync_run      <= '0;
      remaining     <= '0;
      to_core       <= 1'b0;
      discard       <= 1'b0;
      trace         <= 1'b0;
      core_was_up   <= 1'b0;
      packet_opcode <= '0;
      packet_length <= '0;
      flush_index   <= '0;
    end else begin
      core_was_up <= core_up;
      if (core_lost) to_core <= 1'b0;

      if (take) begin
        if (fill_word) begin
          if (sync_run != 7'(SYNC_RUN)) sync_run <= sync_run + 1'b1;
        end else begin
          sync_run <= '0;
        end
      end

      case (parse)
        HUNT:
          if (push) parse <= HEADER;
        HEADER:
          if (take && !idle_fill) begin
            packet_opcode <= opcode;
            packet_length <= answer_length;
            remaining     <= length;
            to_core       <= header_good && core_up && opcode != OP_SYNC;
            discard       <= header_bad;
            trace         <= header_good && opcode == OP_TRACE_READ;
            if (length != 16'd0) parse <= BODY;
          end
        BODY:
          if (take) begin
            remaining <= remaining - 1'b1;
            if (last_word) begin
              parse <= HEADER;
              if (trace && count_good && to_core && core_up) begin
                parse         <= FLUSH;
                packet_length <= trace_length;
                flush_index   <= '0;
              end
            end
          end
        default:
          if (push) parse <= HEADER;
          else if (req_valid && req_ready) flush_index <= flush_index + 1'b1;
      endcase
    end

  // ---------------------------------------------------------------------------
  // Responder
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {NEXT, FORWARD, FILL} answer_t;
  answer_t    answer;
  logic [8:0] sent, answer_total;
  logic       stale, forward_word, local_header;
  logic [8:0] local_length;

  assign stale        = stale_active && list_head != stale_end && !head.bridge;
  assign local_length = (head.bridge || head.opcode == OP_TRACE_READ) ? head.length : 9'd1;
  assign local_header = answer == NEXT && !list_empty && (head.bridge || stale);
  assign forward_word = answer == FORWARD && core_up && rsp_valid;

  always_comb begin
    tx_valid = 1'b0;
    tx_data  = FILLER_WORD;
    if (local_header) begin
      tx_valid = 1'b1;
      tx_data  = {head.opcode, 5'd0, head.bridge ? head.status : ST_IN_RESET[2:0],
                  7'd0, local_length - 9'd1};
    end else if (forward_word) begin
      tx_valid = 1'b1;
      tx_data  = rsp_word[31:0];
    end else if (answer == FILL) begin
      tx_valid = 1'b1;
    end
  end

  assign rsp_ready = forward_word && tx_ready;
  assign pop = tx_valid && tx_ready
            && ((local_header && local_length == 9'd1)
             || (forward_word && rsp_word[32])
             || (answer == FILL && sent + 9'd1 >= answer_total));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      answer       <= NEXT;
      sent         <= '0;
      answer_total <= '0;
      list_head    <= '0;
      list_tail    <= '0;
      stale_end    <= '0;
      stale_active <= 1'b0;
      list_count   <= '0;
      list_full    <= 1'b0;
    end else begin
      if (push) list_tail <= list_tail + 1'b1;
      if (pop)  list_head <= list_head + 1'b1;

      // Full is taken from the count a cycle old, so it is set with two
      // places left, enough for the push in each of those two cycles
      list_count <= list_count + (LIST_BITS+1)'(push) - (LIST_BITS+1)'(pop);
      list_full  <= list_count >= (LIST_BITS+1)'((1 << LIST_BITS) - 2);

      if (core_lost) begin
        stale_active <= 1'b1;
        stale_end    <= list_tail;
      end else if (stale_active && list_head == stale_end) begin
        stale_active <= 1'b0;
      end

      case (answer)
        NEXT:
          if (local_header && tx_ready && local_length != 9'd1) begin
            answer       <= FILL;
            sent         <= 9'd1;
            answer_total <= local_length;
          end else if (!list_empty && !head.bridge && !stale && core_up) begin
            answer       <= FORWARD;
            sent         <= '0;
            answer_total <= head.length;
          end
        FORWARD:
          if (pop) begin
            answer <= NEXT;
          end else if (!core_up) begin
            // A response cut short keeps its header, so it is padded out.
            // One that had not started is answered as a stale entry.
            answer <= sent == 9'd0 ? NEXT : FILL;
          end else if (forward_word && tx_ready) begin
            sent <= sent + 1'b1;
          end
        default:
          if (pop) answer <= NEXT;
          else if (tx_ready) sent <= sent + 1'b1;
      endcase
    end

endmodule
