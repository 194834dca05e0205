// ----------------------------------------------------------------------------
// vcc_gather_slice.sv: gather read path top for out-of-context timing
// ----------------------------------------------------------------------------

module vcc_gather_slice
  import vcc_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,

  // Window fill, one word per slot
  input  logic [LANES-1:0][BANKS-1:0]                  fill_valid,
  input  logic [LANES-1:0][BANKS-1:0][BRICK_BITS-1:0]  fill_brick,
  input  logic [LANES-1:0][BANKS-1:0][63:0]            fill_mask,
  input  logic [LANES-1:0][BANKS-1:0]                  fill_slot,
  output logic [LANES-1:0][BANKS-1:0]                  fill_ready,

  // Box slots
  input  logic [LANES-1:0][1:0]                        box_clear,
  output logic [LANES-1:0][1:0]                        box_hit,
  output logic [LANES-1:0][1:0]                        box_err,
  output logic [LANES-1:0][1:0]                        box_busy,

  // Map loader
  input  logic [BANKS-1:0]                             load_we,
  input  logic [BRICK_BITS-1:0]                        load_addr,
  input  logic [71:0]                                  load_data,

  // Error events
  output logic [3:0]                                   ecc_corrected,
  output logic [3:0]                                   ecc_uncorrectable,
  output logic                                         fail_valid,
  output logic [13:0]                                  fail_where
);

  logic [LANES-1:0][BANKS-1:0]                  win_valid;
  logic [LANES-1:0][BANKS-1:0][BRICK_BITS-1:0]  win_brick;
  logic [LANES-1:0][BANKS-1:0][63:0]            win_mask;
  logic [LANES-1:0][BANKS-1:0]                  win_slot;
  logic [LANES-1:0][BANKS-1:0]                  win_grant;
  logic [LANES-1:0][1:0]                        clear_q;
  logic [BANKS-1:0]                             bank_hit;
  logic [BANKS-1:0]                             bank_err;
  logic [BANKS-1:0]                             load_we_q;
  logic [BRICK_BITS-1:0]                        load_addr_q;
  logic [71:0]                                  load_data_q;

  // Lane windows
  // A slot takes a new word when it is empty or granted, as in the lane.
  assign fill_ready = ~win_valid | win_grant;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      win_valid <= '0;
      win_brick <= '0;
      win_mask  <= '0;
      win_slot  <= '0;
      clear_q   <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++)
        for (int bank = 0; bank < BANKS; bank++)
          if (fill_ready[lane][bank]) begin
            win_valid[lane][bank] <= fill_valid[lane][bank];
            win_brick[lane][bank] <= fill_brick[lane][bank];
            win_mask[lane][bank]  <= fill_mask[lane][bank];
            win_slot[lane][bank]  <= fill_slot[lane][bank];
          end
      clear_q <= box_clear;
    end

  // Loader inputs
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      load_we_q   <= '0;
      load_addr_q <= '0;
      load_data_q <= '0;
    end else begin
      load_we_q   <= load_we;
      load_addr_q <= load_addr;
      load_data_q <= load_data;
    end

  vcc_gather gather (
    .clk               (clk),
    .rst_n             (rst_n),
    .win_valid         (win_valid),
    .win_brick         (win_brick),
    .win_mask          (win_mask),
    .win_grant         (win_grant),
    .bank_hit          (bank_hit),
    .bank_err          (bank_err),
    .load_we           (load_we_q),
    .load_addr         (load_addr_q),
    .load_data         (load_data_q),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .fail_valid        (fail_valid),
    .fail_where        (fail_where)
  );

  // Accumulators
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    vcc_gather_accum accum (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (1'b1),
      .win_grant (win_grant[lane]),
      .win_slot  (win_slot[lane]),
      .bank_hit  (bank_hit),
      .bank_err  (bank_err),
      .box_clear (clear_q[lane]),
      .box_hit   (box_hit[lane]),
      .box_err   (box_err[lane]),
      .box_busy  (box_busy[lane])
    );
  end

endmodule
