// ----------------------------------------------------------------------------
// tb_node_store.sv: port arbitration, latency and SECDED of the node store
// ----------------------------------------------------------------------------

module tb_node_store;
  import vcc_pkg::*;
  import secded_pkg::*;

  `include "tb_report.svh"

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  logic [LANES-1:0]                 rd_req;
  logic [LANES-1:0][NODE_BITS-1:0]  rd_addr;
  logic [LANES-1:0]                 rd_gnt;
  logic [LANES-1:0]                 rd_valid;
  logic [LANES-1:0][28:0]           rd_data;
  logic [LANES-1:0]                 rd_err;
  logic                             load_we;
  logic [NODE_BITS-1:0]             load_addr;
  logic [35:0]                      load_data;
  logic [1:0]                       ecc_corrected;
  logic [1:0]                       ecc_uncorrectable;
  logic                             fail_valid;
  logic [NODE_BITS-1:0]             fail_addr;

  vcc_node_store dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .rd_req            (rd_req),
    .rd_addr           (rd_addr),
    .rd_gnt            (rd_gnt),
    .rd_valid          (rd_valid),
    .rd_data           (rd_data),
    .rd_err            (rd_err),
    .load_we           (load_we),
    .load_addr         (load_addr),
    .load_data         (load_data),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .fail_valid        (fail_valid),
    .fail_addr         (fail_addr)
  );

  logic [28:0] intended [NODES];

  function automatic logic [35:0] encode(logic [28:0] data);
    return {secded36_check(data), data};
  endfunction

  task automatic write_node(int node, logic [28:0] data, logic [35:0] flips);
    @(negedge clk);
    load_we   = 1'b1;
    load_addr = NODE_BITS'(node);
    load_data = encode(data) ^ flips;
    intended[node] = data;
    @(negedge clk);
    load_we = 1'b0;
  endtask

  // One read from lane 1, result in the next cycle
  task automatic read_node(int node, output logic [28:0] data, output logic err);
    @(negedge clk);
    rd_req[1]  = 1'b1;
    rd_addr[1] = NODE_BITS'(node);
    @(negedge clk);
    rd_req[1] = 1'b0;
    data = rd_data[1];
    err  = rd_err[1];
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  // Two grants a cycle, rotating, data exactly one cycle later
  task automatic case_arbitration();
    int          first;
    int          waited [LANES];
    int          longest;
    int          reads;
    logic [LANES-1:0] pending;
    logic [LANES-1:0][NODE_BITS-1:0] pending_addr;
    int          refill_odds [4] = '{0, 1, 3, 15};
    begin_case("node_store_arbitration_and_latency");
    first   = -1;
    longest = 0;
    reads   = 0;
    pending = '0;
    for (int lane = 0; lane < LANES; lane++)
      waited[lane] = 0;

    for (int cycle = 0; cycle < 8000; cycle++) begin
      logic [LANES-1:0] granted;
      int expected [2];
      int found;
      @(negedge clk);

      // Read cycle
      expect_true(rd_valid == pending, $sformatf("cycle %0d valid %b, expected %b", cycle, rd_valid, pending));
      for (int lane = 0; lane < LANES; lane++)
        if (pending[lane]) begin
          expect_true(rd_data[lane] == intended[pending_addr[lane]] && !rd_err[lane],
                      $sformatf("cycle %0d lane %0d data %h", cycle, lane, rd_data[lane]));
        end

      // Requests stay up until granted
      for (int lane = 0; lane < LANES; lane++)
        if (!rd_req[lane] && $urandom_range(refill_odds[cycle / 2000]) == 0) begin
          rd_req[lane]  = 1'b1;
          rd_addr[lane] = NODE_BITS'($urandom_range(511));
        end

      #1;
      granted = rd_gnt;
      expect_true((granted & ~rd_req) == '0, "grant without request");
      expect_true($countones(granted) == ($countones(rd_req) > 2 ? 2 : $countones(rd_req)),
                  $sformatf("cycle %0d granted %b for %b", cycle, granted, rd_req));
      // The pointer is learned from the first cycle with a single grant.
      if (first >= 0) begin
        found = 0;
        for (int step = 0; step < LANES; step++)
          if (found < 2 && rd_req[(first + step) % LANES]) begin
            expected[found] = (first + step) % LANES;
            found++;
          end
        for (int index = 0; index < found; index++)
          expect_true(granted[expected[index]], $sformatf("cycle %0d lane %0d passed over", cycle, expected[index]));
        if (found > 0)
          first = (expected[found - 1] + 1) % LANES;
      end else if ($countones(granted) == 1) begin
        for (int lane = 0; lane < LANES; lane++)
          if (granted[lane])
            first = (lane + 1) % LANES;
      end
      pending      = granted;
      pending_addr = rd_addr;
      reads += $countones(granted);
      for (int lane = 0; lane < LANES; lane++)
        if (rd_req[lane] && !granted[lane]) begin
          waited[lane]++;
          if (waited[lane] > longest)
            longest = waited[lane];
        end else
          waited[lane] = 0;

      @(posedge clk);
      #1;
      rd_req &= ~granted;
    end
    @(negedge clk);
    rd_req = '0;
    expect_true(longest <= 1, $sformatf("a lane waited %0d cycles", longest));
    $display("  %0d reads, longest wait %0d cycles", reads, longest);
    end_case();
  endtask

  // Every single-bit error is corrected and counted once
  task automatic case_single_errors();
    begin_case("node_store_single_bit_errors");
    for (int position = 0; position < 36; position++) begin
      int          node = 4096 + position;
      logic [28:0] data = 29'($urandom());
      logic [28:0] read;
      logic        err;
      write_node(node, data, 36'(1) << position);
      read_node(node, read, err);
      expect_true(read == data && !err, $sformatf("bit %0d read %h error %0b", position, read, err));
      @(negedge clk);
      expect_true(ecc_corrected == 1 && ecc_uncorrectable == 0 && fail_valid && fail_addr == NODE_BITS'(node),
                  $sformatf("bit %0d events %0d/%0d at %h", position, ecc_corrected, ecc_uncorrectable, fail_addr));
    end
    end_case();
  endtask

  // Every double-bit error is flagged
  task automatic case_double_errors();
    int pairs = 0;
    begin_case("node_store_double_bit_errors");
    for (int first_bit = 0; first_bit < 36; first_bit++)
      for (int second_bit = first_bit + 1; second_bit < 36; second_bit++) begin
        int          node = 5000 + pairs;
        logic [28:0] read;
        logic        err;
        write_node(node, 29'($urandom()), (36'(1) << first_bit) | (36'(1) << second_bit));
        read_node(node, read, err);
        expect_true(err, $sformatf("bits %0d,%0d not flagged", first_bit, second_bit));
        @(negedge clk);
        expect_true(ecc_corrected == 0 && ecc_uncorrectable == 1 && fail_addr == NODE_BITS'(node),
                    $sformatf("bits %0d,%0d events", first_bit, second_bit));
        pairs++;
      end
    $display("  %0d bit pairs", pairs);
    end_case();
  endtask

  // Both ports fail in one cycle: counts add, the uncorrectable one is reported
  task automatic case_both_ports();
    begin_case("node_store_errors_on_both_ports");
    write_node(7000, 29'h1234567, 36'h1);
    write_node(7001, 29'h0abcdef, 36'h6);
    @(negedge clk);
    rd_req        = 4'b0101;
    rd_addr[0]    = NODE_BITS'(7000);
    rd_addr[2]    = NODE_BITS'(7001);
    @(negedge clk);
    rd_req = '0;
    expect_true(rd_valid == 4'b0101 && rd_err == 4'b0100, $sformatf("valid %b error %b", rd_valid, rd_err));
    expect_true(rd_data[0] == 29'h1234567, "corrected data");
    @(negedge clk);
    expect_true(ecc_corrected == 1 && ecc_uncorrectable == 1 && fail_addr == NODE_BITS'(7001),
                $sformatf("events %0d/%0d at %h", ecc_corrected, ecc_uncorrectable, fail_addr));
    end_case();
  endtask

  // A loader write holds port A, so one read is granted beside it
  task automatic case_loader_holds_port_a();
    begin_case("node_store_loader_holds_port_a");
    @(negedge clk);
    rd_req     = '1;
    rd_addr    = '0;
    load_we    = 1'b1;
    load_addr  = NODE_BITS'(7100);
    load_data  = encode(29'h5);
    intended[7100] = 29'h5;
    #1;
    expect_true($countones(rd_gnt) == 1, $sformatf("granted %b beside a write", rd_gnt));
    @(negedge clk);
    load_we = 1'b0;
    rd_req  = '0;
    end_case();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    rst_n     = 1'b0;
    rd_req    = '0;
    rd_addr   = '0;
    load_we   = 1'b0;
    load_addr = '0;
    load_data = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    begin_case("node_store_idle_after_reset");
    @(negedge clk);
    expect_true(rd_valid == '0 && rd_gnt == '0 && !fail_valid, "outputs after reset");
    end_case();

    for (int node = 0; node < 512; node++)
      write_node(node, 29'($urandom()), '0);

    case_arbitration();
    case_single_errors();
    case_double_errors();
    case_both_ports();
    case_loader_holds_port_a();
    finish_report();
  end

endmodule
