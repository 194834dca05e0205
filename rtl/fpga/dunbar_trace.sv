// ----------------------------------------------------------------------------
// dunbar_trace.sv: trace crossings, their resets and the SDRAM controller
// ----------------------------------------------------------------------------

module dunbar_trace #(
  parameter int POWER_UP_CYCLES = 26_800
) (
  // Core clock and its reset
  input  logic        core_clk,
  input  logic        core_rst_n,

  // SDRAM clock and its reset
  input  logic        sdram_clk,
  input  logic        sdram_rst_n,

  // Core trace ports
  output logic        trace_up,
  input  logic        capture_valid,
  output logic        capture_ready,
  input  logic [35:0] capture_entry,
  output logic        snapshot_valid,
  output logic [54:0] snapshot,
  input  logic        read_valid,
  output logic        read_ready,
  input  logic [32:0] read_command,
  output logic        record_valid,
  input  logic        record_ready,
  output logic [31:0] record_data,

  // Memory test registers
  input  logic        test_access,
  input  logic        test_write,
  input  logic [4:0]  test_address,
  input  logic [31:0] test_write_data,
  output logic [31:0] test_read_data,
  output logic        test_running,
  output logic        sdram_initialized,

  // SDRAM pins
  input  logic [31:0] pin_dq_in,
  output logic [31:0] pin_dq_out,
  output logic [31:0] pin_dq_t,
  output logic [12:0] pin_a,
  output logic [1:0]  pin_ba,
  output logic [3:0]  pin_dqm,
  output logic        pin_cke,
  output logic        pin_cs_n,
  output logic        pin_ras_n,
  output logic        pin_cas_n,
  output logic        pin_we_n
);

  // ---------------------------------------------------------------------------
  // FIFO reset handshake, core side
  // ---------------------------------------------------------------------------
  // The core asks for a reset of the SDRAM side and releases its own FIFO
  // sides only after the SDRAM side has been seen in reset and out of it
  // again, so that no FIFO runs on one side alone. A running core that sees
  // the SDRAM side in reset resets its FIFO sides without asking, because a
  // memory test would take the request for a trace reset and end.
  typedef enum logic [1:0] {RESETTING, RELEASING, RUNNING} link_t;
  link_t link;
  logic  reset_request, sdram_in_reset, core_fifo_rst_n;
  logic  sdram_fifo_reset, sdram_up, sdram_side_rst_n;

  dunbar_sync reset_seen_sync (.clk(core_clk), .rst_n(core_rst_n), .d(sdram_fifo_reset), .q(sdram_in_reset));
  dunbar_sync trace_up_sync   (.clk(core_clk), .rst_n(core_rst_n), .d(sdram_up),         .q(trace_up));

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      link            <= RESETTING;
      reset_request   <= 1'b1;
      core_fifo_rst_n <= 1'b0;
    end else begin
      case (link)
        RESETTING:
          if (sdram_in_reset) begin
            link          <= RELEASING;
            reset_request <= 1'b0;
          end
        RELEASING:
          if (!sdram_in_reset) begin
            link            <= RUNNING;
            core_fifo_rst_n <= 1'b1;
          end
        default:
          if (sdram_in_reset) begin
            link            <= RELEASING;
            core_fifo_rst_n <= 1'b0;
          end
      endcase
    end

  // ---------------------------------------------------------------------------
  // FIFO reset handshake, SDRAM side
  // ---------------------------------------------------------------------------
  // The SDRAM side of the trace is held in reset until the SDRAM has been
  // initialized, and whenever the core asks. Init and refresh run on. Each
  // crossing and the local reset leave flops of their own. A memory test
  // holds the capture side and the FIFOs in reset as well, but not the
  // request queue and the read path that it uses.
  logic core_request, initialized;

  // The memory test also reads the queue reset as data, through a
  // synchronizer of its own
  // verilator lint_off SYNCASYNCNET
  logic queue_rst_n;
  // verilator lint_on SYNCASYNCNET

  dunbar_sync #(.RESET(1'b1)) request_sync (
    .clk(sdram_clk), .rst_n(sdram_rst_n), .d(reset_request), .q(core_request)
  );

  always_ff @(posedge sdram_clk or negedge sdram_rst_n)
    if (!sdram_rst_n) begin
      sdram_fifo_reset <= 1'b1;
      sdram_up         <= 1'b0;
      sdram_side_rst_n <= 1'b0;
      queue_rst_n      <= 1'b0;
    end else begin
      sdram_fifo_reset <= core_request || !initialized || test_running;
      sdram_up         <= !core_request && initialized && !test_running;
      sdram_side_rst_n <= !core_request && initialized && !test_running;
      queue_rst_n      <= !core_request && initialized;
    end

  assign sdram_initialized = initialized;

  // ---------------------------------------------------------------------------
  // Crossing FIFOs
  // ---------------------------------------------------------------------------
  // trace_up falls two core cycles before the FIFO sides are reset, so it
  // also gates the core-side handshakes
  logic        capture_push, capture_room, read_push, read_room, record_take, record_held;
  logic        entry_valid, entry_ready, command_valid, command_ready;
  logic        sdram_record_valid, sdram_record_ready;
  logic [35:0] entry;
  logic [32:0] command;
  logic [31:0] sdram_record;

  assign capture_push  = capture_valid && trace_up;
  assign capture_ready = capture_room && trace_up;
  assign read_push     = read_valid && trace_up;
  assign read_ready    = read_room && trace_up;
  assign record_take   = record_ready && trace_up;
  assign record_valid  = record_held && trace_up;

  dunbar_async_fifo #(.WIDTH(36), .ADDR_BITS(9), .READ_REGISTER(1)) capture_fifo (
    .wclk(core_clk), .wrst_n(core_fifo_rst_n),
    .wvalid(capture_push), .wready(capture_room), .wdata(capture_entry),
    .rclk(sdram_clk), .rrst_n(sdram_side_rst_n),
    .rvalid(entry_valid), .rready(entry_ready), .rdata(entry)
  );

  dunbar_async_fifo #(.WIDTH(33), .ADDR_BITS(9), .READ_REGISTER(1)) command_fifo (
    .wclk(core_clk), .wrst_n(core_fifo_rst_n),
    .wvalid(read_push), .wready(read_room), .wdata(read_command),
    .rclk(sdram_clk), .rrst_n(sdram_side_rst_n),
    .rvalid(command_valid), .rready(command_ready), .rdata(command)
  );

  dunbar_async_fifo #(.WIDTH(32), .ADDR_BITS(9)) record_fifo (
    .wclk(sdram_clk), .wrst_n(sdram_side_rst_n),
    .wvalid(sdram_record_valid), .wready(sdram_record_ready), .wdata(sdram_record),
    .rclk(core_clk), .rrst_n(core_fifo_rst_n),
    .rvalid(record_held), .rready(record_take), .rdata(record_data)
  );

  // ---------------------------------------------------------------------------
  // Status snapshot
  // ---------------------------------------------------------------------------
  // The held snapshot crosses through synchronizers and is announced by a
  // toggle four SDRAM cycles after it was loaded, so its bits have settled in
  // the core domain a core cycle before they are taken. It changes again only
  // after the core has answered the toggle. The toggles and the held value
  // have no reset, so that a reset on either side cannot fake a toggle. The
  // core side answers every toggle while it is not running.
  localparam int SETTLE = 4;

  logic [54:0] status, snapshot_hold;
  logic        snapshot_request, snapshot_answer, answer_seen, request_seen;
  logic        snapshot_changed, snapshot_pending, snapshot_busy, snapshot_shown;
  logic [1:0]  settle_count;

  initial begin
    snapshot_hold    = '0;
    snapshot_request = 1'b0;
  end

  dunbar_sync answer_sync (.clk(sdram_clk), .rst_n(sdram_rst_n), .d(snapshot_answer), .q(answer_seen));

  assign snapshot_busy = snapshot_request != answer_seen || snapshot_pending;

  always_ff @(posedge sdram_clk or negedge sdram_side_rst_n)
    if (!sdram_side_rst_n) begin
      snapshot_changed <= 1'b0;
      snapshot_pending <= 1'b0;
      settle_count     <= '0;
    end else begin
      snapshot_changed <= status != snapshot_hold;
      if (snapshot_pending) begin
        settle_count <= settle_count - 1'b1;
        if (settle_count == '0) snapshot_pending <= 1'b0;
      end else if (!snapshot_busy && snapshot_changed) begin
        snapshot_pending <= 1'b1;
        settle_count     <= 2'(SETTLE - 1);
      end
    end

  always_ff @(posedge sdram_clk) begin
    if (!snapshot_busy && snapshot_changed)            snapshot_hold <= status;
    if (snapshot_pending && settle_count == '0)         snapshot_request <= !snapshot_request;
  end

  dunbar_sync request_seen_sync (.clk(core_clk), .rst_n(core_rst_n), .d(snapshot_request), .q(request_seen));
  dunbar_sync #(.WIDTH(55)) snapshot_sync (.clk(core_clk), .rst_n(core_rst_n), .d(snapshot_hold), .q(snapshot));

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      snapshot_answer <= 1'b0;
      snapshot_shown  <= 1'b0;
    end else begin
      snapshot_shown <= 1'b0;
      if (snapshot_shown)                       snapshot_answer <= !snapshot_answer;
      else if (request_seen != snapshot_answer) begin
        if (link == RUNNING) snapshot_shown  <= 1'b1;
        else                 snapshot_answer <= request_seen;
      end
    end

  assign snapshot_valid = snapshot_shown && trace_up;

  // ---------------------------------------------------------------------------
  // Capture and readback activity for the memory test
  // ---------------------------------------------------------------------------
  // A start is refused while a capture is open, an entry or read command is
  // on its way or a record is owed to the core. The core side's flag is held
  // for BUSY_HOLD cycles after each transfer, so that the entry is shown by
  // the FIFO's SDRAM side before the flag falls there.
  localparam int BUSY_HOLD = 8;

  logic       capture_taken, read_taken, record_taken, capture_open, core_busy, busy_seen;
  logic [8:0] taken_count;
  logic [9:0] records_owed;
  logic [3:0] busy_hold;

  assign capture_taken = capture_valid && capture_ready;
  assign read_taken    = read_valid && read_ready;
  assign record_taken  = record_valid && record_ready && records_owed != '0;
  assign taken_count   = read_taken ? read_command[32:24] : 9'd0;

  always_ff @(posedge core_clk or negedge core_fifo_rst_n)
    if (!core_fifo_rst_n) begin
      capture_open <= 1'b0;
      records_owed <= '0;
      busy_hold    <= '0;
      core_busy    <= 1'b0;
    end else begin
      if (capture_taken && !capture_entry[32]) begin
        if (capture_entry[35])      capture_open <= 1'b0;
        else if (capture_entry[34]) capture_open <= 1'b1;
      end
      records_owed <= records_owed + 10'(taken_count) - 10'(record_taken);
      if (capture_taken || read_taken) busy_hold <= 4'(BUSY_HOLD - 1);
      else if (busy_hold != '0)        busy_hold <= busy_hold - 1'b1;
      core_busy <= capture_open || capture_valid || read_valid || records_owed != '0 || busy_hold != '0;
    end

  dunbar_sync #(.RESET(1'b1)) busy_sync (.clk(sdram_clk), .rst_n(sdram_rst_n), .d(core_busy), .q(busy_seen));

  // ---------------------------------------------------------------------------
  // Memory test
  // ---------------------------------------------------------------------------
  logic        test_request_valid, test_request_ready, test_request_read;
  logic [23:0] test_request_address;
  logic [31:0] test_request_data;
  logic        queue_empty, test_word_valid;

  dunbar_sdram_test memory_test (
    .clk(sdram_clk), .trace_rst_n(queue_rst_n),
    .test_access, .test_write, .test_address, .test_write_data, .test_read_data, .test_running,
    .trace_busy(busy_seen || entry_valid || command_valid),
    .request_valid(test_request_valid), .request_ready(test_request_ready),
    .request_read(test_request_read), .request_address(test_request_address),
    .request_data(test_request_data), .queue_empty,
    .word_valid(test_word_valid), .word(sdram_record)
  );

  // ---------------------------------------------------------------------------
  // SDRAM controller
  // ---------------------------------------------------------------------------
  dunbar_sdram #(.POWER_UP_CYCLES(POWER_UP_CYCLES)) controller (
    .clk(sdram_clk), .rst_n(sdram_rst_n), .trace_rst_n(queue_rst_n), .capture_rst_n(sdram_side_rst_n),
    .initialized,
    .entry_valid, .entry_ready, .entry,
    .command_valid, .command_ready, .command,
    .record_valid(sdram_record_valid), .record_ready(sdram_record_ready), .record_data(sdram_record),
    .status,
    .test_running, .test_request_valid, .test_request_ready, .test_request_read,
    .test_request_address, .test_request_data, .test_word_valid, .queue_empty,
    .pin_dq_in, .pin_dq_out, .pin_dq_t, .pin_a, .pin_ba, .pin_dqm,
    .pin_cke, .pin_cs_n, .pin_ras_n, .pin_cas_n, .pin_we_n
  );

endmodule
