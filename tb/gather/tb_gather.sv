// ----------------------------------------------------------------------------
// tb_gather.sv: arbitration, read cycle and SECDED tests of the gather
// ----------------------------------------------------------------------------

module tb_gather;
  import vcc_pkg::*;
  import secded_pkg::*;

  `include "tb_report.svh"

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  logic [LANES-1:0][BANKS-1:0]                  win_valid;
  logic [LANES-1:0][BANKS-1:0][BRICK_BITS-1:0]  win_brick;
  logic [LANES-1:0][BANKS-1:0][63:0]            win_mask;
  logic [LANES-1:0][BANKS-1:0]                  win_slot;
  logic [LANES-1:0][BANKS-1:0]                  win_grant;
  logic [BANKS-1:0]                             bank_hit;
  logic [BANKS-1:0]                             bank_err;
  logic [BANKS-1:0]                             load_we;
  logic [BRICK_BITS-1:0]                        load_addr;
  logic [71:0]                                  load_data;
  logic [3:0]                                   ecc_corrected;
  logic [3:0]                                   ecc_uncorrectable;
  logic                                         fail_valid;
  logic [13:0]                                  fail_where;
  logic [LANES-1:0][1:0]                        box_clear;
  logic [LANES-1:0][1:0]                        box_hit;
  logic [LANES-1:0][1:0]                        box_err;
  logic [LANES-1:0][1:0]                        box_busy;
  logic                                         accum_enable;

  vcc_gather dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .win_valid         (win_valid),
    .win_brick         (win_brick),
    .win_mask          (win_mask),
    .win_grant         (win_grant),
    .bank_hit          (bank_hit),
    .bank_err          (bank_err),
    .load_we           (load_we),
    .load_addr         (load_addr),
    .load_data         (load_data),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .fail_valid        (fail_valid),
    .fail_where        (fail_where)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_accum
    vcc_gather_accum accum (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (accum_enable),
      .win_grant (win_grant[lane]),
      .win_slot  (win_slot[lane]),
      .bank_hit  (bank_hit),
      .bank_err  (bank_err),
      .box_clear (box_clear[lane]),
      .box_hit   (box_hit[lane]),
      .box_err   (box_err[lane]),
      .box_busy  (box_busy[lane])
    );
  end

  // ==========================================================================
  // Stored words
  // ==========================================================================

  logic [63:0] intended [BANKS][BRICKS];
  logic        broken   [BANKS][BRICKS];

  function automatic logic [71:0] encode(logic [63:0] data);
    return {secded72_check(data), data};
  endfunction

  function automatic logic [63:0] random64();
    return {$urandom(), $urandom()};
  endfunction

  task automatic idle_inputs();
    win_valid = '0;
    win_brick = '0;
    win_mask  = '0;
    win_slot  = '0;
    load_we   = '0;
    load_addr = '0;
    load_data = '0;
    box_clear = '0;
    accum_enable = 1'b1;
  endtask

  // Write one stored word, with flipped bits given as a mask
  task automatic write_word(int bank, int brick, logic [63:0] data, logic [71:0] flips);
    @(negedge clk);
    load_we            = '0;
    load_we[bank]      = 1'b1;
    load_addr          = BRICK_BITS'(brick);
    load_data          = encode(data) ^ flips;
    intended[bank][brick] = data;
    broken[bank][brick]   = $countones(flips) > 1;
    @(negedge clk);
    load_we = '0;
  endtask

  // Offer one word to one bank from lane 0 and return the read-cycle result
  task automatic read_word(int bank, int brick, logic [63:0] mask, output logic hit, output logic err);
    @(negedge clk);
    win_valid[0][bank] = 1'b1;
    win_brick[0][bank] = BRICK_BITS'(brick);
    win_mask[0][bank]  = mask;
    @(negedge clk);
    win_valid[0][bank] = 1'b0;
    hit = bank_hit[bank];
    err = bank_err[bank];
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  // Grants rotate among four lanes that always request
  task automatic case_rotation();
    int expected [BANKS];
    begin_case("gather_rotation");
    for (int bank = 0; bank < BANKS; bank++)
      expected[bank] = -1;
    for (int cycle = 0; cycle < 64; cycle++) begin
      @(negedge clk);
      win_valid = '1;
      #1;
      for (int bank = 0; bank < BANKS; bank++) begin
        int granted = -1;
        int grants  = 0;
        for (int lane = 0; lane < LANES; lane++)
          if (win_grant[lane][bank]) begin
            granted = lane;
            grants++;
          end
        expect_true(grants == 1, $sformatf("bank %0d gave %0d grants", bank, grants));
        if (expected[bank] >= 0)
          expect_true(granted == expected[bank],
                      $sformatf("bank %0d granted lane %0d, expected %0d", bank, granted, expected[bank]));
        expected[bank] = (granted + 1) % LANES;
      end
    end
    @(negedge clk);
    win_valid = '0;
    end_case();
  endtask

  // Random traffic against a model of the arbiters, banks and accumulators
  task automatic case_random_traffic();
    int          first      [BANKS];
    int          waited     [LANES][BANKS];
    int          longest;
    logic        pending    [BANKS];
    logic        pending_hit[BANKS];
    int          pending_lane[BANKS];
    logic        pending_slot[BANKS];
    logic [1:0]  model_hit  [LANES];
    logic [1:0]  model_err  [LANES];
    logic [1:0]  model_busy [LANES];
    int          words;
    logic [LANES-1:0][BANKS-1:0] granted_now;
    // Refill odds of one in 1, 2, 8 and 32, from saturated to mostly idle banks
    int          refill_odds [4] = '{0, 1, 7, 31};
    begin_case("gather_random_traffic");
    longest = 0;
    words   = 0;
    // The pointers are learned from the first grant of each bank.
    for (int bank = 0; bank < BANKS; bank++) begin
      first[bank]   = -1;
      pending[bank] = 1'b0;
      for (int lane = 0; lane < LANES; lane++)
        waited[lane][bank] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      model_hit[lane]  = '0;
      model_err[lane]  = '0;
      model_busy[lane] = '0;
    end

    @(negedge clk);
    box_clear = '1;
    for (int cycle = 0; cycle < 20000; cycle++) begin
      @(negedge clk);

      // Read cycle of last cycle's grants
      for (int bank = 0; bank < BANKS; bank++)
        if (pending[bank]) begin
          expect_true(bank_hit[bank] == pending_hit[bank],
                      $sformatf("cycle %0d bank %0d hit %0b, expected %0b", cycle, bank, bank_hit[bank], pending_hit[bank]));
          expect_true(!bank_err[bank], $sformatf("cycle %0d bank %0d error", cycle, bank));
        end else
          expect_true(!bank_hit[bank] && !bank_err[bank],
                      $sformatf("cycle %0d idle bank %0d reports a result", cycle, bank));

      // Accumulators, including the returns of this cycle
      for (int lane = 0; lane < LANES; lane++) begin
        expect_true(box_busy[lane] == model_busy[lane], $sformatf("cycle %0d lane %0d busy", cycle, lane));
        model_busy[lane] = '0;
      end
      for (int bank = 0; bank < BANKS; bank++)
        if (pending[bank] && pending_hit[bank])
          model_hit[pending_lane[bank]][pending_slot[bank]] = 1'b1;
      box_clear = '0;
      for (int lane = 0; lane < LANES; lane++)
        for (int slot = 0; slot < 2; slot++)
          if ($urandom_range(15) == 0) begin
            box_clear[lane][slot] = 1'b1;
            model_hit[lane][slot] = 1'b0;
            model_err[lane][slot] = 1'b0;
          end

      // Window refill, a word stays offered until granted
      for (int lane = 0; lane < LANES; lane++)
        for (int bank = 0; bank < BANKS; bank++)
          if (!win_valid[lane][bank] && $urandom_range(refill_odds[cycle / 5000]) == 0) begin
            win_valid[lane][bank] = 1'b1;
            win_brick[lane][bank] = BRICK_BITS'($urandom_range(255));
            win_mask[lane][bank]  = $urandom_range(1) != 0 ? random64() : 64'(1) << $urandom_range(63);
            win_slot[lane][bank]  = 1'(($urandom_range(1)));
          end

      #1;
      granted_now = win_grant;
      for (int bank = 0; bank < BANKS; bank++) begin
        int expected_lane = -1;
        int granted       = -1;
        int grants        = 0;
        for (int step = 0; step < LANES; step++)
          if (expected_lane < 0 && first[bank] >= 0 && win_valid[(first[bank] + step) % LANES][bank])
            expected_lane = (first[bank] + step) % LANES;
        for (int lane = 0; lane < LANES; lane++)
          if (first[bank] < 0 && win_grant[lane][bank])
            expected_lane = lane;
        for (int lane = 0; lane < LANES; lane++)
          if (win_grant[lane][bank]) begin
            granted = lane;
            grants++;
            expect_true(win_valid[lane][bank], $sformatf("bank %0d granted idle lane %0d", bank, lane));
          end
        expect_true(grants <= 1, $sformatf("bank %0d gave %0d grants", bank, grants));
        expect_true(granted == expected_lane,
                    $sformatf("cycle %0d bank %0d granted %0d, expected %0d", cycle, bank, granted, expected_lane));
        pending[bank] = granted >= 0;
        if (granted >= 0) begin
          int brick = int'(win_brick[granted][bank]);
          pending_hit[bank]  = |(intended[bank][brick] & win_mask[granted][bank]);
          pending_lane[bank] = granted;
          pending_slot[bank] = win_slot[granted][bank];
          model_busy[granted][win_slot[granted][bank]] = 1'b1;
          first[bank] = (granted + 1) % LANES;
          words++;
        end
        for (int lane = 0; lane < LANES; lane++)
          if (win_valid[lane][bank] && !win_grant[lane][bank]) begin
            waited[lane][bank]++;
            if (waited[lane][bank] > longest)
              longest = waited[lane][bank];
          end else
            waited[lane][bank] = 0;
      end

      // Granted slots are freed, and the accumulators take this cycle's returns
      @(posedge clk);
      #1;
      win_valid &= ~granted_now;
      for (int lane = 0; lane < LANES; lane++) begin
        expect_true(box_hit[lane] == model_hit[lane],
                    $sformatf("cycle %0d lane %0d box hits %b, expected %b", cycle, lane, box_hit[lane], model_hit[lane]));
        expect_true(box_err[lane] == model_err[lane], $sformatf("cycle %0d lane %0d box errors", cycle, lane));
      end
    end

    @(negedge clk);
    idle_inputs();
    expect_true(longest <= LANES - 1, $sformatf("a lane waited %0d cycles", longest));
    $display("  %0d words, longest wait %0d cycles", words, longest);
    end_case();
  endtask

  // The result of a grant appears in the next cycle only
  task automatic case_latency();
    begin_case("gather_grant_to_hit_latency");
    for (int bank = 0; bank < BANKS; bank++) begin
      int brick = bank + 16;
      write_word(bank, brick, 64'h8000_0000_0000_0001, '0);
      @(negedge clk);
      win_valid[2][bank] = 1'b1;
      win_brick[2][bank] = BRICK_BITS'(brick);
      win_mask[2][bank]  = 64'h1;
      #1;
      expect_true(win_grant[2][bank], "no grant");
      expect_true(!bank_hit[bank], "hit in the grant cycle");
      @(negedge clk);
      win_valid[2][bank] = 1'b0;
      expect_true(bank_hit[bank], "no hit in the read cycle");
      @(negedge clk);
      expect_true(!bank_hit[bank], "hit held past the read cycle");
    end
    end_case();
  endtask

  // Every single-bit error is corrected and counted once
  task automatic case_single_errors();
    begin_case("gather_single_bit_errors");
    for (int bank = 0; bank < BANKS; bank++)
      for (int position = 0; position < 72; position++) begin
        int          brick = 1024 + position;
        logic [63:0] data  = random64();
        logic [63:0] mask;
        logic        hit, err;
        if (position < 64) begin
          mask = 64'(1) << position;
          data[position] = 1'($urandom_range(1));
        end else
          mask = random64();
        write_word(bank, brick, data, 72'(1) << position);
        read_word(bank, brick, mask, hit, err);
        expect_true(hit == |(data & mask), $sformatf("bank %0d bit %0d hit %0b", bank, position, hit));
        expect_true(!err, $sformatf("bank %0d bit %0d flagged uncorrectable", bank, position));
        @(negedge clk);
        expect_true(ecc_corrected == 1 && ecc_uncorrectable == 0,
                    $sformatf("bank %0d bit %0d counts %0d/%0d", bank, position, ecc_corrected, ecc_uncorrectable));
        expect_true(fail_valid && fail_where == {3'(bank), BRICK_BITS'(brick)},
                    $sformatf("bank %0d bit %0d failing address %h", bank, position, fail_where));
      end
    end_case();
  endtask

  // Every double-bit error is flagged and counted
  task automatic case_double_errors();
    int pairs = 0;
    begin_case("gather_double_bit_errors");
    for (int first_bit = 0; first_bit < 72; first_bit++)
      for (int second_bit = first_bit + 1; second_bit < 72; second_bit++) begin
        int          bank  = pairs % BANKS;
        int          brick = 256 + pairs % 1024;
        logic [63:0] data  = random64();
        logic [71:0] flips = (72'(1) << first_bit) | (72'(1) << second_bit);
        logic        hit, err;
        write_word(bank, brick, data, flips);
        read_word(bank, brick, ~data, hit, err);
        expect_true(err && hit == |(flips[63:0] & ~data),
                    $sformatf("bits %0d,%0d hit %0b error %0b", first_bit, second_bit, hit, err));
        @(negedge clk);
        expect_true(ecc_corrected == 0 && ecc_uncorrectable == 1,
                    $sformatf("bits %0d,%0d counts %0d/%0d", first_bit, second_bit, ecc_corrected, ecc_uncorrectable));
        expect_true(fail_valid && fail_where == {3'(bank), BRICK_BITS'(brick)},
                    $sformatf("bits %0d,%0d failing address", first_bit, second_bit));
        pairs++;
      end
    $display("  %0d bit pairs", pairs);
    end_case();
  endtask

  // Errors in several banks in one cycle add up, uncorrectable first
  task automatic case_mixed_errors();
    logic [BANKS-1:0] single_banks = 8'b0101_0010;
    logic [BANKS-1:0] double_banks = 8'b0010_0100;
    begin_case("gather_error_counts_in_one_cycle");
    for (int bank = 0; bank < BANKS; bank++)
      write_word(bank, 2000, 64'h0123_4567_89ab_cdef,
                 single_banks[bank] ? 72'(1) << (bank * 9) :
                 double_banks[bank] ? 72'b11 << (bank * 9) : '0);
    @(negedge clk);
    for (int bank = 0; bank < BANKS; bank++) begin
      win_valid[1][bank] = 1'b1;
      win_brick[1][bank] = BRICK_BITS'(2000);
      win_mask[1][bank]  = 64'h0;
    end
    @(negedge clk);
    win_valid = '0;
    expect_true(bank_err == double_banks, $sformatf("errors %b", bank_err));
    expect_true(bank_hit == '0, $sformatf("hits %b", bank_hit));
    @(negedge clk);
    expect_true(ecc_corrected == 3 && ecc_uncorrectable == 2,
                $sformatf("counts %0d/%0d", ecc_corrected, ecc_uncorrectable));
    expect_true(fail_where == {3'd2, BRICK_BITS'(2000)}, $sformatf("failing address %h", fail_where));
    @(negedge clk);
    expect_true(!fail_valid && ecc_corrected == 0 && ecc_uncorrectable == 0, "events held");
    end_case();
  endtask

  // An uncorrectable word reaches the box error accumulator
  task automatic case_accumulator_error();
    begin_case("gather_accumulator_error_and_clear");
    write_word(5, 2001, 64'h0, 72'h3);
    @(negedge clk);
    win_valid[3][5] = 1'b1;
    win_brick[3][5] = BRICK_BITS'(2001);
    win_mask[3][5]  = 64'h1;
    win_slot[3][5]  = 1'b1;
    box_clear[3]    = 2'b11;
    @(negedge clk);
    win_valid = '0;
    box_clear = '0;
    expect_true(box_busy[3] == 2'b10, "slot 1 not busy in the read cycle");
    @(negedge clk);
    expect_true(box_hit[3] == 2'b10 && box_err[3] == 2'b10,
                $sformatf("box hit %b error %b", box_hit[3], box_err[3]));
    box_clear[3] = 2'b10;
    @(negedge clk);
    box_clear = '0;
    expect_true(box_hit[3] == 2'b00 && box_err[3] == 2'b00, "clear");
    end_case();
  endtask

  // A held gate enable freezes the accumulators and their qualifiers
  task automatic case_accumulator_enable();
    begin_case("gather_accumulator_gate_enable");
    write_word(6, 2002, 64'h1, '0);
    @(negedge clk);
    box_clear[0] = 2'b11;
    @(negedge clk);
    box_clear    = '0;
    win_valid[0][6] = 1'b1;
    win_brick[0][6] = BRICK_BITS'(2002);
    win_mask[0][6]  = 64'h1;
    win_slot[0][6]  = 1'b0;
    accum_enable    = 1'b0;
    @(negedge clk);
    win_valid = '0;
    expect_true(bank_hit[6], "no hit from the bank");
    expect_true(box_busy[0] == 2'b00, "qualifier taken while disabled");
    accum_enable = 1'b1;
    @(negedge clk);
    expect_true(box_hit[0] == 2'b00, "hit taken while disabled");
    win_valid[0][6] = 1'b1;
    @(negedge clk);
    win_valid = '0;
    expect_true(box_busy[0] == 2'b01, "qualifier lost");
    accum_enable = 1'b0;
    @(negedge clk);
    expect_true(box_hit[0] == 2'b00, "hit taken while disabled");
    accum_enable = 1'b1;
    end_case();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    rst_n = 1'b0;
    idle_inputs();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    begin_case("gather_idle_after_reset");
    @(negedge clk);
    expect_true(bank_hit == '0 && bank_err == '0 && !fail_valid, "results after reset");
    expect_true(box_hit == '0 && box_err == '0 && box_busy == '0, "accumulators after reset");
    end_case();

    for (int brick = 0; brick < 256; brick++)
      for (int bank = 0; bank < BANKS; bank++)
        write_word(bank, brick, random64(), '0);

    case_rotation();
    case_latency();
    case_random_traffic();
    case_single_errors();
    case_double_errors();
    case_mixed_errors();
    case_accumulator_error();
    case_accumulator_enable();
    finish_report();
  end

endmodule
