// ----------------------------------------------------------------------------
// fourstate_tb.sv: unknown-value check of vcc_core outputs after reset
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module fourstate_tb;
  import vcc_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        req_valid = 1'b0;
  logic [31:0] req_data = '0;
  logic        req_first = 1'b0;
  logic        req_last = 1'b0;
  logic        rsp_ready = 1'b1;
  logic        link_up = 1'b0;
  logic        req_ready, rsp_valid, rsp_last, link_fault, trigger_out, trace_valid;
  logic [31:0] rsp_data, trace_record;
  logic [7:0]  status;
  int          unknown = 0;
  int          responses = 0;

  vcc_core dut (
    .clk, .rst_n, .scan_en(1'b0),
    .req_valid, .req_ready, .req_data, .req_first, .req_last,
    .rsp_valid, .rsp_ready, .rsp_data, .rsp_last,
    .link_up, .link_fault,
    .trigger_in(1'b0), .trigger_out, .status, .trace_valid, .trace_record
  );

  always #10 clk = ~clk;

  // Control outputs every cycle, data while it is valid
  // Icarus can report a concatenation of known bits as unknown, so the
  // outputs are gathered into nets before $isunknown is applied.
  logic [13:0] control;
  logic [32:0] response;

  assign control  = {req_ready, rsp_valid, link_fault, trigger_out, status, trace_valid};
  assign response = {rsp_data, rsp_last};

  always @(posedge clk) if (rst_n !== 1'b0) begin
    if ($isunknown(control) ||
        (rsp_valid === 1'b1 && $isunknown(response)) ||
        (trace_valid === 1'b1 && $isunknown(trace_record))) begin
      if (unknown < 5)
        $display("  unknown output at %0t: req_ready %b rsp_valid %b link_fault %b trigger_out %b status %b trace_valid %b",
                 $time, req_ready, rsp_valid, link_fault, trigger_out, status, trace_valid);
      unknown++;
    end
    if (rsp_valid === 1'b1 && rsp_ready && rsp_last === 1'b1) responses++;
  end

  task automatic send(input logic [31:0] words [], input int count);
    for (int index = 0; index < count; index++) begin
      req_valid <= 1'b1;
      req_data  <= words[index];
      req_first <= index == 0;
      req_last  <= index == count - 1;
      do @(posedge clk); while (req_ready !== 1'b1);
    end
    req_valid <= 1'b0;
  endtask

  logic [31:0] read_id [] = '{32'h20000001, 32'h00000000};
  logic [31:0] read_status [] = '{32'h20000001, 32'h00000002};

  initial begin
    // A reset input left unknown must make the check fail
`ifdef PLANT_UNKNOWN
    rst_n = 1'bx;
`endif
    repeat (10) @(posedge clk);
`ifndef PLANT_UNKNOWN
    rst_n <= 1'b1;
`endif
    link_up <= 1'b1;
    repeat (50) @(posedge clk);
    fork
      begin
        send(read_id, 2);
        send(read_status, 2);
      end
      begin
        repeat (2000) @(posedge clk);
      end
    join_any
    repeat (500) @(posedge clk);

    if (unknown != 0 || responses < 2) begin
      $display("FAIL four-state: %0d cycles with an unknown output, %0d responses", unknown, responses);
      // $finish takes no exit status, so the failure ends through $fatal
      $fatal(1);
    end
    $display("PASS four-state: no unknown output in %0d ns after reset, %0d responses", $time, responses);
    $finish(0);
  end
endmodule
