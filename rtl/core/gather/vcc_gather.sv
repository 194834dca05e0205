// ----------------------------------------------------------------------------
// vcc_gather.sv: bank arbiters, crossbar and occupancy banks
// ----------------------------------------------------------------------------

module vcc_gather
  import vcc_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,

  // Lane windows
  input  logic [LANES-1:0][BANKS-1:0]                  win_valid,
  input  logic [LANES-1:0][BANKS-1:0][BRICK_BITS-1:0]  win_brick,
  input  logic [LANES-1:0][BANKS-1:0][63:0]            win_mask,
  output logic [LANES-1:0][BANKS-1:0]                  win_grant,

  // Read cycle results, to every lane
  output logic [BANKS-1:0]                             bank_hit,
  output logic [BANKS-1:0]                             bank_err,

  // Map loader write port, enables already qualified
  input  logic [BANKS-1:0]                             load_we,
  input  logic [BRICK_BITS-1:0]                        load_addr,
  input  logic [71:0]                                  load_data,

  // Error events, registered, one cycle after the read cycle
  output logic [3:0]                                   ecc_corrected,
  output logic [3:0]                                   ecc_uncorrectable,
  output logic                                         fail_valid,
  output logic [13:0]                                  fail_where
);

  logic [BANKS-1:0]                 event_corrected;
  logic [BANKS-1:0]                 event_uncorrectable;
  logic [BANKS-1:0][BRICK_BITS-1:0] event_brick;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [LANES-1:0]                  request;
    logic [LANES-1:0][BRICK_BITS-1:0]  brick;
    logic [LANES-1:0][63:0]            mask;
    logic [LANES-1:0]                  grant;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign request[lane]         = win_valid[lane][bank];
      assign brick[lane]           = win_brick[lane][bank];
      assign mask[lane]            = win_mask[lane][bank];
      assign win_grant[lane][bank] = grant[lane];
    end

    vcc_gather_bank unit (
      .clk                 (clk),
      .rst_n               (rst_n),
      .request             (request),
      .brick               (brick),
      .mask                (mask),
      .grant               (grant),
      .hit                 (bank_hit[bank]),
      .err                 (bank_err[bank]),
      .load_we             (load_we[bank]),
      .load_addr           (load_addr),
      .load_data           (load_data),
      .event_corrected     (event_corrected[bank]),
      .event_uncorrectable (event_uncorrectable[bank]),
      .event_brick         (event_brick[bank])
    );
  end

  // Error events
  // Counts and the failing address are decoded from the flags registered at
  // the end of the read cycle. An uncorrectable bank is reported ahead of a
  // corrected one, and a lower bank ahead of a higher.
  always_comb begin
    ecc_corrected     = '0;
    ecc_uncorrectable = '0;
    fail_valid        = |{event_corrected, event_uncorrectable};
    fail_where        = '0;
    for (int bank = BANKS - 1; bank >= 0; bank--) begin
      ecc_corrected     += 4'(event_corrected[bank]);
      ecc_uncorrectable += 4'(event_uncorrectable[bank]);
      if (event_corrected[bank])
        fail_where = {3'(bank), event_brick[bank]};
    end
    for (int bank = BANKS - 1; bank >= 0; bank--)
      if (event_uncorrectable[bank])
        fail_where = {3'(bank), event_brick[bank]};
  end

endmodule
