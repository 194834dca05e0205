// ----------------------------------------------------------------------------
// lane_stub.sv: scripted lane for control-path tests
// ----------------------------------------------------------------------------

module vcc_lane
  import vcc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  lane_en,

  input  logic [2:0][31:0]                      map_origin,
  input  logic [17:0]                           map_inv_pitch,

  input  logic                                  box_valid,
  output logic                                  box_ready,
  input  logic [BOX_TAG_BITS-1:0]               box_tag,
  input  logic [BOX_WORDS-1:0][31:0]            box_record,

  output logic                                  done_valid,
  output logic [BOX_TAG_BITS-1:0]               done_tag,
  output logic                                  done_hit,
  output logic                                  done_error,
  output logic [2:0]                            done_reason,

  output logic                                  node_req,
  output logic [NODE_BITS-1:0]                  node_addr,
  input  logic                                  node_gnt,
  input  logic                                  node_rvalid,
  input  logic [28:0]                           node_rdata,
  input  logic                                  node_rerr,

  output logic [BANKS-1:0]                      win_valid,
  output logic [BANKS-1:0][BRICK_BITS-1:0]      win_brick,
  output logic [BANKS-1:0][63:0]                win_mask,
  input  logic [BANKS-1:0]                      win_grant,

  input  logic [BANKS-1:0]                      bank_hit,
  input  logic [BANKS-1:0]                      bank_err,

  output logic                                  idle
);

  // Word 8 bits 31:16 of a box record (h1, which the stub does not use)
  // script the lane: 31:24 delay in cycles, 16 hit, 17 error, 20:18 reason,
  // and 21 XORs the hit with bit 0 of the inverse pitch so that a test can
  // tell which frame a box ran under. Word 9 bits 31:16 carry the bound margin.
  logic        busy;
  logic [7:0]  remaining;
  logic [15:0] script;

  // Word offers while busy, off unless a testbench sets offer_percent. A
  // refused word stays in the window, and a granted one is replaced at random.
  int unsigned      offer_percent = 0;
  logic [BANKS-1:0] offer;

  assign box_ready = !busy;
  assign idle      = !busy && !done_valid;
  assign node_req  = 1'b0;
  assign node_addr = '0;
  assign win_valid = offer;
  assign win_brick = '0;
  assign win_mask  = '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      remaining   <= '0;
      script      <= '0;
      done_valid  <= 1'b0;
      done_tag    <= '0;
      done_hit    <= 1'b0;
      done_error  <= 1'b0;
      done_reason <= '0;
      offer       <= '0;
    end else if (lane_en) begin
      done_valid <= 1'b0;
      offer      <= '0;
      if (busy && remaining != 0)
        for (int bank = 0; bank < BANKS; bank++)
          offer[bank] <= (offer[bank] && !win_grant[bank]) || $urandom % 100 < offer_percent;
      if (box_valid && box_ready) begin
        busy      <= 1'b1;
        remaining <= box_record[8][31:24];
        script    <= box_record[8][31:16];
        done_tag  <= box_tag;
      end else if (busy) begin
        if (remaining == 0) begin
          busy        <= 1'b0;
          done_valid  <= 1'b1;
          done_hit    <= script[0] ^ (script[5] & map_inv_pitch[0]);
          done_error  <= script[1];
          done_reason <= script[4:2];
        end else begin
          remaining <= remaining - 1'b1;
        end
      end
    end
  end

  // verilator lint_off UNUSEDSIGNAL
  logic unused;
  assign unused = ^{map_origin, node_gnt, node_rvalid, node_rdata, node_rerr,
                    bank_hit, bank_err};
  // verilator lint_on UNUSEDSIGNAL

endmodule
