// ----------------------------------------------------------------------------
// tb_core.sv: control-path unit tests of vcc_core
// ----------------------------------------------------------------------------

module tb_core;
  import vcc_pkg::*;
  import secded_pkg::*;

  typedef logic [31:0] word_t;
  typedef word_t       packet_t [$];

  localparam int CYCLE_LIMIT = 20000;

  // ==========================================================================
  // Core and clock
  // ==========================================================================

  logic        clk       = 1'b0;
  logic        rst_n     = 1'b1;
  logic        req_valid = 1'b0;
  logic        req_first = 1'b0;
  logic        req_last  = 1'b0;
  word_t       req_data  = '0;
  logic        req_ready;
  logic        rsp_valid;
  logic        rsp_ready = 1'b1;
  logic        rsp_last;
  word_t       rsp_data;
  logic        link_up   = 1'b1;
  logic        link_fault;
  logic [7:0]  status;
  logic        trigger_out;
  logic        capture_valid;
  logic [35:0] capture_entry;
  logic        read_valid;
  logic [32:0] read_command;
  logic        record_ready;

  vcc_core dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_data     (req_data),
    .req_first    (req_first),
    .req_last     (req_last),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (rsp_ready),
    .rsp_data     (rsp_data),
    .rsp_last     (rsp_last),
    .link_up      (link_up),
    .link_fault   (link_fault),
    .trigger_in   (1'b0),
    .trigger_out  (trigger_out),
    .status       (status),
    .trace_up       (1'b0),
    .capture_valid  (capture_valid),
    .capture_ready  (1'b0),
    .capture_entry  (capture_entry),
    .snapshot_valid (1'b0),
    .snapshot       (55'd0),
    .read_valid     (read_valid),
    .read_ready     (1'b0),
    .read_command   (read_command),
    .record_valid   (1'b0),
    .record_ready   (record_ready),
    .record_data    (32'd0)
  );

  always #5 clk = ~clk;

  // ==========================================================================
  // Response checking
  // ==========================================================================

  word_t expect_words [$];
  logic  expect_last  [$];
  bit    expect_kept  [$];
  word_t kept_words   [$];
  int    errors       = 0;
  int    passed       = 0;
  int    failed       = 0;
  int    cycle        = 0;
  int    most_done    = 0;
  bit    stall_mode   = 0;
  bit    hold_mode    = 0;
  int    refuse_percent = 0;
  bit    trace_wrong  = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 2_000_000) begin
      $display("%0d passed, %0d failed", passed, failed + 1);
      $fatal(1, "testbench hung at cycle %0d", cycle);
    end
    if ($countones(dut.done_valid) > most_done)
      most_done <= $countones(dut.done_valid);
    if (trigger_out || capture_valid || capture_entry != 0 || read_valid || read_command != 0)
      trace_wrong <= 1'b1;
    if (rsp_valid && rsp_ready) begin
      if (expect_words.size() == 0) begin
        errors++;
        $display("  unexpected response word %08h at cycle %0d", rsp_data, cycle);
      end else begin
        automatic word_t want      = expect_words.pop_front();
        automatic logic  want_last = expect_last.pop_front();
        automatic bit    kept      = expect_kept.pop_front();
        if (kept)
          kept_words.push_back(rsp_data);
        if ((!kept && rsp_data !== want) || rsp_last !== want_last) begin
          errors++;
          $display("  response %08h last %0b, expected %08h last %0b at cycle %0d",
                   rsp_data, rsp_last, want, want_last, cycle);
        end
      end
    end
  end

  always @(negedge clk)
    rsp_ready <= hold_mode ? 1'b0 : stall_mode ? ($urandom % 3 != 0) :
                 refuse_percent != 0 ? $urandom % 100 >= refuse_percent : 1'b1;

  task automatic expect_packet(input packet_t words);
    foreach (words[i]) begin
      expect_words.push_back(words[i]);
      expect_last.push_back(i == words.size() - 1);
      expect_kept.push_back(1'b0);
    end
  endtask

  task automatic forget_responses();
    expect_words.delete();
    expect_last.delete();
    expect_kept.delete();
  endtask

  task automatic wait_responses();
    int limit = cycle + CYCLE_LIMIT;
    while (expect_words.size() != 0 && cycle < limit)
      @(posedge clk);
    repeat (20) @(posedge clk);
    if (expect_words.size() != 0) begin
      errors++;
      $display("  %0d response words missing", expect_words.size());
      forget_responses();
    end
  endtask

  task automatic finish_test(input string name, input int errors_before);
    wait_responses();
    if (errors == errors_before) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("  check failed: %s", what);
    end
  endtask

  // ==========================================================================
  // Request driving
  // ==========================================================================

  bit gap_mode = 0;

  `include "core_requests.svh"

  task automatic send(input packet_t words);
    send_words(words, words.size());
  endtask

  // The data word goes to kept_words, for the test to judge
  task automatic reg_read_kept(input word_t address);
    send('{header(OP_REG_READ, 0, 1), address});
    expect_packet('{header(OP_REG_READ, ST_OK, 1), 32'h0});
    expect_kept[expect_kept.size() - 1] = 1'b1;
  endtask

  function automatic word_t pose_result(input logic [7:0] map, input logic [7:0][15:0] script,
                                        input bit pitch_odd);
    logic [7:0] hit;
    logic [7:0] error;
    logic [4:0] reason;
    hit    = '0;
    error  = '0;
    reason = '0;
    for (int box = 0; box < 8; box++) begin
      hit[box]   = script[box][0] ^ (script[box][5] & pitch_odd) | script[box][1];
      error[box] = script[box][1];
      reason    |= {2'b00, script[box][4:2]};
    end
    return {3'b000, reason, map, error, hit};
  endfunction

  task automatic pose(input logic [7:0] map, input word_t sequence_number,
                      input logic [7:0][15:0] script, input word_t result);
    send(pose_packet(map, sequence_number, script));
    expect_packet('{header(OP_POSE, ST_OK, 2), sequence_number, result});
  endtask

  function automatic logic [7:0][15:0] random_script(input int delay_limit);
    logic [7:0][15:0] script;
    for (int box = 0; box < 8; box++) begin
      script[box]       = 16'($urandom) & 16'h003F;
      script[box][15:8] = 8'($urandom % delay_limit);
    end
    return script;
  endfunction

  function automatic word_t invalid_result(input logic [7:0] map, input int reason_bit);
    return {3'b000, 5'(1 << reason_bit), map, 8'hFF, 8'hFF};
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_registers();
    int baseline = errors;
    reg_read(32'h000, 32'h564F5843);
    reg_read(32'h001, 32'h00010001);
    reg_read(32'h004, 32'd50000);
    reg_read(32'h005, 32'd500000);
    reg_write(32'h005, 32'd123456);
    reg_read(32'h005, 32'd123456);
    reg_write(32'h005, 32'd500000);
    reg_read(32'h003, 32'h0);
    for (int link = 0; link < 8; link++)
      reg_read(32'h018 + link, 32'h0000_0C00);
    reg_write(32'h01B, 32'hFFFF_F123);
    reg_read(32'h01B, 32'h0000_0123);
    reg_read(32'h01C, 32'h0000_0C00);
    reg_write(32'h01B, 32'h0000_0C00);
    reg_read(32'h029, 32'h0, ST_BAD_ADDRESS);
    reg_read(32'h8000_0002, 32'h0, ST_BAD_ADDRESS);
    reg_read(32'h002, 32'h0001_0000);
    finish_test("registers", baseline);
  endtask

  task automatic test_invalid_map();
    int baseline = errors;
    pose(8'd4, 32'd100, random_script(4), invalid_result(8'd4, REASON_INVALID));
    map_brick(3, ST_NOT_LOADING);
    map_commit(0, 0, ST_NOT_LOADING);
    finish_test("pose and map data without a map", baseline);
  endtask

  task automatic test_load();
    int baseline = errors;
    load_map(8'd5, 32'h0000_0401);
    wait_responses();
    reg_read(32'h002, 32'h0001_0501);
    reg_read(32'h006, 32'h0000_0401);
    reg_read(32'h007, 32'h0001_0000);
    reg_read(32'h008, 32'hFFFE_0000);
    reg_read(32'h009, 32'h0000_8000);
    reg_read(32'h016, 32'd2);
    reg_read(32'h017, 32'd3);
    wait_responses();
    for (int slice = 0; slice < 8; slice++) begin
      automatic logic [63:0] data = slice_value(2, slice);
      check(dut.u_gather.memory[slice][2] === {secded72_check(data), data}, "brick word");
    end
    for (int node = 0; node < 3; node++)
      check(dut.u_node_store.memory[node] === {secded36_check(node_value(node)), node_value(node)},
            "node word");
    check(status[0] && !status[1] && status[2], "status pins after load");
    finish_test("map load", baseline);
  endtask

  task automatic test_pose_order();
    int baseline = errors;
    stall_mode = 1;
    gap_mode   = 1;
    for (int index = 0; index < 40; index++) begin
      automatic logic [7:0][15:0] script = random_script(index % 3 == 0 ? 200 : 30);
      pose(8'd5, 32'h1000 + index, script, pose_result(8'd5, script, 1'b1));
    end
    wait_responses();
    stall_mode = 0;
    gap_mode   = 0;
    reg_read(32'h010, 32'd41);
    reg_read(32'h011, 32'd41);
    finish_test("pose results in order", baseline);
  endtask

  // Boxes handed out about twelve cycles apart finish together
  task automatic test_same_cycle();
    int baseline = errors;
    logic [7:0][15:0] script = '0;
    most_done = 0;
    for (int box = 0; box < 4; box++)
      script[box][15:8] = 8'(80 - 12 * box);
    script[1][0] = 1'b1;
    script[3][1] = 1'b1;
    script[3][4] = 1'b1;
    pose(8'd5, 32'h2000, script, pose_result(8'd5, script, 1'b1));
    wait_responses();
    check(most_done == 4, $sformatf("four lanes done in one cycle (most %0d)", most_done));
    finish_test("four results in one cycle", baseline);
  endtask

  task automatic test_mismatch();
    int baseline = errors;
    logic [7:0][15:0] script = random_script(10);
    pose(8'd6, 32'h3000, script, invalid_result(8'd6, REASON_MISMATCH));
    pose(8'd5, 32'h3001, script, pose_result(8'd5, script, 1'b1));
    finish_test("map number mismatch", baseline);
  endtask

  // Poses queued ahead of a load run under the old frame
  task automatic test_barrier();
    int baseline = errors;
    logic [7:0][15:0] script = '0;
    for (int box = 0; box < 8; box++)
      script[box] = {8'd150, 8'h20};
    for (int index = 0; index < 6; index++)
      pose(8'd5, 32'h4000 + index, script, pose_result(8'd5, script, 1'b1));
    load_begin(8'd7, 32'h0000_0400);
    reg_read(32'h006, 32'h0000_0400);
    pose(8'd7, 32'h4100, script, invalid_result(8'd7, REASON_INVALID));
    map_brick(9);
    map_nodes(10, 64);
    map_commit(1, 64, ST_OK);
    for (int index = 0; index < 3; index++)
      pose(8'd7, 32'h4200 + index, script, pose_result(8'd7, script, 1'b0));
    wait_responses();
    reg_read(32'h002, 32'h0001_0701);
    reg_read(32'h006, 32'h0000_0400);
    finish_test("load barrier", baseline);
  endtask

  task automatic test_bad_count();
    int baseline = errors;
    logic [7:0][15:0] script = random_script(10);
    load_begin(8'd8, 32'h0000_0401);
    map_brick(4);
    map_commit(2, 0, ST_BAD_COUNT);
    load_begin(8'd8, 32'h0000_0401);
    map_brick(4);
    map_nodes(0, 2);
    map_commit(1, 3, ST_BAD_COUNT);
    pose(8'd8, 32'h5000, script, invalid_result(8'd8, REASON_INVALID));
    map_brick(4, ST_NOT_LOADING);
    load_map(8'd9, 32'h0000_0401);
    pose(8'd9, 32'h5001, script, pose_result(8'd9, script, 1'b1));
    finish_test("commit count mismatch", baseline);
  endtask

  task automatic test_other_packets();
    int baseline = errors;
    send('{header(OP_TRACE_READ, 0, 2), 32'd0, 32'd5});
    expect_packet('{header(OP_TRACE_READ, ST_IN_RESET, 5), FILLER_WORD, FILLER_WORD, FILLER_WORD,
                    FILLER_WORD, FILLER_WORD});
    send('{header(OP_TRACE_READ, 0, 2), 32'd0, 32'd0});
    expect_packet('{header(OP_TRACE_READ, ST_BAD_PACKET, 0)});
    send('{header(OP_SYNC, 0, 0)});
    expect_packet('{header(OP_SYNC, ST_OK, 0)});
    send('{header(8'h55, 0, 3), 32'd1, 32'd2, 32'd3});
    expect_packet('{header(8'h55, ST_BAD_PACKET, 0)});
    send('{header(OP_REG_READ, 0, 2), 32'd0, 32'd0});
    expect_packet('{header(OP_REG_READ, ST_BAD_PACKET, 0)});
    send('{header(OP_REG_READ, 0, 1), 32'd0, 32'd0});
    expect_packet('{header(OP_REG_READ, ST_BAD_PACKET, 0)});
    send('{32'hFFFF_FFFF});
    send('{32'hFFFF_FFFF, 32'hFFFF_FFFF});
    reg_read(32'h000, 32'h564F5843);
    finish_test("trace, sync and malformed packets", baseline);
  endtask

  // A count is the whole second payload word, and a refused read is answered
  // with one BAD_PACKET word and nothing after it
  task automatic test_trace_read_counts();
    int      baseline  = errors;
    word_t   refused[] = '{32'h8000_0001, 32'h0001_0001, 32'h0, 32'd257, 32'hFFFF_FFFF};
    packet_t filler;
    foreach (refused[i]) begin
      send('{header(OP_TRACE_READ, 0, 2), 32'd0, refused[i]});
      expect_packet('{32'h4002_0000});
    end
    send('{header(OP_TRACE_READ, 0, 2), 32'd0, 32'd256});
    filler.push_back(header(OP_TRACE_READ, ST_IN_RESET, 256));
    repeat (256) filler.push_back(FILLER_WORD);
    expect_packet(filler);
    reg_read(32'h000, 32'h564F5843);
    finish_test("trace read record counts", baseline);
  endtask

  task automatic test_inject();
    int baseline = errors;
    logic [63:0] data;
    logic [28:0] node;
    load_begin(8'd10, 32'h0000_0401);
    reg_write(32'h015, 32'h8000_0000 | (32'd2 << 16) | 32'h8000 | (32'd70 << 8) | 32'd3);
    map_brick(5);
    reg_read(32'h015, 32'h0000_0000 | (32'd2 << 16) | 32'h8000 | (32'd70 << 8) | 32'd3);
    reg_write(32'h015, 32'hC000_0000 | 32'd30);
    map_nodes(20, 2);
    reg_read(32'h015, 32'h4000_0000 | 32'd30);
    map_brick(6 + BRICKS);
    map_commit(2, 2, ST_OK);
    wait_responses();
    data = slice_value(5, 2);
    check(dut.u_gather.memory[2][5] === ({secded72_check(data), data} ^ (72'(1) << 70) ^ 72'(8)),
          "injected brick word");
    data = slice_value(5, 1);
    check(dut.u_gather.memory[1][5] === {secded72_check(data), data}, "neighbour slice");
    data = slice_value(6 + BRICKS, 2);
    check(dut.u_gather.memory[2][6] === {secded72_check(data), data}, "next brick clean, index wrapped");
    node = node_value(20);
    check(dut.u_node_store.memory[20] === ({secded36_check(node), node} ^ (36'(1) << 30)),
          "injected node");
    node = node_value(21);
    check(dut.u_node_store.memory[21] === {secded36_check(node), node}, "next node clean");
    finish_test("error injection", baseline);
  endtask

  task automatic test_error_counters();
    int baseline = errors;
    @(negedge clk);
    dut.u_gather.event_corrected         = 4'd3;
    dut.u_gather.event_uncorrectable     = 4'd2;
    dut.u_gather.event_fail              = 1'b1;
    dut.u_gather.event_where             = 14'h1ABC;
    dut.u_node_store.event_corrected     = 2'd2;
    dut.u_node_store.event_uncorrectable = 2'd1;
    dut.u_node_store.event_fail          = 1'b1;
    dut.u_node_store.event_addr          = 13'h0123;
    @(negedge clk);
    dut.u_gather.event_corrected         = 4'd1;
    dut.u_gather.event_uncorrectable     = 4'd0;
    dut.u_gather.event_fail              = 1'b0;
    dut.u_node_store.event_corrected     = 2'd0;
    dut.u_node_store.event_uncorrectable = 2'd0;
    dut.u_node_store.event_fail          = 1'b0;
    @(negedge clk);
    dut.u_gather.event_corrected         = 4'd0;
    reg_read(32'h00A, 32'd4);
    reg_read(32'h00B, 32'd2);
    reg_read(32'h00C, 32'h8000_1ABC);
    reg_read(32'h00D, 32'd2);
    reg_read(32'h00E, 32'd1);
    reg_read(32'h00F, 32'h8000_0123);
    reg_write(32'h003, 32'd1);
    reg_read(32'h00A, 32'd0);
    reg_read(32'h00C, 32'd0);
    reg_read(32'h00F, 32'd0);
    reg_read(32'h010, 32'd56);
    finish_test("error counters", baseline);
  endtask

  task automatic drop_link(input int cycles);
    @(negedge clk);
    link_up = 1'b0;
    repeat (cycles) @(negedge clk);
    forget_responses();
    link_up = 1'b1;
  endtask

  // Nothing queued before a link loss may come out after it
  task automatic test_link_loss();
    int baseline = errors;
    logic [7:0][15:0] script = '0;
    packet_t partial;
    for (int box = 0; box < 8; box++)
      script[box] = {8'd200, 8'h01};
    reg_write(32'h003, 32'd2);
    wait_responses();
    hold_mode = 1;
    for (int index = 0; index < 10; index++)
      pose(8'd10, 32'h6000 + index, script, pose_result(8'd10, script, 1'b1));
    partial = pose_packet(8'd10, 32'h6100, script);
    send_words(partial, 30);
    drop_link(40);
    hold_mode = 0;
    reg_read(32'h012, 32'd1);
    reg_read(32'h013, 32'd10);
    reg_read(32'h014, 32'd1);
    reg_read(32'h002, 32'h0001_0A01);
    script[2] = {8'd20, 8'h02};
    pose(8'd10, 32'h6200, script, pose_result(8'd10, script, 1'b1));
    finish_test("link loss with poses in flight", baseline);
  endtask

  task automatic test_link_loss_during_load();
    int baseline = errors;
    logic [7:0][15:0] script = random_script(10);
    load_begin(8'd11, 32'h0000_0401);
    map_brick(7);
    wait_responses();
    drop_link(10);
    reg_read(32'h002, 32'h0001_0B00);
    map_brick(8, ST_NOT_LOADING);
    pose(8'd11, 32'h7000, script, invalid_result(8'd11, REASON_INVALID));
    reg_read(32'h012, 32'd2);
    load_map(8'd12, 32'h0000_0401);
    pose(8'd12, 32'h7001, script, pose_result(8'd12, script, 1'b1));
    finish_test("link loss during a load", baseline);
  endtask

  task automatic test_packet_timeout();
    int baseline = errors;
    packet_t partial = pose_packet(8'd12, 32'h8000, '0);
    reg_write(32'h004, 32'd200);
    wait_responses();
    send_words(partial, 10);
    repeat (150) @(negedge clk);
    check(!link_fault, "no fault before the packet timeout");
    repeat (100) @(negedge clk);
    check(link_fault, "fault after the packet timeout");
    drop_link(5);
    #1;
    check(!link_fault, "fault cleared by link loss");
    reg_read(32'h014, 32'd2);
    reg_write(32'h004, 32'd50000);
    finish_test("packet timeout", baseline);
  endtask

  task automatic test_drain_timeout();
    int baseline = errors;
    reg_write(32'h005, 32'd100);
    wait_responses();
    hold_mode = 1;
    send('{header(OP_REG_READ, 0, 1), 32'h0});
    repeat (60) @(negedge clk);
    check(!link_fault, "no fault before the drain timeout");
    repeat (80) @(negedge clk);
    check(link_fault, "fault after the drain timeout");
    drop_link(5);
    hold_mode = 0;
    reg_write(32'h005, 32'd500000);
    reg_read(32'h013, 32'd10);
    finish_test("drain timeout", baseline);
  endtask

  // The link comes back while a pose is still in a lane, so its result must
  // be dropped and never answer the SYNC or the pose after it
  task automatic test_link_loss_with_pose_in_lane();
    int               baseline = errors;
    int               limit;
    logic [7:0][15:0] slow = '0;
    logic [7:0][15:0] quick = random_script(10);
    for (int box = 0; box < 8; box++)
      slow[box] = {8'd250, 8'h01};
    send(pose_packet(8'd12, 32'h9000, slow));
    limit = cycle + 1000;
    while (&dut.lane_idle && cycle < limit)
      @(negedge clk);
    check(!(&dut.lane_idle), "pose never reached a lane");

    drop_link(10);
    check(!(&dut.lane_idle), "pose left its lane before the link came back");
    send('{header(OP_SYNC, 0, 0)});
    expect_packet('{header(OP_SYNC, ST_OK, 0)});
    wait_responses();

    limit = cycle + CYCLE_LIMIT;
    while (!(&dut.lane_idle) && cycle < limit)
      @(negedge clk);
    check(&dut.lane_idle, "pose never left its lane");
    pose(8'd12, 32'h9001, quick, pose_result(8'd12, quick, 1'b1));
    finish_test("link_loss_with_pose_in_lane", baseline);
  endtask

  // A core reset alone with poses in the lanes, responses held and a packet
  // half sent. The next header is held on the port from the release, so it
  // is presented at the first edge at which req_ready is high.
  task automatic test_core_reset_first_request();
    int baseline = errors;
    int edges    = 0;
    logic [7:0][15:0] script = '0;
    packet_t partial;
    for (int box = 0; box < 8; box++)
      script[box] = {8'd150, 8'h01};
    load_map(8'd21, 32'h0000_0401);
    reg_write(32'h004, 32'd40000);
    wait_responses();
    hold_mode = 1;
    for (int index = 0; index < 4; index++)
      pose(8'd21, 32'h7000 + index, script, pose_result(8'd21, script, 1'b1));
    partial = pose_packet(8'd21, 32'h7100, script);
    send_words(partial, 40);

    // Reset
    @(negedge clk);
    rst_n = 1'b0;
    forget_responses();
    hold_mode = 0;
    repeat (7) begin
      req_valid = 1'b1;
      #1;
      check(!req_ready, "request port ready in reset");
      check(!rsp_valid, "response offered in reset");
      @(negedge clk);
    end

    // Release with a SYNC waiting, and a register read behind it
    req_data  = header(OP_SYNC, 0, 0);
    req_first = 1'b1;
    req_last  = 1'b1;
    rst_n     = 1'b1;
    #1;
    while (!req_ready) begin
      @(negedge clk);
      #1;
      edges++;
    end
    @(posedge clk);
    $display("  SYNC taken at edge %0d after the release", edges + 1);
    @(negedge clk);
    req_valid = 1'b0;
    req_first = 1'b0;
    req_last  = 1'b0;
    expect_packet('{header(OP_SYNC, ST_OK, 0)});
    reg_read(32'h004, 32'd50000);
    reg_read(32'h002, 32'h0001_0000);
    reg_read(32'h010, 32'd0);
    pose(8'd21, 32'h7200, script, invalid_result(8'd21, REASON_INVALID));
    finish_test("core_reset_first_request", baseline);
  endtask

  function automatic word_t status_value(input int queued, input logic [7:0] map);
    return {8'(queued), 8'h01, map, 8'h01};
  endfunction

  // STATUS bits 31:24 with the pose queue's pointers wrapping. With the port
  // held, sixteen results wait in the result queue and the writer holds one
  // more, so every pose beyond seventeen stays queued. The load's barrier and
  // thirteen poses after the reset put the write pointer's wrap inside the
  // held groups.
  task automatic test_queue_count();
    int               baseline = errors;
    int               most     = 0;
    word_t            sequence_number = 32'hA000;
    logic [7:0][15:0] script   = random_script(10);
    word_t            result;

    @(negedge clk);
    rst_n = 1'b0;
    forget_responses();
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    load_map(8'd22, 32'h0000_0401);
    result = pose_result(8'd22, script, 1'b1);
    repeat (13) pose(8'd22, sequence_number++, script, result);
    wait_responses();

    // Groups of three held at the port
    kept_words.delete();
    hold_mode = 1;
    for (int group = 1; group <= 8; group++) begin
      repeat (3) pose(8'd22, sequence_number++, script, result);
      repeat (400) @(negedge clk);
      reg_read_kept(32'h002);
    end
    hold_mode = 0;
    wait_responses();
    foreach (kept_words[i]) begin
      automatic int queued = 3 * (i + 1) > 17 ? 3 * (i + 1) - 17 : 0;
      check(kept_words[i] === status_value(queued, 8'd22),
            $sformatf("STATUS %08h after %0d held poses, expected %08h", kept_words[i], 3 * (i + 1),
                      status_value(queued, 8'd22)));
    end
    check(kept_words.size() == 8, "STATUS reads of the held groups missing");

    // Groups of three with the port refused 70% of the time
    kept_words.delete();
    refuse_percent = 70;
    repeat (40) begin
      repeat (3) pose(8'd22, sequence_number++, script, result);
      reg_read_kept(32'h002);
    end
    wait_responses();
    refuse_percent = 0;
    foreach (kept_words[i]) begin
      automatic int queued = int'(kept_words[i][31:24]);
      check(queued <= 16 && kept_words[i] === status_value(queued, 8'd22),
            $sformatf("STATUS %08h in group %0d under refusal", kept_words[i], i));
      if (queued <= 16 && queued > most)
        most = queued;
    end
    $display("  at most %0d poses in queue under refusal", most);
    check(kept_words.size() == 40, "STATUS reads under refusal missing");
    check(most >= 8, "queue never filled under refusal");
    reg_read(32'h002, status_value(0, 8'd22));
    finish_test("STATUS poses in queue", baseline);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Reset falls after time zero so that asynchronous resets see an edge
  initial begin
    #1 rst_n = 1'b0;
    repeat (5) @(negedge clk);
    req_valid = 1'b1;
    #1;
    if (req_ready) begin
      failed++;
      $display("FAIL request port ready in reset");
    end
    req_valid = 1'b0;
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    test_registers();
    test_invalid_map();
    test_load();
    test_pose_order();
    test_same_cycle();
    test_mismatch();
    test_barrier();
    test_bad_count();
    test_other_packets();
    test_trace_read_counts();
    test_inject();
    test_error_counters();
    test_link_loss();
    test_link_loss_during_load();
    test_packet_timeout();
    test_drain_timeout();
    test_link_loss_with_pose_in_lane();
    test_core_reset_first_request();
    test_queue_count();

    if (trace_wrong) begin
      failed++;
      $display("FAIL trace outputs stay idle");
    end else begin
      passed++;
      $display("PASS trace outputs stay idle");
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "core control tests failed");
    $finish;
  end

endmodule
