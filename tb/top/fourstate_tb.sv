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
  logic        trace_up = 1'b0;
  logic        capture_ready = 1'b0;
  logic        read_ready = 1'b0;
  logic        req_ready, rsp_valid, rsp_last, link_fault, trigger_out;
  logic        capture_valid, read_valid, record_ready;
  logic [31:0] rsp_data;
  logic [35:0] capture_entry;
  logic [32:0] read_command;
  logic [7:0]  status;
  int          unknown = 0;
  int          responses = 0;

  vcc_core dut (
    .clk, .rst_n, .scan_en(1'b0),
    .req_valid, .req_ready, .req_data, .req_first, .req_last,
    .rsp_valid, .rsp_ready, .rsp_data, .rsp_last,
    .link_up, .link_fault,
    .trigger_in(1'b0), .trigger_out, .status,
    .trace_up, .capture_valid, .capture_ready, .capture_entry,
    .snapshot_valid(1'b0), .snapshot(55'd0),
    .read_valid, .read_ready, .read_command,
    .record_valid(1'b0), .record_ready, .record_data(32'd0)
  );

  always #10 clk = ~clk;

  // Control outputs every cycle, data while it is valid
  // Icarus can report a concatenation of known bits as unknown, so the
  // outputs are gathered into nets before $isunknown is applied.
  logic [15:0] control;
  logic [32:0] response;

  assign control  = {req_ready, rsp_valid, link_fault, trigger_out, status, capture_valid, read_valid,
                     record_ready};
  assign response = {rsp_data, rsp_last};

  always @(posedge clk) if (rst_n !== 1'b0) begin
    if ($isunknown(control) ||
        (rsp_valid === 1'b1 && $isunknown(response)) ||
        (capture_valid === 1'b1 && $isunknown(capture_entry)) ||
        (read_valid === 1'b1 && $isunknown(read_command))) begin
      if (unknown < 5)
        $display("  unknown output at %0t: req_ready %b rsp_valid %b link_fault %b trigger_out %b status %b capture_valid %b read_valid %b record_ready %b",
                 $time, req_ready, rsp_valid, link_fault, trigger_out, status, capture_valid, read_valid,
                 record_ready);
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
  logic [31:0] trace_arm [] = '{32'h21000002, 32'h00000020, 32'h00000001};
  logic [31:0] trace_trigger [] = '{32'h21000002, 32'h00000020, 32'h00000084};
  logic [31:0] trace_read [] = '{32'h40000002, 32'h00000000, 32'h00000004};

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

    // Capture and a trace read drive every trace output
    trace_up      <= 1'b1;
    capture_ready <= 1'b1;
    read_ready    <= 1'b1;
    fork
      begin
        send(read_id, 2);
        send(read_status, 2);
        send(trace_arm, 3);
        send(trace_trigger, 3);
        repeat (100) @(posedge clk);
        send(trace_read, 3);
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
