// ----------------------------------------------------------------------------
// vcc_trace_read.sv: trace read commands and the record stream
// ----------------------------------------------------------------------------

module vcc_trace_read (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        trace_up,
  input  logic        link_drop,

  // Reads taken by the dispatcher
  input  logic        start,
  input  logic [23:0] start_address,
  input  logic [8:0]  start_count,
  output logic        busy,

  // Records to the response writer
  output logic        record_available,
  output logic [31:0] record_head,
  input  logic        record_pop,
  input  logic        finished,
  output logic        cut,

  // SDRAM side
  output logic        read_valid,
  input  logic        read_ready,
  output logic [32:0] read_command,
  input  logic        record_valid,
  output logic        record_ready,
  input  logic [31:0] record_data
);

  logic [8:0] owed;
  logic       draining;
  logic       arrive;
  logic       cut_now;
  logic       drained;

  // Records beyond the count of the read are taken and dropped
  assign arrive  = record_valid && record_ready && owed != '0;
  assign cut_now = busy && !trace_up && owed != '0;
  assign drained = draining && owed == '0 && !record_available;

  vcc_skid #(
    .WIDTH (32)
  ) u_records (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (cut_now || (draining && !trace_up)),
    .in_valid  (record_valid && owed != '0),
    .in_ready  (record_ready),
    .in_data   (record_data),
    .out_valid (record_available),
    .out_ready (record_pop || draining),
    .out_data  (record_head)
  );

  // A read ends when the writer has passed on its last word, or after a link
  // loss when its records have all arrived and been dropped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      owed         <= '0;
      cut          <= 1'b0;
      draining     <= 1'b0;
      read_valid   <= 1'b0;
      read_command <= '0;
    end else begin
      if (start) begin
        busy         <= 1'b1;
        owed         <= start_count;
        read_valid   <= 1'b1;
        read_command <= {start_count, start_address};
      end else begin
        if (read_ready || !trace_up)
          read_valid <= 1'b0;

        if (cut_now)
          owed <= '0;
        else if (arrive)
          owed <= owed - 1'b1;

        if (cut_now)
          cut <= 1'b1;

        if (link_drop && busy) begin
          busy     <= !cut && !cut_now;
          draining <= !cut && !cut_now;
          cut      <= 1'b0;
        end else if (finished || drained || (draining && !trace_up)) begin
          busy     <= 1'b0;
          draining <= 1'b0;
          cut      <= 1'b0;
        end
      end
    end
  end

endmodule
