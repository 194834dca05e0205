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

  localparam logic [6:0] STEP_CHECK = 7'd12;
  localparam logic [6:0] STEP_KY    = 7'd21;
  localparam logic [6:0] STEP_KZ    = 7'd42;
  localparam logic [6:0] STEP_W     = 7'd63;
  localparam logic [6:0] STEP_FINAL = 7'd66;

  logic [6:0]                 step;
  logic                       accept;
  logic                       oversize;
  logic                       outside;

  logic [2:0][31:0]           centre_world;
  logic [2:0][2:0][15:0]      rotation;       // [row][column]
  logic [2:0][15:0]           half_world;
  logic [17:0]                pitch;

  assign pitch     = map_inv_pitch;
  assign box_ready = !busy;
  assign accept    = box_valid && box_ready;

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
      end else if (busy && !out_valid) begin
        step <= step + 1'b1;
        if (step == STEP_CHECK && (oversize || outside))
          out_valid <= 1'b1;
        if (step == STEP_FINAL)
          out_valid <= 1'b1;
      end
    end
  end

  // Record fields
  logic [2:0][2:0][15:0]      record_rotation;

  assign record_rotation[0][0] = box_record[3][15:0];
  assign record_rotation[0][1] = box_record[3][31:16];
  assign record_rotation[0][2] = box_record[4][15:0];
  assign record_rotation[1][0] = box_record[4][31:16];
  assign record_rotation[1][1] = box_record[5][15:0];
  assign record_rotation[1][2] = box_record[5][31:16];
  assign record_rotation[2][0] = box_record[6][15:0];
  assign record_rotation[2][1] = box_record[6][31:16];
  assign record_rotation[2][2] = box_record[7][15:0];

  always_ff @(posedge clk) begin
    if (enable && accept) begin
      out_tag <= box_tag;
      for (int k = 0; k < 3; k++)
        centre_world[k] <= box_record[k];
      rotation       <= record_rotation;
      half_world[0]  <= box_record[8][15:0];
      half_world[1]  <= box_record[8][31:16];
      half_world[2]  <= box_record[9][15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Slab normals
  // --------------------------------------------------------------------------

  // Magnitudes are taken with the record, and the values that depend only on
  // them are registered in step 0, which keeps them off the coefficient paths.
  logic [2:0][2:0][15:0]      magnitude;      // [slab][world axis]
  logic [2:0][16:0]           magnitude_sum;
  logic [2:0]                 span_mode;
  logic [2:0][9:0]            voxel_reach;

  // Loops over axes that select below an element are generate loops, because
  // Icarus takes a variable index only as the last select.
  for (genvar j = 0; j < 3; j++) begin : g_magnitude
    for (genvar k = 0; k < 3; k++) begin : g_axis
      always_ff @(posedge clk)
        if (enable && accept)
          magnitude[j][k] <= record_rotation[k][j][15] ? 16'(-record_rotation[k][j])
                                                       : record_rotation[k][j];
    end

    always_ff @(posedge clk) begin
      if (enable && step == 7'd0) begin
        magnitude_sum[j] <= 17'(magnitude[j][0]) + 17'(magnitude[j][1]) + 17'(magnitude[j][2]);
        span_mode[j]     <= ({magnitude[j][0], 3'b000} > 19'(magnitude[j][1]))
                         && ({magnitude[j][0], 3'b000} > 19'(magnitude[j][2]));
        voxel_reach[j]   <= 10'((17'(magnitude[j][0]) + 17'(magnitude[j][1])
                               + 17'(magnitude[j][2]) + 17'd127) >> 7);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Multipliers
  // --------------------------------------------------------------------------

  logic [2:0][17:0]           operand_a;
  logic [2:0][17:0]           operand_b;
  logic [2:0][35:0]           product;
  logic [2:0][32:0]           offset;         // centre less origin, plus 2^32

  for (genvar k = 0; k < 3; k++) begin : g_offset
    assign offset[k] = 33'({centre_world[k][31], centre_world[k]} - {map_origin[k][31], map_origin[k]})
                     + 33'h1_0000_0000;
  end

  logic [2:0][35:0]           centre_low;
  logic [2:0][52:0]           centre_sum;
  logic [2:0][19:0]           centre;
  logic [2:0][20:0]           half;
  logic [2:0][11:0]           slab_half;
  logic [2:0][14:0]           aabb_half;
  logic [2:0][12:0]           lo;
  logic [2:0][12:0]           hi;
  logic [2:0][19:0]           gate_reach;

  logic [2:0]                 axis_oversize;
  logic [2:0]                 axis_outside;

  for (genvar k = 0; k < 3; k++) begin : g_limit
    assign axis_oversize[k] = half[k] > 21'(HALF_CAP);
    assign axis_outside[k]  = lo[k][12] || ($signed(hi[k]) > 13'sd511);
  end

  assign oversize = |axis_oversize;
  assign outside  = |axis_outside;

  // Products are taken rounded up to a 2^-14 unit
  logic [2:0][21:0]           product_ceil;

  for (genvar m = 0; m < 3; m++) begin : g_multiplier
    assign product_ceil[m] = product[m][35:14] + 22'(product[m][13:0] != 0);

    always_ff @(posedge clk) begin
      if (enable) begin
        product[m] <= operand_a[m] * operand_b[m];

        case (step)
          7'd0:  begin operand_a[m] <= 18'(offset[m][16:0]);  operand_b[m] <= pitch; end
          7'd1:  begin operand_a[m] <= 18'(offset[m][32:17]); operand_b[m] <= pitch; end
          7'd2:  begin operand_a[m] <= 18'(half_world[m]);    operand_b[m] <= pitch; end
          7'd5:  begin operand_a[m] <= 18'(half[0][11:0]);    operand_b[m] <= 18'(magnitude[0][m]); end
          7'd6:  begin operand_a[m] <= 18'(half[1][11:0]);    operand_b[m] <= 18'(magnitude[1][m]); end
          7'd7:  begin operand_a[m] <= 18'(half[2][11:0]);    operand_b[m] <= 18'(magnitude[2][m]); end
          7'd10: begin operand_a[m] <= 18'(magnitude[m][0]);  operand_b[m] <= 18'(aabb_half[0]) + 18'd256; end
          default: ;
        endcase

        case (step)
          7'd2:  centre_low[m] <= product[m];
          7'd3:  centre_sum[m] <= {product[m], 17'd0} + 53'(centre_low[m]) - {3'd0, pitch, 32'd0};
          7'd4:  half[m]       <= 21'(product_ceil[m]);
          7'd12: gate_reach[m] <= 20'(slab_half[m]) + 20'(product_ceil[m]);
          default: ;
        endcase

        if (step == 7'd7 || step == 7'd8 || step == 7'd9)
          aabb_half[m] <= (step == 7'd7 ? 15'(ERROR_BOUND) : aabb_half[m]) + 15'(product_ceil[m]);

        if (step == 7'd4) begin
          if ($signed(centre_sum[m][52:18]) < -35'sd524288)
            centre[m] <= 20'h80000;
          else if ($signed(centre_sum[m][52:18]) > 35'sd524287)
            centre[m] <= 20'h7ffff;
          else
            centre[m] <= centre_sum[m][37:18];
        end

        if (step == 7'd10) begin
          lo[m] <= 13'(($signed({centre[m][19], centre[m]}) - $signed({6'd0, aabb_half[m]})) >>> 8);
          hi[m] <= 13'(($signed({centre[m][19], centre[m]}) + $signed({6'd0, aabb_half[m]})) >>> 8);
        end

        if (step == 7'd5)
          slab_half[m] <= half[m][11:0] + 12'(voxel_reach[m]) + 12'(ERROR_BOUND);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Divisions
  // --------------------------------------------------------------------------

  logic [2:0]                 divide_start;
  logic [2:0][29:0]           dividend;
  logic [2:0]                 divide_done;
  logic [2:0][19:0]           quotient;
  logic [2:0]                 inexact;
  logic [2:0]                 overflow;

  logic [2:0][19:0]           ky_magnitude;
  logic [2:0][19:0]           kz_magnitude;
  logic [2:0][19:0]           span_reach;
  logic [2:0][20:0]           reach_sum;

  for (genvar j = 0; j < 3; j++) begin : g_divider
    assign divide_start[j] = busy && !out_valid && (step == 7'd0 || step == STEP_KY || step == STEP_KZ);
    assign reach_sum[j]    = 21'(quotient[j]) + 21'(inexact[j]) + 21'd1;

    always_comb
      case (step)
        7'd0:    dividend[j] = {magnitude[j][1], 14'd0};
        STEP_KY: dividend[j] = {magnitude[j][2], 14'd0};
        default: dividend[j] = {4'd0, slab_half[j], 14'd0};
      endcase

    vcc_lane_divider #(
      .DIVIDEND_BITS (30),
      .DIVISOR_BITS  (16),
      .QUOTIENT_BITS (20)
    ) u_divider (
      .clk      (clk),
      .rst_n    (rst_n),
      .enable   (enable),
      .start    (divide_start[j]),
      .dividend (dividend[j]),
      .divisor  (magnitude[j][0]),
      .done     (divide_done[j]),
      .quotient (quotient[j]),
      .inexact  (inexact[j]),
      .overflow (overflow[j])
    );
  end

  // The schedule has each division finish one step before its result is
  // taken, so divide_done is not consulted.
  logic                       unused_done;
  assign unused_done = &divide_done;

  // --------------------------------------------------------------------------
  // Coefficients
  // --------------------------------------------------------------------------

  logic [2:0][19:0]           reach;
  logic [2:0]                 same_sign_y;
  logic [2:0]                 same_sign_z;
  logic [2:0][33:0]           reach_shifted;
  logic [35:0]                centre_base;
  logic [2:0][35:0]           base_centre;
  logic [2:0][35:0]           base_offset;

  // Span-mode slabs are centred on the box, gate-mode slabs on zero
  assign centre_base = 36'($signed({centre[0][19], centre[0]}) - 21'sd128) << 14;

  for (genvar j = 0; j < 3; j++) begin : g_coefficient
    assign same_sign_y[j]   = rotation[1][j][15] == rotation[0][j][15];
    assign same_sign_z[j]   = rotation[2][j][15] == rotation[0][j][15];
    assign reach_shifted[j] = {reach[j], 14'd0};
    assign base_centre[j]   = span_mode[j] ? centre_base : 36'd0;
    assign base_offset[j]   = span_mode[j] ? centre_base + 36'h3f_ffff : 36'hf_ffff_ffff;

    always_ff @(posedge clk) begin
      if (enable) begin
        case (step)
          STEP_KY: ky_magnitude[j] <= quotient[j];
          STEP_KZ: kz_magnitude[j] <= quotient[j];
          STEP_W:  span_reach[j]   <= (overflow[j] || reach_sum[j][20]) ? 20'hfffff
                                                                        : reach_sum[j][19:0];
          default: ;
        endcase

        if (step == 7'd6) begin
          out_coef.cull_bound[j] <= 28'({slab_half[j], 14'd0}) + 28'({magnitude_sum[j], 10'd0})
                                  - 28'({magnitude_sum[j], 7'd0});
          out_coef.span[j]       <= span_mode[j];
          out_coef.normal[j]     <= {rotation[2][j], rotation[1][j], rotation[0][j]};
        end

        if (step == STEP_W + 7'd1) begin
          if (span_mode[j]) begin
            out_coef.ky[j] <= same_sign_y[j] ? 18'(-ky_magnitude[j]) : 18'(ky_magnitude[j]);
            out_coef.kz[j] <= same_sign_z[j] ? 18'(-kz_magnitude[j]) : 18'(kz_magnitude[j]);
            reach[j]       <= span_reach[j];
          end else begin
            out_coef.ky[j] <= 18'($signed(rotation[1][j]));
            out_coef.kz[j] <= 18'($signed(rotation[2][j]));
            reach[j]       <= gate_reach[j];
          end
        end

        if (step == STEP_W + 7'd2) begin
          out_coef.ky3[j] <= 21'($signed(out_coef.ky[j])) + 21'($signed({out_coef.ky[j], 1'b0}));
          out_coef.ky5[j] <= 21'($signed(out_coef.ky[j])) + 21'($signed({out_coef.ky[j], 2'b00}));
          out_coef.ky7[j] <= 21'($signed({out_coef.ky[j], 3'b000})) - 21'($signed(out_coef.ky[j]));
          out_coef.kz3[j] <= 21'($signed(out_coef.kz[j])) + 21'($signed({out_coef.kz[j], 1'b0}));
          out_coef.kz5[j] <= 21'($signed(out_coef.kz[j])) + 21'($signed({out_coef.kz[j], 2'b00}));
          out_coef.kz7[j] <= 21'($signed({out_coef.kz[j], 3'b000})) - 21'($signed(out_coef.kz[j]));
          out_coef.lower_base[j] <= base_offset[j] - 36'(reach_shifted[j]);
          out_coef.upper_base[j] <= base_centre[j] + 36'(reach_shifted[j]);
        end
      end
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_range
    always_ff @(posedge clk) begin
      if (enable && step == 7'd11) begin
        out_coef.brick_lo[k] <= lo[k][8:3];
        out_coef.brick_hi[k] <= hi[k][8:3];
        out_coef.voxel_lo[k] <= lo[k][8:0];
        out_coef.voxel_hi[k] <= hi[k][8:0];
        out_coef.centre[k]   <= centre[k][16:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      if (step == STEP_CHECK) begin
        out_reject <= oversize || outside;
        out_reason <= {outside && !oversize, oversize};
      end
    end
  end

endmodule
