// ----------------------------------------------------------------------------
// tb_trace_control.sv: TRACE_CONTROL requests against capture states
// ----------------------------------------------------------------------------

module tb_trace_control;
  import vcc_pkg::*;

  localparam logic [1:0] IDLE      = 2'd0;
  localparam logic [1:0] ARMED     = 2'd1;

  localparam int REGISTER_SOURCE = 3;

  // ==========================================================================
  // Capture unit
  // ==========================================================================

  logic        clk          = 1'b0;
  logic        rst_n        = 1'b0;
  logic        trace_up     = 1'b1;
  logic        arm_toggle   = 1'b0;
  logic        stop_toggle  = 1'b0;
  logic        fire_toggle  = 1'b0;
  logic [23:0] post_count   = 24'd3;

  logic        capture_enable;
  logic [1:0]  capture_state;
  logic [3:0]  fired;
  logic [31:0] dropped;
  logic        trigger_moved;
  logic [49:0] sdram_status;
  logic        capture_valid;
  logic [35:0] capture_entry;
  logic        trigger_out;

  always #10 clk = !clk;

  vcc_trace_capture dut (
    .capture_clk    (clk),
    .rst_n          (rst_n),
    .capture_enable (capture_enable),
    .win_valid      ('0),
    .win_grant      ('0),
    .lane_idle      ('1),
    .pose_dispatch  (1'b0),
    .pose_sequence  ('0),
    .trigger_in     (1'b0),
    .arm_toggle     (arm_toggle),
    .stop_toggle    (stop_toggle),
    .trigger_toggle (fire_toggle),
    .trigger_enable (4'b0000),
    .pose_marks     (1'b0),
    .trace_pattern  ('0),
    .trace_mask     ('0),
    .trace_sequence ('0),
    .post_count     (post_count),
    .capture_state  (capture_state),
    .fired          (fired),
    .dropped        (dropped),
    .trigger_moved  (trigger_moved),
    .sdram_status   (sdram_status),
    .trace_up       (trace_up),
    .capture_valid  (capture_valid),
    .capture_ready  (1'b1),
    .capture_entry  (capture_entry),
    .snapshot_valid (1'b0),
    .snapshot       ('0),
    .trigger_out    (trigger_out)
  );

  // ==========================================================================
  // Entry log
  // ==========================================================================

  typedef enum int { START, RECORD, END } kind_t;
  kind_t kinds [$];
  logic  flags [$];

  always @(posedge clk)
    if (capture_valid) begin
      kinds.push_back(capture_entry[34] ? START : capture_entry[32] ? RECORD : END);
      flags.push_back(capture_entry[33]);
    end

  int passed = 0;
  int failed = 0;

  task automatic check(string name, bit ok, string detail);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s: %s", name, detail);
    end
  endtask

  // The request toggles change between edges, as the half-rate registers do
  task automatic request(bit arm, bit stop, bit fire);
    @(negedge clk);
    arm_toggle  ^= arm;
    stop_toggle ^= stop;
    fire_toggle ^= fire;
  endtask

  task automatic clear_log();
    kinds.delete();
    flags.delete();
  endtask

  task automatic settle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  function automatic int count(kind_t kind);
    int total = 0;
    foreach (kinds[index]) total += kinds[index] == kind;
    return total;
  endfunction

  function automatic int trigger_flags();
    int total = 0;
    foreach (flags[index]) total += flags[index];
    return total;
  endfunction

  // ==========================================================================
  // Cases
  // ==========================================================================

  initial begin
    #100us;
    $display("FAIL time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  initial begin
    settle(3);
    rst_n = 1'b1;
    settle(3);

    // Arm and trigger in one write fire on the first record
    clear_log();
    request(1, 0, 1);
    settle(10);
    check("arm_and_trigger",
          kinds.size() > 1 && kinds[0] == START && kinds[1] == RECORD && flags[1] &&
          trigger_flags() == 1 && fired[REGISTER_SOURCE],
          $sformatf("%0d entries, %0d trigger flags, fired %b", kinds.size(), trigger_flags(), fired));

    // Stop and trigger in one write stop without a trigger
    request(1, 0, 0);
    settle(5);
    clear_log();
    request(0, 1, 1);
    settle(8);
    check("stop_and_trigger",
          capture_state == ARMED && fired == '0 && !trigger_out && trigger_flags() == 0 &&
          count(END) == 1,
          $sformatf("state %0d, fired %b, %0d trigger flags, %0d end markers",
                    capture_state, fired, trigger_flags(), count(END)));

    // A trigger with no capture forming is not kept for the next arm
    request(0, 0, 1);
    settle(20);
    clear_log();
    request(1, 0, 0);
    settle(8);
    check("trigger_not_kept",
          capture_state == ARMED && fired == '0 && trigger_flags() == 0,
          $sformatf("state %0d, fired %b", capture_state, fired));

    // Arm and stop in one write arm capture
    clear_log();
    request(1, 1, 0);
    settle(8);
    check("arm_and_stop", capture_state == ARMED && count(START) == 1 && count(END) == 0,
          $sformatf("state %0d, %0d start and %0d end markers",
                    capture_state, count(START), count(END)));

    // An arm while the SDRAM side is in reset is dropped
    trace_up = 1'b0;
    settle(4);
    clear_log();
    request(1, 0, 0);
    settle(4);
    trace_up = 1'b1;
    settle(8);
    check("arm_in_sdram_reset", capture_state == IDLE && kinds.size() == 0,
          $sformatf("state %0d, %0d entries", capture_state, kinds.size()));

    // A stop while idle is ignored
    request(0, 1, 0);
    settle(8);
    check("stop_while_idle", capture_state == IDLE && kinds.size() == 0,
          $sformatf("state %0d, %0d entries", capture_state, kinds.size()));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
