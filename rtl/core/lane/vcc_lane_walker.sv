// ----------------------------------------------------------------------------
// vcc_lane_walker.sv: octree descent over a box's brick range
// ----------------------------------------------------------------------------

module vcc_lane_walker
  import vcc_pkg::*;
  import vcc_lane_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  enable,

  // Box start
  input  logic                  start,
  input  logic                  start_slot,
  input  box_coef_t             start_coef,
  output logic                  busy,
  output logic                  slot,
  output box_coef_t             coef,
  output logic                  fresh,
  input  logic                  copied,
  input  logic [1:0]            stopped,

  // Node store port
  output logic                  node_req,
  output logic [NODE_BITS-1:0]  node_addr,
  input  logic                  node_gnt,
  input  logic                  node_rvalid,
  // Reserved bits 28:22 are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [28:0]           node_rdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                  node_rerr,

  // Bricks and markers towards the culling stage
  input  logic                  room,
  output logic                  emit,
  output brick_entry_t          emit_entry,

  // Uncorrectable or malformed node
  output logic                  error
);

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    WAIT,
    CHECK,
    SCAN,
    CLOSE
  } state_t;

  state_t                       state;
  logic [2:0]                   level;
  logic [2:0]                   fetch_level;
  logic [2:0][5:0]              fetch_origin;

  logic [5:0][12:0]             first_child;
  logic [5:0][7:0]              allocated;
  logic [5:0][7:0]              pending;
  logic [5:0][2:0][5:0]         origin;

  logic                         abandon;

  assign abandon = stopped[slot];

  // --------------------------------------------------------------------------
  // Node check
  // --------------------------------------------------------------------------

  // Node data are registered before use because they arrive late in the
  // cycle, straight from the node store's decoder.
  logic [21:0]                  node_word;
  logic                         node_bad;
  logic [7:0]                   node_mask;
  logic [12:0]                  node_first;
  logic                         node_leaf;
  logic [3:0]                   node_count;
  logic [13:0]                  node_last;
  logic                         malformed;
  logic [5:0]                   child_size;
  logic [2:0]                   low_half;
  logic [2:0]                   high_half;
  logic [7:0]                   in_range;

  assign node_mask  = node_word[7:0];
  assign node_first = node_word[20:8];
  assign node_leaf  = node_word[21];

  always_comb begin
    node_count = '0;
    for (int k = 0; k < 8; k++)
      node_count = node_count + 4'(node_mask[k]);
    node_last = 14'(node_first) + 14'(node_count) - 14'd1;

    malformed = node_leaf != (fetch_level == 3'd5);
    if (node_mask != 0) begin
      if (fetch_level == 3'd5)
        malformed = malformed || node_last >= 14'(BRICKS);
      else
        malformed = malformed || node_last >= 14'(NODES);
    end

    for (int k = 0; k < 8; k++)
      in_range[k] = (k[0] ? high_half[0] : low_half[0])
                 && (k[1] ? high_half[1] : low_half[1])
                 && (k[2] ? high_half[2] : low_half[2]);
  end

  // A node is fetched only when it meets the range, so each half needs
  // only its inner edge tested.
  assign child_size = 6'd32 >> fetch_level;

  for (genvar a = 0; a < 3; a++) begin : g_half
    assign low_half[a]  = fetch_origin[a] + child_size - 6'd1 >= coef.brick_lo[a];
    assign high_half[a] = fetch_origin[a] + child_size <= coef.brick_hi[a];
  end

  // --------------------------------------------------------------------------
  // Next child
  // --------------------------------------------------------------------------

  logic [7:0]                   scan_pending;
  logic [2:0]                   scan_child;
  logic [7:0]                   scan_below;
  logic [3:0]                   scan_count;
  logic [12:0]                  scan_index;
  logic [5:0]                   scan_size;
  logic [2:0][5:0]              scan_origin;
  logic [2:0][5:0]              level_origin;

  assign level_origin = origin[level];

  always_comb begin
    scan_pending = pending[level];
    scan_child   = '0;
    for (int k = 7; k >= 0; k--)
      if (scan_pending[k])
        scan_child = 3'(k);

    scan_below = allocated[level] & ((8'd1 << scan_child) - 8'd1);
    scan_count = '0;
    for (int k = 0; k < 8; k++)
      scan_count = scan_count + 4'(scan_below[k]);
    scan_index = first_child[level] + 13'(scan_count);

    scan_size = 6'd32 >> level;
    for (int a = 0; a < 3; a++)
      scan_origin[a] = level_origin[a] | (scan_child[a] ? scan_size : 6'd0);
  end

  // --------------------------------------------------------------------------
  // Descent
  // --------------------------------------------------------------------------

  always_comb begin
    emit                = 1'b0;
    emit_entry.marker   = 1'b0;
    emit_entry.slot     = slot;
    emit_entry.brick    = scan_index[10:0];
    emit_entry.position = scan_origin;
    if (state == CLOSE) begin
      emit             = room;
      emit_entry.marker = 1'b1;
    end else if (state == SCAN && !abandon && scan_pending != 0 && level == 3'd5) begin
      emit = room;
    end
  end

  assign error     = state == CHECK && !abandon && (node_bad || malformed);
  assign busy      = state != IDLE;
  assign node_req  = state == FETCH;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      fresh <= 1'b0;
    end else if (enable) begin
      if (copied)
        fresh <= 1'b0;

      case (state)
        IDLE:
          if (start) begin
            state <= FETCH;
            fresh <= 1'b1;
          end

        FETCH:
          if (node_gnt)
            state <= WAIT;

        WAIT:
          if (node_rvalid)
            state <= CHECK;

        CHECK:
          if (abandon || node_bad || malformed)
            state <= CLOSE;
          else
            state <= SCAN;

        SCAN:
          if (abandon || (scan_pending == 0 && level == 3'd0))
            state <= CLOSE;
          else if (scan_pending != 0 && level != 3'd5)
            state <= FETCH;

        CLOSE:
          if (room)
            state <= IDLE;

        default:
          state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      if (state == IDLE && start) begin
        coef         <= start_coef;
        slot         <= start_slot;
        node_addr    <= '0;
        fetch_level  <= '0;
        fetch_origin <= '0;
      end

      if (state == WAIT && node_rvalid) begin
        node_word <= node_rdata[21:0];
        node_bad  <= node_rerr;
      end

      if (state == CHECK) begin
        level                    <= fetch_level;
        first_child[fetch_level] <= node_first;
        allocated[fetch_level]   <= node_mask;
        pending[fetch_level]     <= node_mask & in_range;
        origin[fetch_level]      <= fetch_origin;
      end

      if (state == SCAN && !abandon) begin
        if (scan_pending == 0) begin
          if (level != 3'd0)
            level <= level - 3'd1;
        end else if (level != 3'd5) begin
          pending[level] <= scan_pending & ~(8'd1 << scan_child);
          node_addr    <= scan_index;
          fetch_level  <= level + 3'd1;
          fetch_origin <= scan_origin;
        end else if (room) begin
          pending[level] <= scan_pending & ~(8'd1 << scan_child);
        end
      end
    end
  end

endmodule
