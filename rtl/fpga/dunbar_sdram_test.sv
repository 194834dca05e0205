// ----------------------------------------------------------------------------
// dunbar_sdram_test.sv: SDRAM memory test and its registers
// ----------------------------------------------------------------------------

module dunbar_sdram_test
  import dunbar_shell_pkg::*;
(
  input  logic        clk,
  input  logic        trace_rst_n,

  // Shell registers 0x108 to 0x113
  input  logic        test_access,
  input  logic        test_write,
  input  logic [4:0]  test_address,
  input  logic [31:0] test_write_data,
  output logic [31:0] test_read_data,
  output logic        test_running,

  // Capture or readback under way
  input  logic        trace_busy,

  // Controller request queue and read words
  output logic        request_valid,
  input  logic        request_ready,
  output logic        request_read,
  output logic [23:0] request_address,
  output logic [31:0] request_data,
  input  logic        queue_empty,
  input  logic        word_valid,
  input  logic [31:0] word
);

  // ---------------------------------------------------------------------------
  // Patterns
  // ---------------------------------------------------------------------------
  // One generator gives the words that the write pass stores, another the
  // words that the read pass expects. The count of words left runs from
  // the range's count less 2 and is negative at the last word, so that its
  // sign flags the last word without a compare.
  typedef struct packed {
    logic [23:0] address;
    logic [25:0] left;
    logic [31:0] lfsr;
    logic [31:0] walking;
  } generator_t;

  function automatic generator_t generator_step(input generator_t state);
    generator_step.address = state.address + 1'b1;
    generator_step.left    = state.left - 1'b1;
    generator_step.lfsr    = {1'b0, state.lfsr[31:1]} ^ (state.lfsr[0] ? PATTERN_TAPS : 32'd0);
    generator_step.walking = {state.walking[30:0], state.walking[31]};
  endfunction

  function automatic logic [31:0] pattern_word(input logic [1:0]  pattern,
                                               input logic [23:0] address,
                                               input logic [31:0] lfsr,
                                               input logic [31:0] walking);
    case (pattern)
      PATTERN_RANDOM:  return lfsr;
      PATTERN_WALKING: return walking;
      default:         return {address[7:0], address};
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  // None of these has a reset. A domain reset or a trace reset is seen
  // through side_up instead, which ends a running test as aborted and keeps
  // the results for the host to read.
  logic [31:0] control, seed;
  logic [23:0] range_start;
  logic [24:0] range_count;
  logic        done, failed, aborted, refused;
  logic [1:0]  pass;
  logic [31:0] mask, errors;
  logic        first_valid;
  logic [23:0] first_address;
  logic [31:0] first_expected, first_read;
  logic [31:0] write_cycles, read_cycles;

  initial begin
    control        = '0;
    range_start    = '0;
    range_count    = TEST_WORDS;
    seed           = 32'd1;
    test_running   = 1'b0;
    done           = 1'b0;
    failed         = 1'b0;
    aborted        = 1'b0;
    refused        = 1'b0;
    pass           = 2'd0;
    mask           = '0;
    errors         = '0;
    first_valid    = 1'b0;
    first_address  = '0;
    first_expected = '0;
    first_read     = '0;
    write_cycles   = '0;
    read_cycles    = '0;
    test_read_data = '0;
  end

  // The trace reset is asserted asynchronously by a domain reset, so it is
  // synchronized before any register without a reset reads it
  logic side_up;

  dunbar_sync side_sync (.clk, .rst_n(1'b1), .d(trace_rst_n), .q(side_up));

  // ---------------------------------------------------------------------------
  // Start
  // ---------------------------------------------------------------------------
  // The range check and the first word are registered from the registers in
  // every cycle, and a start takes effect one cycle after its write. Each
  // shell access waits for the last one's acknowledgement to cross to the
  // host clock, so accesses are further apart than the three cycles that a
  // register write takes to reach these flags.
  logic        start_write, start_ok, start_taken, range_ok, count_nonzero, start_allowed;
  logic [25:0] range_end;
  generator_t  first_word;

  initial start_taken = 1'b0;

  always_ff @(posedge clk) begin
    range_end          <= 26'(range_start) + 26'(range_count);
    count_nonzero      <= range_count != '0;
    range_ok           <= count_nonzero && range_end <= 26'(TEST_WORDS);
    start_allowed      <= side_up && !test_running && !trace_busy;

    first_word.address <= range_start;
    first_word.left    <= 26'(range_count) - 26'd2;
    first_word.lfsr    <= seed == '0 ? 32'd1 : seed;
    first_word.walking <= 32'd1 << range_start[4:0];
  end

  assign start_write = test_access && test_write && test_address == SH_TEST_CONTROL;
  assign start_ok    = start_write && start_allowed && side_up && range_ok && test_write_data[1:0] != 2'd3;

  always_ff @(posedge clk) start_taken <= start_ok;

  // ---------------------------------------------------------------------------
  // Request and compare generators
  // ---------------------------------------------------------------------------
  // The compare generator is loaded at the start and moves only in the read
  // pass, so the request generator is loaded from it before each pass
  typedef enum logic [1:0] {IDLE, WRITING, READING} phase_t;

  logic        word_checked, word_last, check_valid, check_last, check_mismatch, finishing;
  logic [31:0] difference, word_read, check_expected, check_read;
  logic [23:0] word_address, check_address;

  phase_t      phase;
  logic [1:0]  pattern;
  logic        reload, request_push, write_finished;
  logic [31:0] expected;
  generator_t  request, compare;

  initial begin
    phase        = IDLE;
    reload       = 1'b0;
    word_checked = 1'b0;
    check_valid  = 1'b0;
  end

  assign request_push    = request_valid && request_ready;
  assign write_finished  = phase == WRITING && !reload && !request_valid && queue_empty;
  assign request_address = request.address;
  assign request_data    = pattern_word(pattern, request.address, request.lfsr, request.walking);
  assign expected        = pattern_word(pattern, compare.address, compare.lfsr, compare.walking);

  always_ff @(posedge clk)
    if (!side_up) begin
      phase         <= IDLE;
      reload        <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      reload <= start_taken || write_finished;
      if (start_taken) begin
        phase        <= WRITING;
        request_read <= 1'b0;
      end
      if (write_finished) begin
        phase        <= READING;
        request_read <= 1'b1;
      end
      if (reload)                                request_valid <= 1'b1;
      else if (request_push && request.left[25]) request_valid <= 1'b0;
      if (finishing) phase <= IDLE;
    end

  always_ff @(posedge clk) begin
    if (start_taken)       pattern <= control[1:0];

    if (reload)            request <= compare;
    else if (request_push) request <= generator_step(request);

    if (start_taken)       compare <= first_word;
    else if (word_valid)   compare <= generator_step(compare);
  end

  // ---------------------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------------------
  // Registered XOR, then the mask and the reduction, then the count and the
  // first failure, so that no stage has more than a 32-bit OR
  assign finishing = check_valid && check_last;

  always_ff @(posedge clk) begin
    word_checked <= side_up && word_valid;
    check_valid  <= side_up && word_checked;
  end

  always_ff @(posedge clk) begin
    difference     <= word ^ expected;
    word_read      <= word;
    word_address   <= compare.address;
    word_last      <= compare.left[25];

    check_mismatch <= difference != '0;
    check_expected <= word_read ^ difference;
    check_read     <= word_read;
    check_address  <= word_address;
    check_last     <= word_checked && word_last;
  end

  // ---------------------------------------------------------------------------
  // Status and results
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (test_access && test_write)
      case (test_address)
        SH_TEST_CONTROL: control     <= test_write_data;
        SH_TEST_START:   range_start <= test_write_data[23:0];
        SH_TEST_COUNT:   range_count <= test_write_data[24:0];
        SH_TEST_SEED:    seed        <= test_write_data;
        default: ;
      endcase

    if (start_taken) begin
      test_running   <= 1'b1;
      done           <= 1'b0;
      failed         <= 1'b0;
      aborted        <= 1'b0;
      refused        <= 1'b0;
      pass           <= 2'd1;
      mask           <= '0;
      errors         <= '0;
      first_valid    <= 1'b0;
      first_address  <= '0;
      first_expected <= '0;
      first_read     <= '0;
      write_cycles   <= '0;
      read_cycles    <= '0;
    end else begin
      if (start_write && !start_ok) refused <= 1'b1;

      if (!side_up) begin
        if (test_running) aborted <= 1'b1;
        test_running <= 1'b0;
      end else begin
        if (phase == WRITING) write_cycles <= write_cycles + 1'b1;
        if (phase == READING) read_cycles  <= read_cycles + 1'b1;
        if (write_finished) pass <= 2'd2;

        if (word_checked) mask <= mask | difference;
        if (check_valid && check_mismatch) begin
          failed <= 1'b1;
          if (errors != '1) errors <= errors + 1'b1;
          if (!first_valid) begin
            first_valid    <= 1'b1;
            first_address  <= check_address;
            first_expected <= check_expected;
            first_read     <= check_read;
          end
        end
        if (finishing) begin
          test_running <= 1'b0;
          done         <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register reads
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk)
    if (test_access)
      case (test_address)
        SH_TEST_CONTROL:       test_read_data <= control;
        SH_TEST_START:         test_read_data <= {8'd0, range_start};
        SH_TEST_COUNT:         test_read_data <= {7'd0, range_count};
        SH_TEST_SEED:          test_read_data <= seed;
        SH_TEST_STATUS:        test_read_data <= {25'd0, pass, refused, aborted, failed, done, test_running};
        SH_TEST_MASK:          test_read_data <= mask;
        SH_TEST_ERRORS:        test_read_data <= errors;
        SH_TEST_FIRST_ADDRESS: test_read_data <= {first_valid, 7'd0, first_address};
        SH_TEST_EXPECTED:      test_read_data <= first_expected;
        SH_TEST_READ:          test_read_data <= first_read;
        SH_TEST_WRITE_CYCLES:  test_read_data <= write_cycles;
        SH_TEST_READ_CYCLES:   test_read_data <= read_cycles;
        default:               test_read_data <= '0;
      endcase

endmodule
