// ----------------------------------------------------------------------------
// vcc_trace_record.sv: cycle and pose mark record packing
// ----------------------------------------------------------------------------

module vcc_trace_record
  import vcc_pkg::*;
(
  input  logic [LANES-1:0][BANKS-1:0] offer,
  input  logic [LANES-1:0][BANKS-1:0] grant,
  input  logic [LANES-1:0]            idle,
  input  logic                        mark,
  input  logic [23:0]                 sequence_number,
  output logic [31:0]                 record
);

  localparam logic [2:0] CODE_CONFLICT = 3'd5;
  localparam logic [2:0] CODE_MARK     = 3'd7;

  localparam logic [1:0] LANE_IDLE     = 2'd0;
  localparam logic [1:0] LANE_BUSY     = 2'd1;
  localparam logic [1:0] LANE_GRANTED  = 2'd2;
  localparam logic [1:0] LANE_REFUSED  = 2'd3;

  logic [BANKS-1:0][2:0]       bank_code;
  logic [LANES-1:0][1:0]       lane_state;

  // Bank codes
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [LANES-1:0] offers;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign offers[lane] = offer[lane][bank];
    end

    always_comb begin
      case (offers)
        4'b0000: bank_code[bank] = 3'd0;
        4'b0001: bank_code[bank] = 3'd1;
        4'b0010: bank_code[bank] = 3'd2;
        4'b0100: bank_code[bank] = 3'd3;
        4'b1000: bank_code[bank] = 3'd4;
        default: bank_code[bank] = CODE_CONFLICT;
      endcase
    end
  end

  // Lane states
  for (genvar lane = 0; lane < LANES; lane++) begin : g_state
    always_comb begin
      if (idle[lane])
        lane_state[lane] = LANE_IDLE;
      else if (offer[lane] == '0)
        lane_state[lane] = LANE_BUSY;
      else if ((offer[lane] & grant[lane]) != '0)
        lane_state[lane] = LANE_GRANTED;
      else
        lane_state[lane] = LANE_REFUSED;
    end
  end

  assign record = mark ? {sequence_number, 5'd0, CODE_MARK} : {lane_state, bank_code};

endmodule
