// ----------------------------------------------------------------------------
// vcc_lane.sv: pose transform, rasterizer, walker and word window
// ----------------------------------------------------------------------------

// The lane's own types stand in this file because the core file list is
// sorted by name and the package must be read before the submodules.
// verilator lint_off DECLFILENAME
package vcc_lane_pkg;

  // Per-box values from the transform
  typedef struct packed {
    logic [2:0][5:0]        brick_lo;
    logic [2:0][5:0]        brick_hi;
    logic [2:0][8:0]        voxel_lo;
    logic [2:0][8:0]        voxel_hi;
    logic [2:0][16:0]       centre;
    logic [2:0][2:0][15:0]  normal;        // [slab][world axis]
    logic [2:0][27:0]       cull_bound;
    logic [2:0]             span;
    logic [2:0][17:0]       ky;
    logic [2:0][17:0]       kz;
    logic [2:0][20:0]       ky3;
    logic [2:0][20:0]       ky5;
    logic [2:0][20:0]       ky7;
    logic [2:0][20:0]       kz3;
    logic [2:0][20:0]       kz5;
    logic [2:0][20:0]       kz7;
    logic [2:0][35:0]       lower_base;
    logic [2:0][35:0]       upper_base;
  } box_coef_t;

  // Brick queue entry, the marker having no brick
  typedef struct packed {
    logic                   marker;
    logic                   slot;
    logic [10:0]            brick;
    logic [2:0][5:0]        position;
  } brick_entry_t;

  localparam int ENTRY_BITS = $bits(brick_entry_t);

endpackage
// verilator lint_on DECLFILENAME

