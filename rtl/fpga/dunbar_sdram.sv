// ----------------------------------------------------------------------------
// dunbar_sdram.sv: trace SDRAM controller and its pin registers
// ----------------------------------------------------------------------------

module dunbar_sdram #(
  parameter int POWER_UP_CYCLES = 26_800
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        trace_rst_n,
  input  logic        capture_rst_n,
  output logic        initialized,

  // Capture entries
  input  logic        entry_valid,
  output logic        entry_ready,
  input  logic [35:0] entry,

  // Read commands and the records they return
  input  logic        command_valid,
  output logic        command_ready,
  input  logic [32:0] command,
  output logic        record_valid,
  input  logic        record_ready,
  output logic [31:0] record_data,

  // Capture status for the snapshot
  output logic [54:0] status,

  // Memory test requests, their read words on record_data
  input  logic        test_running,
  input  logic        test_request_valid,
  output logic        test_request_ready,
  input  logic        test_request_read,
  input  logic [23:0] test_request_address,
  input  logic [31:0] test_request_data,
  output logic        test_word_valid,
  output logic        queue_empty,

  // Pins, each through an I/O register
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
  // Device timing in 7.5 ns cycles
  // ---------------------------------------------------------------------------
  localparam int T_RCD          = 3;     // 20 ns
  localparam int T_RP           = 3;     // 20 ns
  localparam int T_RAS          = 6;     // 45 ns
  localparam int T_RC           = 9;     // 67.5 ns
  localparam int T_RRD          = 2;     // 15 ns
  localparam int T_WR           = 2;     // 15 ns
  localparam int T_RFC          = 10;    // 70 ns
  localparam int T_MRD          = 2;
  localparam int T_REFI         = 960;   // 7.2 us
  localparam int INIT_REFRESHES = 8;
  localparam int READ_TO_WRITE  = 5;     // read data off the bus

  // CAS latency 3, burst length 1, sequential, burst writes
  localparam logic [12:0] MODE = 13'h030;

  // A READ leaves the command register one cycle after its decision and the
  // pin register one cycle later. Its data reach the DQ input register four
  // rising edges after that (CAS latency 3, plus the half cycle of the
  // forwarded clock and the board delays), and the fabric register one more.
  localparam int READ_PIPE = 6;

  // Each bank is reopened only after a PRECHARGE that waits for tRAS, and the
  // wait after an ACTIVATE covers the next ACTIVATE, so tRC and tRRD need no
  // counters of their own
  if (T_RAS + T_RP < T_RC) begin : row_cycle_check
    $error("tRAS and tRP do not cover tRC");
  end
  if (T_RCD < T_RRD) begin : activate_gap_check
    $error("tRCD does not cover tRRD");
  end
  if (POWER_UP_CYCLES < 1 || POWER_UP_CYCLES > 2**15) begin : power_up_check
    $error("POWER_UP_CYCLES outside 1 to 32768");
  end

  // One bit per command, at most one set in a cycle
  typedef struct packed {
    logic activate;
    logic read;
    logic write;
    logic precharge;
    logic precharge_all;
    logic refresh;
    logic load_mode;
  } issue_t;

  issue_t issue;

  // ---------------------------------------------------------------------------
  // Initialization and refresh
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {POWER_UP, INIT_PRECHARGE, INIT_REFRESH, INIT_MODE, SETTLE, READY} init_t;
  init_t       init;
  logic [14:0] power_count;
  logic [3:0]  init_refreshes;
  logic [9:0]  refresh_timer;
  logic        refresh_due;
  logic [3:0]  wait_count;
  logic        wait_done;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      init           <= POWER_UP;
      power_count    <= '0;
      init_refreshes <= '0;
      initialized    <= 1'b0;
    end else begin
      case (init)
        POWER_UP:
          if (power_count == 15'(POWER_UP_CYCLES - 1)) init <= INIT_PRECHARGE;
          else                                          power_count <= power_count + 1'b1;
        INIT_PRECHARGE:
          if (issue.precharge_all) init <= INIT_REFRESH;
        INIT_REFRESH:
          if (issue.refresh) begin
            init_refreshes <= init_refreshes + 1'b1;
            if (init_refreshes == 4'(INIT_REFRESHES - 1)) init <= INIT_MODE;
          end
        INIT_MODE:
          if (issue.load_mode) init <= SETTLE;
        SETTLE:
          if (wait_done) begin
            init        <= READY;
            initialized <= 1'b1;
          end
        default: ;
      endcase
    end

  // The refresh falls due every T_REFI cycles whatever its delay, and the
  // longest delay (tRAS, tWR and tRP of a precharge) stays below 20 cycles
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      refresh_timer <= '0;
      refresh_due   <= 1'b0;
    end else begin
      if (!initialized || refresh_timer == 10'(T_REFI - 1)) refresh_timer <= '0;
      else                                                   refresh_timer <= refresh_timer + 1'b1;
      if (initialized && refresh_timer == 10'(T_REFI - 1)) refresh_due <= 1'b1;
      else if (issue.refresh)                              refresh_due <= 1'b0;
    end

  // ---------------------------------------------------------------------------
  // Capture entries and read commands
  // ---------------------------------------------------------------------------
  localparam int PLACES = 4;

  logic        incoming_read;
  logic [23:0] incoming_address;
  logic [31:0] incoming_data;
  logic        room, queue_push, test_push;
  logic        head_valid, head_issue;

  logic [23:0] write_address, trigger_address;
  logic        trigger_valid, wrapped, ended;
  logic [3:0]  number;

  logic        reading, read_push;
  logic [23:0] read_address;
  logic [8:0]  read_left;

  logic        is_record, is_trigger, is_start, is_end, drained;

  assign is_record  = entry[32];
  assign is_trigger = entry[33];
  assign is_start   = entry[34];
  assign is_end     = entry[35];

  // An end marker waits until every earlier record has left as a WRITE. A
  // marker also waits for room, which keeps the pop a single LUT deep.
  assign entry_ready = room && (!is_end || drained);

  assign command_ready = capture_rst_n && !reading;
  assign read_push     = reading && room && !entry_valid;
  assign test_push     = test_request_valid && test_request_ready;
  assign queue_push    = (entry_valid && entry_ready && is_record) || read_push || test_push;

  // The test sees a trace reset a few cycles late, so its requests are
  // refused here while the queue is held
  assign test_request_ready = room && trace_rst_n;
  assign queue_empty        = drained;

  // During a memory test the capture side is held in reset, so the test is
  // the only source
  always_comb
    if (test_running) begin
      incoming_read    = test_request_read;
      incoming_address = test_request_address;
      incoming_data    = test_request_data;
    end else begin
      incoming_read    = !(entry_valid && is_record);
      incoming_address = incoming_read ? read_address : write_address;
      incoming_data    = entry[31:0];
    end

  // Capture state
  always_ff @(posedge clk or negedge capture_rst_n)
    if (!capture_rst_n) begin
      write_address   <= '0;
      trigger_address <= '0;
      trigger_valid   <= 1'b0;
      wrapped         <= 1'b0;
      number          <= '0;
      ended           <= 1'b0;
    end else if (entry_valid && entry_ready) begin
      if (is_record) begin
        write_address <= write_address + 1'b1;
        if (&write_address) wrapped <= 1'b1;
        if (is_trigger) begin
          trigger_address <= write_address;
          trigger_valid   <= 1'b1;
        end
      end else begin
        if (is_start) begin
          write_address   <= '0;
          wrapped         <= 1'b0;
          trigger_address <= '0;
          trigger_valid   <= 1'b0;
          number          <= entry[3:0];
          ended           <= 1'b0;
        end
        if (is_end) begin
          number <= entry[3:0];
          ended  <= 1'b1;
        end
        if (is_trigger) begin
          trigger_address <= is_start ? '0 : write_address;
          trigger_valid   <= 1'b1;
        end
      end
    end

  assign status = {ended, number, wrapped, trigger_valid, trigger_address, write_address};

  // Read generator, which yields to capture entries
  always_ff @(posedge clk or negedge capture_rst_n)
    if (!capture_rst_n) begin
      reading      <= 1'b0;
      read_address <= '0;
      read_left    <= '0;
    end else if (command_valid && command_ready) begin
      reading      <= command[32:24] != 9'd0;
      read_address <= command[23:0];
      read_left    <= command[32:24];
    end else if (read_push) begin
      read_address <= read_address + 1'b1;
      read_left    <= read_left - 1'b1;
      if (read_left == 9'd1) reading <= 1'b0;
    end

  // ---------------------------------------------------------------------------
  // Request queue
  // ---------------------------------------------------------------------------
  // Address 23:11 is the row, 10:9 the bank and 8:0 the column, so a
  // sequential capture fills a whole row before it moves to the next bank.
  // A request stays in its place from push to issue, and the head is the
  // place under the read pointer, so no command loads a request register.
  logic [PLACES-1:0]    place_reads, filled, ready, bank_open, row_match;
  logic [PLACES*24-1:0] place_addresses;
  logic [PLACES*32-1:0] place_data;
  logic [2:0]           write_pointer, read_pointer, count_after_push;
  logic [1:0]           write_place, head_place, next_place;
  logic [3:0]           open;
  logic [4*13-1:0]      open_rows;
  logic                 closed_all;
  logic [23:0]          head_address;
  logic [31:0]          head_data;
  logic [1:0]           head_bank;
  logic [12:0]          head_row;
  logic                 head_open, head_match, head_read;

  assign write_place  = write_pointer[1:0];
  assign head_place   = read_pointer[1:0];
  assign next_place   = head_place + 1'b1;
  assign head_bank    = head_address[10:9];
  assign head_row     = head_address[23:11];
  assign head_issue   = issue.read || issue.write;

  // Places and banks are selected with constant part selects, because a
  // part select at a variable offset is synthesized with a multiplier
  function automatic logic [12:0] row_of(input logic [4*13-1:0] rows, input logic [1:0] bank);
    row_of = rows[12:0];
    for (int index = 1; index < 4; index++)
      if (bank == 2'(index)) row_of = rows[13*index +: 13];
  endfunction

  always_comb begin
    head_address = place_addresses[23:0];
    head_data    = place_data[31:0];
    for (int place = 1; place < PLACES; place++)
      if (head_place == 2'(place)) begin
        head_address = place_addresses[24*place +: 24];
        head_data    = place_data[32*place +: 32];
      end
  end

  always_ff @(posedge clk)
    for (int place = 0; place < PLACES; place++)
      if (queue_push && write_place == 2'(place)) begin
        place_reads[place]                <= incoming_read;
        place_addresses[24*place +: 24]   <= incoming_address;
        place_data[32*place +: 32]        <= incoming_data;
      end

  // The room flag counts the head as leaving only through its own issue, and
  // the drained flag not at all, so the capture FIFO's pop reads registers
  // that the command decision reaches through one LUT at most
  assign count_after_push = write_pointer + 3'(queue_push) - read_pointer;

  always_ff @(posedge clk or negedge trace_rst_n)
    if (!trace_rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      filled        <= '0;
      ready         <= '0;
      room          <= 1'b1;
      drained       <= 1'b1;
    end else begin
      if (queue_push) begin
        write_pointer        <= write_pointer + 1'b1;
        filled[write_place]  <= 1'b1;
      end
      if (head_issue) begin
        read_pointer         <= read_pointer + 1'b1;
        filled[head_place]   <= 1'b0;
      end
      ready   <= filled & ~({PLACES{head_issue}} & (PLACES'(1) << head_place));
      room    <= count_after_push != 3'(PLACES) || head_issue;
      drained <= write_pointer == read_pointer && !queue_push;
    end

  // ---------------------------------------------------------------------------
  // Open rows and the flags of waiting requests
  // ---------------------------------------------------------------------------
  // Each place compares its own row and bank with the registered open rows
  // in every cycle, so its flags show the banks as they were one cycle
  // earlier, and a place is ready one cycle after its push. ACTIVATE,
  // PRECHARGE and PRECHARGE ALL are each followed by at least two cycles
  // without a decision (tRCD, tRP), so the flags are current whenever a
  // decision reads them. Only the head's own commands and a PRECHARGE ALL
  // change the head's bank while it waits, and the head flags follow them
  // directly.
  for (genvar place = 0; place < PLACES; place++) begin : waiting
    logic [1:0]  bank;
    logic [12:0] row;

    assign bank = place_addresses[24*place + 9 +: 2];
    assign row  = place_addresses[24*place + 11 +: 13];

    always_ff @(posedge clk) begin
      bank_open[place] <= open[bank];
      row_match[place] <= row_of(open_rows, bank) == row;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      open       <= '0;
      closed_all <= 1'b0;
    end else begin
      if (issue.activate)      open[head_bank] <= 1'b1;
      if (issue.precharge)     open[head_bank] <= 1'b0;
      if (issue.precharge_all) open            <= '0;
      closed_all <= issue.precharge_all;
    end

  // The open row is written in the cycle after its ACTIVATE from a copy of
  // the head's bank and row, so that the decision drives no row enables. The
  // flags that it feeds are read only after tRCD.
  logic        activated;
  logic [1:0]  activated_bank;
  logic [12:0] activated_row;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) activated <= 1'b0;
    else        activated <= issue.activate;

  always_ff @(posedge clk) begin
    activated_bank <= head_bank;
    activated_row  <= head_row;
    for (int bank = 0; bank < 4; bank++)
      if (activated && activated_bank == 2'(bank)) open_rows[13*bank +: 13] <= activated_row;
  end

  // Head flags. A place that becomes the head after a PRECHARGE ALL of this
  // or the last cycle holds flags from before it, so its bank is taken as
  // closed.
  always_ff @(posedge clk or negedge trace_rst_n)
    if (!trace_rst_n) begin
      head_valid <= 1'b0;
      head_open  <= 1'b0;
      head_match <= 1'b0;
    end else if (head_issue) begin
      head_valid <= ready[next_place];
      head_open  <= bank_open[next_place];
      head_match <= row_match[next_place];
    end else if (!head_valid) begin
      head_valid <= ready[head_place];
      head_open  <= bank_open[head_place] && !issue.precharge_all && !closed_all;
      head_match <= row_match[head_place];
    end else if (issue.activate) begin
      head_open  <= 1'b1;
      head_match <= 1'b1;
    end else if (issue.precharge || issue.precharge_all) begin
      head_open  <= 1'b0;
    end

  always_ff @(posedge clk)
    head_read <= head_issue ? place_reads[next_place] : place_reads[head_place];

`ifdef SIMULATION
  // Head flags against the open rows, from the second edge on, when the
  // resets have reached the flops. The row is compared where a decision can
  // read it.
  logic checking;

  initial checking = 1'b0;

  always_ff @(posedge clk) begin
    checking <= 1'b1;
    if (checking && head_valid) begin
      if (head_open != open[head_bank] || head_read != place_reads[head_place] || !filled[head_place]
          || (wait_done && head_open && head_match != (row_of(open_rows, head_bank) == head_row)))
        $error("SDRAM request queue: head flags differ from the open rows");
    end
  end
`endif

  // ---------------------------------------------------------------------------
  // Command timers
  // ---------------------------------------------------------------------------
  // Each counter is loaded with its gap less one when its command is decided,
  // and the dependent command may be decided once it reads zero. The zero
  // flags are registered to keep the decision two LUT levels deep.
  logic [2:0] ras_count, write_count, read_count;
  logic       precharge_ok, write_ok, bank_wait;

  assign bank_wait = issue.activate || issue.precharge || issue.precharge_all
                  || issue.refresh || issue.load_mode;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      wait_count   <= '0;
      wait_done    <= 1'b1;
      ras_count    <= '0;
      write_count  <= '0;
      read_count   <= '0;
      precharge_ok <= 1'b1;
      write_ok     <= 1'b1;
    end else begin
      if (issue.activate)                              wait_count <= 4'(T_RCD - 1);
      else if (issue.precharge || issue.precharge_all) wait_count <= 4'(T_RP - 1);
      else if (issue.refresh)                          wait_count <= 4'(T_RFC - 1);
      else if (issue.load_mode)                        wait_count <= 4'(T_MRD - 1);
      else if (wait_count != '0)                       wait_count <= wait_count - 1'b1;
      wait_done <= !bank_wait && wait_count <= 4'd1;

      if (issue.activate)         ras_count <= 3'(T_RAS - 1);
      else if (ras_count != '0)   ras_count <= ras_count - 1'b1;
      if (issue.write)            write_count <= 3'(T_WR - 1);
      else if (write_count != '0) write_count <= write_count - 1'b1;
      if (issue.read)             read_count <= 3'(READ_TO_WRITE - 1);
      else if (read_count != '0)  read_count <= read_count - 1'b1;
      precharge_ok <= !issue.activate && ras_count <= 3'd1 && !issue.write && write_count <= 3'd1;
      write_ok     <= !issue.read && read_count <= 3'd1;
    end

  // ---------------------------------------------------------------------------
  // Command decision
  // ---------------------------------------------------------------------------
  logic init_step, refresh_step, head_step, head_hit;

  assign init_step    = wait_done && !initialized;
  assign refresh_step = wait_done && initialized && refresh_due;
  assign head_step    = wait_done && initialized && !refresh_due && head_valid;
  assign head_hit     = head_step && head_open && head_match;

  always_comb begin
    issue.activate      = head_step && !head_open;
    issue.precharge     = head_step && head_open && !head_match && precharge_ok;
    issue.read          = head_hit && head_read;
    issue.write         = head_hit && !head_read && write_ok;
    issue.precharge_all = (init_step && init == INIT_PRECHARGE)
                       || (refresh_step && open != '0 && precharge_ok);
    issue.refresh       = (init_step && init == INIT_REFRESH) || (refresh_step && open == '0);
    issue.load_mode     = init_step && init == INIT_MODE;
  end

  // ---------------------------------------------------------------------------
  // Command registers
  // ---------------------------------------------------------------------------
  // These fabric registers reset to the idle pin values. The pin registers
  // behind them take those values at the next edge and need no reset, apart
  // from CKE and CS_N, which go inactive at once even with the clock stopped.
  logic [3:0]  command_bits;
  logic [12:0] address_bits;
  logic [1:0]  bank_bits;
  logic [3:0]  mask_bits;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      command_bits <= 4'b1111;
      address_bits <= '0;
      bank_bits    <= '0;
      mask_bits    <= 4'hF;
    end else begin
      mask_bits    <= {4{!initialized}};
      command_bits <= 4'b1111;
      if (issue.activate) begin
        command_bits <= 4'b0011;
        address_bits <= head_row;
        bank_bits    <= head_bank;
      end
      if (issue.read || issue.write) begin
        command_bits <= issue.read ? 4'b0101 : 4'b0100;
        address_bits <= {4'b0000, head_address[8:0]};
        bank_bits    <= head_bank;
      end
      if (issue.precharge || issue.precharge_all) begin
        command_bits <= 4'b0010;
        address_bits <= {2'b00, issue.precharge_all, 10'b0};
        bank_bits    <= head_bank;
      end
      if (issue.refresh) command_bits <= 4'b0001;
      if (issue.load_mode) begin
        command_bits <= 4'b0000;
        address_bits <= MODE;
        bank_bits    <= '0;
      end
    end

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------
  logic        pins_rst_n;
  logic [31:0] read_word;

  // A release stage of its own keeps the reset net of CKE and CS_N short.
  // CKE takes a constant and rises at the first edge after the release. A
  // fabric flop set one edge after the domain reset would equal the release
  // stage's first flop, which synthesis then merges into it, so that the
  // pin would read a synchronizer's first flop.
  dunbar_reset_sync pins_reset (.clk, .arst_n(rst_n), .rst_n(pins_rst_n));

  dunbar_io_reg                 cke_flop (.clk, .rst(!pins_rst_n), .d(1'b1),            .q(pin_cke));
  dunbar_io_reg #(.RESET(1'b1)) cs_flop  (.clk, .rst(!pins_rst_n), .d(command_bits[3]), .q(pin_cs_n));
  dunbar_io_reg #(.RESET(1'b1)) ras_flop (.clk, .rst(1'b0),        .d(command_bits[2]), .q(pin_ras_n));
  dunbar_io_reg #(.RESET(1'b1)) cas_flop (.clk, .rst(1'b0),        .d(command_bits[1]), .q(pin_cas_n));
  dunbar_io_reg #(.RESET(1'b1)) we_flop  (.clk, .rst(1'b0),        .d(command_bits[0]), .q(pin_we_n));

  for (genvar bit_index = 0; bit_index < 13; bit_index++) begin : a_flop
    dunbar_io_reg flop (.clk, .rst(1'b0), .d(address_bits[bit_index]), .q(pin_a[bit_index]));
  end
  for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : ba_flop
    dunbar_io_reg flop (.clk, .rst(1'b0), .d(bank_bits[bit_index]), .q(pin_ba[bit_index]));
  end
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : dqm_flop
    dunbar_io_reg #(.RESET(1'b1)) flop (.clk, .rst(1'b0), .d(mask_bits[bit_index]), .q(pin_dqm[bit_index]));
  end

  // One drive register per byte lane rather than one for all 32 enables
  for (genvar lane = 0; lane < 4; lane++) begin : dq_lane
    dunbar_sdram_lane byte_lane (
      .clk, .rst_n,
      .drive     (issue.write),
      .write_data(head_data[8*lane +: 8]),
      .read_data (read_word[8*lane +: 8]),
      .pin_dq_in (pin_dq_in[8*lane +: 8]),
      .pin_dq_out(pin_dq_out[8*lane +: 8]),
      .pin_dq_t  (pin_dq_t[8*lane +: 8])
    );
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  // The record FIFO holds two whole reads, so it is never full here. A record
  // that found it full would be lost.
  logic [READ_PIPE-1:0] read_pipe;

  always_ff @(posedge clk or negedge trace_rst_n)
    if (!trace_rst_n) begin
      read_pipe       <= '0;
      record_valid    <= 1'b0;
      test_word_valid <= 1'b0;
    end else begin
      read_pipe       <= {read_pipe[READ_PIPE-2:0], issue.read};
      record_valid    <= read_pipe[READ_PIPE-1] && !test_running;
      test_word_valid <= read_pipe[READ_PIPE-1] && test_running;
    end

  always_ff @(posedge clk)
    record_data <= read_word;

  logic unused;
  assign unused = record_ready;

endmodule
