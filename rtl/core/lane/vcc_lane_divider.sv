// ----------------------------------------------------------------------------
// vcc_lane_divider.sv: sequential unsigned divider, one bit a cycle
// ----------------------------------------------------------------------------

module vcc_lane_divider #(
  parameter int DIVIDEND_BITS = 30,
  parameter int DIVISOR_BITS  = 16,
  parameter int QUOTIENT_BITS = 20
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     enable,

  input  logic                     start,
  input  logic [DIVIDEND_BITS-1:0] dividend,
  input  logic [DIVISOR_BITS-1:0]  divisor,

  output logic                     done,
  output logic [QUOTIENT_BITS-1:0] quotient,
  output logic                     inexact,
  output logic                     overflow
);

  localparam int HIGH_BITS  = DIVIDEND_BITS - QUOTIENT_BITS;
  localparam int COUNT_BITS = $clog2(QUOTIENT_BITS + 1);

  logic [DIVISOR_BITS-1:0]  remainder;
  logic [QUOTIENT_BITS-1:0] shifter;
  logic [COUNT_BITS-1:0]    count;
  logic [DIVISOR_BITS-1:0]  divisor_held;
  logic [DIVISOR_BITS:0]    trial;
  logic [DIVISOR_BITS:0]    partial;

  assign partial = {remainder, shifter[QUOTIENT_BITS-1]};
  assign trial   = partial - {1'b0, divisor_held};

  // Restoring steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (enable) begin
      if (start)
        count <= COUNT_BITS'(QUOTIENT_BITS);
      else if (count != 0)
        count <= count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      if (start) begin
        remainder    <= DIVISOR_BITS'(dividend[DIVIDEND_BITS-1:QUOTIENT_BITS]);
        shifter      <= dividend[QUOTIENT_BITS-1:0];
        divisor_held <= divisor;
        overflow     <= {{(DIVISOR_BITS - HIGH_BITS){1'b0}}, dividend[DIVIDEND_BITS-1:QUOTIENT_BITS]}
                        >= divisor;
      end else if (count != 0) begin
        if (!trial[DIVISOR_BITS]) begin
          remainder <= trial[DIVISOR_BITS-1:0];
          shifter   <= {shifter[QUOTIENT_BITS-2:0], 1'b1};
        end else begin
          remainder <= partial[DIVISOR_BITS-1:0];
          shifter   <= {shifter[QUOTIENT_BITS-2:0], 1'b0};
        end
      end
    end
  end

  assign done     = count == 0;
  assign quotient = shifter;
  assign inexact  = remainder != 0;

endmodule
