// ----------------------------------------------------------------------------
// dunbar_shell_port.sv: register access handshake into another clock
// ----------------------------------------------------------------------------

module dunbar_shell_port #(
  parameter int LAUNCH_CYCLES = 2,
  parameter int ANSWER_CYCLES = 2
) (
  // Requesting side
  input  logic        host_clk,
  input  logic        request,
  input  logic        request_write,
  input  logic [4:0]  request_address,
  input  logic [31:0] request_write_data,
  output logic        busy,
  output logic        answer,
  output logic [31:0] answer_data,      // held until the next request

  // Register side
  input  logic        remote_clk,
  output logic        remote_access,
  output logic        remote_write,
  output logic [4:0]  remote_address,
  output logic [31:0] remote_write_data,
  input  logic        remote_done,
  input  logic [31:0] remote_read_data
);

  localparam int LAUNCH_BITS = $clog2(LAUNCH_CYCLES + 1);
  localparam int ANSWER_BITS = $clog2(ANSWER_CYCLES + 1);

  // Neither side has a reset. The request toggle and the acknowledge toggle
  // are equal whenever no access is outstanding, and a reset of either
  // domain would break that, so both start from configuration only.
  logic                   request_toggle, acknowledge_toggle;
  logic                   acknowledge_seen, acknowledge_last;
  logic                   request_seen, request_last;
  logic [LAUNCH_BITS-1:0] launch_count;
  logic [ANSWER_BITS-1:0] answer_count;
  logic                   launching, waiting, answering;
  logic                   held_write, synced_write;
  logic [4:0]             held_address, synced_address;
  logic [31:0]            held_write_data, synced_write_data, held_read_data;

  initial begin
    request_toggle     = 1'b0;
    acknowledge_toggle = 1'b0;
    acknowledge_last   = 1'b0;
    request_last       = 1'b0;
    launch_count       = '0;
    answer_count       = '0;
    launching          = 1'b0;
    waiting            = 1'b0;
    answering          = 1'b0;
    held_write         = 1'b0;
    held_address       = '0;
    held_write_data    = '0;
    held_read_data     = '0;
    answer             = 1'b0;
    remote_access      = 1'b0;
    remote_write       = 1'b0;
    remote_address     = '0;
    remote_write_data  = '0;
  end

  // ---------------------------------------------------------------------------
  // Request
  // ---------------------------------------------------------------------------
  // The request word is loaded LAUNCH_CYCLES before the toggle moves. Every
  // arc into dunbar_sync is held below 10 ns, so the word has settled at the
  // far synchronizer before the toggle can be seen there, and both reach its
  // second flops on the same edge.
  assign busy = launching || request_toggle != acknowledge_last;

  always_ff @(posedge host_clk) begin
    answer <= 1'b0;

    if (request && !busy) begin
      held_write      <= request_write;
      held_address    <= request_address;
      held_write_data <= request_write_data;
      launch_count    <= '0;
      launching       <= 1'b1;
    end else if (launching) begin
      launch_count <= launch_count + 1'b1;
      if (launch_count == LAUNCH_BITS'(LAUNCH_CYCLES - 1)) begin
        launching      <= 1'b0;
        request_toggle <= !request_toggle;
      end
    end

    if (acknowledge_seen != acknowledge_last) begin
      acknowledge_last <= acknowledge_seen;
      answer           <= 1'b1;
    end
  end

  dunbar_sync request_sync (
    .clk(remote_clk), .rst_n(1'b1), .d(request_toggle), .q(request_seen)
  );

  dunbar_sync #(.WIDTH(38)) request_word_sync (
    .clk(remote_clk), .rst_n(1'b1),
    .d({held_write, held_address, held_write_data}),
    .q({synced_write, synced_address, synced_write_data})
  );

  // ---------------------------------------------------------------------------
  // Access and acknowledge
  // ---------------------------------------------------------------------------
  // The access is registered again on the far side, because the placer
  // keeps the synchronizers beside the requesting side and the wire across
  // the die would otherwise lead into the register decode there. The read
  // value is held from ANSWER_CYCLES before the acknowledge toggles until the
  // next access, by the same rule as the request word, so its synchronizer
  // output serves as answer_data.
  always_ff @(posedge remote_clk) begin
    remote_access <= 1'b0;

    if (request_seen != request_last && !waiting && !answering) begin
      request_last      <= request_seen;
      remote_access     <= 1'b1;
      remote_write      <= synced_write;
      remote_address    <= synced_address;
      remote_write_data <= synced_write_data;
      waiting           <= 1'b1;
    end

    if (waiting && remote_done) begin
      waiting        <= 1'b0;
      answering      <= 1'b1;
      answer_count   <= '0;
      held_read_data <= remote_read_data;
    end

    if (answering) begin
      answer_count <= answer_count + 1'b1;
      if (answer_count == ANSWER_BITS'(ANSWER_CYCLES - 1)) begin
        answering          <= 1'b0;
        acknowledge_toggle <= request_last;
      end
    end
  end

  dunbar_sync acknowledge_sync (
    .clk(host_clk), .rst_n(1'b1), .d(acknowledge_toggle), .q(acknowledge_seen)
  );

  dunbar_sync #(.WIDTH(32)) read_word_sync (
    .clk(host_clk), .rst_n(1'b1), .d(held_read_data), .q(answer_data)
  );

endmodule