module vcc_lane
  import vcc_pkg::*;
  import vcc_lane_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  lane_en,

  // Map frame, stable while the lane is not idle
  input  logic [2:0][31:0]                      map_origin,
  input  logic [17:0]                           map_inv_pitch,

  // Box from the scheduler
  input  logic                                  box_valid,
  output logic                                  box_ready,
  input  logic [BOX_TAG_BITS-1:0]               box_tag,
  input  logic [BOX_WORDS-1:0][31:0]            box_record,

  // Box result, one cycle pulse, always taken
  output logic                                  done_valid,
  output logic [BOX_TAG_BITS-1:0]               done_tag,
  output logic                                  done_hit,
  output logic                                  done_error,
  output logic [2:0]                            done_reason,

  // Node store port
  output logic                                  node_req,
  output logic [NODE_BITS-1:0]                  node_addr,
  input  logic                                  node_gnt,
  input  logic                                  node_rvalid,
  input  logic [28:0]                           node_rdata,
  input  logic                                  node_rerr,

  // Word window, one slot per bank
  output logic [BANKS-1:0]                      win_valid,
  output logic [BANKS-1:0][BRICK_BITS-1:0]      win_brick,
  output logic [BANKS-1:0][63:0]                win_mask,
  input  logic [BANKS-1:0]                      win_grant,

  // Bank results, in the cycle after the grant
  input  logic [BANKS-1:0]                      bank_hit,
  input  logic [BANKS-1:0]                      bank_err,

  output logic                                  idle
);

  // A short queue bounds the bricks that a first hit has to discard.
  localparam int QUEUE_DEPTH = 64;

  // --------------------------------------------------------------------------
  // Transform
  // --------------------------------------------------------------------------

  logic                         transform_valid;
  logic                         transform_reject;
  logic [1:0]                   transform_reason;
  logic [BOX_TAG_BITS-1:0]      transform_tag;
  box_coef_t                    transform_coef;
  logic                         transform_take;
  logic                         transform_busy;

  vcc_lane_transform u_transform (
    .clk           (clk),
    .rst_n         (rst_n),
    .enable        (lane_en),
    .map_origin    (map_origin),
    .map_inv_pitch (map_inv_pitch),
    .box_valid     (box_valid),
    .box_ready     (box_ready),
    .box_tag       (box_tag),
    .box_record    (box_record),
    .out_valid     (transform_valid),
    .out_reject    (transform_reject),
    .out_reason    (transform_reason),
    .out_tag       (transform_tag),
    .out_coef      (transform_coef),
    .out_take      (transform_take),
    .busy          (transform_busy)
  );

  // --------------------------------------------------------------------------
  // Box slots
  // --------------------------------------------------------------------------

  logic [1:0]                   active;
  logic [1:0][BOX_TAG_BITS-1:0] slot_tag;
  logic [1:0]                   hit;
  logic [1:0]                   error;
  logic [1:0]                   marked;
  logic [1:0]                   stopped;
  logic                         oldest;
  logic                         newest;

  logic                         walker_busy;
  logic                         walker_slot;
  logic                         walker_fresh;
  logic                         walker_error;
  box_coef_t                    walker_coef;
  logic                         cull_empty;
  logic                         start;
  logic                         retire;
  logic                         reject;

  logic                         marker;
  logic                         marker_slot;
  logic [1:0][BANKS-1:0]        granted;
  logic [1:0]                   holds;

  assign stopped = hit | error;

  assign start  = transform_valid && !transform_reject && !walker_busy && !walker_fresh
               && !active[newest] && cull_empty;
  assign retire = active[oldest] && marked[oldest] && !holds[oldest] && granted[oldest] == '0;
  assign reject = transform_valid && transform_reject && !retire;

  assign transform_take = start || reject;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
      oldest <= 1'b0;
      newest <= 1'b0;
    end else if (lane_en) begin
      if (start) begin
        active[newest] <= 1'b1;
        newest         <= !newest;
      end
      if (retire) begin
        active[oldest] <= 1'b0;
        oldest         <= !oldest;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Box accumulators
  // --------------------------------------------------------------------------

  // Results of words granted in the previous cycle close the one-cycle
  // gather read path. Each slot keeps one sticky bit per bank, and the box
  // flags are their OR, so only a registered qualifier and one level of
  // logic stand between a bank's result and its bit. The error of a box
  // that has already stopped is dropped, as for the walker's error.
  logic [1:0][BANKS-1:0]        hit_bits;
  logic [1:0][BANKS-1:0]        err_bits;
  logic [1:0]                   walker_err_bits;
  logic [1:0]                   clear;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    assign clear[s] = start && newest == 1'(s);

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      vcc_lane_bank_bits u_bits (
        .clk      (clk),
        .rst_n    (rst_n),
        .enable   (lane_en),
        .clear    (clear[s]),
        .take_hit (granted[s][bank]),
        .take_err (granted[s][bank] && !stopped[s]),
        .bank_hit (bank_hit[bank]),
        .bank_err (bank_err[bank]),
        .hit      (hit_bits[s][bank]),
        .err      (err_bits[s][bank])
      );
    end

    assign hit[s]   = |hit_bits[s];
    assign error[s] = |err_bits[s] || walker_err_bits[s];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walker_err_bits <= '0;
      marked          <= '0;
    end else if (lane_en) begin
      for (int s = 0; s < 2; s++) begin
        if (clear[s]) begin
          walker_err_bits[s] <= 1'b0;
          marked[s]          <= 1'b0;
        end else begin
          if (walker_error && walker_slot == 1'(s) && !stopped[s])
            walker_err_bits[s] <= 1'b1;
          if (marker && marker_slot == 1'(s))
            marked[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lane_en && start)
      slot_tag[newest] <= transform_tag;
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid  <= 1'b0;
      done_tag    <= '0;
      done_hit    <= 1'b0;
      done_error  <= 1'b0;
      done_reason <= '0;
    end else if (lane_en) begin
      done_valid <= retire || reject;
      if (retire) begin
        done_tag    <= slot_tag[oldest];
        done_hit    <= stopped[oldest];
        done_error  <= error[oldest];
        done_reason <= {error[oldest], 2'b00};
      end else if (reject) begin
        done_tag    <= transform_tag;
        done_hit    <= 1'b1;
        done_error  <= 1'b1;
        done_reason <= {1'b0, transform_reason};
      end
    end
  end

  assign idle = !transform_busy && active == '0 && !done_valid;

  // --------------------------------------------------------------------------
  // Walker and culling
  // --------------------------------------------------------------------------

  logic                         room;
  logic                         emit;
  brick_entry_t                 emit_entry;
  logic                         cull_push;
  brick_entry_t                 cull_entry;
  logic [1:0]                   cull_occupancy;
  logic [$clog2(QUEUE_DEPTH):0] queue_count;
  logic                         copied;

  assign room = 32'(queue_count) + 32'(cull_occupancy) < QUEUE_DEPTH;

  vcc_lane_walker u_walker (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (lane_en),
    .start       (start),
    .start_slot  (newest),
    .start_coef  (transform_coef),
    .busy        (walker_busy),
    .slot        (walker_slot),
    .coef        (walker_coef),
    .fresh       (walker_fresh),
    .copied      (copied),
    .stopped     (stopped),
    .node_req    (node_req),
    .node_addr   (node_addr),
    .node_gnt    (node_gnt),
    .node_rvalid (node_rvalid),
    .node_rdata  (node_rdata),
    .node_rerr   (node_rerr),
    .room        (room),
    .emit        (emit),
    .emit_entry  (emit_entry),
    .error       (walker_error)
  );

  vcc_lane_cull u_cull (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (lane_en),
    .coef      (walker_coef),
    .stopped   (stopped),
    .in_valid  (emit),
    .in_entry  (emit_entry),
    .out_push  (cull_push),
    .out_entry (cull_entry),
    .occupancy (cull_occupancy),
    .empty     (cull_empty)
  );

  // --------------------------------------------------------------------------
  // Brick queue and span evaluator
  // --------------------------------------------------------------------------

  logic                         head_valid;
  brick_entry_t                 head;
  logic                         pop;
  logic [BANKS-1:0]             load;
  logic [1:0][63:0]             load_mask;
  logic [BRICK_BITS-1:0]        load_brick;
  logic                         load_slot;

  vcc_lane_queue #(
    .DEPTH (QUEUE_DEPTH),
    .WIDTH (36)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (lane_en),
    .push       (cull_push),
    .push_entry (cull_entry),
    .head_valid (head_valid),
    .head       (head),
    .pop        (pop),
    .count      (queue_count)
  );

  vcc_lane_span u_span (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (lane_en),
    .head_valid   (head_valid),
    .head         (head),
    .pop          (pop),
    .walker_coef  (walker_coef),
    .walker_fresh (walker_fresh),
    .copied       (copied),
    .stopped      (stopped),
    .slot_busy    (win_valid),
    .load         (load),
    .load_mask    (load_mask),
    .load_brick   (load_brick),
    .load_slot    (load_slot),
    .marker       (marker),
    .marker_slot  (marker_slot)
  );

  // --------------------------------------------------------------------------
  // Word window
  // --------------------------------------------------------------------------

  vcc_lane_window u_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (lane_en),
    .load       (load),
    .load_mask  (load_mask),
    .load_brick (load_brick),
    .load_slot  (load_slot),
    .stopped    (stopped),
    .win_valid  (win_valid),
    .win_brick  (win_brick),
    .win_mask   (win_mask),
    .win_grant  (win_grant),
    .granted    (granted),
    .holds      (holds)
  );

endmodule
