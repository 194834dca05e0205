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
  // again, so that no FIFO runs on one side alone.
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
            link            <= RESETTING;
            reset_request   <= 1'b1;
            core_fifo_rst_n <= 1'b0;
          end
      endcase
    end

  // ---------------------------------------------------------------------------
  // FIFO reset handshake, SDRAM side
  // ---------------------------------------------------------------------------
  // The SDRAM side of the trace is held in reset until the SDRAM has been
  // initialized, and whenever the core asks. Init and refresh run on. Each
  // crossing and the local reset leave flops of their own.
  logic core_request, initialized;

  dunbar_sync #(.RESET(1'b1)) request_sync (
    .clk(sdram_clk), .rst_n(sdram_rst_n), .d(reset_request), .q(core_request)
  );

  always_ff @(posedge sdram_clk or negedge sdram_rst_n)
    if (!sdram_rst_n) begin
      sdram_fifo_reset <= 1'b1;
      sdram_up         <= 1'b0;
      sdram_side_rst_n <= 1'b0;
    end else begin
      sdram_fifo_reset <= core_request || !initialized;
      sdram_up         <= !core_request && initialized;
      sdram_side_rst_n <= !core_request && initialized;
    end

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
  // SDRAM controller
  // ---------------------------------------------------------------------------
  dunbar_sdram #(.POWER_UP_CYCLES(POWER_UP_CYCLES)) controller (
    .clk(sdram_clk), .rst_n(sdram_rst_n), .trace_rst_n(sdram_side_rst_n), .initialized,
    .entry_valid, .entry_ready, .entry,
    .command_valid, .command_ready, .command,
    .record_valid(sdram_record_valid), .record_ready(sdram_record_ready), .record_data(sdram_record),
    .status,
    .pin_dq_in, .pin_dq_out, .pin_dq_t, .pin_a, .pin_ba, .pin_dqm,
    .pin_cke, .pin_cs_n, .pin_ras_n, .pin_cas_n, .pin_we_n
  );

endmodule
