// ----------------------------------------------------------------------------
// tb_secded.sv: every syndrome of both SECDED decoders
// ----------------------------------------------------------------------------

module tb_secded;
  import secded_pkg::*;

  `include "tb_report.svh"

  logic clk;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Each syndrome is applied to four data words
  localparam logic [63:0] BASES [4] = '{64'h0, 64'hffff_ffff_ffff_ffff,
                                        64'h5a3c_96e1_0f72_c4b8, 64'h8137_e2d4_6b09_f5ac};

  logic [9:0] step;
  logic [1:0] round;
  logic       running;

  assign round = step[9:8];

  always_ff @(posedge clk)
    if (running)
      step <= step + 1'b1;

  // Brick code
  logic [63:0] base72;
  logic [7:0]  syndrome72;
  logic [71:0] word72;
  logic [63:0] data72;
  logic [63:0] flip72;
  logic        corrected72;
  logic        uncorrectable72;

  assign base72     = BASES[round];
  assign syndrome72 = step[7:0];
  assign word72     = {secded72_check(base72) ^ syndrome72, base72};

  vcc_secded_decode decode72 (
    .word          (word72),
    .data          (data72),
    .flip          (flip72),
    .corrected     (corrected72),
    .uncorrectable (uncorrectable72)
  );

  // Node code
  logic [28:0] base36;
  logic [6:0]  syndrome36;
  logic [35:0] word36;
  logic [28:0] data36;
  logic [28:0] flip36;
  logic        corrected36;
  logic        uncorrectable36;

  assign base36     = BASES[round][34 +: 29];
  assign syndrome36 = step[6:0];
  assign word36     = {secded36_check(base36) ^ syndrome36, base36};

  vcc_secded_decode #(
    .DATA    (SECDED36_DATA),
    .CHECK   (SECDED36_CHECK),
    .COLUMNS (SECDED36_COL),
    .ROWS    (SECDED36_ROW)
  ) decode36 (
    .word          (word36),
    .data          (data36),
    .flip          (flip36),
    .corrected     (corrected36),
    .uncorrectable (uncorrectable36)
  );

  // Expected action of a syndrome, by the rule of the code table
  function automatic int column_of72(logic [7:0] syndrome);
    for (int bit_index = 0; bit_index < 64; bit_index++)
      if (SECDED72_COL[bit_index * 8 +: 8] == syndrome)
        return bit_index;
    return -1;
  endfunction

  function automatic int column_of36(logic [6:0] syndrome);
    for (int bit_index = 0; bit_index < 29; bit_index++)
      if (SECDED36_COL[bit_index * 7 +: 7] == syndrome)
        return bit_index;
    return -1;
  endfunction

  // Both codes follow one rule: zero, one check bit or a data column is
  // correctable, and only a nonzero correctable syndrome counts as corrected
  function automatic logic class_ok(int syndrome, int column, logic uncorrectable, logic corrected);
    logic correctable = syndrome == 0 || $countones(syndrome) == 1 || column >= 0;
    return uncorrectable == !correctable && corrected == (correctable && syndrome != 0);
  endfunction

  function automatic logic brick_ok();
    int column = column_of72(syndrome72);
    return class_ok(int'(syndrome72), column, uncorrectable72, corrected72)
        && data72 == (column >= 0 ? base72 ^ (64'd1 << column) : base72);
  endfunction

  function automatic logic node_ok();
    int column = column_of36(syndrome36);
    return class_ok(int'(syndrome36), column, uncorrectable36, corrected36)
        && data36 == (column >= 0 ? base36 ^ (29'd1 << column) : base36);
  endfunction

  // Checks, half a cycle after each step
  int brick_failures;
  int node_failures;

  always @(negedge clk)
    if (running) begin
      if (!brick_ok()) begin
        if (brick_failures < 5)
          $display("  secded72: syndrome %02x data %016x: uncorrectable %0d corrected %0d data %016x",
                   syndrome72, base72, uncorrectable72, corrected72, data72);
        brick_failures <= brick_failures + 1;
      end

      // The node code has 128 syndromes, so every other block of them
      if (!step[7] && !node_ok()) begin
        if (node_failures < 5)
          $display("  secded36: syndrome %02x data %08x: uncorrectable %0d corrected %0d data %08x",
                   syndrome36, base36, uncorrectable36, corrected36, data36);
        node_failures <= node_failures + 1;
      end
    end

  initial begin
    step           = '0;
    running        = 1'b1;
    brick_failures = 0;
    node_failures  = 0;
    repeat (1024) @(posedge clk);
    running = 1'b0;

    begin_case("secded72_every_syndrome");
    expect_true(brick_failures == 0, $sformatf("%0d failures", brick_failures));
    end_case();

    begin_case("secded36_every_syndrome");
    expect_true(node_failures == 0, $sformatf("%0d failures", node_failures));
    end_case();

    finish_report();
  end

endmodule
