// ----------------------------------------------------------------------------
// tb_trace.sv: trace unit tests of vcc_core
// ----------------------------------------------------------------------------

module tb_trace;
  import vcc_pkg::*;

  typedef logic [31:0] word_t;
  typedef word_t       packet_t [$];

  // Cycles from the core cycle of a record to the cycle in which it is
  // offered, and from the first offer of a start marker to the first record
  // formed after the arm. The first capture measures both and compares.
  localparam int RECORD_LATENCY = 2;
  localparam int START_OFFSET   = -1;

  localparam int RING          = 1 << 16;
  localparam int WAIT_LIMIT    = 40000;

  localparam word_t TRACE_CONTROL      = 32'h020;
  localparam word_t TRACE_STATUS       = 32'h021;
  localparam word_t TRACE_PATTERN      = 32'h022;
  localparam word_t TRACE_MASK         = 32'h023;
  localparam word_t TRACE_SEQUENCE     = 32'h024;
  localparam word_t TRACE_POST_COUNT   = 32'h025;
  localparam word_t TRACE_TRIGGER_ADDR = 32'h026;
  localparam word_t TRACE_WRITE_ADDR   = 32'h027;
  localparam word_t TRACE_DROPPED      = 32'h028;

  localparam word_t ARM            = 32'h001;
  localparam word_t STOP           = 32'h002;
  localparam word_t FIRE           = 32'h004;
  localparam word_t ENABLE_PATTERN = 32'h010;
  localparam word_t ENABLE_SEQUENCE = 32'h020;
  localparam word_t ENABLE_PIN     = 32'h040;
  localparam word_t ENABLE_REGISTER = 32'h080;
  localparam word_t POSE_MARKS     = 32'h100;

  localparam int STATE_IDLE      = 0;
  localparam int STATE_ARMED     = 1;
  localparam int STATE_TRIGGERED = 2;
  localparam int STATE_STOPPED   = 3;

  typedef enum int { SOURCE_NONE, SOURCE_PATTERN, SOURCE_SEQUENCE, SOURCE_PIN,
                     SOURCE_REGISTER } source_t;

  // ==========================================================================
  // Core and clock
  // ==========================================================================

  logic        clk            = 1'b0;
  logic        rst_n          = 1'b1;
  logic        req_valid      = 1'b0;
  logic        req_first      = 1'b0;
  logic        req_last       = 1'b0;
  word_t       req_data       = '0;
  logic        req_ready;
  logic        rsp_valid;
  logic        rsp_ready      = 1'b1;
  logic        rsp_last;
  word_t       rsp_data;
  logic        link_up        = 1'b1;
  logic        link_fault;
  logic [7:0]  status;
  logic        trigger_in     = 1'b0;
  logic        trigger_out;
  logic        trace_up       = 1'b0;
  logic        capture_valid;
  logic        capture_ready  = 1'b0;
  logic [35:0] capture_entry;
  logic        snapshot_valid = 1'b0;
  logic [54:0] snapshot       = '0;
  logic        read_valid;
  logic        read_ready     = 1'b0;
  logic [32:0] read_command;
  logic        record_valid   = 1'b0;
  logic        record_ready;
  word_t       record_data    = '0;

  vcc_core dut (
    .scan_en (1'b0),
    .*
  );

  always #5 clk = ~clk;

  // The wrap run fills the whole buffer, so it keeps no log of the stream
  // and the stand-in stores only the first and last 4,096 addresses.
  bit wrap_run = $test$plusargs("wrap");

  int cycle  = 0;
  int errors = 0;
  int passed = 0;
  int failed = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == (wrap_run ? 20_000_000 : 3_000_000)) begin
      $display("%0d passed, %0d failed", passed, failed + 1);
      $fatal(1, "testbench hung at cycle %0d", cycle);
    end
  end

  function automatic void error(input string what);
    errors++;
    $display("  error at cycle %0d: %s", cycle, what);
  endfunction

  task automatic check(input bit condition, input string what);
    if (!condition)
      error(what);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // ==========================================================================
  // Response checking
  // ==========================================================================

  typedef enum int { EXPECT_EXACT, EXPECT_ANY, EXPECT_READ } expect_kind_t;

  class expectation;
    expect_kind_t kind;
    string        name;
    word_t        words [$];
    word_t        received [$];
    bit           done;
    int           done_cycle;
    logic [7:0]   status_code;
    bit           cut_allowed;
  endclass

  expectation expected [$];
  word_t      arriving [$];
  int         header_cycle = -1;
  bit         stall_mode   = 0;
  bit         hold_mode    = 0;

  function automatic void check_read(input expectation item);
    int         count = item.words.size();
    logic [7:0] code  = item.received[0][23:16];
    int         records_seen;
    if (item.received[0] != header(OP_TRACE_READ, item.status_code, count))
      error($sformatf("%s: header %08h", item.name, item.received[0]));
    if (item.received.size() != count + 1) begin
      error($sformatf("%s: %0d words, expected %0d", item.name, item.received.size(), count + 1));
      return;
    end
    records_seen = code == ST_OK ? count : 0;
    if (code == ST_OK && item.cut_allowed)
      for (int i = 0; i < count; i++)
        if (item.received[i + 1] == FILLER_WORD && records_seen == count)
          records_seen = i;
    for (int i = 0; i < count; i++) begin
      automatic word_t want = i < records_seen ? item.words[i] : FILLER_WORD;
      if (item.received[i + 1] !== want) begin
        error($sformatf("%s: word %0d is %08h, expected %08h", item.name, i + 1,
                        item.received[i + 1], want));
        return;
      end
    end
  endfunction

  function automatic void check_response(input expectation item);
    case (item.kind)
      EXPECT_EXACT:
        if (item.received != item.words)
          error($sformatf("%s: response %p, expected %p", item.name, item.received, item.words));
      EXPECT_ANY:
        if (item.received.size() != item.words.size() || item.received[0] != item.words[0])
          error($sformatf("%s: response %p, expected header %08h and %0d words", item.name,
                          item.received, item.words[0], item.words.size()));
      EXPECT_READ:
        check_read(item);
      default: ;
    endcase
  endfunction

  always @(posedge clk)
    if (rsp_valid && rsp_ready && rst_n) begin
      if (arriving.size() == 0)
        header_cycle = cycle;
      arriving.push_back(rsp_data);
      if (rsp_last) begin
        if (expected.size() == 0) begin
          error($sformatf("unexpected response %p", arriving));
        end else begin
          automatic expectation item = expected.pop_front();
          item.received   = arriving;
          item.done       = 1;
          item.done_cycle = cycle;
          check_response(item);
        end
        arriving.delete();
      end
    end

  always @(negedge clk)
    rsp_ready <= hold_mode ? 1'b0 : stall_mode ? ($urandom % 3 != 0) : 1'b1;

  function automatic expectation expect_words(input expect_kind_t kind, input string name,
                                              input packet_t words);
    expectation item = new;
    item.kind  = kind;
    item.name  = name;
    item.words = words;
    expected.push_back(item);
    return item;
  endfunction

  task automatic expect_packet(input packet_t words);
    expectation item = expect_words(EXPECT_EXACT, "response", words);
  endtask

  task automatic wait_done(input expectation item);
    int limit = cycle + WAIT_LIMIT;
    while (!item.done && cycle < limit)
      @(negedge clk);
    if (!item.done)
      error($sformatf("%s: no response", item.name));
  endtask

  task automatic wait_responses();
    int limit = cycle + WAIT_LIMIT;
    while (expected.size() != 0 && cycle < limit)
      @(negedge clk);
    idle(10);
    if (expected.size() != 0) begin
      error($sformatf("%0d responses missing, first %s", expected.size(), expected[0].name));
      expected.delete();
    end
  endtask

  task automatic finish_test(input string name, input int errors_before);
    wait_responses();
    check(!dut.trace_status[3], "TRACE_STATUS bit 3 set");
    if (errors == errors_before) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // ==========================================================================
  // Request driving
  // ==========================================================================

  bit gap_mode = 0;

  `include "core_requests.svh"

  // Packets go out through one process, so that the sender is built once
  packet_t outgoing [$];

  task automatic send(input packet_t words);
    outgoing.push_back(words);
    while (outgoing.size() != 0)
      @(negedge clk);
  endtask

  initial forever begin
    @(negedge clk);
    if (outgoing.size() != 0) begin
      send_words(outgoing[0], outgoing[0].size());
      void'(outgoing.pop_front());
    end
  end

  task automatic reg_value(input word_t address, output word_t value);
    expectation item;
    send('{header(OP_REG_READ, 0, 1), address});
    item = expect_words(EXPECT_ANY, $sformatf("read of %03h", address),
                        '{header(OP_REG_READ, ST_OK, 1), 0});
    wait_done(item);
    value = item.received.size() == 2 ? item.received[1] : 'x;
  endtask

  task automatic reg_expect(input word_t address, input word_t value, input string what);
    word_t seen;
    reg_value(address, seen);
    if (seen !== value)
      error($sformatf("%s: register %03h is %08h, expected %08h", what, address, seen, value));
  endtask

  // Poses keep the lanes offering words while capture runs
  word_t sequence_next = 32'h0100_0000;
  word_t dispatch_queue [$];
  int    dispatch_cycle [word_t];

  task automatic poses(input int count, input int delay_low, input int delay_high);
    for (int index = 0; index < count; index++) begin
      automatic logic [7:0][15:0] script;
      for (int box = 0; box < 8; box++)
        script[box] = {8'(delay_low + $urandom % (delay_high - delay_low + 1)), 8'h00};
      dispatch_queue.push_back(sequence_next);
      send(pose_packet(8'd3, sequence_next, script));
      void'(expect_words(EXPECT_ANY, "pose", '{header(OP_POSE, ST_OK, 2), sequence_next, 0}));
      sequence_next++;
    end
  endtask

  task automatic wait_lanes_idle();
    int limit = cycle + WAIT_LIMIT;
    while ((!(&dut.lane_idle) || dispatch_queue.size() != 0) && cycle < limit)
      @(negedge clk);
    check(&dut.lane_idle && dispatch_queue.size() == 0, "lanes never went idle");
  endtask

  // ==========================================================================
  // SDRAM side
  // ==========================================================================

  // Capture state and buffer
  word_t       memory [int];
  logic [23:0] write_address   = '0;
  logic [23:0] trigger_address = '0;
  logic        trigger_valid   = 1'b0;
  logic        wrapped         = 1'b0;
  logic [3:0]  number          = '0;
  logic        ended           = 1'b0;
  int          ended_shown [16];

  // Random behaviour, set by the tests
  int ready_mode         = 0;
  int lag_low            = 3;
  int lag_high           = 40;
  int read_ready_percent = 70;
  int record_percent     = 70;
  int read_delay_high    = 30;

  // Snapshots can be held back, and a stale one sent in their place
  bit          snapshot_hold   = 0;
  bit          snapshot_inject = 0;
  logic [54:0] injected_snapshot;

  int          stretch_left = 0;
  bit          stretch_high = 1;
  bit          snapshot_pending = 0;
  int          snapshot_due     = 0;
  logic [54:0] snapshot_sent    = '0;
  logic [32:0] read_queue [$];
  logic [32:0] command_queue [$];
  bit          reading       = 0;
  logic [23:0] read_address  = '0;
  int          read_left     = 0;
  int          read_wait     = 0;
  bit          record_taken  = 0;
  int          records_sent  = 0;
  int          last_record_cycle = 0;

  function automatic word_t stored(input logic [23:0] address);
    return memory.exists(int'(address)) ? memory[int'(address)]
                                        : {address[7:0], 8'h5A, address[23:8]} ^ 32'h0000_0155;
  endfunction

  function automatic void sdram_forget(input bit keep_memory);
    write_address    = '0;
    trigger_address  = '0;
    trigger_valid    = 1'b0;
    wrapped          = 1'b0;
    number           = '0;
    ended            = 1'b0;
    snapshot_pending = 0;
    read_queue.delete();
    reading          = 0;
    read_left        = 0;
    record_taken     = 0;
    command_queue.delete();
    foreach (ended_shown[i])
      ended_shown[i] = -1;
    if (!keep_memory)
      memory.delete();
  endfunction

  function automatic logic [54:0] sdram_fields();
    return {ended, number, wrapped, trigger_valid, trigger_address, write_address};
  endfunction

  function automatic void schedule_snapshot();
    if (!snapshot_pending && sdram_fields() != snapshot_sent) begin
      snapshot_pending = 1;
      snapshot_due     = cycle + lag_low + $urandom % (lag_high - lag_low + 1);
    end
  endfunction

  function automatic void take_entry(input logic [35:0] entry);
    if (entry[32]) begin
      if (!wrap_run || write_address < 24'd4096 || write_address >= 24'hFFF000)
        memory[int'(write_address)] = entry[31:0];
      if (entry[33]) begin
        trigger_address = write_address;
        trigger_valid   = 1'b1;
      end
      write_address++;
      if (write_address == 0)
        wrapped = 1'b1;
    end else begin
      if (entry[34]) begin
        write_address   = '0;
        trigger_address = '0;
        trigger_valid   = 1'b0;
        wrapped         = 1'b0;
        number          = entry[3:0];
        ended           = 1'b0;
      end
      if (entry[33]) begin
        trigger_address = write_address;
        trigger_valid   = 1'b1;
      end
      if (entry[35]) begin
        number = entry[3:0];
        ended  = 1'b1;
      end
    end
  endfunction

  always @(posedge clk)
    if (rst_n && trace_up) begin
      if (capture_valid && capture_ready)
        take_entry(capture_entry);
      schedule_snapshot();

      if (read_valid && read_ready) begin
        if (reading || read_queue.size() != 0)
          error("read command before the previous read was taken whole");
        if (command_queue.size() == 0)
          error($sformatf("read command %09h not expected", read_command));
        else if (read_command !== command_queue.pop_front())
          error($sformatf("read command %09h", read_command));
        read_queue.push_back(read_command);
      end

      if (dut.trace_status[3])
        error("TRACE_STATUS bit 3 set");

      if (record_valid && record_ready) begin
        record_taken      = 1;
        read_address++;
        read_left--;
        records_sent++;
        last_record_cycle = cycle;
      end
    end

  // Inputs change on the falling edge only
  always @(negedge clk) begin
    snapshot_valid <= 1'b0;
    if (!rst_n || !trace_up) begin
      capture_ready <= 1'b0;
      read_ready    <= 1'b0;
      record_valid  <= 1'b0;
    end else begin
      case (ready_mode)
        0: capture_ready <= 1'b1;
        1: capture_ready <= $urandom % 100 < 85;
        3: capture_ready <= 1'b0;
        default: begin
          if (stretch_left == 0) begin
            stretch_high = $urandom % 100 < 60;
            stretch_left = stretch_high ? 1 + $urandom % 200 : 1 + $urandom % 400;
          end
          stretch_left--;
          capture_ready <= stretch_high ? $urandom % 100 < 95 : $urandom % 100 < 3;
        end
      endcase

      read_ready <= $urandom % 100 < read_ready_percent;

      if (snapshot_inject) begin
        snapshot_valid  <= 1'b1;
        snapshot        <= injected_snapshot;
        snapshot_inject  = 0;
        if (injected_snapshot[54])
          ended_shown[injected_snapshot[53:50]] = cycle;
      end else if (snapshot_pending && cycle >= snapshot_due && !snapshot_hold) begin
        snapshot_valid   <= 1'b1;
        snapshot         <= sdram_fields();
        snapshot_sent     = sdram_fields();
        snapshot_pending  = 0;
        if (ended)
          ended_shown[number] = cycle;
      end

      if (!reading && read_queue.size() != 0) begin
        automatic logic [32:0] command = read_queue.pop_front();
        reading      = 1;
        read_address = command[23:0];
        read_left    = int'(command[32:24]);
        read_wait    = $urandom % (read_delay_high + 1);
      end
      if (!record_valid || record_taken) begin
        record_taken = 0;
        record_valid <= 1'b0;
        if (reading && read_left == 0)
          reading = 0;
        else if (reading && read_wait != 0)
          read_wait--;
        else if (reading && $urandom % 100 < record_percent) begin
          record_valid <= 1'b1;
          record_data  <= stored(read_address);
        end
      end
    end
  end

  task automatic sdram_down();
    @(negedge clk);
    trace_up = 1'b0;
    sdram_forget(0);
  endtask

  task automatic sdram_reset(input int cycles);
    sdram_down();
    idle(cycles);
    trace_up = 1'b1;
  endtask

  // Queued responses are lost with the link
  task automatic lose_link(input bit sdram_too);
    @(negedge clk);
    link_up = 1'b0;
    idle(10);
    if (sdram_too)
      sdram_down();
    idle(20);
    expected.delete();
    arriving.delete();
    link_up = 1'b1;
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    sdram_forget(1);
    capture_number = -1;
    trigger_rises.delete();
    trigger_falls.delete();
    expected.delete();
    arriving.delete();
    dispatch_queue.delete();
    idle(cycles);
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Records the core should form
  // ==========================================================================

  word_t formed    [RING];
  bit    marks     = 0;
  int    pin_cycle = -1;

  function automatic word_t cycle_record();
    word_t record = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      int offers = 0;
      int winner = 0;
      for (int lane = 0; lane < LANES; lane++)
        if (dut.win_valid[lane][bank]) begin
          offers++;
          winner = lane;
        end
      record[3 * bank +: 3] = offers == 0 ? 3'd0 : offers == 1 ? 3'(winner + 1) : 3'd5;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      logic [1:0] state;
      if (dut.lane_idle[lane])
        state = 2'd0;
      else if (dut.win_valid[lane] == 0)
        state = 2'd1;
      else if ((dut.win_valid[lane] & dut.win_grant[lane]) != 0)
        state = 2'd2;
      else
        state = 2'd3;
      record[2 * lane + 24 +: 2] = state;
    end
    return record;
  endfunction

  always @(posedge clk) begin
    automatic word_t record = cycle_record();
    if (rst_n && (dut.box_valid & dut.box_ready) != 0 && dut.box_tag[2:0] == 3'd0) begin
      if (dispatch_queue.size() == 0) begin
        error("pose dispatched that was never sent");
      end else begin
        automatic word_t sequence_number = dispatch_queue.pop_front();
        dispatch_cycle[sequence_number] = cycle;
        if (marks)
          record = {sequence_number[23:0], 5'd0, 3'd7};
      end
    end
    formed[cycle % RING] = record;
  end

  // ==========================================================================
  // Capture stream and trigger output
  // ==========================================================================

  typedef struct packed {
    int          cycle;
    logic [35:0] entry;
    logic        accepted;
  } offer_t;

  offer_t      offers [$];
  int          trigger_rises [$];
  int          trigger_falls [$];
  int          capture_number = -1;
  int          trigger_output_late = 0;
  int          seen_codes [8];
  int          seen_states [4];
  int          seen_marks      = 0;
  int          seen_drops      = 0;
  int          seen_flag_moves = 0;
  bit          flag_moved      = 0;
  int          seen_start_waits = 0;
  bit          marker_waiting = 0;
  logic [35:0] marker_entry;
  logic        trigger_before = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      marker_waiting = 0;
    end else begin
      if (marker_waiting && !(capture_valid && capture_entry === marker_entry))
        error($sformatf("waiting marker %09h replaced by %09h valid %0b", marker_entry,
                        capture_entry, capture_valid));
      if (capture_valid && !wrap_run)
        offers.push_back('{cycle, capture_entry, capture_ready && trace_up});
      if (capture_valid && capture_ready && trace_up && capture_entry[34]) begin
        if (capture_number >= 0 && capture_entry[3:0] != 4'(capture_number + 1))
          error($sformatf("capture number %0d after %0d", capture_entry[3:0], capture_number));
        capture_number = int'(capture_entry[3:0]);

        // Numbers repeat after 16 arms, so an ended snapshot counts from its start only
        ended_shown[capture_number] = -1;
      end
      marker_waiting = capture_valid && !capture_ready && !capture_entry[32];
      marker_entry   = capture_entry;
      if (trigger_out && !trigger_before)
        trigger_rises.push_back(cycle);
      if (!trigger_out && trigger_before)
        trigger_falls.push_back(cycle);
    end
    trigger_before = trigger_out;
  end

  task automatic pulse_pin();
    @(negedge clk);
    trigger_in = 1'b1;
    if (pin_cycle < 0)
      pin_cycle = cycle;
    @(negedge clk);
    trigger_in = 1'b0;
  endtask

  // ==========================================================================
  // Capture control and analysis
  // ==========================================================================

  word_t control_bits = '0;
  int    register_low;
  int    register_high;

  task automatic write_control(input word_t value);
    reg_write(TRACE_CONTROL, value);
    wait_responses();
    control_bits = value & 32'h1F0;
    marks        = value[8];
  endtask

  // The marks bit is settled by a write of its own, so that the arm
  // starts with the records that the testbench expects.
  task automatic arm(input word_t enables);
    bit was_high = trigger_out;
    if (control_bits[8] != enables[8])
      write_control(enables & 32'h1F0);
    if (trigger_rises.size() != 0) begin
      check(trigger_out, "trigger output high until the arm");
      foreach (trigger_falls[i])
        check(trigger_falls[i] < trigger_rises[0], "trigger output fell before the arm");
    end
    offers.delete();
    trigger_rises.delete();
    trigger_falls.delete();
    pin_cycle = -1;
    write_control(enables | ARM);
    check(!was_high || trigger_falls.size() != 0, "trigger output low after the arm");
  endtask

  task automatic fire_register(input word_t enables);
    register_low = cycle;
    write_control(enables | FIRE);
    register_high = cycle;
  endtask

  task automatic capture_state(output int state, output word_t value);
    reg_value(TRACE_STATUS, value);
    state = int'(value[1:0]);
  endtask

  // Stopped is accepted only from a read answered after the snapshot that
  // showed the end marker of the current capture.
  function automatic int armed_number();
    foreach (offers[i])
      if (offers[i].entry[34])
        return int'(offers[i].entry[3:0]);
    return -1;
  endfunction

  task automatic state_expect(input int state, input string what);
    word_t value;
    reg_value(TRACE_STATUS, value);
    if (value[1:0] != 2'(state))
      error($sformatf("%s: TRACE_STATUS %08h, expected state %0d", what, value, state));
  endtask

  task automatic wait_stopped(output word_t value);
    int limit  = cycle + WAIT_LIMIT;
    int state  = 0;
    int number = armed_number();
    value = '0;
    while (state != STATE_STOPPED && cycle < limit) begin
      capture_state(state, value);
      if (state == STATE_STOPPED && number >= 0 &&
          (ended_shown[number] < 0 || ended_shown[number] >= cycle))
        error($sformatf("stopped before a snapshot showed capture %0d ended", number));
    end
    check(state == STATE_STOPPED, $sformatf("capture never stopped (status %08h)", value));
  endtask

  function automatic int find_latency();
    int found = -1;
    for (int latency = 0; latency < 16; latency++) begin
      int agreed = 0;
      int records = 0;
      foreach (offers[i])
        if (offers[i].entry[32]) begin
          records++;
          agreed += offers[i].entry[31:0] == formed[(offers[i].cycle - latency) % RING];
        end
      if (records > 20 && agreed == records)
        found = found < 0 ? latency : -2;
    end
    return found;
  endfunction

  // Checks the stream of the capture armed last against the records formed,
  // and returns the count of dropped records that TRACE_DROPPED must show.
  function automatic int analyse(input string name, input source_t source, input int post,
                                 input word_t pattern, input word_t mask,
                                 input word_t sequence_number, input bit calibrate,
                                 input bit end_expected);
    int start_index   = -1;
    int start_cycle;
    int accept_cycle  = -1;
    int first_formed;
    int trigger_cycle = -1;
    int flag_cycle    = -1;
    int last_id       = -1;
    int accepted      = 0;
    int flagged       = 0;
    int flag_wanted   = -1;
    int end_accepted  = -1;

    foreach (offers[i])
      if (offers[i].entry[34] && start_index < 0)
        start_index = i;
    if (start_index < 0) begin
      error($sformatf("%s: no start marker", name));
      return 0;
    end
    start_cycle = offers[start_index].cycle;
    for (int i = start_index; i < offers.size() && accept_cycle < 0; i++)
      if (offers[i].accepted)
        accept_cycle = offers[i].cycle;
    if (accept_cycle > start_cycle)
      seen_start_waits++;
    for (int i = start_index; i < offers.size() && flag_cycle < 0; i++)
      if (offers[i].entry[33] && offers[i].entry[32])
        flag_cycle = offers[i].cycle - RECORD_LATENCY;

    if (calibrate) begin
      automatic int latency = find_latency();
      $display("  measured record latency %0d cycles, first record %0d cycles after the start marker",
               latency, flag_cycle - start_cycle);
      if (latency != RECORD_LATENCY || flag_cycle - start_cycle != START_OFFSET)
        error($sformatf("%s: record latency %0d and start offset %0d, expected %0d and %0d",
                        name, latency, flag_cycle - start_cycle, RECORD_LATENCY, START_OFFSET));
    end
    first_formed = start_cycle + START_OFFSET;

    // Trigger cycle from its source
    case (source)
      SOURCE_PATTERN:
        for (int id = first_formed; id < cycle && trigger_cycle < 0; id++)
          if (((formed[id % RING] ^ pattern) & mask) == 0)
            trigger_cycle = id;
      SOURCE_SEQUENCE:
        if (dispatch_cycle.exists(sequence_number))
          trigger_cycle = dispatch_cycle[sequence_number];
      SOURCE_PIN:
        trigger_cycle = pin_cycle;
      SOURCE_REGISTER: begin
        trigger_cycle = flag_cycle;
        if (flag_cycle < register_low || flag_cycle > register_high)
          error($sformatf("%s: trigger record of cycle %0d outside the write, %0d to %0d", name,
                          flag_cycle, register_low, register_high));
      end
      default: ;
    endcase
    if (source != SOURCE_NONE && trigger_cycle < 0)
      error($sformatf("%s: no trigger cycle for source %s", name, source.name()));
    if (source != SOURCE_NONE && trigger_cycle + RECORD_LATENCY > accept_cycle &&
        flag_cycle != trigger_cycle)
      error($sformatf("%s: trigger flag on the record of cycle %0d, trigger at %0d", name,
                      flag_cycle, trigger_cycle));

    // Trigger output from the cycle in which the trigger record is offered
    if ((source == SOURCE_NONE) != (trigger_rises.size() == 0) || trigger_rises.size() > 1)
      error($sformatf("%s: trigger output rose %0d times", name, trigger_rises.size()));
    if (source != SOURCE_NONE && trigger_rises.size() != 0 &&
        trigger_rises[0] != trigger_cycle + RECORD_LATENCY) begin
      trigger_output_late++;
      if (trigger_output_late <= 3)
        $display("  %s: trigger output rose at cycle %0d, trigger at %0d", name,
                 trigger_rises[0], trigger_cycle);
    end

    // Records in cycle order, none ahead of the start marker, then the end
    for (int i = start_index + 1; i < offers.size(); i++) begin
      automatic offer_t item = offers[i];
      automatic int     id   = item.cycle - RECORD_LATENCY;
      if (end_accepted >= 0)
        error($sformatf("%s: entry %09h after the end marker at cycle %0d", name, item.entry,
                        item.cycle));
      if (item.entry[34]) begin
        if (item.cycle > accept_cycle || item.entry != offers[start_index].entry)
          error($sformatf("%s: second start marker at cycle %0d", name, item.cycle));
      end else if (item.entry[35]) begin
        if (item.entry[34:32] != 3'b000 && item.entry[34:32] != 3'b010 ||
            item.entry[31:0] != 32'(offers[start_index].entry[3:0]))
          error($sformatf("%s: end marker %09h", name, item.entry));
        if (item.accepted)
          end_accepted = i;
      end else if (!item.entry[32]) begin
        error($sformatf("%s: unexpected marker %09h at cycle %0d", name, item.entry, item.cycle));
      end else begin
        if (item.cycle <= accept_cycle)
          error($sformatf("%s: record offered at cycle %0d ahead of the start marker taken at %0d",
                          name, item.cycle, accept_cycle));
        if (id <= last_id || id < first_formed)
          error($sformatf("%s: record of cycle %0d out of order", name, id));
        if (cycle - id >= RING)
          error($sformatf("%s: capture longer than the testbench keeps", name));
        else if (item.entry[31:0] !== formed[id % RING])
          error($sformatf("%s: cycle %0d record %08h, expected %08h", name, id, item.entry[31:0],
                          formed[id % RING]));
        last_id = id;
        if (item.accepted)
          accepted++;
        else
          seen_drops++;
        if (item.entry[2:0] == 3'd7) begin
          seen_marks++;
        end else begin
          for (int bank = 0; bank < BANKS; bank++)
            seen_codes[item.entry[3 * bank +: 3]]++;
          for (int lane = 0; lane < LANES; lane++)
            seen_states[item.entry[2 * lane + 24 +: 2]]++;
        end
      end
    end
    if (end_accepted < 0 && end_expected)
      error($sformatf("%s: no end marker taken", name));

    // Post-trigger count, and the flag on the first entry taken from the trigger on
    if (source != SOURCE_NONE && trigger_cycle >= 0) begin
      if (source == SOURCE_PATTERN && calibrate && trigger_cycle != first_formed)
        error($sformatf("%s: zero mask fired at cycle %0d, first record %0d", name,
                        trigger_cycle, first_formed));
      if (last_id != trigger_cycle + post)
        error($sformatf("%s: last record of cycle %0d, trigger %0d and post count %0d", name,
                        last_id, trigger_cycle, post));
      for (int i = start_index + 1; i < offers.size(); i++) begin
        automatic bit at_trigger = !offers[i].entry[32] ||
                                   offers[i].cycle - RECORD_LATENCY >= trigger_cycle;
        if (offers[i].entry[33] && !at_trigger)
          error($sformatf("%s: trigger flag on the record of cycle %0d before the trigger", name,
                          offers[i].cycle - RECORD_LATENCY));
        if (offers[i].accepted && at_trigger && flag_wanted < 0 && !offers[i].entry[34])
          flag_wanted = i;
        if (offers[i].accepted && offers[i].entry[33]) begin
          flagged++;
          flag_moved = !offers[i].entry[32] || offers[i].cycle - RECORD_LATENCY != trigger_cycle;
          if (flag_moved)
            seen_flag_moves++;
          if (i != flag_wanted)
            error($sformatf("%s: trigger flag taken at cycle %0d, expected at %0d", name,
                            offers[i].cycle, flag_wanted < 0 ? -1 : offers[flag_wanted].cycle));
        end
      end
      if (flagged != 1)
        error($sformatf("%s: %0d trigger flags taken", name, flagged));
    end else begin
      foreach (offers[i])
        if (offers[i].entry[33])
          error($sformatf("%s: trigger flag without a trigger at cycle %0d", name, offers[i].cycle));
    end

    return last_id < first_formed ? 0 : last_id - first_formed + 1 - accepted;
  endfunction

  // Capture checks run in one process, so that they are built only once
  bit      capture_request = 0;
  string   request_name;
  source_t request_source;
  int      request_post;
  word_t   request_pattern;
  word_t   request_mask;
  word_t   request_sequence;
  bit      request_calibrate;

  task automatic finish_capture(input string name, input source_t source, input int post,
                                input word_t pattern, input word_t mask,
                                input word_t sequence_number, input bit calibrate);
    request_name      = name;
    request_source    = source;
    request_post      = post;
    request_pattern   = pattern;
    request_mask      = mask;
    request_sequence  = sequence_number;
    request_calibrate = calibrate;
    capture_request   = 1;
    while (capture_request)
      @(negedge clk);
  endtask

  initial forever begin
    word_t value;
    @(negedge clk);
    if (capture_request) begin
      flag_moved = 0;
      wait_stopped(value);
      check_stopped(request_name, request_source,
                    analyse(request_name, request_source, request_post, request_pattern,
                            request_mask, request_sequence, request_calibrate, 1));
      capture_request = 0;
    end
  end

  function automatic word_t source_bits(input source_t source);
    return source == SOURCE_NONE ? 0 : 32'h10 << (int'(source) - 1);
  endfunction

  // Registers after a stop, then every record read back in random pieces
  task automatic check_stopped(input string name, input source_t source, input int dropped);
    word_t value;
    int    first = 0;
    reg_value(TRACE_STATUS, value);
    check(value === (source_bits(source) | also_fired | 32'(wrapped) << 2 | STATE_STOPPED),
          $sformatf("%s: TRACE_STATUS %08h", name, value));
    if (value[1:0] != 2'(STATE_STOPPED)) begin
      write_control(STOP);
      wait_stopped(value);
      return;
    end
    reg_expect(TRACE_WRITE_ADDR, 32'(write_address), name);
    reg_expect(TRACE_TRIGGER_ADDR, {trigger_valid, flag_moved, 6'd0, trigger_address}, name);
    reg_expect(TRACE_DROPPED, 32'(dropped), name);
    while (first < int'(write_address)) begin
      automatic int count = 1 + $urandom % 256;
      trace_read(first, count, ST_OK, 0, 1, $sformatf("%s readback at %0d", name, first));
      first += count;
    end
    wait_responses();
  endtask

  task automatic trace_read(input int first, input int count, input logic [7:0] status_code,
                            input bit cut_allowed, input bit issued, input string name);
    expectation item;
    packet_t    records;
    for (int i = 0; i < count; i++)
      records.push_back(stored(24'(first + i)));
    if (issued)
      command_queue.push_back({9'(count), 24'(first)});
    send('{header(OP_TRACE_READ, 0, 2), first, count});
    item = expect_words(EXPECT_READ, name, records);
    item.status_code = status_code;
    item.cut_allowed = cut_allowed;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_registers();
    int    baseline = errors;
    word_t addresses [5] = '{TRACE_PATTERN, TRACE_MASK, TRACE_SEQUENCE, TRACE_POST_COUNT,
                             TRACE_CONTROL};
    word_t values    [5] = '{32'hA5C3_0F81, 32'h7E00_FF0F, 32'h0100_0007, 32'h00AB_CDEF,
                             32'h0000_01F0};
    for (word_t address = TRACE_CONTROL; address <= TRACE_DROPPED; address++)
      reg_expect(address, 0, "reset value");
    reg_read(32'h029, 32'h0, ST_BAD_ADDRESS);
    foreach (addresses[i]) begin
      reg_write(addresses[i], values[i]);
      reg_expect(addresses[i], values[i], "read back");
    end
    for (word_t address = TRACE_STATUS; address <= TRACE_DROPPED; address++)
      if (address < TRACE_PATTERN || address > TRACE_POST_COUNT) begin
        reg_write(address, 32'hFFFF_FFFF);
        reg_expect(address, 0, "read-only register after a write");
      end
    reg_write(TRACE_CONTROL, 32'hFFFF_FFF0);
    reg_expect(TRACE_CONTROL, 32'h0000_01F0, "TRACE_CONTROL keeps bits 8:4");
    reg_write(TRACE_CONTROL, 32'h0000_0106);
    reg_expect(TRACE_CONTROL, 32'h0000_0100, "self-clearing stop and trigger");
    reg_expect(TRACE_STATUS, 0, "stop and trigger while idle");
    check(!trigger_out, "trigger output after a trigger while idle");
    reg_write(TRACE_CONTROL, 32'h0000_0101);
    reg_expect(TRACE_CONTROL, 32'h0000_0100, "self-clearing arm");
    reg_write(TRACE_CONTROL, STOP);
    reg_write(TRACE_POST_COUNT, 0);
    control_bits = '0;
    marks        = 0;
    wait_responses();
    finish_test("trace registers", baseline);
  endtask

  task automatic set_trigger(input word_t pattern, input word_t mask,
                             input word_t sequence_number, input int post);
    reg_write(TRACE_PATTERN, pattern);
    reg_write(TRACE_MASK, mask);
    reg_write(TRACE_SEQUENCE, sequence_number);
    reg_write(TRACE_POST_COUNT, post);
  endtask

  task automatic bad_pose(input word_t sequence_number);
    send(pose_packet(8'd9, sequence_number, '0));
    void'(expect_words(EXPECT_ANY, "pose without a lane",
                       '{header(OP_POSE, ST_OK, 2), sequence_number, 0}));
  endtask

  bit    drop_trigger = 0;
  bit    flip_pose    = 1;
  word_t also_fired   = 0;

  // Poses run before and after the arm. The sequence source fires on the
  // seventh pose, after a pose with the same number that never reaches a lane
  // and one whose number differs only in bit 31.
  task automatic run_capture(input string name, input source_t source, input word_t enables,
                             input int post, input word_t pattern, input word_t mask,
                             input bit calibrate);
    int    baseline = errors;
    word_t sequence_number = sequence_next + 6;
    set_trigger(pattern, mask, sequence_number, post);
    poses(4, 10, 60);
    arm(enables);
    poses(2, 10, 60);
    bad_pose(sequence_number);
    if (flip_pose) begin
      dispatch_queue.push_back(sequence_number ^ 32'h8000_0000);
      send(pose_packet(8'd3, sequence_number ^ 32'h8000_0000, '0));
      void'(expect_words(EXPECT_ANY, "pose with the upper sequence bit flipped",
                         '{header(OP_POSE, ST_OK, 2), sequence_number ^ 32'h8000_0000, 0}));
    end
    poses(6, 10, 60);
    case (source)
      SOURCE_PIN: begin
        automatic int mode = ready_mode;
        idle($urandom % 200);
        if (drop_trigger)
          ready_mode = 3;
        pulse_pin();
        idle(5 + $urandom % 20);
        pulse_pin();
        ready_mode = mode;
      end
      SOURCE_REGISTER: begin
        idle($urandom % 200);
        fire_register(enables);
      end
      default: ;
    endcase
    wait_responses();
    finish_capture(name, source, post, pattern, mask, sequence_number, calibrate);
    wait_lanes_idle();
    finish_test(name, baseline);
  endtask

  function automatic void random_pattern(output word_t pattern, output word_t mask);
    int bank = $urandom % BANKS;
    int lane = $urandom % LANES;
    case ($urandom % 3)
      0: begin
        pattern = 32'd5 << (3 * bank);
        mask    = 32'd7 << (3 * bank);
      end
      1: begin
        pattern = 32'd3 << (2 * lane + 24);
        mask    = 32'd3 << (2 * lane + 24);
      end
      default: begin
        pattern = 32'(lane + 1) << (3 * bank) | 32'd2 << (2 * lane + 24);
        mask    = 32'd7 << (3 * bank) | 32'd3 << (2 * lane + 24);
      end
    endcase
  endfunction

  task automatic test_sources();
    word_t pattern;
    word_t mask;
    ready_mode = 0;
    run_capture("zero mask fires on the first record", SOURCE_PATTERN, ENABLE_PATTERN,
                300, 32'hFFFF_FFFF, 0, 1);
    for (int round = 0; round < 3; round++) begin
      random_pattern(pattern, mask);
      ready_mode = round;
      run_capture($sformatf("pattern %08h mask %08h", pattern, mask), SOURCE_PATTERN,
                  ENABLE_PATTERN | (round == 1 ? POSE_MARKS : 0), 50 + $urandom % 1500,
                  pattern, mask, 0);
    end
    ready_mode = 1;
    run_capture("pattern on a mark record", SOURCE_PATTERN, ENABLE_PATTERN | POSE_MARKS,
                $urandom % 400, 32'h0000_0007, 32'h0000_00FF, 0);
    run_capture("sequence with marks", SOURCE_SEQUENCE, ENABLE_SEQUENCE | POSE_MARKS,
                $urandom % 800, 0, 0, 0);
    flip_pose  = 0;
    also_fired = source_bits(SOURCE_PATTERN);
    run_capture("sequence and pattern in one cycle", SOURCE_SEQUENCE,
                ENABLE_SEQUENCE | ENABLE_PATTERN | POSE_MARKS, $urandom % 400,
                {sequence_next[23:0] + 24'd6, 5'd0, 3'd7}, 32'hFFFF_FFFF, 0);
    flip_pose  = 1;
    also_fired = 0;
    ready_mode = 2;
    run_capture("sequence", SOURCE_SEQUENCE, ENABLE_SEQUENCE | ENABLE_REGISTER,
                $urandom % 800, 0, 0, 0);
    run_capture("pin, second pulse ignored", SOURCE_PIN, ENABLE_PIN,
                $urandom % 800, 0, 0, 0);
    ready_mode = 0;
    run_capture("register", SOURCE_REGISTER, ENABLE_REGISTER, $urandom % 800, 0, 0, 0);
    run_capture("post count zero", SOURCE_PIN, ENABLE_PIN | POSE_MARKS, 0, 0, 0, 0);
    drop_trigger = 1;
    run_capture("trigger record dropped", SOURCE_PIN, ENABLE_PIN, 40, 0, 0, 0);
    run_capture("trigger flag on the end marker", SOURCE_PIN, ENABLE_PIN, 0, 0, 0, 0);
    drop_trigger = 0;
    ready_mode   = 2;
    run_capture("long stretches without capture_ready", SOURCE_PIN,
                ENABLE_PIN | ENABLE_PATTERN, 3000, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 0);
    ready_mode = 1;
  endtask

  // Bit 2 fires only with bit 7 in the same write or already set
  task automatic test_register_enable();
    int    baseline = errors;
    set_trigger(0, 0, 0, 20);
    arm(0);
    write_control(FIRE);
    idle(50);
    reg_expect(TRACE_STATUS, STATE_ARMED, "register trigger without bit 7");
    check(!trigger_out && trigger_rises.size() == 0, "trigger output without bit 7");
    write_control(ENABLE_REGISTER);
    idle(30);
    reg_expect(TRACE_STATUS, STATE_ARMED, "bit 7 alone");
    fire_register(0);
    finish_capture("register trigger with bit 7 set before", SOURCE_REGISTER, 20, 0, 0, 0, 0);
    finish_test("register trigger needs bit 7", baseline);
  endtask

  // Re-arm while armed, stop, then re-arm from triggered and from stopped
  task automatic test_stop_and_rearm();
    int    baseline = errors;
    word_t value;
    ready_mode = 1;
    set_trigger(0, 0, 0, 100_000);
    poses(6, 20, 80);
    arm(0);
    idle(100);
    arm(0);
    idle(300);
    write_control(STOP);
    finish_capture("stop while armed", SOURCE_NONE, 0, 0, 0, 0, 0);
    arm(ENABLE_PIN);
    idle(100);
    pulse_pin();
    idle(200);
    reg_expect(TRACE_STATUS, source_bits(SOURCE_PIN) | STATE_TRIGGERED, "triggered");
    check(trigger_out, "trigger output while triggered");
    reg_write(TRACE_POST_COUNT, 150);
    arm(ENABLE_REGISTER);
    idle(120);
    fire_register(ENABLE_REGISTER);
    finish_capture("re-armed while triggered", SOURCE_REGISTER, 150, 0, 0, 0, 0);
    arm(ENABLE_PIN);
    pulse_pin();
    finish_capture("re-armed while stopped", SOURCE_PIN, 150, 0, 0, 0, 0);
    write_control(ARM | STOP);
    state_expect(STATE_ARMED, "arm and stop in one write");
    check(!trigger_out, "trigger output after an arm and stop");
    trigger_rises.delete();
    trigger_falls.delete();
    write_control(STOP);
    wait_stopped(value);
    wait_lanes_idle();
    finish_test("stop and re-arm", baseline);
  endtask

  // Capture goes on through a link loss
  task automatic test_capture_link_loss();
    int baseline = errors;
    set_trigger(0, 0, 0, 120);
    poses(4, 20, 60);
    arm(ENABLE_PIN);
    wait_lanes_idle();
    wait_responses();
    @(negedge clk);
    link_up = 1'b0;
    idle(30);
    link_up = 1'b1;
    idle(20);
    pulse_pin();
    finish_capture("capture through a link loss", SOURCE_PIN, 120, 0, 0, 0, 0);
    finish_test("capture through a link loss", baseline);
  endtask

  // The end snapshot is held back, so stopped must wait for it
  task automatic test_late_snapshot();
    int    baseline = errors;
    lag_low  = 600;
    lag_high = 700;
    set_trigger(0, 0, 0, 40);
    arm(ENABLE_REGISTER);
    fire_register(ENABLE_REGISTER);
    finish_capture("late snapshot", SOURCE_REGISTER, 40, 0, 0, 0, 0);
    lag_low  = 3;
    lag_high = 40;
    finish_test("stopped only after the end snapshot", baseline);
  endtask

  // Status by capture state, and a read across the end of the buffer
  task automatic test_read_status();
    int    baseline = errors;
    word_t value;
    trace_read(32'h00FF_FFF0, 40, ST_OK, 0, 1, "read across the end");
    trace_read(32'h1234_5678, 3, ST_OK, 0, 1, "first address modulo 2^24");
    set_trigger(0, 0, 0, 200_000);
    arm(0);
    trace_read(0, 9, ST_ABORTED, 0, 0, "read while armed");
    wait_responses();
    reg_expect(TRACE_STATUS, STATE_ARMED, "capture goes on after an aborted read");
    write_control(ENABLE_REGISTER | FIRE);
    trace_read(3, 256, ST_ABORTED, 0, 0, "read while triggered");
    wait_responses();
    reg_expect(TRACE_STATUS, source_bits(SOURCE_REGISTER) | STATE_TRIGGERED,
               "capture goes on while triggered");
    write_control(STOP);
    wait_stopped(value);
    sdram_down();
    trace_read(0, 7, ST_IN_RESET, 0, 0, "read with the SDRAM side in reset");
    wait_responses();
    reg_expect(TRACE_WRITE_ADDR, 32'(snapshot_sent[23:0]), "write address kept in an SDRAM reset");
    offers.delete();
    write_control(ARM);
    trace_up = 1'b1;
    idle(50);
    check(offers.size() == 0, "arm while the SDRAM side is in reset was not ignored");
    state_expect(STATE_IDLE, "idle after an SDRAM reset");
    trace_read(77, 5, ST_OK, 0, 1, "read while idle");
    finish_test("readback status", baseline);
  endtask

  // Counts are judged on the whole payload word. A refused read, with capture
  // idle, gets one BAD_PACKET word and sends the SDRAM side no command.
  task automatic test_read_bad_counts();
    int    baseline  = errors;
    word_t refused[] = '{32'h8000_0001, 32'h0001_0001, 32'h0, 32'd257, 32'hFFFF_FFFF};
    state_expect(STATE_IDLE, "capture idle for the refused reads");
    foreach (refused[i]) begin
      send('{header(OP_TRACE_READ, 0, 2), 32'd0, refused[i]});
      expect_packet('{32'h4002_0000});
    end
    trace_read(0, 1, ST_OK, 0, 1, "read after the refused counts");
    finish_test("refused record counts", baseline);
  endtask

  // The arm behind a slow read acts only after its last record
  task automatic test_read_then_arm();
    int    baseline = errors;
    word_t value;
    int    start_cycle = -1;
    set_trigger(0, 0, 0, 30);
    arm(ENABLE_REGISTER);
    fire_register(ENABLE_REGISTER);
    wait_stopped(value);
    record_percent = 15;
    offers.delete();
    trigger_rises.delete();
    trace_read(0, 256, ST_OK, 0, 1, "slow read ahead of an arm");
    reg_write(TRACE_CONTROL, ARM | ENABLE_REGISTER);
    wait_responses();
    record_percent = 70;
    foreach (offers[i])
      if (offers[i].entry[34] && start_cycle < 0)
        start_cycle = offers[i].cycle;
    check(start_cycle > last_record_cycle,
          $sformatf("start marker at cycle %0d, last record of the read at %0d", start_cycle,
                    last_record_cycle));
    write_control(STOP);
    wait_stopped(value);
    finish_test("arm after a read waits for it", baseline);
  endtask

  task automatic wait_records(input int count);
    int limit = cycle + WAIT_LIMIT;
    while (records_sent < count && cycle < limit)
      @(negedge clk);
    check(records_sent >= count, "records never arrived");
  endtask

  // SDRAM resets in a read, after its header is sent, with the header in the
  // output slice, and before the writer reaches the read
  task automatic test_read_cut();
    int baseline = errors;
    records_sent   = 0;
    record_percent = 5;
    trace_read(40, 200, ST_OK, 1, 1, "read cut after its header");
    wait_records(6);
    check(header_cycle >= 0 && arriving.size() > 0, "header sent before the cut");
    sdram_reset(40);
    wait_responses();
    state_expect(STATE_IDLE, "idle after an SDRAM reset in a read");
    records_sent = 0;
    hold_mode    = 1;
    trace_read(0, 100, ST_OK, 1, 1, "read cut with its header in the output slice");
    wait_records(3);
    idle(20);
    sdram_reset(40);
    idle(10);
    hold_mode = 0;
    wait_responses();
    records_sent = 0;
    hold_mode    = 1;
    send('{header(OP_REG_READ, 0, 1), TRACE_MASK});
    expect_packet('{header(OP_REG_READ, ST_OK, 1), 0});
    trace_read(0, 50, ST_ABORTED, 0, 1, "read cut behind a waiting response");
    wait_records(1);
    idle(20);
    sdram_reset(40);
    idle(10);
    hold_mode      = 0;
    record_percent = 70;
    trace_read(9, 30, ST_OK, 0, 1, "read after a cut");
    finish_test("SDRAM reset in a read", baseline);
  endtask

  // A link loss in a read, and a request while the cut read still drains
  task automatic test_read_link_loss();
    int         baseline = errors;
    expectation after;
    records_sent   = 0;
    record_percent = 3;
    trace_read(100, 150, ST_OK, 1, 1, "read cut by a link loss");
    wait_records(10);
    lose_link(0);
    send('{header(OP_REG_READ, 0, 1), TRACE_PATTERN});
    after = expect_words(EXPECT_EXACT, "request after the link loss",
                         '{header(OP_REG_READ, ST_OK, 1), 0});
    wait_done(after);
    check(records_sent == 150 && after.done_cycle > last_record_cycle,
          $sformatf("request answered at cycle %0d, %0d records of the cut read, last at %0d",
                    after.done_cycle, records_sent, last_record_cycle));
    record_percent = 70;
    trace_read(12, 40, ST_OK, 0, 1, "first read after the link loss");
    finish_test("link loss in a read", baseline);
  endtask

  // A core reset in a read and in a triggered capture, then an access at once
  task automatic test_core_reset();
    int baseline = errors;
    set_trigger(32'h1111, 32'h2222, 32'h3333, 200_000);
    write_control(POSE_MARKS | ENABLE_PATTERN);
    records_sent   = 0;
    record_percent = 5;
    hold_mode      = 1;
    trace_read(0, 100, ST_OK, 1, 1, "read cut by a core reset");
    wait_records(1);
    idle(30);
    core_reset(10);
    hold_mode      = 0;
    record_percent = 70;
    for (word_t address = TRACE_CONTROL; address <= TRACE_DROPPED; address++)
      reg_expect(address, 0, "reset value after a core reset");
    trace_read(5, 10, ST_OK, 0, 1, "read after a core reset");
    wait_responses();
    arm(ENABLE_REGISTER);
    fire_register(ENABLE_REGISTER);
    idle(20);
    check(trigger_out, "trigger output before the reset");
    core_reset(3);
    send('{header(OP_REG_READ, 0, 1), TRACE_STATUS});
    expect_packet('{header(OP_REG_READ, ST_OK, 1), 0});
    check(!trigger_out, "trigger output low after a core reset");
    control_bits = '0;
    marks        = 0;
    finish_test("core reset", baseline);
  endtask

  // Capture returns to idle, and every record offered into the reset counts
  task automatic test_sdram_reset_capture();
    int    baseline = errors;
    word_t dropped;
    int    accepted = 0;
    int    offered  = 0;
    ready_mode = 1;
    poses(6, 20, 80);
    arm(0);
    idle(300);
    sdram_reset(100);
    idle(20);
    state_expect(STATE_IDLE, "idle after an SDRAM reset in a capture");
    reg_value(TRACE_DROPPED, dropped);
    foreach (offers[i])
      if (offers[i].entry[32]) begin
        offered++;
        accepted += offers[i].accepted;
      end
    check(dropped >= offered - accepted,
          $sformatf("TRACE_DROPPED %0d, %0d records offered and %0d taken", dropped, offered,
                    accepted));
    wait_lanes_idle();
    finish_test("SDRAM reset in a capture", baseline);
  endtask

  // TRACE_DROPPED stops at 2^32 - 1. Drops alone would take 2^32 core
  // cycles to get there, more than four hours of this bench, so the count is
  // forced to just below its limit while every record is being refused, and
  // released at once. One drop a cycle is taken past the limit, then two in
  // one cycle from one below it: a refused record as trace_up falls.
  bit saw_double_drop = 0;

  always @(posedge clk)
    if (rst_n && dut.u_trace_capture.drops == 2'd2)
      saw_double_drop = 1;

  task automatic test_dropped_saturation();
    int    baseline = errors;
    word_t value;
    ready_mode = 0;
    set_trigger(0, 0, 0, 0);
    arm(0);
    idle(40);
    ready_mode = 3;
    idle(10);
    @(negedge clk);
    force dut.u_trace_capture.dropped = 32'hFFFF_FFF0;
    @(negedge clk);
    release dut.u_trace_capture.dropped;
    idle(40);
    reg_expect(TRACE_DROPPED, 32'hFFFF_FFFF, "one drop a cycle past the limit");

    saw_double_drop = 0;
    @(negedge clk);
    force dut.u_trace_capture.dropped = 32'hFFFF_FFFE;
    #1 release dut.u_trace_capture.dropped;
    trace_up = 1'b0;
    sdram_forget(0);
    idle(5);
    check(saw_double_drop, "no cycle with two drops as trace_up fell");
    reg_expect(TRACE_DROPPED, 32'hFFFF_FFFF, "two drops in one cycle from the limit minus one");
    trace_up = 1'b1;
    idle(20);

    ready_mode = 0;
    arm(0);
    reg_expect(TRACE_DROPPED, 0, "arm after a saturated count");
    write_control(STOP);
    wait_stopped(value);
    finish_test("TRACE_DROPPED saturates", baseline);
  endtask

  // A capture past the end of the buffer, stopped by bit 1
  task automatic test_wrap();
    int    baseline = errors;
    word_t value;
    ready_mode = 0;
    set_trigger(0, 0, 0, 0);
    arm(0);
    while (!(wrapped && write_address >= 24'd1000) && cycle < 19_000_000)
      idle(1000);
    write_control(STOP);
    wait_stopped(value);
    check(value === 32'h0000_0007, $sformatf("TRACE_STATUS %08h after a wrap", value));
    reg_expect(TRACE_WRITE_ADDR, 32'(write_address), "write address after a wrap");
    reg_expect(TRACE_DROPPED, 0, "no drops with capture_ready high");
    trace_read(int'(write_address) - 100, 200, ST_OK, 0, 1, "read across the oldest record");
    trace_read(32'h00FF_FF80, 256, ST_OK, 0, 1, "read across the end of a wrapped buffer");
    finish_test("capture past the end of the buffer", baseline);
  endtask

  // ==========================================================================
  // Model counterexamples
  // ==========================================================================

  task automatic wait_start_taken(input int number);
    int limit = cycle + WAIT_LIMIT;
    while (capture_number != number && cycle < limit)
      @(negedge clk);
    check(capture_number == number, $sformatf("start marker of capture %0d never taken", number));
  endtask

  task automatic wait_end_handled(input int number);
    int limit = cycle + WAIT_LIMIT;
    while (!(ended && int'(sdram_fields()[53:50]) == number) && cycle < limit)
      @(negedge clk);
    check(ended && int'(sdram_fields()[53:50]) == number,
          $sformatf("end marker of capture %0d never handled", number));
  endtask

  task automatic wait_end_waiting();
    int limit = cycle + WAIT_LIMIT;
    while (!(capture_valid && !capture_ready && capture_entry[35]) && cycle < limit)
      @(negedge clk);
    check(capture_valid && capture_entry[35], "end marker never waited");
  endtask

  function automatic logic [35:0] marker(input bit is_end, input int number);
    return {is_end, !is_end, 2'b00, 28'd0, 4'(number)};
  endfunction

  // The markers taken, in order, from the entries offered since the last arm
  function automatic string markers_taken();
    string text = "";
    foreach (offers[i])
      if (offers[i].accepted && !offers[i].entry[32])
        text = {text, $sformatf(" %09h", offers[i].entry)};
    return text;
  endfunction

  task automatic trim_offers(input int number);
    while (offers.size() != 0 && offers[0].entry != marker(0, number))
      void'(offers.pop_front());
  endtask

  // A read lost on the link whose drain an SDRAM reset ends, with the reset
  // after the link loss and then before it
  task automatic test_drain_sdram_reset();
    int baseline = errors;
    int limit;
    for (int order = 0; order < 2; order++) begin
      records_sent   = 0;
      record_percent = 3;
      hold_mode      = order == 1;
      trace_read(100, 150, ST_OK, 1, 1, "read lost in its drain");
      wait_records(order == 0 ? 10 : 2);
      if (order == 0) begin
        lose_link(1);
      end else begin
        sdram_down();
        idle(10);
        lose_link(0);
      end
      hold_mode = 0;
      check(records_sent < 150, "last record of the lost read reached the core");

      // A drain that never ends holds the request port, so the SYNC is sent
      // with a limit and the run stops if it is never taken
      expect_packet('{header(OP_SYNC, ST_OK, 0)});
      outgoing.push_back('{header(OP_SYNC, 0, 0)});
      limit = cycle + WAIT_LIMIT;
      while (outgoing.size() != 0 && cycle < limit)
        @(negedge clk);
      if (outgoing.size() != 0) begin
        error("SYNC never taken after the reconnection");
        finish_test("trace_drain_sdram_reset", baseline);
        $display("%0d passed, %0d failed", passed, failed);
        $fatal(1, "request port held after the drain");
      end
      send('{header(OP_REG_READ, 0, 1), TRACE_PATTERN});
      expect_packet('{header(OP_REG_READ, ST_OK, 1), 0});
      trace_read(0, 6, ST_IN_RESET, 0, 0, "read with trace_up low after the drain");
      wait_responses();

      @(negedge clk);
      trace_up = 1'b1;
      record_percent = 70;
      trace_read(40 + order, 60, ST_OK, 0, 1, "first read after trace_up rises");
      wait_responses();
    end
    state_expect(STATE_IDLE, "capture idle after the SDRAM resets");
    finish_test("trace_drain_sdram_reset", baseline);
  endtask

  // A stop while the start marker waits sends the end marker as its own entry
  task automatic test_stop_while_start_waits();
    int    baseline = errors;
    int    limit;
    int    number;
    int    first_formed;
    int    stop_low;
    int    stop_high;
    word_t dropped;
    word_t value;
    ready_mode = 3;
    arm(0);
    idle(40);
    check(capture_valid && capture_entry[34], "start marker not waiting");
    number       = int'(capture_entry[3:0]);
    first_formed = offers.size() != 0 ? offers[0].cycle + START_OFFSET : cycle;

    stop_low = cycle;
    write_control(STOP);
    stop_high = cycle;

    // Release capture_ready only once the end marker is pending behind the start marker
    limit = cycle + 1000;
    while (!dut.u_trace_capture.end_pending && cycle < limit)
      @(negedge clk);
    check(dut.u_trace_capture.end_pending && capture_valid && capture_entry[34],
          "end marker never pending behind the waiting start marker");
    idle(40);
    ready_mode = 0;
    wait_stopped(value);

    check(value === 32'(STATE_STOPPED), $sformatf("TRACE_STATUS %08h", value));
    check(markers_taken() == $sformatf(" %09h %09h", marker(0, number), marker(1, number)),
          $sformatf("markers taken:%s", markers_taken()));
    foreach (offers[i])
      if (offers[i].entry[32])
        error($sformatf("record offered at cycle %0d while the start marker waited",
                        offers[i].cycle));
    reg_expect(TRACE_WRITE_ADDR, 0, "write address");
    reg_expect(TRACE_TRIGGER_ADDR, 0, "trigger address");

    // The stop takes effect within its write, so its record lies in that window
    reg_value(TRACE_DROPPED, dropped);
    check(int'(dropped) >= stop_low - first_formed + 1 &&
          int'(dropped) <= stop_high - first_formed + 1,
          $sformatf("TRACE_DROPPED %0d, records from cycle %0d to the stop between %0d and %0d",
                    dropped, first_formed, stop_low, stop_high));
    finish_test("trace_stop_while_start_waits", baseline);
  endtask

  // An arm while the end marker waits sends the new start marker after it
  task automatic test_arm_while_end_waits();
    int    baseline = errors;
    int    number;
    word_t value;
    ready_mode = 0;
    arm(0);
    idle(100);
    ready_mode = 3;
    idle(5);
    write_control(STOP);
    wait_end_waiting();
    number = int'(capture_entry[3:0]);

    // Armed without arm(), so that the offers keep the waiting end marker
    offers.delete();
    write_control(ARM);
    idle(100);
    check(capture_valid && capture_entry === marker(1, number), "end marker not still waiting");
    state_expect(STATE_ARMED, "armed while the end marker waits");
    ready_mode = 0;
    wait_end_handled(number);

    // The snapshot of the end can trail the new start marker, as it does
    // across the crossing, so it is sent with the fields of this cycle
    injected_snapshot = sdram_fields();
    snapshot_inject   = 1;
    wait_start_taken((number + 1) % 16);
    idle(20);
    check(ended_shown[number] >= 0, "end snapshot never sent");
    state_expect(STATE_ARMED, "armed after the end snapshot of the earlier capture");
    check(markers_taken() == $sformatf(" %09h %09h", marker(1, number), marker(0, (number + 1) % 16)),
          $sformatf("markers taken:%s", markers_taken()));

    idle(200);
    write_control(STOP);
    wait_stopped(value);
    check(value === 32'(STATE_STOPPED), $sformatf("TRACE_STATUS %08h", value));
    check(markers_taken() == $sformatf(" %09h %09h %09h", marker(1, number),
                                       marker(0, (number + 1) % 16), marker(1, (number + 1) % 16)),
          $sformatf("markers taken:%s", markers_taken()));
    reg_expect(TRACE_WRITE_ADDR, 32'(write_address), "write address of the second capture");
    finish_test("trace_arm_while_end_waits", baseline);
  endtask

  // Set when an arm takes effect with the end marker pending and a dropped
  // record's trigger flag carried in the same cycle
  bit arm_after_last = 0;

  always @(posedge clk)
    if (rst_n && dut.u_trace_capture.arm && dut.u_trace_capture.end_pending &&
        capture_valid && !capture_ready && capture_entry[33] && capture_entry[32])
      arm_after_last = 1;

  // The arm write is started at a sweep of offsets ahead of the pin pulse
  // until it lands in the cycle after the last record
  task automatic test_arm_after_last_record();
    int    baseline = errors;
    int    number   = -1;
    int    landed   = -1;
    word_t value;
    arm_after_last = 0;
    set_trigger(0, 0, 0, 0);
    for (int offset = 0; offset < 80 && !arm_after_last; offset++) begin
      ready_mode = 0;
      arm(ENABLE_PIN);
      idle(20);
      number     = capture_number;
      ready_mode = 3;
      idle(5);
      fork
        write_control(ARM | ENABLE_REGISTER);
        begin
          idle(offset);
          pulse_pin();
        end
      join
      idle(20);
      if (arm_after_last)
        landed = offset;
      else begin
        ready_mode = 0;
        offers.delete();
        write_control(STOP);
        wait_stopped(value);
        trigger_rises.delete();
        trigger_falls.delete();
      end
    end
    check(arm_after_last, "arm never landed in the cycle after the last record");
    $display("  arm after the last record with the pin %0d cycles behind the write", landed);

    check(!trigger_out, "trigger output high after the arm");
    trigger_rises.delete();
    trigger_falls.delete();
    idle(10);
    ready_mode = 0;
    wait_start_taken((number + 1) % 16);
    idle(200);
    check(markers_taken() == $sformatf(" %09h %09h", marker(0, number), marker(0, (number + 1) % 16)),
          $sformatf("markers taken:%s", markers_taken()));
    reg_expect(TRACE_STATUS, STATE_ARMED, "second capture before its trigger");
    reg_expect(TRACE_TRIGGER_ADDR, 0, "second capture before its trigger");
    check(!trigger_out, "trigger output before the second trigger");

    trim_offers((number + 1) % 16);
    reg_write(TRACE_POST_COUNT, 30);
    fire_register(ENABLE_REGISTER);
    finish_capture("trace_arm_after_last_record", SOURCE_REGISTER, 30, 0, 0, 0, 0);
    finish_test("trace_arm_after_last_record", baseline);
  endtask

  // The snapshot that shows the first end reaches the core after the re-arm,
  // and later snapshots are held until the second end marker is handled
  task automatic test_rearm_stale_snapshot();
    int baseline = errors;
    int number;
    ready_mode = 0;
    set_trigger(0, 0, 0, 20);
    arm(ENABLE_REGISTER);
    idle(50);
    number        = capture_number;
    snapshot_hold = 1;
    fire_register(ENABLE_REGISTER);
    wait_end_handled(number);
    injected_snapshot = sdram_fields();

    arm(ENABLE_REGISTER);
    wait_start_taken((number + 1) % 16);
    snapshot_inject = 1;
    idle(40);
    check(ended_shown[number] >= 0, "stale snapshot never sent");
    reg_expect(TRACE_STATUS, STATE_ARMED, "after the stale snapshot");

    fire_register(ENABLE_REGISTER);
    wait_end_handled((number + 1) % 16);
    idle(20);
    reg_expect(TRACE_STATUS, source_bits(SOURCE_REGISTER) | STATE_TRIGGERED,
               "end marker handled, its snapshot held back");
    snapshot_hold = 0;
    finish_capture("trace_rearm_stale_snapshot", SOURCE_REGISTER, 20, 0, 0, 0, 0);
    finish_test("trace_rearm_stale_snapshot", baseline);
  endtask

  // Capture number 15, an SDRAM reset, then capture number 0
  task automatic test_number_15_sdram_reset();
    int    baseline = errors;
    int    captures = 0;
    word_t value;
    ready_mode = 0;
    while (capture_number != 15 && captures < 20) begin
      arm(0);
      idle(30);
      write_control(STOP);
      wait_stopped(value);
      captures++;
    end
    check(capture_number == 15, $sformatf("capture number %0d", capture_number));

    sdram_reset(100);
    idle(100);
    state_expect(STATE_IDLE, "idle after the SDRAM reset");
    arm(0);
    wait_start_taken(0);
    idle(300);
    reg_expect(TRACE_STATUS, STATE_ARMED, "capture 0 after the SDRAM reset");

    write_control(STOP);
    wait_stopped(value);
    check(value === 32'(STATE_STOPPED), $sformatf("TRACE_STATUS %08h", value));
    reg_expect(TRACE_WRITE_ADDR, 32'(write_address), "write address of capture 0");
    finish_test("trace_number_15_sdram_reset", baseline);
  endtask

  // A request driven in the first cycle after a reset ends
  task automatic send_now(input packet_t words);
    foreach (words[i]) begin
      if (i != 0)
        @(negedge clk);
      req_valid = 1'b1;
      req_data  = words[i];
      req_first = i == 0;
      req_last  = i == words.size() - 1;
      #1;
      while (!req_ready) begin
        @(negedge clk);
        #1;
      end
      @(posedge clk);
    end
    @(negedge clk);
    req_valid = 1'b0;
    req_first = 1'b0;
    req_last  = 1'b0;
  endtask

  // A core reset ends in a read, then in a triggered capture, and the arm
  // arrives in the first cycle after it
  task automatic test_arm_after_core_reset();
    int    baseline = errors;
    word_t value;
    for (int round = 0; round < 2; round++) begin
      ready_mode = 0;
      set_trigger(0, 0, 0, 200_000);
      arm(ENABLE_PIN);
      idle(50);
      if (round == 0) begin
        write_control(STOP);
        wait_stopped(value);
        records_sent   = 0;
        record_percent = 5;
        hold_mode      = 1;
        trace_read(0, 100, ST_OK, 1, 1, "read cut by a core reset");
        wait_records(2);
      end else begin
        pulse_pin();
      end
      idle(30);
      if (round == 0)
        check(records_sent < 100, "read finished before the reset");
      else
        check(trigger_out, "capture not triggered before the reset");

      core_reset(10);
      hold_mode      = 0;
      record_percent = 70;
      control_bits   = ENABLE_REGISTER;
      marks          = 0;
      offers.delete();
      expect_packet('{header(OP_REG_WRITE, ST_OK, 0)});
      send_now('{header(OP_REG_WRITE, 0, 2), TRACE_CONTROL, ARM | ENABLE_REGISTER});
      wait_responses();
      wait_start_taken(1);
      check(offers.size() != 0 && offers[0].entry === marker(0, 1),
            $sformatf("first entry after the reset %09h", offers.size() != 0 ? offers[0].entry : 'x));

      idle(100);
      reg_write(TRACE_POST_COUNT, 25);
      fire_register(ENABLE_REGISTER);
      finish_capture($sformatf("trace_arm_after_core_reset round %0d", round), SOURCE_REGISTER,
                     25, 0, 0, 0, 0);
    end
    finish_test("trace_arm_after_core_reset", baseline);
  endtask

  // The dispatcher takes the last word of a TRACE_READ in the last cycle
  // before trace_up rises, then in the first cycle with trace_up high. The
  // take is found on the dispatcher itself, because the request slice holds
  // each word for a cycle after the port.
  task automatic test_read_first_cycle_after_sdram_reset();
    int         baseline = errors;
    expectation item;
    packet_t    records;
    hold_mode      = 0;
    record_percent = 70;
    for (int round = 0; round < 2; round++) begin
      sdram_down();
      idle(40);
      records.delete();
      for (int i = 0; i < 12; i++)
        records.push_back(stored(24'(300 + 20 * round + i)));
      if (round == 1)
        command_queue.push_back({9'd12, 24'(300 + 20 * round)});
      item = expect_words(EXPECT_READ, round == 0 ? "read taken as trace_up rises"
                                                  : "read taken in the first cycle of trace_up",
                          records);
      item.status_code = round == 0 ? ST_IN_RESET : ST_OK;

      send_now('{header(OP_TRACE_READ, 0, 2), 300 + 20 * round, 12});
      #1;
      while (!(dut.u_dispatch.payload_take && dut.u_dispatch.req_last)) begin
        @(negedge clk);
        #1;
      end
      if (round == 1) begin
        trace_up = 1'b1;
        #1;
        check(dut.u_dispatch.read_start, "read not started in the first cycle of trace_up");
      end else begin
        @(negedge clk);
        trace_up = 1'b1;
      end
      wait_responses();
    end
    finish_test("trace_read_first_cycle_after_sdram_reset", baseline);
  endtask

  // The arm that follows a read at once must leave the buffer under it alone
  task automatic test_arm_behind_read();
    int         baseline = errors;
    int         start_cycle = -1;
    word_t      value;
    packet_t    records;
    expectation item;
    ready_mode = 0;
    set_trigger(0, 0, 0, 30);
    arm(ENABLE_REGISTER);
    idle(100);
    fire_register(ENABLE_REGISTER);
    wait_stopped(value);
    check(write_address > 100, "too few records before the read");

    offers.delete();
    trigger_rises.delete();
    trigger_falls.delete();
    records_sent   = 0;
    record_percent = 10;
    for (int i = 0; i < 200; i++)
      records.push_back(stored(24'(i)));
    command_queue.push_back({9'd200, 24'd0});
    item = expect_words(EXPECT_READ, "read ahead of an arm", records);
    item.status_code = ST_OK;
    expect_packet('{header(OP_REG_WRITE, ST_OK, 0)});
    outgoing.push_back('{header(OP_TRACE_READ, 0, 2), 0, 200});
    outgoing.push_back('{header(OP_REG_WRITE, 0, 2), TRACE_CONTROL, ARM | ENABLE_REGISTER});
    control_bits = ENABLE_REGISTER;
    wait_responses();
    record_percent = 70;

    foreach (offers[i])
      if (offers[i].entry[34] && start_cycle < 0)
        start_cycle = offers[i].cycle;
    check(records_sent == 200 && start_cycle > last_record_cycle,
          $sformatf("start marker at cycle %0d, last record of the read at %0d", start_cycle,
                    last_record_cycle));
    write_control(STOP);
    wait_stopped(value);
    finish_test("trace_arm_behind_read", baseline);
  endtask

  // Every code, state and special case must have been met
  task automatic test_coverage();
    int baseline = errors;
    for (int code = 0; code < 6; code++)
      check(seen_codes[code] != 0, $sformatf("bank code %0d never recorded", code));
    check(seen_codes[6] == 0 && seen_codes[7] == 0, "bank code 6 or 7 in a cycle record");
    foreach (seen_states[state])
      check(seen_states[state] != 0, $sformatf("lane state %0d never recorded", state));
    check(seen_marks != 0, "no mark record");
    check(seen_drops != 0, "no record dropped");
    check(seen_flag_moves != 0, "trigger flag never moved");
    check(seen_start_waits != 0, "start marker never waited");
    $display("  %0d marks, %0d drops, %0d flag moves, %0d start marker waits", seen_marks,
             seen_drops, seen_flag_moves, seen_start_waits);
    finish_test("record codes and capture cases met", baseline);
  endtask

  initial begin
    foreach (ended_shown[i])
      ended_shown[i] = -1;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Reset falls after time zero so that asynchronous resets see an edge
  initial begin
    #1 rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n    = 1'b1;
    trace_up = 1'b1;
    repeat (5) @(negedge clk);

    dut.g_lane[0].u_lane.offer_percent = 30;
    dut.g_lane[1].u_lane.offer_percent = 30;
    dut.g_lane[2].u_lane.offer_percent = 30;
    dut.g_lane[3].u_lane.offer_percent = 30;
    if (wrap_run) begin
      test_wrap();
      $display("%0d passed, %0d failed", passed, failed);
      if (failed != 0)
        $fatal(1, "trace wrap test failed");
      $finish;
    end

    test_registers();
    load_map(8'd3, 32'h0000_0401);
    wait_responses();
    test_sources();
    test_register_enable();
    test_stop_and_rearm();
    test_late_snapshot();
    test_capture_link_loss();
    test_read_status();
    test_read_bad_counts();
    test_read_then_arm();
    test_read_cut();
    test_read_link_loss();
    test_sdram_reset_capture();
    test_dropped_saturation();
    test_core_reset();

    test_drain_sdram_reset();
    test_read_first_cycle_after_sdram_reset();
    test_stop_while_start_waits();
    test_arm_while_end_waits();
    test_arm_after_last_record();
    test_rearm_stale_snapshot();
    test_number_15_sdram_reset();
    test_arm_after_core_reset();
    test_arm_behind_read();

    test_coverage();

    if (trigger_output_late == 0) begin
      passed++;
      $display("PASS trigger output with the trigger record");
    end else begin
      failed++;
      $display("FAIL trigger output with the trigger record (%0d captures)",
               trigger_output_late);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "trace tests failed");
    $finish;
  end

endmodule
