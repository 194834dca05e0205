// ----------------------------------------------------------------------------
// vcc_lane_cull.sv: brick-level slab test ahead of the brick queue
// ----------------------------------------------------------------------------

module vcc_lane_cull
  import vcc_lane_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  enable,

  // verilator lint_off UNUSEDSIGNAL
  input  box_coef_t             coef,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]            stopped,

  input  logic                  in_valid,
  input  brick_entry_t          in_entry,

  output logic                  out_push,
  output brick_entry_t          out_entry,
  output logic [1:0]            occupancy,
  output logic                  empty
);

  logic [2:0]                   valid;
  brick_entry_t [2:0]           entry;
  logic [2:0][15:0]             distance;
  logic [2:0][2:0][31:0]        product;
  logic [2:0][33:0]             projection;
  logic [2:0]                   passes;

  // Stage valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid <= '0;
    else if (enable)
      valid <= {valid[1:0], in_valid};
  end

  // Brick centre offsets, products and sums
  always_ff @(posedge clk)
    if (enable)
      entry <= {entry[1:0], in_entry};

  for (genvar k = 0; k < 3; k++) begin : g_axis
    always_ff @(posedge clk)
      if (enable)
        distance[k] <= 16'({in_entry.position[k], 11'd1024} - {1'b0, coef.centre[k]});
  end

  for (genvar j = 0; j < 3; j++) begin : g_slab
    for (genvar k = 0; k < 3; k++) begin : g_axis
      always_ff @(posedge clk)
        if (enable)
          product[j][k] <= 32'($signed(coef.normal[j][k]) * $signed(distance[k]));
    end

    always_ff @(posedge clk)
      if (enable)
        projection[j] <= 34'($signed(product[j][0])) + 34'($signed(product[j][1]))
                       + 34'($signed(product[j][2]));

    // Slab test on the last stage
    assign passes[j] = $signed(projection[j]) <= $signed({6'd0, coef.cull_bound[j]})
                    && $signed(projection[j]) >= -$signed({6'd0, coef.cull_bound[j]});
  end

  assign out_entry = entry[2];
  assign out_push  = valid[2] && (entry[2].marker || (&passes && !stopped[entry[2].slot]));
  assign occupancy = 2'(valid[0]) + 2'(valid[1]) + 2'(valid[2]);
  assign empty     = valid == 3'b000;

endmodule
