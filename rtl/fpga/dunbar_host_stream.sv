// ----------------------------------------------------------------------------
// dunbar_host_stream.sv: packet parser, request list and responder
// ----------------------------------------------------------------------------

module dunbar_host_stream
  import vcc_pkg::*;
  import dunbar_shell_pkg::*;
#(
  parameter int LIST_BITS = 5
) (
  input  logic        clk,
  input  logic        rst_n,

  // Core path state, a registered level, and its next value
  input  logic        core_up,
  input  logic        core_up_next,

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
  output logic [31:0] tx_data,

  // Shell register block
  output logic        shell_valid,
  output logic        shell_write,
  output logic [4:0]  shell_address,
  output logic [31:0] shell_write_data,
  input  logic        shell_done,
  input  logic [31:0] shell_read_data,
  input  logic        shell_bad_address
);

  // ---------------------------------------------------------------------------
  // Header decode
  // ---------------------------------------------------------------------------
  // Each word is compared as it is written into the receive buffer, and the
  // results are stored beside it. The opcode and length matches are combined
  // only after the buffer's read, so that neither the pin side nor the parser
  // side carries the whole decode.
  typedef struct packed {
    logic       op_pose;
    logic       op_reg_read;
    logic       op_reg_write;
    logic       op_load_begin;
    logic       op_map_brick;
    logic       op_map_nodes;
    logic       op_map_commit;
    logic       op_trace;
    logic       op_sync;
    logic       op_echo;
    logic       length_0;
    logic       length_1;
    logic       length_2;
    logic       length_4;
    logic       length_17;
    logic       length_81;
    logic       length_nodes;
    logic       length_echo;
    logic       count_good;
    logic       shell_page;
    logic       fill_word;
    logic       sync_header;
    logic [8:0] trace_length;
  } decode_t;

  decode_t     rx_decode;
  logic [7:0]  rx_opcode;
  logic [15:0] rx_length;

  assign rx_opcode = rx_data[31:24];
  assign rx_length = rx_data[15:0];

  always_comb begin
    rx_decode.op_pose       = rx_opcode == OP_POSE;
    rx_decode.op_reg_read   = rx_opcode == OP_REG_READ;
    rx_decode.op_reg_write  = rx_opcode == OP_REG_WRITE;
    rx_decode.op_load_begin = rx_opcode == OP_LOAD_BEGIN;
    rx_decode.op_map_brick  = rx_opcode == OP_MAP_BRICK;
    rx_decode.op_map_nodes  = rx_opcode == OP_MAP_NODES;
    rx_decode.op_map_commit = rx_opcode == OP_MAP_COMMIT;
    rx_decode.op_trace      = rx_opcode == OP_TRACE_READ;
    rx_decode.op_sync       = rx_opcode == OP_SYNC;
    rx_decode.op_echo       = rx_opcode == OP_ECHO;
    rx_decode.length_0      = rx_length == 16'd0;
    rx_decode.length_1      = rx_length == 16'd1;
    rx_decode.length_2      = rx_length == 16'd2;
    rx_decode.length_4      = rx_length == 16'd4;
    rx_decode.length_17     = rx_length == 16'd17;
    rx_decode.length_81     = rx_length == 16'd81;
    rx_decode.length_nodes  = rx_length[15:7] == '0 && rx_length[6:0] >= 7'd2 && rx_length[6:0] <= 7'd65;
    rx_decode.length_echo   = rx_length[15:7] == '0 && rx_length[6:0] != '0 && rx_length[6:0] <= 7'(ECHO_MAX);
    rx_decode.count_good    = rx_data[31:9] == '0 && (rx_data[8] ? rx_data[7:0] == '0 : rx_data[7:0] != '0);
    rx_decode.shell_page    = rx_data[31:5] == SHELL_PAGE;
    rx_decode.fill_word     = rx_data == SYNC_WORD;
    rx_decode.sync_header   = rx_data == {OP_SYNC, 24'd0};
    rx_decode.trace_length  = 9'd1 + rx_data[8:0];
  end

  // ---------------------------------------------------------------------------
  // Receive buffer
  // ---------------------------------------------------------------------------
  logic [31:0] rx_buffer [16];
  decode_t     rx_flags [16];
  logic [4:0]  rx_head, rx_tail, rx_count;
  logic        rx_any, load, word_valid, take;
  logic [31:0] next_word, word;
  decode_t     next_flags;

  // The fill is counted rather than taken from the pointers, so that the bus
  // sequencer's read decision does not wait for a subtraction
  assign rx_room    = rx_count <= 5'd12;
  assign rx_any     = rx_count != 5'd0;
  assign next_word  = rx_buffer[rx_head[3:0]];
  assign next_flags = rx_flags[rx_head[3:0]];
  assign load       = rx_any && (!word_valid || take);

  always_ff @(posedge clk)
    if (rx_valid) begin
      rx_buffer[rx_tail[3:0]] <= rx_data;
      rx_flags[rx_tail[3:0]]  <= rx_decode;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rx_head    <= '0;
      rx_tail    <= '0;
      rx_count   <= '0;
      word_valid <= 1'b0;
    end else begin
      if (rx_valid) rx_tail <= rx_tail + 1'b1;
      if (load)     rx_head <= rx_head + 1'b1;
      rx_count <= rx_count + 5'(rx_valid) - 5'(load);
      if (load)      word_valid <= 1'b1;
      else if (take) word_valid <= 1'b0;
    end

  // ---------------------------------------------------------------------------
  // Current word
  // ---------------------------------------------------------------------------
  logic [7:0] opcode;
  logic       header_ok, header_core, op_sync, op_trace, op_echo, op_held, op_reg_write;
  logic       length_zero, length_one;
  logic       fill_word, sync_header, count_good, shell_word, ring_header, next_ring_header;
  logic [8:0] answer_length, trace_length;
  logic [9:0] ring_limit;
  logic       next_core_ok, next_held_ok, next_header_ok;

  assign opcode = word[31:24];

  // Headers passed to the core at once, those held until their words have
  // been checked, then those that the bridge answers alone
  assign next_core_ok     = next_flags.op_pose       && next_flags.length_81
                         || next_flags.op_load_begin && next_flags.length_4
                         || next_flags.op_map_brick  && next_flags.length_17
                         || next_flags.op_map_nodes  && next_flags.length_nodes
                         || next_flags.op_map_commit && next_flags.length_2;
  assign next_held_ok     = next_flags.op_reg_read   && next_flags.length_1
                         || next_flags.op_reg_write  && next_flags.length_2
                         || next_flags.op_trace      && next_flags.length_2;
  assign next_header_ok   = next_core_ok || next_held_ok
                         || next_flags.op_sync && next_flags.length_0
                         || next_flags.op_echo && next_flags.length_echo;
  assign next_ring_header = next_flags.op_echo && next_flags.length_echo || next_flags.op_reg_write;

  always_ff @(posedge clk)
    if (load) begin
      word          <= next_word;
      header_ok     <= next_header_ok;
      header_core   <= next_core_ok;
      op_sync       <= next_flags.op_sync;
      op_trace      <= next_flags.op_trace;
      op_echo       <= next_flags.op_echo;
      op_held       <= next_flags.op_trace || next_flags.op_reg_read || next_flags.op_reg_write;
      op_reg_write  <= next_flags.op_reg_write;
      length_zero   <= next_flags.length_0;
      length_one    <= next_flags.length_1;
      answer_length <= next_flags.op_pose     ? 9'd3
                     : next_flags.op_reg_read ? 9'd2
                     : next_flags.op_echo     ? 9'd1 + 9'(next_word[6:0])
                     :                          9'd1;
      fill_word     <= next_flags.fill_word;
      sync_header   <= next_flags.sync_header;
      count_good    <= next_flags.count_good;
      shell_word    <= next_flags.shell_page;
      trace_length  <= next_flags.trace_length;
      ring_limit    <= 10'd512 - (next_flags.op_echo ? 10'(next_word[6:0]) : 10'd1);
      ring_header   <= next_ring_header;
    end

  // ---------------------------------------------------------------------------
  // Request list
  // ---------------------------------------------------------------------------
  // An entry is answered by the bridge when bridge is set, otherwise by the core.
  // Core entries up to stale_end lost their answer in a core reset. An echo
  // entry's payload and a shell write's data wait in the ring.
  typedef struct packed {
    logic       bridge;
    logic       echo;
    logic       shell;
    logic       write;
    logic [4:0] address;
    logic [2:0] status;
    logic [7:0] opcode;
    logic [8:0] length;
  } entry_t;

  entry_t               list [1 << LIST_BITS];
  logic [LIST_BITS:0]   list_head, list_tail, stale_end;
  logic                 stale_active, list_full, list_any;
  logic [LIST_BITS:0]   list_count, count_next;
  logic                 push, push_held, fetch;
  entry_t               push_entry, entry_held;

  always_ff @(posedge clk)
    if (push_held) list[list_tail[LIST_BITS-1:0]] <= entry_held;

  // Entries are written a cycle after the parser decides them. The entry is
  // loaded on every cycle, so that take does not reach its enable.
  always_ff @(posedge clk)
    entry_held <= push_entry;

  // ---------------------------------------------------------------------------
  // Parser
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {HUNT, HEADER, BODY, FLUSH} parse_t;
  parse_t      parse;
  logic [6:0]  sync_run;
  logic [15:0] remaining;
  logic        to_core, discard, trace, hold, echo, reg_write, shell, core_was_up, core_lost;
  logic [7:0]  packet_opcode;
  logic [8:0]  packet_length;
  logic [4:0]  packet_address;
  logic        final_word, last_word, idle_fill, header_good, header_bad;
  logic        shell_now, held_to_core, ring_write, ring_fits;
  logic [31:0] held [3];
  logic [1:0]  held_index, flush_index, flush_last;
  logic        flush_done, flush_enter, flush_stay, flush_next;
  logic        flush_offer, flush_drop, to_core_next, full_next;

  assign core_lost   = core_was_up && !core_up;
  assign last_word   = parse == BODY && final_word;
  assign idle_fill   = parse == HEADER && fill_word;
  assign header_good = parse == HEADER && !idle_fill && header_ok;
  assign header_bad  = parse == HEADER && !idle_fill && !header_ok;

  // A held register request goes to the shell if its address word, the
  // first after the header, is in the shell page
  assign shell_now    = hold && !trace && (held_index == 2'd1 ? shell_word : shell);
  assign held_to_core = trace ? count_good : !shell_now;

  // Requests that are held in the bridge until their words have been
  // checked: a trace read for its count, because a bad count is answered
  // here and never reaches the core, and a register access for its address.
  // Room in the list and in the ring is checked only before a header. A
  // packet that has started is always finished, so that the core never waits
  // inside one while the host has stopped reading.
  always_comb begin
    take = 1'b0;
    if (word_valid) begin
      case (parse)
        HUNT:    take = !list_full;
        HEADER:  take = !list_full && ring_fits && (!(header_core && core_up) || req_ready);
        BODY:    take = !(to_core && core_up && !hold) || req_ready;
        default: take = 1'b0;
      endcase
    end
  end

  always_comb begin
    req_valid = 1'b0;
    req_word  = {1'b1, 1'b0, word};
    case (parse)
      HEADER:
        req_valid = word_valid && !list_full && core_up && header_core;
      BODY: begin
        req_valid = word_valid && core_up && to_core && !hold;
        req_word  = {1'b0, last_word, word};
      end
      FLUSH: begin
        req_valid = flush_offer;
        req_word  = {flush_index == 2'd0, flush_index == flush_last, held[flush_index]};
      end
      default: ;
    endcase
  end

  // Flush decision a cycle ahead. flush_offer and flush_drop are registered
  // from the next values of the parse state and the core path, so that only
  // the FIFO's ready is left in the flush cycle itself.
  assign full_next    = list_count >= (LIST_BITS+1)'((1 << LIST_BITS) - 3);
  assign to_core_next = to_core && !core_lost;
  assign flush_enter  = parse == BODY && word_valid && final_word
                     && hold && held_to_core && to_core && core_up;
  assign flush_stay   = parse == FLUSH && !flush_drop && !flush_done;
  assign flush_next   = flush_enter || flush_stay;
  assign flush_done   = flush_offer && req_ready && flush_index == flush_last;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      flush_offer <= 1'b0;
      flush_drop  <= 1'b0;
    end else begin
      flush_offer <= flush_next && to_core_next && core_up_next;
      flush_drop  <= flush_next && !(to_core_next && core_up_next);
    end

  // List entries are pushed when a packet ends, or at a bad header. The
  // entry's fields do not depend on take, only the push does.
  always_comb begin
    push              = 1'b0;
    push_entry        = '0;
    push_entry.bridge = 1'b1;
    push_entry.status = ST_OK[2:0];
    push_entry.opcode = packet_opcode;
    push_entry.length = 9'd1;
    case (parse)
      HUNT: begin
        push_entry.opcode = OP_SYNC;
        push              = take && sync_header && sync_run == 7'(SYNC_RUN);
      end
      HEADER: begin
        push_entry.opcode = opcode;
        if (header_bad) push_entry.status = ST_BAD_PACKET[2:0];
        push = take && (header_bad || header_good && op_sync);
      end
      BODY: begin
        if (trace && !count_good) begin
          push_entry.status = ST_BAD_PACKET[2:0];
        end else if (echo || shell_now) begin
          push_entry.echo    = echo;
          push_entry.shell   = shell_now;
          push_entry.write   = reg_write;
          push_entry.address = held_index == 2'd1 ? word[4:0] : packet_address;
          push_entry.length  = packet_length;
        end else if (hold) begin
          push_entry.status = ST_IN_RESET[2:0];
          push_entry.length = trace ? trace_length : 9'd1;
        end else if (to_core && core_up) begin
          push_entry.bridge = 1'b0;
          push_entry.length = packet_length;
        end else begin
          push_entry.status = ST_IN_RESET[2:0];
        end

        // A held packet bound for the core is pushed after its flush
        push = take && last_word && !discard && !(hold && held_to_core && to_core && core_up);
      end
      // Only a trace read keeps its answer length when answered IN_RESET
      default: begin
        push_entry.length = packet_length;
        if (flush_drop) begin
          push              = 1'b1;
          push_entry.status = ST_IN_RESET[2:0];
          if (!trace) push_entry.length = 9'd1;
        end else if (flush_done) begin
          push              = 1'b1;
          push_entry.bridge = 1'b0;
        end
      end
    endcase
  end

  always_ff @(posedge clk)
    if (take && (parse == HEADER || hold)) held[parse == HEADER ? 2'd0 : held_index] <= word;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      parse          <= HUNT;
      sync_run       <= '0;
      remaining      <= '0;
      final_word     <= 1'b0;
      to_core        <= 1'b0;
      discard        <= 1'b0;
      trace          <= 1'b0;
      hold           <= 1'b0;
      echo           <= 1'b0;
      reg_write      <= 1'b0;
      shell          <= 1'b0;
      core_was_up    <= 1'b0;
      packet_opcode  <= '0;
      packet_length  <= '0;
      packet_address <= '0;
      held_index     <= '0;
      flush_last     <= '0;
      flush_index    <= '0;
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
            remaining     <= word[15:0];
            final_word    <= length_one;
            to_core       <= header_good && core_up && !op_sync && !op_echo;
            discard       <= header_bad;
            trace         <= header_good && op_trace;
            hold          <= header_good && op_held;
            echo          <= header_good && op_echo;
            reg_write     <= op_reg_write;
            held_index    <= 2'd1;
            flush_last    <= op_trace || op_reg_write ? 2'd2 : 2'd1;
            if (!length_zero) parse <= BODY;
          end
        BODY:
          if (take) begin
            remaining  <= remaining - 1'b1;
            final_word <= remaining == 16'd2;
            held_index <= held_index + 1'b1;
            if (held_index == 2'd1) begin
              shell          <= shell_word;
              packet_address <= word[4:0];
            end
            if (last_word) begin
              parse <= HEADER;
              if (hold && held_to_core && to_core && core_up) begin
                parse <= FLUSH;
                if (trace) packet_length <= trace_length;
              end
            end
          end
        default:
          if (flush_drop || flush_done) parse <= HEADER;
      endcase

      if (parse != FLUSH)               flush_index <= '0;
      else if (flush_offer && req_ready) flush_index <= flush_index + 1'b1;
    end

  // ---------------------------------------------------------------------------
  // Payload ring
  // ---------------------------------------------------------------------------
  // One EBR holds ECHO payloads and shell write data in list order. An ECHO
  // header reserves its payload and every REG_WRITE header one word, because
  // its address is not known yet. The fill counts every word of earlier
  // packets, since those were written at earlier takes. The room is compared
  // from flops and used only once the header has stayed a cycle in the
  // current word, so such a header is taken a cycle late. This keeps the
  // compare out of take, which sees ring_fits as one flop.
  logic [31:0] ring [512];
  logic [31:0] ring_out, ring_word;
  logic [9:0]  ring_head, ring_tail, ring_used;
  logic        ring_read, ring_advance;

  assign ring_used  = ring_tail - ring_head;

  assign ring_write = take && parse == BODY && (echo || reg_write && shell_now && held_index == 2'd2);

  always_ff @(posedge clk)
    if (ring_write) ring[ring_tail[8:0]] <= word;

  // The EBR output is 4.1 ns after the clock, so it is registered again in
  // the fabric before it reaches the answer mux. Both stages advance together.
  always_ff @(posedge clk)
    if (ring_read) ring_out <= ring[ring_head[8:0]];

  always_ff @(posedge clk)
    if (ring_advance) ring_word <= ring_out;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ring_head    <= '0;
      ring_tail    <= '0;
      ring_fits    <= 1'b0;
    end else begin
      if (ring_write) ring_tail <= ring_tail + 1'b1;
      if (ring_read)  ring_head <= ring_head + 1'b1;
      ring_fits    <= load ? !next_ring_header : !ring_header || ring_used <= ring_limit;
    end

  // ---------------------------------------------------------------------------
  // List pointers
  // ---------------------------------------------------------------------------
  assign count_next = list_count + (LIST_BITS+1)'(push_held) - (LIST_BITS+1)'(fetch);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      push_held    <= 1'b0;
      list_head    <= '0;
      list_tail    <= '0;
      stale_end    <= '0;
      stale_active <= 1'b0;
      list_count   <= '0;
      list_any     <= 1'b0;
      list_full    <= 1'b0;
    end else begin
      push_held <= push;
      if (push_held) list_tail <= list_tail + 1'b1;
      if (fetch)     list_head <= list_head + 1'b1;

      // Full comes from a count a cycle old that also lags the parser by the
      // held entry, so up to three pushes are not yet counted when it is read
      list_count <= count_next;
      list_any   <= count_next != '0;
      list_full  <= full_next;

      if (core_lost) begin
        stale_active <= 1'b1;
        stale_end    <= list_tail + (LIST_BITS+1)'(push_held);
      end else if (stale_active && list_head == stale_end) begin
        stale_active <= 1'b0;
      end
    end

`ifdef SIMULATION
  // List overflow, checked once the pointers have seen a reset, because
  // the simulator starts them from random values
  logic [LIST_BITS:0] list_used;
  logic               reset_seen;

  assign list_used = list_tail - list_head;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) reset_seen <= 1'b1;

  always_ff @(posedge clk) begin
    if (reset_seen && list_used > (LIST_BITS+1)'(1 << LIST_BITS))
      $error("request list holds %0d entries", list_used);
    if (reset_seen && push_held && list_used == (LIST_BITS+1)'(1 << LIST_BITS))
      $error("entry pushed into a full request list");
  end
`endif

  // ---------------------------------------------------------------------------
  // Responder
  // ---------------------------------------------------------------------------
  // A core answer other than a trace read is gathered whole before its header
  // is sent, because a core reset empties the crossing FIFO. A reset can then
  // only cut an answer that has not started, and that one is answered
  // IN_RESET. Trace answers are too long to gather and are streamed.
  typedef enum logic [2:0] {IDLE, DECIDE, LOCAL, GATHER, SEND, STREAM, SHELL} answer_t;
  answer_t     answer;
  entry_t      current;
  logic        current_stale, header_due, answer_done, ring_primed;
  logic [6:0]  ring_reads;
  logic [8:0]  left, streamed;
  logic [31:0] header_word, shell_data;
  logic [31:0] gathered [3];
  logic [1:0]  gather_count, send_index;
  logic        gather_word, stream_word;

  assign fetch       = answer == IDLE && list_any && !core_lost;
  assign gather_word = answer == GATHER && core_up && rsp_valid;
  assign stream_word = answer == STREAM && core_up && rsp_valid;

  // The ring is read ahead through its two stages: once as the entry is
  // examined, once more in the first cycle of LOCAL or SHELL, and then as
  // each payload word leaves, so ring_word always holds the next word to
  // send. The header takes at least that first cycle. Reads stop at the
  // entry's own words.
  assign ring_advance = answer == DECIDE
                     || (answer == LOCAL || answer == SHELL) && !ring_primed
                     || answer == LOCAL && current.echo && tx_ready && !header_due && left != 9'd0;
  assign ring_read    = answer == DECIDE ? current.echo || current.shell && current.write
                                         : ring_advance && ring_reads != 7'd0;

  // Shell access at the head of the list
  assign shell_valid      = answer == SHELL && ring_primed;
  assign shell_write      = current.write;
  assign shell_address    = current.address;
  assign shell_write_data = ring_word;

  always_comb begin
    tx_valid = 1'b0;
    tx_data  = FILLER_WORD;
    case (answer)
      LOCAL: begin
        tx_valid = 1'b1;
        if (header_due)         tx_data = header_word;
        else if (current.echo)  tx_data = ring_word;
        else if (current.shell) tx_data = shell_data;
      end
      SEND: begin
        tx_valid = 1'b1;
        tx_data  = gathered[send_index];
      end
      STREAM: begin
        tx_valid = stream_word;
        tx_data  = rsp_word[31:0];
      end
      default: ;
    endcase
  end

  assign rsp_ready   = answer == GATHER ? core_up : stream_word && tx_ready;
  assign answer_done = tx_valid && tx_ready
                    && (answer == STREAM ? rsp_word[32] : left == 9'd0);

  always_ff @(posedge clk)
    if (fetch) current <= list[list_head[LIST_BITS-1:0]];

  always_ff @(posedge clk)
    if (gather_word) gathered[gather_count] <= rsp_word[31:0];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      answer        <= IDLE;
      current_stale <= 1'b0;
      header_due    <= 1'b0;
      ring_primed   <= 1'b0;
      ring_reads    <= '0;
      header_word   <= '0;
      shell_data    <= '0;
      left          <= '0;
      streamed      <= '0;
      gather_count  <= '0;
      send_index    <= '0;
    end else begin
      if (ring_advance && answer != DECIDE) ring_primed <= 1'b1;
      if (ring_read && answer != DECIDE)    ring_reads  <= ring_reads - 1'b1;

      case (answer)
        IDLE:
          if (fetch) begin
            answer        <= DECIDE;
            current_stale <= stale_active && list_head != stale_end;
          end

        // The entry is read into flops first, so the choice starts from them
        DECIDE: begin
          header_due    <= 1'b1;
          ring_primed   <= 1'b0;
          ring_reads    <= current.echo ? 7'(current.length - 9'd2) : 7'd0;
          if (current.shell) begin
            answer      <= SHELL;
          end else if (current.bridge || current_stale || core_lost) begin
            answer      <= LOCAL;
            left        <= (current.bridge || current.opcode == OP_TRACE_READ) ? current.length - 9'd1 : 9'd0;
            header_word <= {current.opcode, 5'd0, current.bridge ? current.status : ST_IN_RESET[2:0], 7'd0,
                            (current.bridge || current.opcode == OP_TRACE_READ) ? current.length - 9'd1 : 9'd0};
          end else if (core_up) begin
            // Icarus Verilog takes the choice of two states as the base type
            answer       <= answer_t'(current.opcode == OP_TRACE_READ ? STREAM : GATHER);
            streamed     <= '0;
            gather_count <= '0;
          end
        end

        LOCAL:
          if (tx_ready) begin
            header_due <= 1'b0;
            left       <= left - 1'b1;
            if (answer_done) answer <= IDLE;
          end

        SHELL:
          if (shell_valid && shell_done) begin
            answer      <= LOCAL;
            shell_data  <= shell_bad_address ? '0 : shell_read_data;
            left        <= 9'(!current.write);
            header_word <= {current.opcode, 5'd0, shell_bad_address ? ST_BAD_ADDRESS[2:0] : ST_OK[2:0], 7'd0,
                            9'(!current.write)};
          end

        GATHER:
          if (core_lost) begin
            current_stale <= 1'b1;
            answer        <= DECIDE;
          end else if (gather_word) begin
            gather_count <= gather_count + 1'b1;
            if (rsp_word[32]) begin
              answer     <= SEND;
              send_index <= '0;
              left       <= 9'(gather_count);
            end
          end

        SEND:
          if (tx_ready) begin
            send_index <= send_index + 1'b1;
            left       <= left - 1'b1;
            if (answer_done) answer <= IDLE;
          end

        // A trace answer cut after its header keeps that header, so it is
        // padded to its listed length. One cut before is answered IN_RESET.
        default:
          if (answer_done) begin
            answer <= IDLE;
          end else if (core_lost && streamed == 9'd0) begin
            current_stale <= 1'b1;
            answer        <= DECIDE;
          end else if (core_lost) begin
            answer     <= LOCAL;
            header_due <= 1'b0;
            left       <= current.length - streamed - 9'd1;
          end else if (stream_word && tx_ready) begin
            streamed <= streamed + 1'b1;
          end
      endcase
    end

endmodule
