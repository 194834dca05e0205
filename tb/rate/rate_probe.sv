// ----------------------------------------------------------------------------
// rate_probe.sv: grant, lane and evaluator counters for rate runs
// ----------------------------------------------------------------------------

// Core level
module tb_rate_core_probe (
  input logic                clk,
  input logic                rst_n,
  input logic [3:0]          box_valid,
  input logic [3:0]          box_ready,
  input logic [3:0]          done_valid,
  input logic [3:0]          lane_idle,
  input logic [3:0][7:0]     win_valid,
  input logic [3:0][7:0]     win_grant
);
  import "DPI-C" function void tb_rate_core(input int box_valid, input int box_ready,
                                            input int done_valid, input int lane_idle,
                                            input int win_valid, input int win_grant);

  always @(posedge clk)
    if (rst_n)
      tb_rate_core({28'd0, box_valid}, {28'd0, box_ready}, {28'd0, done_valid}, {28'd0, lane_idle},
                   win_valid, win_grant);
endmodule

// Lane level
module tb_rate_lane_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       transform_busy,
  input logic       transform_valid,
  input logic       walker_busy,
  input logic       walker_fresh,
  input logic       start,
  input logic [1:0] active,
  input logic       head_valid,
  input logic       node_req,
  input logic       node_gnt
);
  import "DPI-C" function int tb_rate_register(input string name);
  import "DPI-C" function void tb_rate_lane(input int lane, input int flags);

  int lane;
  initial lane = tb_rate_register($sformatf("%m"));

  always @(posedge clk)
    if (rst_n)
      tb_rate_lane(lane, {22'd0, active, node_gnt, node_req, head_valid, start, walker_fresh,
                          walker_busy, transform_valid, transform_busy});
endmodule

// Span evaluator
module tb_rate_span_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       open,
  input logic       offset_valid,
  input logic       product_valid,
  input logic       sum_valid,
  input logic       base_valid,
  input logic       pair_valid,
  input logic       pair_step,
  input logic       word_valid,
  input logic [1:0] word_pending,
  input logic [1:0] word_load
);
  import "DPI-C" function int tb_rate_register(input string name);
  import "DPI-C" function void tb_rate_span(input int lane, input int flags);

  int lane;
  initial lane = tb_rate_register($sformatf("%m"));

  always @(posedge clk)
    if (rst_n)
      tb_rate_span(lane, {20'd0, word_load, word_pending, word_valid, pair_step, pair_valid, base_valid,
                          sum_valid, product_valid, offset_valid, open});
endmodule

bind vcc_core      tb_rate_core_probe core_probe (.*);
bind vcc_lane      tb_rate_lane_probe lane_probe (.*);
bind vcc_lane_span tb_rate_span_probe span_probe (.*);
