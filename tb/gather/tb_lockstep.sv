// ----------------------------------------------------------------------------
// tb_lockstep.sv: one stimulus for both wrapper sets, outputs traced
// ----------------------------------------------------------------------------

module tb_lockstep;
  import vcc_pkg::*;
  import secded_pkg::*;

  localparam int CYCLES = 30000;

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // ==========================================================================
  // Units under test
  // ==========================================================================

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
  logic [3:0]                                   bank_corrected;
  logic [3:0]                                   bank_uncorrectable;
  logic                                         bank_fail_valid;
  logic [13:0]                                  bank_fail_where;
  logic [LANES-1:0][1:0]                        box_clear;
  logic [LANES-1:0][1:0]                        box_hit;
  logic [LANES-1:0][1:0]                        box_err;
  logic [LANES-1:0][1:0]                        box_busy;

  logic [LANES-1:0]                             rd_req;
  logic [LANES-1:0][NODE_BITS-1:0]              rd_addr;
  logic [LANES-1:0]                             rd_gnt;
  logic [LANES-1:0]                             rd_valid;
  logic [LANES-1:0][28:0]                       rd_data;
  logic [LANES-1:0]                             rd_err;
  logic                                         node_we;
  logic [NODE_BITS-1:0]                         node_addr;
  logic [35:0]                                  node_data;
  logic [1:0]                                   node_corrected;
  logic [1:0]                                   node_uncorrectable;
  logic                                         node_fail_valid;
  logic [NODE_BITS-1:0]                         node_fail_addr;

  vcc_gather gather (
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
    .ecc_corrected     (bank_corrected),
    .ecc_uncorrectable (bank_uncorrectable),
    .fail_valid        (bank_fail_valid),
    .fail_where        (bank_fail_where)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_accum
    vcc_gather_accum accum (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (1'b1),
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

  vcc_node_store node_store (
    .clk               (clk),
    .rst_n             (rst_n),
    .rd_req            (rd_req),
    .rd_addr           (rd_addr),
    .rd_gnt            (rd_gnt),
    .rd_valid          (rd_valid),
    .rd_data           (rd_data),
    .rd_err            (rd_err),
    .load_we           (node_we),
    .load_addr         (node_addr),
    .load_data         (node_data),
    .ecc_corrected     (node_corrected),
    .ecc_uncorrectable (node_uncorrectable),
    .fail_valid        (node_fail_valid),
    .fail_addr         (node_fail_addr)
  );

  // Gated register
  // The register takes the gate's enable as well, as every register behind a
  // gate does, so both wrapper sets give the same count.
  logic       gate_enable;
  logic       gated_clk;
  logic [7:0] gated_count;

  vcc_clock_gate gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (1'b0),
    .gclk    (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n)
    if (!rst_n)
      gated_count <= '0;
    else if (gate_enable)
      gated_count <= gated_count + 1'b1;

  // Half-rate domain
  // A core-domain request is taken on divided edges only, and the taken value
  // comes back to the core domain.
  logic       half_clk;
  logic       half_en;
  logic [7:0] core_request;
  logic [7:0] half_taken;
  logic [7:0] core_seen;

  vcc_clock_div divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .half_clk (half_clk),
    .half_en  (half_en)
  );

  always_ff @(posedge half_clk or negedge rst_n)
    if (!rst_n)
      half_taken <= '0;
    else if (half_en)
      half_taken <= core_request;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      core_seen <= '0;
    else
      core_seen <= half_taken;

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic logic [71:0] brick_word(logic [63:0] data);
    logic [71:0] word = {secded72_check(data), data};
    int          chance = $urandom_range(63);
    int          position = $urandom_range(71);
    if (chance == 0)
      word[position] ^= 1'b1;
    else if (chance == 1)
      word ^= 72'b11 << $urandom_range(70);
    return word;
  endfunction

  function automatic logic [35:0] node_word(logic [28:0] data);
    logic [35:0] word = {secded36_check(data), data};
    int          chance = $urandom_range(63);
    int          position = $urandom_range(35);
    if (chance == 0)
      word[position] ^= 1'b1;
    else if (chance == 1)
      word ^= 36'b11 << $urandom_range(34);
    return word;
  endfunction

  int trace;

  initial begin
    string path;
    if (!$value$plusargs("trace=%s", path))
      $fatal(1, "no +trace= file given");
    trace = $fopen(path, "w");

    rst_n        = 1'b0;
    win_valid    = '0;
    win_brick    = '0;
    win_mask     = '0;
    win_slot     = '0;
    load_we      = '0;
    load_addr    = '0;
    load_data    = '0;
    box_clear    = '0;
    rd_req       = '0;
    rd_addr      = '0;
    node_we      = 1'b0;
    node_addr    = '0;
    node_data    = '0;
    gate_enable  = 1'b0;
    core_request = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      $fwrite(trace, "%0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", cycle,
              win_grant, bank_hit, bank_err, bank_corrected, bank_uncorrectable, bank_fail_valid,
              bank_fail_where, box_hit, box_err, box_busy, rd_gnt, rd_valid, rd_data, rd_err,
              node_corrected, node_uncorrectable, node_fail_valid, node_fail_addr, gated_count,
              {half_taken, core_seen});

      // Granted slots were freed at the last edge
      win_valid &= ~win_grant;
      rd_req    &= ~rd_gnt;

      // Brick loads and lane windows on the low 512 bricks
      load_we   = '0;
      load_addr = BRICK_BITS'($urandom_range(511));
      load_data = brick_word({$urandom(), $urandom()});
      for (int bank = 0; bank < BANKS; bank++)
        load_we[bank] = cycle < 4096 ? cycle % BANKS == bank : $urandom_range(15) == 0;
      for (int lane = 0; lane < LANES; lane++)
        for (int bank = 0; bank < BANKS; bank++)
          if (!win_valid[lane][bank] && cycle >= 4096 && $urandom_range(2) == 0) begin
            win_valid[lane][bank] = 1'b1;
            win_brick[lane][bank] = BRICK_BITS'($urandom_range(511));
            win_mask[lane][bank]  = {$urandom(), $urandom()} & {$urandom(), $urandom()};
            win_slot[lane][bank]  = 1'($urandom_range(1));
          end
      if (cycle < 4096)
        load_addr = BRICK_BITS'(cycle / BANKS);

      // A read of the word being written is undefined, so such a write waits.
      for (int lane = 0; lane < LANES; lane++)
        for (int bank = 0; bank < BANKS; bank++)
          if (win_valid[lane][bank] && win_brick[lane][bank] == load_addr)
            load_we[bank] = 1'b0;
      for (int lane = 0; lane < LANES; lane++)
        box_clear[lane] = 2'($urandom_range(3) == 0 ? $urandom_range(3) : 0);

      // Node loads only while no walker reads, as the loader does
      node_we   = cycle < 1024 || (cycle % 1000 > 990);
      node_addr = NODE_BITS'(cycle < 1024 ? cycle : $urandom_range(1023));
      node_data = node_word(29'($urandom()));
      if (!node_we)
        for (int lane = 0; lane < LANES; lane++)
          if (!rd_req[lane] && $urandom_range(1) == 0) begin
            rd_req[lane]  = 1'b1;
            rd_addr[lane] = NODE_BITS'($urandom_range(1023));
          end
      if (node_we)
        rd_req = '0;

      gate_enable  = $urandom_range(1) == 0;
      core_request = 8'($urandom());
    end
    $fclose(trace);
    $finish;
  end

endmodule
