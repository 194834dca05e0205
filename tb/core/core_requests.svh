// ----------------------------------------------------------------------------
// core_requests.svh: request packets of the core testbenches
// ----------------------------------------------------------------------------

// The including module provides clk, the req_* signals, gap_mode, send,
// which passes a whole packet to send_words, and expect_packet, which takes
// the words of the expected response.

  task automatic send_words(input packet_t words, input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      if (gap_mode && $urandom % 4 == 0) begin
        req_valid = 1'b0;
        @(negedge clk);
      end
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

  function automatic word_t header(input logic [7:0] opcode, input logic [7:0] tag,
                                   input int length);
    return {opcode, tag, 16'(length)};
  endfunction

  // ==========================================================================
  // Packets and their responses
  // ==========================================================================

  task automatic reg_read(input word_t address, input word_t value,
                          input logic [7:0] status_code = ST_OK);
    send('{header(OP_REG_READ, 0, 1), address});
    expect_packet('{header(OP_REG_READ, status_code, 1), value});
  endtask

  task automatic reg_write(input word_t address, input word_t value);
    send('{header(OP_REG_WRITE, 0, 2), address, value});
    expect_packet('{header(OP_REG_WRITE, ST_OK, 0)});
  endtask

  // Box script: 15:8 delay, 0 hit, 1 error, 4:2 reason, 5 hit follows pitch
  function automatic packet_t pose_packet(input logic [7:0] map, input word_t sequence_number,
                                          input logic [7:0][15:0] script);
    packet_t words;
    words.push_back(header(OP_POSE, map, 81));
    words.push_back(sequence_number);
    for (int box = 0; box < 8; box++)
      for (int index = 0; index < BOX_WORDS; index++)
        words.push_back(index == 8 ? {script[box], 16'($urandom)} : $urandom);
    return words;
  endfunction

  task automatic load_begin(input logic [7:0] map, input word_t pitch);
    send('{header(OP_LOAD_BEGIN, map, 4), pitch, 32'h0001_0000, 32'hFFFE_0000, 32'h0000_8000});
    expect_packet('{header(OP_LOAD_BEGIN, ST_OK, 0)});
  endtask

  function automatic logic [63:0] slice_value(input int brick, input int slice);
    return {32'(brick * 8 + slice), 32'hA5A5_0000 ^ 32'(slice)};
  endfunction

  task automatic map_brick(input int brick, input logic [7:0] status_code = ST_OK);
    packet_t words;
    words.push_back(header(OP_MAP_BRICK, 0, 17));
    words.push_back(brick);
    for (int slice = 0; slice < 8; slice++) begin
      words.push_back(slice_value(brick, slice)[31:0]);
      words.push_back(slice_value(brick, slice)[63:32]);
    end
    send(words);
    expect_packet('{header(OP_MAP_BRICK, status_code, 0)});
  endtask

  function automatic logic [28:0] node_value(input int node);
    return 29'(node * 977 + 5);
  endfunction

  task automatic map_nodes(input int first, input int count,
                           input logic [7:0] status_code = ST_OK);
    packet_t words;
    words.push_back(header(OP_MAP_NODES, 0, count + 1));
    words.push_back(first);
    for (int node = first; node < first + count; node++)
      words.push_back(32'(node_value(node)));
    send(words);
    expect_packet('{header(OP_MAP_NODES, status_code, 0)});
  endtask

  task automatic map_commit(input int bricks, input int nodes, input logic [7:0] status_code);
    send('{header(OP_MAP_COMMIT, 0, 2), bricks, nodes});
    expect_packet('{header(OP_MAP_COMMIT, status_code, 0)});
  endtask

  task automatic load_map(input logic [7:0] map, input word_t pitch);
    load_begin(map, pitch);
    map_brick(1);
    map_brick(2);
    map_nodes(0, 3);
    map_commit(2, 3, ST_OK);
  endtask
