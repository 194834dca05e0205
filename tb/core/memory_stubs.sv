// ----------------------------------------------------------------------------
// memory_stubs.sv: gather and node store that record loader writes
// ----------------------------------------------------------------------------

module vcc_gather
  import vcc_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,

  input  logic [LANES-1:0][BANKS-1:0]                  win_valid,
  input  logic [LANES-1:0][BANKS-1:0][BRICK_BITS-1:0]  win_brick,
  input  logic [LANES-1:0][BANKS-1:0][63:0]            win_mask,
  output logic [LANES-1:0][BANKS-1:0]                  win_grant,

  output logic [BANKS-1:0]                             bank_hit,
  output logic [BANKS-1:0]                             bank_err,

  input  logic [BANKS-1:0]                             load_we,
  input  logic [BRICK_BITS-1:0]                        load_addr,
  input  logic [71:0]                                  load_data,

  output logic [3:0]                                   ecc_corrected,
  output logic [3:0]                                   ecc_uncorrectable,
  output logic                                         fail_valid,
  output logic [13:0]                                  fail_where
);

  // Written words, and error events that the testbench sets
  logic [71:0] memory [BANKS][BRICKS];
  int          writes = 0;
  logic [3:0]  event_corrected     = '0;
  logic [3:0]  event_uncorrectable = '0;
  logic        event_fail          = 1'b0;
  logic [13:0] event_where         = '0;

  // Each bank grants the first offering lane from a start that changes at
  // random every cycle, so both single offers and conflicts are granted.
  logic [BANKS-1:0][1:0] grant_start = '0;

  always @(negedge clk)
    for (int bank = 0; bank < BANKS; bank++)
      grant_start[bank] <= 2'($urandom);

  always_comb begin
    logic [1:0] lane;
    logic       granted;
    win_grant = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      granted = 1'b0;
      for (int step = 0; step < LANES; step++) begin
        lane = grant_start[bank] + 2'(step);
        if (!granted && win_valid[lane][bank]) begin
          win_grant[lane][bank] = 1'b1;
          granted               = 1'b1;
        end
      end
    end
  end

  assign bank_hit          = '0;
  assign bank_err          = '0;
  assign ecc_corrected     = event_corrected;
  assign ecc_uncorrectable = event_uncorrectable;
  assign fail_valid        = event_fail;
  assign fail_where        = event_where;

  always_ff @(posedge clk)
    for (int bank = 0; bank < BANKS; bank++)
      if (load_we[bank]) begin
        memory[bank][load_addr] <= load_data;
        writes                  <= writes + 1;
      end

  // verilator lint_off UNUSEDSIGNAL
  logic unused;
  assign unused = ^{rst_n, win_brick, win_mask};
  // verilator lint_on UNUSEDSIGNAL

endmodule

module vcc_node_store
  import vcc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic [LANES-1:0]                      rd_req,
  input  logic [LANES-1:0][NODE_BITS-1:0]       rd_addr,
  output logic [LANES-1:0]                      rd_gnt,
  output logic [LANES-1:0]                      rd_valid,
  output logic [LANES-1:0][28:0]                rd_data,
  output logic [LANES-1:0]                      rd_err,

  input  logic                                  load_we,
  input  logic [NODE_BITS-1:0]                  load_addr,
  input  logic [35:0]                           load_data,

  output logic [1:0]                            ecc_corrected,
  output logic [1:0]                            ecc_uncorrectable,
  output logic                                  fail_valid,
  output logic [NODE_BITS-1:0]                  fail_addr
);

  logic [35:0]          memory [NODES];
  logic [1:0]           event_corrected     = '0;
  logic [1:0]           event_uncorrectable = '0;
  logic                 event_fail          = 1'b0;
  logic [NODE_BITS-1:0] event_addr          = '0;

  assign rd_gnt            = '0;
  assign rd_valid          = '0;
  assign rd_data           = '0;
  assign rd_err            = '0;
  assign ecc_corrected     = event_corrected;
  assign ecc_uncorrectable = event_uncorrectable;
  assign fail_valid        = event_fail;
  assign fail_addr         = event_addr;

  always_ff @(posedge clk)
    if (load_we)
      memory[load_addr] <= load_data;

  // verilator lint_off UNUSEDSIGNAL
  logic unused;
  assign unused = ^{rst_n, rd_req, rd_addr};
  // verilator lint_on UNUSEDSIGNAL

endmodule
