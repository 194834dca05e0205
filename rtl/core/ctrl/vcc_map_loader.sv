// ----------------------------------------------------------------------------
// vcc_map_loader.sv: half-rate map loader with SECDED encoding
// ----------------------------------------------------------------------------

module vcc_map_loader
  import vcc_pkg::*;
  import secded_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  loader_clk,
  input  logic                  half_en,
  output logic                  loader_enable,

  // Commands from the scheduler, held until done
  input  logic                  begin_req,
  input  logic                  abort_req,
  output logic                  command_done,

  // Map words from the dispatcher
  input  logic                  word_valid,
  output logic                  word_ready,
  input  logic [31:0]           word_data,
  input  logic [1:0]            word_op,
  input  logic                  word_first,
  input  logic                  word_last,
  input  logic                  word_length_ok,
  output logic                  word_done,
  output logic [7:0]            word_status,

  // Load state
  output logic                  map_valid,
  output logic                  loading,
  output logic [31:0]           bricks_loaded,
  output logic [31:0]           nodes_loaded,

  // Error injection
  input  logic [31:0]           inject,
  output logic                  inject_applied,

  // Bank and node store writes
  output logic [BANKS-1:0]      bank_we,
  output logic [BRICK_BITS-1:0] bank_addr,
  output logic [71:0]           bank_data,
  output logic                  node_we,
  output logic [NODE_BITS-1:0]  node_addr,
  output logic [35:0]           node_data
);

  localparam logic [1:0] OP_BRICK  = 2'd0;
  localparam logic [1:0] OP_NODES  = 2'd1;
  localparam logic [1:0] OP_COMMIT = 2'd2;

  localparam logic [1:0] CMD_WORD  = 2'd0;
  localparam logic [1:0] CMD_BEGIN = 2'd1;
  localparam logic [1:0] CMD_ABORT = 2'd2;

  // ==========================================================================
  // Command crossing
  // ==========================================================================

  logic        request_toggle;
  logic        ack_toggle;
  logic        request_ready;
  logic        returned;
  logic [1:0]  command;
  logic [31:0] command_data;
  logic [1:0]  command_op;
  logic        command_first;
  logic        command_last;
  logic        command_length_ok;

  assign word_ready   = request_ready && !begin_req && !abort_req;
  assign command_done = returned && command != CMD_WORD;
  assign word_done    = returned && command == CMD_WORD;

  vcc_half_request #(
    .WIDTH (39)
  ) u_request (
    .clk        (clk),
    .rst_n      (rst_n),
    .valid      (begin_req || abort_req || word_valid),
    .ready      (request_ready),
    .data       ({begin_req ? CMD_BEGIN : abort_req ? CMD_ABORT : CMD_WORD,
                  word_data, word_op, word_first, word_last, word_length_ok}),
    .toggle     (request_toggle),
    .held       ({command, command_data, command_op, command_first, command_last,
                  command_length_ok}),
    .ack_toggle (ack_toggle),
    .done       (returned)
  );

  // ==========================================================================
  // Half-rate side
  // ==========================================================================

  logic                  pending;
  logic                  step;
  logic                  take;
  logic                  write_pending;

  assign pending       = request_toggle != ack_toggle;
  assign loader_enable = pending || loading || write_pending;
  assign step          = half_en && loader_enable;
  assign take          = step && pending;

  logic [6:0]            position;
  logic [6:0]            word_count;
  logic [BRICK_BITS-1:0] brick_index;
  logic [NODE_BITS-1:0]  node_index;
  logic [31:0]           low_word;
  logic [31:0]           commit_bricks;

  assign position = command_first ? 7'd0 : word_count;

  // Brick slice encoding and injection
  logic                  brick_write;
  logic [2:0]            slice;
  logic [63:0]           slice_data;
  logic [71:0]           slice_word;
  logic [71:0]           brick_flip;
  logic                  inject_brick;

  assign brick_write    = command_op == OP_BRICK && position != 0 && position <= 16 && !position[0];
  assign slice          = 3'((position >> 1) - 7'd1);
  assign slice_data     = {command_data, low_word};
  assign inject_brick   = inject[31] && !inject[30] && inject[18:16] == slice;
  assign brick_flip     = (72'(1) << inject[6:0]) | (inject[15] ? 72'(1) << inject[14:8] : 72'(0));
  assign slice_word     = {secded72_check(slice_data), slice_data} ^ (inject_brick ? brick_flip : 72'(0));

  // Node encoding and injection
  logic                  node_write;
  logic [35:0]           node_word;
  logic [35:0]           node_flip;
  logic                  inject_node;

  assign node_write    = command_op == OP_NODES && position != 0 && position <= 64;
  assign inject_node   = inject[31] && inject[30];
  assign node_flip     = (36'(1) << inject[6:0]) | (inject[15] ? 36'(1) << inject[14:8] : 36'(0));
  assign node_word     = {secded36_check(command_data[28:0]), command_data[28:0]} ^
                         (inject_node ? node_flip : 36'(0));

  // Packet status on its last word
  logic [7:0]            last_status;
  logic                  commit_match;
  logic                  brick_short;

  assign commit_match = bricks_loaded == commit_bricks && nodes_loaded == command_data;
  assign brick_short      = command_op == OP_BRICK && position != 16;

  always_comb begin
    last_status = ST_OK;
    if (!loading)
      last_status = ST_NOT_LOADING;
    else if (!command_length_ok || brick_short)
      last_status = ST_BAD_PACKET;
    else if (command_op == OP_COMMIT && !commit_match)
      last_status = ST_BAD_COUNT;
  end

  // Command processing
  logic [BANKS-1:0]      bank_we_q;
  logic                  node_we_q;

  assign write_pending = |bank_we_q || node_we_q;

  always_ff @(posedge loader_clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_toggle     <= 1'b0;
      map_valid      <= 1'b0;
      loading        <= 1'b0;
      bricks_loaded  <= '0;
      nodes_loaded   <= '0;
      word_count     <= '0;
      brick_index    <= '0;
      node_index     <= '0;
      low_word       <= '0;
      commit_bricks  <= '0;
      word_status    <= ST_OK;
      bank_we_q      <= '0;
      bank_addr      <= '0;
      bank_data      <= '0;
      node_we_q      <= 1'b0;
      node_addr      <= '0;
      node_data      <= '0;
      inject_applied <= 1'b0;
    end else if (step) begin
      bank_we_q      <= '0;
      node_we_q      <= 1'b0;
      inject_applied <= 1'b0;

      if (take) begin
        ack_toggle <= request_toggle;

        case (command)
          CMD_BEGIN: begin
            map_valid     <= 1'b0;
            loading       <= 1'b1;
            bricks_loaded <= '0;
            nodes_loaded  <= '0;
          end

          CMD_ABORT: loading <= 1'b0;

          default: if (loading) begin
            if (position != 7'h7F)
              word_count <= position + 7'd1;
            if (position == 0) begin
              brick_index   <= command_data[BRICK_BITS-1:0];
              node_index    <= command_data[NODE_BITS-1:0];
              commit_bricks <= command_data;
            end
            if (command_op == OP_BRICK && position[0])
              low_word <= command_data;

            // Brick slice
            if (brick_write) begin
              bank_we_q      <= BANKS'(1) << slice;
              bank_addr      <= brick_index;
              bank_data      <= slice_word;
              inject_applied <= inject_brick;
            end

            // Node payload
            if (node_write) begin
              node_index     <= node_index + 1'b1;
              node_we_q      <= 1'b1;
              node_addr      <= node_index;
              node_data      <= node_word;
              nodes_loaded   <= nodes_loaded + 1'b1;
              inject_applied <= inject_node;
            end

            // End of packet
            if (command_last) begin
              if (command_op == OP_BRICK && last_status == ST_OK)
                bricks_loaded <= bricks_loaded + 1'b1;
              if (command_op == OP_COMMIT) begin
                loading   <= 1'b0;
                map_valid <= last_status == ST_OK;
              end
            end
          end
        endcase

        word_status <= last_status;
      end
    end
  end

  // verilator lint_off UNUSEDSIGNAL
  logic unused_inject;
  assign unused_inject = ^{inject[29:19], inject[7]};
  // verilator lint_on UNUSEDSIGNAL

  // Write enables carry the half-rate phase, so a bank is written once
  assign bank_we = bank_we_q & {BANKS{half_en}};
  assign node_we = node_we_q & half_en;

endmodule
