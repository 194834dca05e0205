// ----------------------------------------------------------------------------
// core_probe.sv: core port monitor bound into vcc_core
// ----------------------------------------------------------------------------

// Sizes given here, because a netlist build has no vcc_pkg
module tb_core_probe #(
  parameter int LANES = 4,
  parameter int BANKS = 8
) (
  input logic        clk,
  input logic        rst_n,
  input logic        req_valid,
  input logic        req_ready,
  input logic        req_first,
  input logic        req_last,
  input logic [31:0] req_data,
  input logic        rsp_valid,
  input logic        rsp_ready,
  input logic        link_up,
  input logic        link_fault,

  // Trace ports
  input logic        trigger_in,
  input logic        trigger_out,
  input logic        trace_up,
  input logic        capture_valid,
  input logic        capture_ready,
  input logic [35:0] capture_entry,
  input logic        snapshot_valid,
  input logic [54:0] snapshot,
  input logic        read_valid,
  input logic        read_ready,
  input logic [32:0] read_command,
  input logic        record_valid,
  input logic        record_ready,
  input logic [31:0] record_data,

  // Crossbar and lanes, tapped inside their own modules
  input logic [BANKS-1:0][LANES-1:0] bank_request,
  input logic [BANKS-1:0][LANES-1:0] bank_grant,
  input logic [LANES-1:0][BANKS-1:0] lane_offer,
  input logic [LANES-1:0][BANKS-1:0] lane_grant,
  input logic [LANES-1:0]            lane_is_idle,
  input logic [LANES-1:0]            lane_first_box,
  input logic [23:0]                 scheduler_sequence,
  input logic                        marks_enabled
);
  import "DPI-C" function void tb_core_edge(input bit rst_n, input bit req_valid,
                                            input bit req_ready, input bit req_first,
                                            input bit req_last, input int req_data,
                                            input bit rsp_valid, input bit rsp_ready,
                                            input bit link_up, input bit link_fault);
  import "DPI-C" function void tb_trace_edge(input bit trigger_in, input bit trigger_out,
                                             input bit trace_up, input bit capture_valid,
                                             input bit capture_ready, input longint capture_entry,
                                             input bit snapshot_valid, input longint snapshot,
                                             input bit read_valid, input bit read_ready,
                                             input longint read_command, input bit record_valid,
                                             input bit record_ready, input int record_data);
  import "DPI-C" function void tb_crossbar_edge(input int bank_request, input int bank_grant,
                                                input int lane_offer, input int lane_grant,
                                                input byte lane_idle, input byte lane_first_box,
                                                input int scheduler_sequence, input bit marks_enabled);

  always @(posedge clk) begin
    tb_core_edge(rst_n, req_valid, req_ready, req_first, req_last, req_data, rsp_valid, rsp_ready, link_up, link_fault);
    tb_trace_edge(trigger_in, trigger_out, trace_up, capture_valid, capture_ready, {28'd0, capture_entry},
                  snapshot_valid, {9'd0, snapshot}, read_valid, read_ready, {31'd0, read_command},
                  record_valid, record_ready, record_data);
    tb_crossbar_edge(bank_request, bank_grant, lane_offer, lane_grant, {4'd0, lane_is_idle},
                     {4'd0, lane_first_box}, {8'd0, scheduler_sequence}, marks_enabled);
  end
endmodule

module tb_capture_fifo_probe (
  input logic       clk,
  input logic       write_reset_n,
  input logic       read_reset_n,
  input logic [9:0] write_pointer,
  input logic [9:0] read_gray_seen,
  input logic [9:0] read_pointer,
  input logic       full,
  input logic       offered
);
  import "DPI-C" function void tb_capture_fifo_edge(input bit running, input int write_pointer,
                                                    input int read_gray_seen, input int read_pointer,
                                                    input bit full, input bit offered);

  always @(posedge clk)
    tb_capture_fifo_edge(write_reset_n && read_reset_n, {22'd0, write_pointer}, {22'd0, read_gray_seen},
                         {22'd0, read_pointer}, full, offered);
endmodule

// A flattened netlist has no vcc_core to bind into
`ifndef NETLIST
bind vcc_core tb_core_probe probe (
  .*,
  .bank_request       ({u_gather.g_bank[7].unit.request, u_gather.g_bank[6].unit.request,
                        u_gather.g_bank[5].unit.request, u_gather.g_bank[4].unit.request,
                        u_gather.g_bank[3].unit.request, u_gather.g_bank[2].unit.request,
                        u_gather.g_bank[1].unit.request, u_gather.g_bank[0].unit.request}),
  .bank_grant         ({u_gather.g_bank[7].unit.grant, u_gather.g_bank[6].unit.grant,
                        u_gather.g_bank[5].unit.grant, u_gather.g_bank[4].unit.grant,
                        u_gather.g_bank[3].unit.grant, u_gather.g_bank[2].unit.grant,
                        u_gather.g_bank[1].unit.grant, u_gather.g_bank[0].unit.grant}),
  .lane_offer         ({g_lane[3].u_lane.win_valid, g_lane[2].u_lane.win_valid,
                        g_lane[1].u_lane.win_valid, g_lane[0].u_lane.win_valid}),
  .lane_grant         ({g_lane[3].u_lane.win_grant, g_lane[2].u_lane.win_grant,
                        g_lane[1].u_lane.win_grant, g_lane[0].u_lane.win_grant}),
  .lane_is_idle       ({g_lane[3].u_lane.idle, g_lane[2].u_lane.idle,
                        g_lane[1].u_lane.idle, g_lane[0].u_lane.idle}),
  .lane_first_box     ({g_lane[3].u_lane.box_valid && g_lane[3].u_lane.box_ready && g_lane[3].u_lane.box_tag[2:0] == 3'd0,
                        g_lane[2].u_lane.box_valid && g_lane[2].u_lane.box_ready && g_lane[2].u_lane.box_tag[2:0] == 3'd0,
                        g_lane[1].u_lane.box_valid && g_lane[1].u_lane.box_ready && g_lane[1].u_lane.box_tag[2:0] == 3'd0,
                        g_lane[0].u_lane.box_valid && g_lane[0].u_lane.box_ready && g_lane[0].u_lane.box_tag[2:0] == 3'd0}),
  .scheduler_sequence (u_scheduler.pose_sequence[23:0]),
  .marks_enabled      (u_reg_bus.trace_control[8])
);

bind dunbar_trace tb_capture_fifo_probe capture_fifo_probe (
  .clk            (core_clk),
  .write_reset_n  (capture_fifo.wrst_n),
  .read_reset_n   (capture_fifo.rrst_n),
  .write_pointer  (capture_fifo.wptr),
  .read_gray_seen (capture_fifo.rptr_gray_w),
  .read_pointer   (capture_fifo.rptr),
  .full           (capture_fifo.wfull),
  .offered        (capture_valid)
);
`endif
