// ----------------------------------------------------------------------------
// vcc_lane_transform.sv: pose transform, size cap and slab coefficients
// ----------------------------------------------------------------------------

module vcc_lane_transform
  import vcc_pkg::*;
  import vcc_lane_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        enable,

  input  logic [2:0][31:0]            map_origin,
  input  logic [17:0]                 map_inv_pitch,

  input  logic                        box_valid,
  output logic                        box_ready,
  input  logic [BOX_TAG_BITS-1:0]     box_tag,
  input  logic [BOX_WORDS-1:0][31:0]  box_record,

  output logic                        out_valid,
  output logic                        out_reject,
  output logic [1:0]                  out_reason,
  output logic [BOX_TAG_BITS-1:0]     out_tag,
  output box_coef_t                   out_coef,
  input  logic                        out_take,
  output logic                        busy
);

  // --------------------------------------------------------------------------
  // Schedule
  // --------------------------------------------------------------------------

  // A phase over slabs takes slab j at its step plus j, except the AABB
  // terms from STEP_SLAB, which give each slab one step per axis.
  localparam logic [6:0] STEP_KY     = 7'd1;
  localparam logic [6:0] STEP_SLAB   = 7'd4;
  localparam logic [6:0] STEP_GATE   = 7'd13;
  localparam logic [6:0] STEP_RANGE  = 7'd13;
  localparam logic [6:0] STEP_CHECK  = 7'd16;
  localparam logic [6:0] STEP_KZ     = 7'd22;
  localparam logic [6:0] STEP_W      = 7'd43;
  localparam logic [6:0] STEP_REACH  = 7'd64;
  localparam logic [6:0] STEP_FINAL  = 7'd67;

  logic [6:0]                 step;
  logic                       accept;
  logic                       running;
  logic                       oversize;
  logic                       outside;
  logic [17:0]                pitch;

  assign pitch     = map_inv_pitch;
  assign box_ready = !busy;
  assign accept    = box_valid && box_ready;
  assign running   = busy && !out_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      step      <= '0;
      out_valid <= 1'b0;
    end else if (enable) begin
      if (accept) begin
        busy      <= 1'b1;
        step      <= '0;
      end else if (out_valid && out_take) begin
        busy      <= 1'b0;
        out_valid <= 1'b0;
      end else if (running) begin
        step <= step + 1'b1;
        if (step == STEP_CHECK && (oversize || outside))
          out_valid <= 1'b1;
        if (step == STEP_FINAL)
          out_valid <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Record
  // --------------------------------------------------------------------------

  logic [2:0][32:0]           offset;         // centre less origin, plus 2^32
  logic [2:0][15:0]           half_world;
  logic [11:0]                margin;
  logic [2:0][32:0]           difference;

  for (genvar k = 0; k < 3; k++) begin : g_offset
    assign difference[k] = {box_record[k][31], box_record[k]} - {map_origin[k][31], map_origin[k]};
  end

  // The rotation is kept in the outgoing normals, which the walker copies
  // before the next box can be accepted.
  always_ff @(posedge clk) begin
    if (enable && accept) begin
      out_tag <= box_tag;
      for (int k = 0; k < 3; k++)
        offset[k] <= difference[k] ^ 33'h1_0000_0000;
      half_world[0] <= box_record[8][15:0];
      half_world[1] <= box_record[8][31:16];
      half_world[2] <= box_record[9][15:0];
      margin        <= box_record[9][27:16];
      out_coef.normal[0][0] <= box_record[3][15:0];
      out_coef.normal[1][0] <= box_record[3][31:16];
      out_coef.normal[2][0] <= box_record[4][15:0];
      out_coef.normal[0][1] <= box_record[4][31:16];
      out_coef.normal[1][1] <= box_record[5][15:0];
      out_coef.normal[2][1] <= box_record[5][31:16];
      out_coef.normal[0][2] <= box_record[6][15:0];
      out_coef.normal[1][2] <= box_record[6][31:16];
      out_coef.normal[2][2] <= box_record[7][15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Column of the current slab
  // --------------------------------------------------------------------------

  logic [1:0]                 column_next;
  logic [1:0]                 column;
  logic [2:0][15:0]           column_pick;
  logic [2:0][15:0]           column_raw;     // [world axis]
  logic [2:0][15:0]           column_magnitude;
  logic [2:0][15:0]           pick_magnitude;

  // Column j is held for the divider starts and the quotients of slab j, for
  // three steps while h_j is spread over the axes, and for its gate product.
  always_comb begin
    case (step)
      7'd1, 7'd6, 7'd7, 7'd8, 7'd13, 7'd22, 7'd43, 7'd64:    column_next = 2'd1;
      7'd2, 7'd9, 7'd10, 7'd11, 7'd14, 7'd23, 7'd44, 7'd65:  column_next = 2'd2;
      default:                                               column_next = 2'd0;
    endcase
  end

  // Icarus cannot index a packed struct member by a variable, so the
  // normals and span flags are selected from plain copies
  logic [2:0][2:0][15:0]      normal_copy;
  logic [2:0]                 span_copy;

  assign normal_copy = out_coef.normal;
  assign span_copy   = out_coef.span;
  assign column_pick = normal_copy[column_next];

  for (genvar k = 0; k < 3; k++) begin : g_pick
    assign pick_magnitude[k] = column_pick[k][15] ? 16'(-column_pick[k]) : column_pick[k];
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      column           <= column_next;
      column_raw       <= column_pick;
      column_magnitude <= pick_magnitude;
    end
  end

  // --------------------------------------------------------------------------
  // Centre and half extents
  // --------------------------------------------------------------------------

  logic [17:0]                centre_operand;
  logic [35:0]                centre_product;
  logic [20:0]                centre_ceil;
  logic [35:17]               centre_low;
  logic [35:0]                centre_sum;     // bits 52:17 of the Q.26 sum
  logic [2:0][19:0]           centre;         // shifts in at the top
  logic [19:0]                centre_clamped;
  logic [2:0][11:0]           half;
  logic [11:0]                half_pick;

  // Products are taken rounded up to a 2^-14 unit
  assign centre_ceil = 21'(centre_product[35:14]) + 21'(centre_product[13:0] != 0);
  assign half_pick   = half[column];

  always_comb begin
    if (centre_sum[35:20] == '0 || centre_sum[35:20] == '1)
      centre_clamped = centre_sum[20:1];
    else
      centre_clamped = centre_sum[35] ? 20'h80000 : 20'h7ffff;
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      centre_product <= centre_operand * pitch;

      case (step)
        7'd0:    centre_operand <= 18'(half_world[0]);
        7'd1:    centre_operand <= 18'(half_world[1]);
        7'd2:    centre_operand <= 18'(half_world[2]);
        7'd3:    centre_operand <= 18'(offset[0][16:0]);
        7'd4:    centre_operand <= 18'(offset[0][32:17]);
        7'd5:    centre_operand <= 18'(offset[1][16:0]);
        7'd6:    centre_operand <= 18'(offset[1][32:17]);
        7'd7:    centre_operand <= 18'(offset[2][16:0]);
        7'd8:    centre_operand <= 18'(offset[2][32:17]);
        default: ;
      endcase

      if (step == 7'd5 || step == 7'd7 || step == 7'd9)
        centre_low <= centre_product[35:17];
      if (step == 7'd6 || step == 7'd8 || step == 7'd10)
        centre_sum <= centre_product + 36'(centre_low) - 36'({pitch, 15'd0});

      // Shifting on to step 14 brings each axis to the bottom for its range
      if (step == 7'd7 || step == 7'd9 || step == 7'd11 || step == STEP_RANGE
          || step == STEP_RANGE + 7'd1)
        centre <= {centre_clamped, centre[2:1]};
    end
  end

  // Inflation by the bound margin
  // The margin is added a step after the product, which still lands half[0]
  // before its first use at STEP_SLAB.
  logic [11:0]                record_half;
  logic [12:0]                inflated;
  logic [11:0]                inflated_half;

  assign inflated      = 13'(record_half) + 13'(margin);
  assign inflated_half = record_half >= 12'(MARGIN_CAP) ? record_half
                       : inflated > 13'(MARGIN_CAP)     ? 12'(MARGIN_CAP)
                       :                                  inflated[11:0];

  always_ff @(posedge clk)
    if (enable && step >= 7'd2 && step <= 7'd4)
      record_half <= centre_ceil[11:0];

  for (genvar i = 0; i < 3; i++) begin : g_half
    always_ff @(posedge clk)
      if (enable && step == 7'(3 + i))
        half[i] <= inflated_half;
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      if (accept)
        oversize <= 1'b0;
      else if (running && step >= 7'd2 && step <= 7'd4 && centre_ceil > 21'(HALF_CAP))
        oversize <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // AABB and gate reach
  // --------------------------------------------------------------------------

  logic [17:0]                slab_operand_a;
  logic [17:0]                slab_operand_b;
  logic [35:0]                slab_product;
  logic [19:0]                slab_ceil;
  logic [2:0][14:0]           aabb_half;      // rotates, axis in work at 0
  logic [2:0][19:0]           gate_ceil;

  assign slab_ceil = 20'(slab_product[35:14]) + 20'(slab_product[13:0] != 0);

  // h_j |R_kj| for slab j and axis k, then |R_0j| (W_0 + 256) for each slab
  always_ff @(posedge clk) begin
    if (enable) begin
      slab_product <= slab_operand_a * slab_operand_b;

      if (step >= STEP_SLAB && step < STEP_GATE)
        slab_operand_a <= 18'(half_pick);
      else if (step == STEP_GATE)
        slab_operand_a <= 18'(aabb_half[2]) + 18'd256;

      case (step)
        7'd4, 7'd7, 7'd10, 7'd13, 7'd14, 7'd15: slab_operand_b <= 18'(column_magnitude[0]);
        7'd5, 7'd8, 7'd11:                      slab_operand_b <= 18'(column_magnitude[1]);
        7'd6, 7'd9, 7'd12:                      slab_operand_b <= 18'(column_magnitude[2]);
        default: ;
      endcase

      if (accept)
        aabb_half <= {3{15'(ERROR_BOUND)}};
      else if (running && step >= STEP_SLAB + 7'd2 && step < STEP_GATE + 7'd2)
        aabb_half <= {aabb_half[0] + 15'(slab_ceil), aabb_half[2:1]};
    end
  end

  for (genvar j = 0; j < 3; j++) begin : g_gate
    always_ff @(posedge clk)
      if (enable && step == STEP_GATE + 7'(2 + j))
        gate_ceil[j] <= slab_ceil;
  end

  // --------------------------------------------------------------------------
  // Voxel range and map edge
  // --------------------------------------------------------------------------

  logic [12:0]                lo;
  logic [12:0]                hi;
  logic [21:0]                centre_base_upper;
  logic [21:0]                centre_base_lower;

  assign lo = 13'(($signed({centre[0][19], centre[0]}) - $signed({6'd0, aabb_half[2]})) >>> 8);
  assign hi = 13'(($signed({centre[0][19], centre[0]}) + $signed({6'd0, aabb_half[2]})) >>> 8);

  for (genvar k = 0; k < 3; k++) begin : g_range
    always_ff @(posedge clk) begin
      if (enable && step == STEP_RANGE + 7'(k)) begin
        out_coef.brick_lo[k] <= lo[8:3];
        out_coef.brick_hi[k] <= hi[8:3];
        out_coef.voxel_lo[k] <= lo[8:0];
        out_coef.voxel_hi[k] <= hi[8:0];
        out_coef.centre[k]   <= centre[0][16:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      if (accept)
        outside <= 1'b0;
      else if (running && step >= STEP_RANGE && step < STEP_RANGE + 7'd3
               && (lo[12] || $signed(hi) > 13'sd511))
        outside <= 1'b1;

      // Span-mode bases in units of 2^14, from c_x - 128 and c_x + 127
      if (step == STEP_RANGE) begin
        centre_base_upper <= 22'($signed({centre[0][19], centre[0]}) - 21'sd128);
        centre_base_lower <= 22'($signed({centre[0][19], centre[0]}) + 21'sd127);
      end

      if (step == STEP_CHECK) begin
        out_reject <= oversize || outside;
        out_reason <= {outside && !oversize, oversize};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slab bounds
  // --------------------------------------------------------------------------

  logic [16:0]                magnitude_sum;
  logic [9:0]                 voxel_reach;
  logic [2:0][11:0]           slab_half;
  logic [11:0]                slab_half_pick;
  logic                       span_pick;

  assign voxel_reach    = 10'((magnitude_sum + 17'd127) >> 7);
  assign slab_half_pick = slab_half[column];
  assign span_pick      = span_copy[column];

  always_ff @(posedge clk) begin
    if (enable && (step == STEP_SLAB || step == STEP_SLAB + 7'd3 || step == STEP_SLAB + 7'd6))
      magnitude_sum <= 17'(column_magnitude[0]) + 17'(column_magnitude[1]) + 17'(column_magnitude[2]);
  end

  for (genvar j = 0; j < 3; j++) begin : g_slab
    always_ff @(posedge clk) begin
      if (enable) begin
        if (step == STEP_SLAB + 7'(3 * j))
          out_coef.span[j] <= ({column_magnitude[0], 3'b000} > 19'(column_magnitude[1]))
                           && ({column_magnitude[0], 3'b000} > 19'(column_magnitude[2]));
        if (step == STEP_SLAB + 7'(3 * j + 1))
          slab_half[j] <= half_pick + 12'(voxel_reach) + 12'(ERROR_BOUND);
        if (step == STEP_SLAB + 7'(3 * j + 2))
          out_coef.cull_bound[j] <= 28'({slab_half_pick, 14'd0}) + 28'({magnitude_sum, 10'd0})
                                  - 28'({magnitude_sum, 7'd0});
      end
    end
  end

  // --------------------------------------------------------------------------
  // Divisions
  // --------------------------------------------------------------------------

  // The three dividers start one step apart, each when its own column is
  // held, and share the divisor and dividend.
  logic [2:0]                 divide_start;
  logic [29:0]                dividend;
  logic [2:0]                 divide_done;
  logic [2:0][19:0]           quotient;
  logic [2:0]                 inexact;
  logic [2:0]                 overflow;

  always_comb begin
    if (step < STEP_SLAB)
      dividend = {column_magnitude[1], 14'd0};
    else if (step < STEP_W)
      dividend = {column_magnitude[2], 14'd0};
    else
      dividend = {4'd0, slab_half_pick, 14'd0};
  end

  for (genvar j = 0; j < 3; j++) begin : g_divider
    assign divide_start[j] = running && (step == STEP_KY + 7'(j) || step == STEP_KZ + 7'(j)
                                         || step == STEP_W + 7'(j));

    vcc_lane_divider #(
      .DIVIDEND_BITS (30),
      .DIVISOR_BITS  (16),
      .QUOTIENT_BITS (20)
    ) u_divider (
      .clk      (clk),
      .rst_n    (rst_n),
      .enable   (enable),
      .start    (divide_start[j]),
      .dividend (dividend),
      .divisor  (column_magnitude[0]),
      .done     (divide_done[j]),
      .quotient (quotient[j]),
      .inexact  (inexact[j]),
      .overflow (overflow[j])
    );
  end

  // Each division finishes in the step in which its result is taken, so
  // divide_done is not consulted.
  logic                       unused;
  assign unused = &divide_done ^ centre_sum[0] ^ ^lo[11:9];

  logic [19:0]                quotient_pick;
  logic                       inexact_pick;
  logic                       overflow_pick;

  assign quotient_pick = quotient[column];
  assign inexact_pick  = inexact[column];
  assign overflow_pick = overflow[column];

  // --------------------------------------------------------------------------
  // Row coefficients
  // --------------------------------------------------------------------------

  logic                       z_phase;
  logic [15:0]                row_raw;
  logic                       same_sign;
  logic [17:0]                coefficient;

  assign z_phase   = step >= STEP_W;
  assign row_raw   = z_phase ? column_raw[2] : column_raw[1];
  assign same_sign = row_raw[15] == column_raw[0][15];

  always_ff @(posedge clk) begin
    if (enable && ((step >= STEP_KZ && step < STEP_KZ + 7'd3) || (step >= STEP_W && step < STEP_W + 7'd3))) begin
      if (!span_pick)
        coefficient <= 18'($signed(row_raw));
      else if (same_sign)
        coefficient <= 18'(-quotient_pick);
      else
        coefficient <= 18'(quotient_pick);
    end
  end

  logic [20:0]                times3;
  logic [20:0]                times5;
  logic [20:0]                times7;

  assign times3 = 21'($signed(coefficient)) + 21'($signed({coefficient, 1'b0}));
  assign times5 = 21'($signed(coefficient)) + 21'($signed({coefficient, 2'b00}));
  assign times7 = 21'($signed({coefficient, 3'b000})) - 21'($signed(coefficient));

  for (genvar j = 0; j < 3; j++) begin : g_coefficient
    always_ff @(posedge clk) begin
      if (enable && step == STEP_KZ + 7'(j + 1)) begin
        out_coef.ky[j]  <= coefficient;
        out_coef.ky3[j] <= times3;
        out_coef.ky5[j] <= times5;
        out_coef.ky7[j] <= times7;
      end
      if (enable && step == STEP_W + 7'(j + 1)) begin
        out_coef.kz[j]  <= coefficient;
        out_coef.kz3[j] <= times3;
        out_coef.kz5[j] <= times5;
        out_coef.kz7[j] <= times7;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reach and bases
  // --------------------------------------------------------------------------

  logic [20:0]                reach_sum;
  logic [19:0]                reach;
  logic                       reach_span;

  assign reach_sum = 21'(quotient_pick) + 21'(inexact_pick) + 21'd1;

  always_ff @(posedge clk) begin
    if (enable && step >= STEP_REACH && step < STEP_REACH + 7'd3) begin
      reach_span <= span_pick;
      if (!span_pick)
        reach <= 20'(slab_half_pick) + gate_ceil[column];
      else if (overflow_pick || reach_sum[20])
        reach <= 20'hfffff;
      else
        reach <= reach_sum[19:0];
    end
  end

  // Bases are whole multiples of 2^14, offset by 2^14 - 1 below
  for (genvar j = 0; j < 3; j++) begin : g_base
    always_ff @(posedge clk) begin
      if (enable && step == STEP_REACH + 7'(j + 1)) begin
        out_coef.lower_base[j] <= {(reach_span ? centre_base_lower : 22'h3fffff) - 22'(reach), 14'h3fff};
        out_coef.upper_base[j] <= {(reach_span ? centre_base_upper : 22'd0) + 22'(reach), 14'd0};
      end
    end
  end

endmodule
