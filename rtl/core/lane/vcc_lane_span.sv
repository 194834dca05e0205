// ----------------------------------------------------------------------------
// vcc_lane_span.sv: row spans and slice masks, two words a cycle
// ----------------------------------------------------------------------------

module vcc_lane_span
  import vcc_pkg::*;
  import vcc_lane_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  enable,

  // Brick queue head
  input  logic                                  head_valid,
  input  brick_entry_t                          head,
  output logic                                  pop,

  // Coefficients of the walker's box
  // verilator lint_off UNUSEDSIGNAL
  input  box_coef_t                             walker_coef,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                                  walker_fresh,
  output logic                                  copied,
  input  logic [1:0]                            stopped,

  // Word window
  input  logic [BANKS-1:0]                      slot_busy,
  output logic [BANKS-1:0]                      load,
  output logic [1:0][63:0]                      load_mask,
  output logic [BRICK_BITS-1:0]                 load_brick,
  output logic                                  load_slot,

  output logic                                  marker,
  output logic                                  marker_slot
);

  // verilator lint_off UNUSEDSIGNAL
  box_coef_t                                    coef;
  // verilator lint_on UNUSEDSIGNAL
  logic                                         open;

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------

  logic                                         offset_valid;
  brick_entry_t                                 offset_entry;
  logic [7:0]                                   offset_columns;
  logic [7:0]                                   offset_rows;
  logic [7:0]                                   offset_slices;
  logic [15:0]                                  offset_y;
  logic [15:0]                                  offset_z;

  logic                                         product_valid;
  brick_entry_t                                 product_entry;
  logic [7:0]                                   product_columns;
  logic [7:0]                                   product_rows;
  logic [7:0]                                   product_slices;
  logic [2:0][33:0]                             product_y;
  logic [2:0][33:0]                             product_z;

  logic                                         sum_valid;
  brick_entry_t                                 sum_entry;
  logic [7:0]                                   sum_columns;
  logic [7:0]                                   sum_rows;
  logic [7:0]                                   sum_slices;
  logic [2:0][35:0]                             sum;

  logic                                         base_valid;
  brick_entry_t                                 base_entry;
  logic [7:0]                                   base_columns;
  logic [7:0]                                   base_rows;
  logic [7:0]                                   base_slices;
  logic [2:0][1:0][23:0]                        base;           // [slab][lower, upper]

  logic                                         pair_valid;
  // verilator lint_off UNUSEDSIGNAL
  brick_entry_t                                 pair_entry;
  // verilator lint_on UNUSEDSIGNAL
  logic [7:0]                                   pair_columns;
  logic [7:0]                                   pair_rows;
  logic [7:0]                                   pair_slices;
  logic [1:0]                                   pair;
  logic [1:0]                                   pair_end;
  logic [1:0][2:0][1:0][23:0]                   pair_value;     // [word][slab][bound]

  logic                                         bound_valid;
  logic                                         bound_marker;
  logic                                         bound_slot;
  logic [BRICK_BITS-1:0]                        bound_brick;
  logic [1:0]                                   bound_pair;
  logic [7:0]                                   bound_columns;
  logic [1:0][7:0]                              bound_rows;
  logic [1:0][7:0][2:0][3:0]                    bound_lower;    // [word][row][slab]
  logic [1:0][7:0][2:0][3:0]                    bound_upper;

  logic                                         word_valid;
  logic                                         word_marker;
  logic                                         word_slot;
  logic [BRICK_BITS-1:0]                        word_brick;
  logic [1:0]                                   word_pair;
  logic [1:0][63:0]                             word_mask;
  logic [1:0]                                   word_pending;

  // --------------------------------------------------------------------------
  // Flow control
  // --------------------------------------------------------------------------

  logic [1:0]                                   word_load;
  logic                                         word_clear;
  logic                                         word_free;
  logic                                         bound_free;
  logic                                         pair_step;
  logic                                         pair_last;
  logic                                         pair_free;
  logic                                         base_free;
  logic                                         sum_free;
  logic                                         product_free;
  logic                                         offset_free;
  logic                                         drop;
  logic                                         take;
  logic                                         empty;

  // The base stage refills only when it starts a cycle empty, which cuts the
  // window's ready chain from the queue. The slice pairs take four cycles a
  // brick, so the stage is always full again in time.
  always_comb begin
    for (int w = 0; w < 2; w++)
      word_load[w] = word_valid && !word_marker && !stopped[word_slot]
                  && word_pending[w] && !slot_busy[{word_pair, w[0]}];
    word_clear = word_valid && (word_marker || stopped[word_slot]
              || ((!word_pending[0] || word_load[0]) && (!word_pending[1] || word_load[1])));
    word_free  = !word_valid || word_clear;
    bound_free = !bound_valid || word_free;

    pair_step  = pair_valid && bound_free;
    pair_last  = pair_entry.marker || stopped[pair_entry.slot] || pair == pair_end;
    pair_free  = !pair_valid || (pair_step && pair_last);
    base_free    = !base_valid;
    sum_free     = !sum_valid || base_free;
    product_free = !product_valid || sum_free;
    offset_free  = !offset_valid || product_free;

    drop   = head_valid && !head.marker && stopped[head.slot];
    take   = head_valid && !drop && open && offset_free;
    pop    = drop || take;
    empty  = !(offset_valid || product_valid || sum_valid || base_valid || pair_valid
            || bound_valid || word_valid);
    copied = head_valid && !drop && !open && empty && walker_fresh;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open          <= 1'b0;
      offset_valid  <= 1'b0;
      product_valid <= 1'b0;
      sum_valid     <= 1'b0;
      base_valid    <= 1'b0;
      pair_valid    <= 1'b0;
      bound_valid   <= 1'b0;
      word_valid    <= 1'b0;
    end else if (enable) begin
      if (copied)
        open <= 1'b1;
      else if (take && head.marker)
        open <= 1'b0;

      if (offset_free)  offset_valid  <= take;
      if (product_free) product_valid <= offset_valid;
      if (sum_free)     sum_valid     <= product_valid;
      if (base_free)    base_valid    <= sum_valid;
      if (pair_free)    pair_valid    <= base_valid;
      if (bound_free)   bound_valid   <= pair_step;
      if (word_free)    word_valid    <= bound_valid;
      if (base_valid && pair_free)
        base_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Per-brick values
  // --------------------------------------------------------------------------

  logic [2:0][7:0]                              window_range;
  logic [2:0][35:0]                             lower_sum;
  logic [2:0][35:0]                             upper_sum;

  function automatic logic [7:0] range_bits(input logic [5:0] brick, input logic [8:0] lo,
                                            input logic [8:0] hi);
    for (int i = 0; i < 8; i++)
      range_bits[i] = {brick, 3'(i)} >= lo && {brick, 3'(i)} <= hi;
  endfunction

  // Clamped to +-2^30 before the shift. Row and slice steps stay below
  // 2^29 in Q.22, so a clamped value still lands on the same side of the
  // brick as the exact one.
  function automatic logic [23:0] clamp_shift(input logic [35:8] value);
    if (value[35] && value[35:30] != 6'h3f)
      clamp_shift = 24'hc0_0000;
    else if (!value[35] && value[34:30] != 5'h00)
      clamp_shift = 24'h3f_ffff;
    else
      clamp_shift = {value[35], value[30:8]};
  endfunction

  // Loops over a struct member or below an element are generate loops,
  // because Icarus takes a variable index only as the last select.
  for (genvar k = 0; k < 3; k++) begin : g_range
    assign window_range[k] = range_bits(head.position[k], coef.voxel_lo[k], coef.voxel_hi[k]);
  end

  for (genvar j = 0; j < 3; j++) begin : g_sum
    assign lower_sum[j] = coef.lower_base[j] + sum[j];
    assign upper_sum[j] = coef.upper_base[j] + sum[j];
  end

  // Row and slice steps, 0 to 7 times a coefficient
  function automatic logic [7:0][20:0] multiples(input logic [17:0] k, input logic [20:0] k3,
                                                 input logic [20:0] k5, input logic [20:0] k7);
    multiples[0] = '0;
    multiples[1] = 21'($signed(k));
    multiples[2] = 21'($signed({k, 1'b0}));
    multiples[3] = k3;
    multiples[4] = 21'($signed({k, 2'b00}));
    multiples[5] = k5;
    multiples[6] = {k3[19:0], 1'b0};
    multiples[7] = k7;
  endfunction

  // Only the pairs that hold a slice within lo_z to hi_z are evaluated
  logic [1:0]                                   base_first;
  logic [1:0]                                   base_last;
  logic [2:0][7:0][20:0]                        slice_step;

  always_comb begin
    base_first = 2'd3;
    base_last  = 2'd0;
    for (int p = 3; p >= 0; p--)
      if (base_slices[2*p +: 2] != 0)
        base_first = 2'(p);
    for (int p = 0; p < 4; p++)
      if (base_slices[2*p +: 2] != 0)
        base_last = 2'(p);
  end

  for (genvar j = 0; j < 3; j++) begin : g_slice_step
    assign slice_step[j] = multiples(coef.kz[j], coef.kz3[j], coef.kz5[j], coef.kz7[j]);
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      if (copied)
        coef <= walker_coef;

      if (offset_free) begin
        offset_entry   <= head;
        offset_columns <= window_range[0];
        offset_rows    <= window_range[1];
        offset_slices  <= window_range[2];
        offset_y       <= 16'({head.position[1], 11'd128} - {1'b0, coef.centre[1]});
        offset_z       <= 16'({head.position[2], 11'd128} - {1'b0, coef.centre[2]});
      end

      if (product_free) begin
        product_entry   <= offset_entry;
        product_columns <= offset_columns;
        product_rows    <= offset_rows;
        product_slices  <= offset_slices;
      end

      if (sum_free) begin
        sum_entry   <= product_entry;
        sum_columns <= product_columns;
        sum_rows    <= product_rows;
        sum_slices  <= product_slices;
      end

      if (base_free) begin
        base_entry   <= sum_entry;
        base_columns <= sum_columns;
        base_rows    <= sum_rows;
        base_slices  <= sum_slices;
      end

      // Slice pairs
      if (pair_free) begin
        pair_entry   <= base_entry;
        pair_columns <= base_columns;
        pair_rows    <= base_rows;
        pair_slices  <= base_slices;
        pair         <= base_first;
        pair_end     <= base_last;
      end else if (pair_step) begin
        pair <= pair + 2'd1;
      end
    end
  end

  // Slab values of each stage
  for (genvar j = 0; j < 3; j++) begin : g_slab
    always_ff @(posedge clk) begin
      if (enable) begin
        if (product_free) begin
          product_y[j] <= 34'($signed(coef.ky[j]) * $signed(offset_y));
          product_z[j] <= 34'($signed(coef.kz[j]) * $signed(offset_z));
        end

        if (sum_free)
          sum[j] <= 36'($signed(product_y[j])) + 36'($signed(product_z[j]))
                  - (coef.span[j] ? {5'd0, product_entry.position[0], 25'd0} : 36'd0);

        if (base_free) begin
          base[j][0] <= clamp_shift(lower_sum[j][35:8]);
          base[j][1] <= clamp_shift(upper_sum[j][35:8]);
        end
      end
    end

    for (genvar w = 0; w < 2; w++) begin : g_word
      for (genvar b = 0; b < 2; b++) begin : g_bound
        always_ff @(posedge clk) begin
          if (enable) begin
            if (pair_free)
              pair_value[w][j][b] <= base[j][b] + 24'($signed(slice_step[j][{base_first, 1'(w)}]));
            else if (pair_step)
              pair_value[w][j][b] <= pair_value[w][j][b] + 24'($signed({coef.kz[j], 1'b0}));
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Row bounds
  // --------------------------------------------------------------------------

  // Each slab bound of a row is kept as a column limit from 0 to 8. Columns
  // from the lower limit up, and below the upper limit, pass the slab.
  logic [2:0][7:0][20:0]                        row_step;
  logic [1:0][7:0][2:0][3:0]                    lower_limit;
  logic [1:0][7:0][2:0][3:0]                    upper_limit;

  for (genvar j = 0; j < 3; j++) begin : g_row_step
    assign row_step[j] = multiples(coef.ky[j], coef.ky3[j], coef.ky5[j], coef.ky7[j]);
  end

  for (genvar w = 0; w < 2; w++) begin : g_limit_word
    for (genvar r = 0; r < 8; r++) begin : g_limit_row
      for (genvar j = 0; j < 3; j++) begin : g_limit_slab
        // Low bits only carry into the integer part
        // verilator lint_off UNUSEDSIGNAL
        logic [23:0] lower;
        logic [23:0] upper;
        // verilator lint_on UNUSEDSIGNAL

        assign lower = pair_value[w][j][0] + 24'($signed(row_step[j][r]));
        assign upper = pair_value[w][j][1] + 24'($signed(row_step[j][r]));

        always_comb begin
          if (lower[23])
            lower_limit[w][r][j] = 4'd0;
          else if (!coef.span[j] || lower[22:17] != 0)
            lower_limit[w][r][j] = 4'd8;
          else
            lower_limit[w][r][j] = {1'b0, lower[16:14]};

          if (upper[23])
            upper_limit[w][r][j] = 4'd0;
          else if (!coef.span[j] || upper[22:17] != 0)
            upper_limit[w][r][j] = 4'd8;
          else
            upper_limit[w][r][j] = 4'(upper[16:14]) + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enable && bound_free) begin
      bound_marker  <= pair_entry.marker;
      bound_slot    <= pair_entry.slot;
      bound_brick   <= pair_entry.brick;
      bound_pair    <= pair;
      bound_columns <= pair_columns;
      for (int w = 0; w < 2; w++)
        bound_rows[w] <= pair_rows & {8{pair_slices[{pair, w[0]}]}};
      bound_lower <= lower_limit;
      bound_upper <= upper_limit;
    end
  end

  // --------------------------------------------------------------------------
  // Masks
  // --------------------------------------------------------------------------

  logic [1:0][63:0]                             mask;

  for (genvar w = 0; w < 2; w++) begin : g_mask_word
    for (genvar r = 0; r < 8; r++) begin : g_mask_row
      for (genvar i = 0; i < 8; i++) begin : g_mask_column
        logic pass;

        always_comb begin
          pass = bound_rows[w][r] && bound_columns[i];
          for (int j = 0; j < 3; j++)
            pass = pass && bound_lower[w][r][j] <= 4'(i) && 4'(i) < bound_upper[w][r][j];
        end

        assign mask[w][8*r + i] = pass;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      if (word_free) begin
        word_marker <= bound_marker;
        word_slot   <= bound_slot;
        word_brick  <= bound_brick;
        word_pair   <= bound_pair;
        word_mask   <= mask;
        for (int w = 0; w < 2; w++)
          word_pending[w] <= mask[w] != 0;
      end else begin
        word_pending <= word_pending & ~word_load;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window loads
  // --------------------------------------------------------------------------

  always_comb begin
    load = '0;
    for (int w = 0; w < 2; w++)
      load[{word_pair, w[0]}] = word_load[w];
  end

  assign load_mask   = word_mask;
  assign load_brick  = word_brick;
  assign load_slot   = word_slot;
  assign marker      = word_valid && word_marker;
  assign marker_slot = word_slot;

endmodule
