// ----------------------------------------------------------------------------
// vcc_reg_bus.sv: half-rate register bus
// ----------------------------------------------------------------------------

module vcc_reg_bus
  import vcc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              half_clk,
  input  logic              half_en,

  // Requests from the dispatcher
  input  logic              request_valid,
  output logic              request_ready,
  input  logic              request_write,
  input  logic [31:0]       request_address,
  input  logic [31:0]       request_data,
  output logic              response_valid,
  output logic [7:0]        response_status,
  output logic [31:0]       response_data,

  // Control registers
  output logic              clear_errors_toggle,
  output logic              clear_link_toggle,
  output logic [31:0]       packet_timeout,
  output logic [31:0]       drain_timeout,
  output logic [31:0]       inject,
  input  logic              inject_applied,

  // Trace registers
  output logic              trace_arm_toggle,
  output logic              trace_stop_toggle,
  output logic              trace_trigger_toggle,
  output logic [8:4]        trace_control,
  output logic [31:0]       trace_pattern,
  output logic [31:0]       trace_mask,
  output logic [31:0]       trace_sequence,
  output logic [23:0]       trace_post_count,
  input  logic [31:0]       trace_status,
  input  logic [31:0]       trace_trigger_address,
  input  logic [31:0]       trace_write_address,
  input  logic [31:0]       trace_dropped,

  // Read-only sources
  input  logic [31:0]       status_word,
  input  logic [17:0]       map_inv_pitch,
  input  logic [2:0][31:0]  map_origin,
  input  logic [10:0][31:0] counters,
  input  logic [31:0]       bricks_loaded,
  input  logic [31:0]       nodes_loaded,

  // Link margins
  output logic [7:0][11:0]  link_margin,
  output logic [11:0]       margin_largest
);

  // Addresses
  localparam logic [31:0] A_ID             = 32'h000;
  localparam logic [31:0] A_VERSION        = 32'h001;
  localparam logic [31:0] A_STATUS         = 32'h002;
  localparam logic [31:0] A_CONTROL        = 32'h003;
  localparam logic [31:0] A_PACKET_TIMEOUT = 32'h004;
  localparam logic [31:0] A_DRAIN_TIMEOUT  = 32'h005;
  localparam logic [31:0] A_MAP_INV_PITCH  = 32'h006;
  localparam logic [31:0] A_MAP_ORIGIN_X   = 32'h007;
  localparam logic [31:0] A_MAP_ORIGIN_Z   = 32'h009;
  localparam logic [31:0] A_COUNTER_FIRST  = 32'h00A;
  localparam logic [31:0] A_COUNTER_LAST   = 32'h014;
  localparam logic [31:0] A_INJECT         = 32'h015;
  localparam logic [31:0] A_BRICKS_LOADED  = 32'h016;
  localparam logic [31:0] A_NODES_LOADED   = 32'h017;
  localparam logic [31:0] A_MARGIN_FIRST   = 32'h018;
  localparam logic [31:0] A_MARGIN_LAST    = 32'h01F;
  localparam logic [31:0] A_TRACE_CONTROL  = 32'h020;
  localparam logic [31:0] A_TRACE_STATUS   = 32'h021;
  localparam logic [31:0] A_TRACE_PATTERN  = 32'h022;
  localparam logic [31:0] A_TRACE_MASK     = 32'h023;
  localparam logic [31:0] A_TRACE_SEQUENCE = 32'h024;
  localparam logic [31:0] A_TRACE_POST     = 32'h025;
  localparam logic [31:0] A_TRACE_TRIGGER  = 32'h026;
  localparam logic [31:0] A_TRACE_WRITE    = 32'h027;
  localparam logic [31:0] A_TRACE_DROPPED  = 32'h028;

  // Reset values
  localparam logic [31:0] ID_VALUE         = 32'h564F5843;
  localparam logic [31:0] VERSION_VALUE    = 32'h00010001;
  localparam logic [31:0] PACKET_DEFAULT   = 32'd50000;
  localparam logic [31:0] DRAIN_DEFAULT    = 32'd500000;
  localparam logic [11:0] MARGIN_DEFAULT   = 12'hC00;

  // ==========================================================================
  // Request crossing
  // ==========================================================================

  logic        request_toggle;
  logic        ack_toggle;
  logic        held_write;
  logic [31:0] held_address;
  logic [31:0] held_data;

  vcc_half_request #(
    .WIDTH (65)
  ) u_request (
    .clk        (clk),
    .rst_n      (rst_n),
    .valid      (request_valid),
    .ready      (request_ready),
    .data       ({request_write, request_address, request_data}),
    .toggle     (request_toggle),
    .held       ({held_write, held_address, held_data}),
    .ack_toggle (ack_toggle),
    .done       (response_valid)
  );

  // ==========================================================================
  // Decode and read
  // ==========================================================================

  logic [31:0] read_value;
  logic        known;

  always_comb begin
    known      = 1'b1;
    read_value = '0;
    case (held_address)
      A_ID:             read_value = ID_VALUE;
      A_VERSION:        read_value = VERSION_VALUE;
      A_STATUS:         read_value = status_word;
      A_CONTROL:        read_value = '0;
      A_PACKET_TIMEOUT: read_value = packet_timeout;
      A_DRAIN_TIMEOUT:  read_value = drain_timeout;
      A_MAP_INV_PITCH:  read_value = {14'd0, map_inv_pitch};
      A_INJECT:         read_value = inject;
      A_BRICKS_LOADED:  read_value = bricks_loaded;
      A_NODES_LOADED:   read_value = nodes_loaded;
      A_TRACE_CONTROL:  read_value = {23'd0, trace_control, 4'd0};
      A_TRACE_STATUS:   read_value = trace_status;
      A_TRACE_PATTERN:  read_value = trace_pattern;
      A_TRACE_MASK:     read_value = trace_mask;
      A_TRACE_SEQUENCE: read_value = trace_sequence;
      A_TRACE_POST:     read_value = {8'd0, trace_post_count};
      A_TRACE_TRIGGER:  read_value = trace_trigger_address;
      A_TRACE_WRITE:    read_value = trace_write_address;
      A_TRACE_DROPPED:  read_value = trace_dropped;
      default: begin
        if (held_address >= A_MAP_ORIGIN_X && held_address <= A_MAP_ORIGIN_Z)
          read_value = map_origin[2'(held_address - A_MAP_ORIGIN_X)];
        else if (held_address >= A_COUNTER_FIRST && held_address <= A_COUNTER_LAST)
          read_value = counters[4'(held_address - A_COUNTER_FIRST)];
        else if (held_address >= A_MARGIN_FIRST && held_address <= A_MARGIN_LAST)
          read_value = {20'd0, link_margin[held_address[2:0]]};
        else
          known = 1'b0;
      end
    endcase
  end

  // ==========================================================================
  // Half-rate registers
  // ==========================================================================

  logic take;
  logic write;

  assign take  = half_en && request_toggle != ack_toggle;
  assign write = take && held_write && known;

  always_ff @(posedge half_clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_toggle           <= 1'b0;
      response_status      <= ST_OK;
      response_data        <= '0;
      clear_errors_toggle  <= 1'b0;
      clear_link_toggle    <= 1'b0;
      packet_timeout       <= PACKET_DEFAULT;
      drain_timeout        <= DRAIN_DEFAULT;
      inject               <= '0;
      trace_arm_toggle     <= 1'b0;
      trace_stop_toggle    <= 1'b0;
      trace_trigger_toggle <= 1'b0;
      trace_control        <= '0;
      trace_pattern        <= '0;
      trace_mask           <= '0;
      trace_sequence       <= '0;
      trace_post_count     <= '0;
      link_margin          <= {8{MARGIN_DEFAULT}};
    end else if (half_en) begin
      if (inject_applied)
        inject[31] <= 1'b0;

      if (take) begin
        ack_toggle      <= request_toggle;
        response_status <= known ? ST_OK : ST_BAD_ADDRESS;
        response_data   <= held_write || !known ? 32'd0 : read_value;
      end

      if (write) begin
        case (held_address)
          A_CONTROL: begin
            clear_errors_toggle <= clear_errors_toggle ^ held_data[0];
            clear_link_toggle   <= clear_link_toggle ^ held_data[1];
          end
          A_PACKET_TIMEOUT: packet_timeout <= held_data;
          A_DRAIN_TIMEOUT:  drain_timeout  <= held_data;
          A_INJECT:         inject         <= held_data;

          // The register trigger needs its enable, set before or in this write
          A_TRACE_CONTROL: begin
            trace_arm_toggle     <= trace_arm_toggle ^ held_data[0];
            trace_stop_toggle    <= trace_stop_toggle ^ held_data[1];
            trace_trigger_toggle <= trace_trigger_toggle ^
                                    (held_data[2] && (held_data[7] || trace_control[7]));
            trace_control        <= held_data[8:4];
          end
          A_TRACE_PATTERN:  trace_pattern    <= held_data;
          A_TRACE_MASK:     trace_mask       <= held_data;
          A_TRACE_SEQUENCE: trace_sequence   <= held_data;
          A_TRACE_POST:     trace_post_count <= held_data[23:0];
          default:
            if (held_address >= A_MARGIN_FIRST && held_address <= A_MARGIN_LAST)
              link_margin[held_address[2:0]] <= held_data[11:0];
        endcase
      end
    end
  end

  // ==========================================================================
  // Largest margin
  // ==========================================================================

  // Loaded on the core clock in the cycle after a margin write, together with
  // the dispatcher's return to its header state, so the next pose sees it.
  logic [3:0][11:0] margin_pair;
  logic [1:0][11:0] margin_quad;
  logic [11:0]      margin_max;

  always_comb begin
    for (int n = 0; n < 4; n++)
      margin_pair[n] = link_margin[2*n] > link_margin[2*n+1] ? link_margin[2*n] : link_margin[2*n+1];
    for (int n = 0; n < 2; n++)
      margin_quad[n] = margin_pair[2*n] > margin_pair[2*n+1] ? margin_pair[2*n] : margin_pair[2*n+1];
    margin_max = margin_quad[0] > margin_quad[1] ? margin_quad[0] : margin_quad[1];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      margin_largest <= MARGIN_DEFAULT;
    else
      margin_largest <= margin_max;

endmodule
