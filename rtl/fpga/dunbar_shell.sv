// ----------------------------------------------------------------------------
// dunbar_shell.sv: shell registers, lock-loss counts and phase trim
// ----------------------------------------------------------------------------

module dunbar_shell
  import dunbar_shell_pkg::*;
#(
  parameter int SETTLE_CYCLES = 4,
  parameter int STEP_CYCLES   = 4
) (
  // Bridge port, host clock
  input  logic        host_clk,
  input  logic        shell_valid,
  input  logic        shell_write,
  input  logic [4:0]  shell_address,
  input  logic [31:0] shell_write_data,
  output logic        shell_done,
  output logic [31:0] shell_read_data,
  output logic        shell_bad_address,
  input  logic        host_core_up,
  input  logic        host_link_up,
  input  logic        host_lock_held,

  // Oscillator domain: PLL locks, SDRAM hold and dynamic phase ports
  input  logic        osc_clk,
  input  logic        host_locked,
  input  logic        core_lock_seen,
  input  logic        sdram_lock_seen,
  output logic        sdram_trim_hold,
  output logic        phase_step,
  output logic        phase_direction,
  output logic [1:0]  phase_select,

  // Memory test registers, SDRAM clock
  input  logic        sdram_clk,
  output logic        test_access,
  output logic        test_write,
  output logic [4:0]  test_address,
  output logic [31:0] test_write_data,
  input  logic [31:0] test_read_data,
  input  logic        test_running,
  input  logic        sdram_initialized
);

  // Every flop of this block and of its ports starts from its configuration
  // value and has no reset, so that the counts and the phase outlive the
  // button, link losses and every domain reset.

  // ---------------------------------------------------------------------------
  // Host clock: link state
  // ---------------------------------------------------------------------------
  logic        lock_held_seen, initialized_seen, running_seen;
  logic        link_up_last, link_was_up;
  logic [15:0] link_losses;
  logic [31:0] link_state;

  dunbar_sync #(.WIDTH(3)) link_state_sync (
    .clk(host_clk), .rst_n(1'b1),
    .d({host_lock_held, sdram_initialized, test_running}),
    .q({lock_held_seen, initialized_seen, running_seen})
  );

  initial begin
    link_up_last = 1'b1;
    link_was_up  = 1'b0;
    link_losses  = '0;
  end

  // A fall counts only after the link has once come up, because the
  // bridge's link flop may hold any value before its first reset
  always_ff @(posedge host_clk) begin
    link_up_last <= host_link_up;
    if (!link_up_last && host_link_up) link_was_up <= 1'b1;
    if (link_was_up && link_up_last && !host_link_up && link_losses != 16'hFFFF)
      link_losses <= link_losses + 1'b1;
  end

  assign link_state = {link_losses, 12'd0, running_seen, initialized_seen, host_core_up, lock_held_seen};

  // ---------------------------------------------------------------------------
  // Host clock: address decode
  // ---------------------------------------------------------------------------
  logic local_register, osc_register, sdram_register, read_only;

  always_comb begin
    local_register = 1'b0;
    osc_register   = 1'b0;
    sdram_register = 1'b0;
    read_only      = 1'b1;
    unique case (shell_address)
      SH_VERSION, SH_LINK_STATE:
        local_register = 1'b1;
      SH_HOST_LOCK_LOSSES, SH_CORE_LOCK_LOSSES, SH_SDRAM_LOCK_LOSSES, SH_SDRAM_PHASE_STEPS:
        osc_register = 1'b1;
      SH_SDRAM_PHASE: begin
        osc_register = 1'b1;
        read_only    = 1'b0;
      end
      SH_TEST_CONTROL, SH_TEST_START, SH_TEST_COUNT, SH_TEST_SEED: begin
        sdram_register = 1'b1;
        read_only      = 1'b0;
      end
      SH_TEST_STATUS, SH_TEST_MASK, SH_TEST_ERRORS, SH_TEST_FIRST_ADDRESS,
      SH_TEST_EXPECTED, SH_TEST_READ, SH_TEST_WRITE_CYCLES, SH_TEST_READ_CYCLES:
        sdram_register = 1'b1;
      default: ;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Host clock: access sequence
  // ---------------------------------------------------------------------------
  // A write to a read-only register is answered here at once. When the
  // bridge gives up an access in mid-flight (shell_valid falls, as in a
  // host-domain reset), the block returns to IDLE while the port runs on to
  // its acknowledge. A later access to that port waits for it, and its late
  // answer arrives while no access to the port is open, so it is dropped.
  // Local registers and the other port answer meanwhile, even if the SDRAM
  // clock has stopped.
  typedef enum logic [1:0] {IDLE, REMOTE, ANSWERED} shell_state_t;

  shell_state_t state;
  logic         to_osc;
  logic         osc_request, sdram_request;
  logic         osc_busy, sdram_busy, osc_answer, sdram_answer;
  logic [31:0]  osc_answer_data, sdram_answer_data;

  initial begin
    state             = IDLE;
    to_osc            = 1'b0;
    shell_done        = 1'b0;
    shell_read_data   = '0;
    shell_bad_address = 1'b0;
  end

  assign osc_request   = state == IDLE && shell_valid && osc_register && !(shell_write && read_only);
  assign sdram_request = state == IDLE && shell_valid && sdram_register && !(shell_write && read_only);

  always_ff @(posedge host_clk) begin
    shell_done <= 1'b0;

    unique case (state)
      IDLE:
        if (shell_valid) begin
          if (osc_request || sdram_request) begin
            if (!(osc_request ? osc_busy : sdram_busy)) begin
              state  <= REMOTE;
              to_osc <= osc_request;
            end
          end else begin
            state             <= ANSWERED;
            shell_done        <= 1'b1;
            shell_bad_address <= !(local_register || osc_register || sdram_register);
            shell_read_data   <= shell_address == SH_VERSION    ? SHELL_VERSION
                               : shell_address == SH_LINK_STATE ? link_state : '0;
          end
        end

      REMOTE:
        if (!shell_valid) begin
          state <= IDLE;
        end else if (to_osc ? osc_answer : sdram_answer) begin
          state             <= ANSWERED;
          shell_done        <= 1'b1;
          shell_bad_address <= 1'b0;
          shell_read_data   <= to_osc ? osc_answer_data : sdram_answer_data;
        end

      // shell_valid is still high in the cycle of shell_done
      ANSWERED:
        state <= IDLE;

      default:
        state <= IDLE;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  // An oscillator cycle is 40 ns, so a single cycle covers the 10 ns bound
  // of the read word. The SDRAM side needs two cycles of 7.5 ns.
  logic        osc_access, osc_write, osc_done;
  logic [4:0]  osc_address;
  logic [31:0] osc_write_data, osc_read_data;
  logic        sdram_done;

  dunbar_shell_port #(.LAUNCH_CYCLES(2), .ANSWER_CYCLES(1)) osc_port (
    .host_clk, .request(osc_request),
    .request_write(shell_write), .request_address(shell_address),
    .request_write_data(shell_write_data),
    .busy(osc_busy), .answer(osc_answer), .answer_data(osc_answer_data),
    .remote_clk(osc_clk), .remote_access(osc_access), .remote_write(osc_write),
    .remote_address(osc_address), .remote_write_data(osc_write_data),
    .remote_done(osc_done), .remote_read_data(osc_read_data)
  );

  dunbar_shell_port #(.LAUNCH_CYCLES(2), .ANSWER_CYCLES(2)) sdram_port (
    .host_clk, .request(sdram_request),
    .request_write(shell_write), .request_address(shell_address),
    .request_write_data(shell_write_data),
    .busy(sdram_busy), .answer(sdram_answer), .answer_data(sdram_answer_data),
    .remote_clk(sdram_clk), .remote_access(test_access), .remote_write(test_write),
    .remote_address(test_address), .remote_write_data(test_write_data),
    .remote_done(sdram_done), .remote_read_data(test_read_data)
  );

  // The memory test answers a read in the cycle after its access
  initial sdram_done = 1'b0;

  always_ff @(posedge sdram_clk)
    sdram_done <= test_access;

  // ---------------------------------------------------------------------------
  // Oscillator domain: lock-loss counts
  // ---------------------------------------------------------------------------
  logic        host_lock_seen;
  logic [2:0]  locks, locks_last;
  logic [2:0][15:0] lock_losses;

  dunbar_sync host_lock_sync (.clk(osc_clk), .rst_n(1'b1), .d(host_locked), .q(host_lock_seen));

  assign locks = {sdram_lock_seen, core_lock_seen, host_lock_seen};

  initial begin
    locks_last  = '0;
    lock_losses = '0;
  end

  always_ff @(posedge osc_clk) begin
    locks_last <= locks;
    for (int pll = 0; pll < 3; pll++)
      if (locks_last[pll] && !locks[pll] && lock_losses[pll] != 16'hFFFF)
        lock_losses[pll] <= lock_losses[pll] + 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Oscillator domain: phase trim
  // ---------------------------------------------------------------------------
  // Each PHASESTEP fall delays CLKOS by one VCO step. The port idles high,
  // so that no level it may hold before wake-up gives a fall. Every pulse is
  // low for one cycle (40 ns) and high for at least three (120 ns), with
  // PHASESEL and PHASEDIR constant.
  typedef enum logic [1:0] {TRIM_IDLE, TRIM_SETTLE, TRIM_STEP} trim_state_t;

  localparam int SETTLE_BITS = $clog2(SETTLE_CYCLES + 1);
  localparam int STEP_BITS   = $clog2(STEP_CYCLES + 1);

  trim_state_t            trim_state;
  logic [5:0]             sdram_phase, phase_target, steps_left;
  logic [31:0]            phase_steps;
  logic [SETTLE_BITS-1:0] settle_count;
  logic [STEP_BITS-1:0]   step_count;
  logic                   phase_write;
  logic [5:0]             phase_value;

  assign phase_select    = 2'b00;
  assign phase_direction = 1'b0;

  assign phase_value = osc_write_data[5:0];
  assign phase_write = osc_access && osc_write && osc_address == SH_SDRAM_PHASE
                    && osc_write_data < 32'(PHASE_STEPS) && phase_value != sdram_phase;

  initial begin
    trim_state      = TRIM_IDLE;
    sdram_phase     = PHASE_CONFIGURED;
    phase_target    = PHASE_CONFIGURED;
    steps_left      = '0;
    phase_steps     = '0;
    settle_count    = '0;
    step_count      = '0;
    sdram_trim_hold = 1'b0;
    phase_step      = 1'b1;
    osc_done        = 1'b0;
    osc_read_data   = '0;
  end

  always_ff @(posedge osc_clk) begin
    osc_done <= 1'b0;

    unique case (trim_state)
      TRIM_IDLE:
        if (phase_write) begin
          trim_state      <= TRIM_SETTLE;
          sdram_trim_hold <= 1'b1;
          settle_count    <= '0;
          phase_target    <= phase_value;
          steps_left      <= phase_value > sdram_phase ? phase_value - sdram_phase
                                                       : phase_value + 6'(PHASE_STEPS) - sdram_phase;
        end else if (osc_access) begin
          osc_done <= 1'b1;
          unique case (osc_address)
            SH_HOST_LOCK_LOSSES:  osc_read_data <= {16'd0, lock_losses[0]};
            SH_CORE_LOCK_LOSSES:  osc_read_data <= {16'd0, lock_losses[1]};
            SH_SDRAM_LOCK_LOSSES: osc_read_data <= {16'd0, lock_losses[2]};
            SH_SDRAM_PHASE:       osc_read_data <= {26'd0, sdram_phase};
            SH_SDRAM_PHASE_STEPS: osc_read_data <= phase_steps;
            default:              osc_read_data <= '0;
          endcase
        end

      // The SDRAM pins go inactive with the reset before the clock moves
      TRIM_SETTLE: begin
        settle_count <= settle_count + 1'b1;
        if (settle_count == SETTLE_BITS'(SETTLE_CYCLES - 1)) begin
          trim_state <= TRIM_STEP;
          step_count <= '0;
        end
      end

      TRIM_STEP: begin
        step_count <= step_count + 1'b1;
        phase_step <= step_count != '0;
        if (step_count == '0) phase_steps <= phase_steps + 1'b1;
        if (step_count == STEP_BITS'(STEP_CYCLES - 1)) begin
          step_count <= '0;
          steps_left <= steps_left - 1'b1;
          if (steps_left == 6'd1) begin
            trim_state      <= TRIM_IDLE;
            sdram_phase     <= phase_target;
            sdram_trim_hold <= 1'b0;
            osc_done        <= 1'b1;
            osc_read_data   <= {26'd0, phase_target};
          end
        end
      end

      default:
        trim_state <= TRIM_IDLE;
    endcase
  end

endmodule
