// ----------------------------------------------------------------------------
// vcc_scheduler.sv: pose queue, box dispatch and in-order retirement
// ----------------------------------------------------------------------------

module vcc_scheduler
  import vcc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Queue writes from the dispatcher
  output logic                                  slot_free,
  input  logic                                  queue_we,
  input  logic [6:0]                            queue_waddr,
  input  logic [31:0]                           queue_wdata,
  input  logic                                  queue_commit,
  input  logic                                  queue_barrier,
  input  logic [7:0]                            queue_map,
  output logic                                  barrier_done,
  output logic [7:0]                            queue_count,

  // Map frame and state
  input  logic                                  map_valid,
  output logic [7:0]                            map_number,
  output logic [2:0][31:0]                      map_origin,
  output logic [17:0]                           map_inv_pitch,

  // Loader commands, held until done
  output logic                                  loader_begin,
  output logic                                  loader_abort,
  input  logic                                  loader_done,

  // Lanes
  output logic [LANES-1:0]                      box_valid,
  input  logic [LANES-1:0]                      box_ready,
  output logic [BOX_TAG_BITS-1:0]               box_tag,
  output logic [BOX_WORDS-1:0][31:0]            box_record,
  input  logic [LANES-1:0]                      done_valid,
  input  logic [LANES-1:0][BOX_TAG_BITS-1:0]    done_tag,
  input  logic [LANES-1:0]                      done_hit,
  input  logic [LANES-1:0]                      done_error,
  input  logic [LANES-1:0][2:0]                 done_reason,
  input  logic [LANES-1:0]                      lane_idle,

  // Results in queue order
  output logic                                  result_valid,
  output logic [31:0]                           result_word,
  input  logic                                  result_ready,
  output logic                                  pose_retired,

  // Pose dispatch, for the trace
  output logic                                  pose_dispatch,
  output logic [31:0]                           pose_sequence,

  // Link loss
  input  logic                                  link_up,
  input  logic                                  link_drop,
  output logic                                  clean
);

  localparam int PTR_BITS = POSE_BITS + 1;

  localparam logic [3:0] SEQUENCE_WORD = 4'd10;

  typedef enum logic [2:0] {
    D_IDLE,
    D_FETCH,
    D_OFFER,
    D_FRAME,
    D_APPLY,
    D_BEGIN
  } dispatch_state_t;

  // ==========================================================================
  // Pointers and slot state
  // ==========================================================================

  dispatch_state_t              state;
  logic [PTR_BITS-1:0]          write_ptr;
  logic [PTR_BITS-1:0]          dispatch_ptr;
  logic [PTR_BITS-1:0]          retire_ptr;
  logic [POSE_BITS-1:0]         write_slot;
  logic [POSE_BITS-1:0]         dispatch_slot;
  logic [POSE_BITS-1:0]         retire_slot;

  logic [POSE_SLOTS-1:0][7:0]   slot_done;
  logic [POSE_SLOTS-1:0][7:0]   slot_hit;
  logic [POSE_SLOTS-1:0][7:0]   slot_error;
  logic [POSE_SLOTS-1:0][4:0]   slot_reason;
  logic [POSE_SLOTS-1:0][7:0]   slot_map;
  logic [POSE_SLOTS-1:0]        slot_barrier;
  logic [POSE_SLOTS-1:0]        slot_discard;

  assign write_slot    = write_ptr[POSE_BITS-1:0];
  assign dispatch_slot = dispatch_ptr[POSE_BITS-1:0];
  assign retire_slot   = retire_ptr[POSE_BITS-1:0];

  assign slot_free   = write_ptr != {~retire_ptr[POSE_BITS], retire_ptr[POSE_BITS-1:0]};
  // The difference is taken at the pointers' width, modulo twice the slots
  assign queue_count = 8'(PTR_BITS'(write_ptr - retire_ptr));

  // ==========================================================================
  // Pose memory
  // ==========================================================================

  // Word address is slot, box and word. Word 10 of box 0 holds the pose's
  // sequence number, and the other words from 10 to 15 are unused.
  logic                         read_en;
  logic [2:0]                   read_box;
  logic [3:0]                   read_word;
  logic [31:0]                  read_data;
  logic                         capture;
  logic [3:0]                   capture_word;
  logic                         capture_last;
  logic [3:0]                   last_word;
  logic                         staging_full;

  vcc_sram_1r1w #(
    .DEPTH (POSE_SLOTS * 128),
    .WIDTH (32)
  ) u_pose_memory (
    .rclk  (clk),
    .ren   (read_en),
    .raddr ({dispatch_slot, read_box, read_word}),
    .rdata (read_data),
    .wclk  (clk),
    .wen   (queue_we),
    .waddr ({write_slot, queue_waddr}),
    .wdata (queue_wdata)
  );

  // ==========================================================================
  // Dispatch decisions
  // ==========================================================================

  logic                         slot_waiting;
  logic                         head_barrier;
  logic                         lanes_idle;
  logic                         flushing;
  logic                         abort_pending;
  logic [LANES-1:0]             lane_pick;
  logic                         handoff;
  logic                         complete_now;
  logic [7:0]                   complete_mask;
  logic [4:0]                   complete_reason;

  assign slot_waiting = dispatch_ptr != write_ptr;
  assign head_barrier = slot_barrier[dispatch_slot];
  assign lanes_idle   = &lane_idle;

  // First free lane
  always_comb begin
    lane_pick = '0;
    for (int lane = LANES - 1; lane >= 0; lane--)
      if (box_ready[lane])
        lane_pick = LANES'(1) << lane;
  end

  assign box_valid  = (state == D_OFFER && staging_full && link_up) ? lane_pick : '0;
  assign handoff    = |box_valid;
  assign box_tag    = {dispatch_slot, read_box};

  // A pose that cannot run completes at once, every box a hit with an error
  always_comb begin
    complete_now    = 1'b0;
    complete_mask   = '0;
    complete_reason = '0;
    if (state == D_IDLE && slot_waiting && !flushing && !head_barrier && !link_drop) begin
      if (!map_valid) begin
        complete_now                     = 1'b1;
        complete_mask                    = 8'hFF;
        complete_reason[REASON_INVALID]  = 1'b1;
      end else if (slot_map[dispatch_slot] != map_number) begin
        complete_now                     = 1'b1;
        complete_mask                    = 8'hFF;
        complete_reason[REASON_MISMATCH] = 1'b1;
      end
    end
  end

  assign loader_begin = state == D_BEGIN;
  assign loader_abort = abort_pending && state != D_BEGIN;
  assign barrier_done = state == D_BEGIN && loader_done && !flushing;

  // ==========================================================================
  // Dispatch state machine
  // ==========================================================================

  // A link loss ends a fetch or a frame read. The read it issued in that
  // cycle is not captured, so no word or flag of it outlives the abort.
  logic                         dispatch_abort;

  assign dispatch_abort = link_drop && state != D_BEGIN;
  assign read_en        = state == D_FETCH || state == D_FRAME;
  assign last_word = state == D_FRAME ? 4'd3 :
                     read_box == 0    ? SEQUENCE_WORD : 4'(BOX_WORDS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= D_IDLE;
      dispatch_ptr  <= '0;
      read_box      <= '0;
      read_word     <= '0;
      capture       <= 1'b0;
      capture_word  <= '0;
      capture_last  <= 1'b0;
      staging_full  <= 1'b0;
      map_number    <= '0;
      map_origin    <= '0;
      map_inv_pitch <= '0;
    end else begin
      capture      <= read_en && !dispatch_abort;
      capture_word <= read_word;
      capture_last <= read_en && !dispatch_abort && read_word == last_word;

      if (dispatch_abort) begin
        staging_full <= 1'b0;
        state        <= D_IDLE;
        if (state == D_FETCH || state == D_OFFER)
          dispatch_ptr <= dispatch_ptr + 1'b1;
      end else begin
        if (capture_last)
          staging_full <= 1'b1;

        case (state)
          D_IDLE: begin
            read_box  <= '0;
            read_word <= '0;
            if (slot_waiting && !flushing) begin
              if (head_barrier) begin
                if (retire_ptr == dispatch_ptr && lanes_idle)
                  state <= D_FRAME;
              end else if (complete_now) begin
                dispatch_ptr <= dispatch_ptr + 1'b1;
              end else begin
                state <= D_FETCH;
              end
            end
          end

          D_FETCH, D_FRAME: begin
            read_word <= read_word + 1'b1;
            if (read_word == last_word) begin
              if (state == D_FETCH)
                state <= D_OFFER;
              else
                state <= D_APPLY;
            end
          end

          D_OFFER: begin
            if (handoff) begin
              staging_full <= 1'b0;
              read_word    <= '0;
              if (read_box == 3'd7) begin
                dispatch_ptr <= dispatch_ptr + 1'b1;
                state        <= D_IDLE;
              end else begin
                read_box <= read_box + 1'b1;
                state    <= D_FETCH;
              end
            end
          end

          D_APPLY: begin
            if (staging_full) begin
              staging_full  <= 1'b0;
              map_inv_pitch <= box_record[0][17:0];
              map_origin    <= {box_record[3], box_record[2], box_record[1]};
              map_number    <= slot_map[dispatch_slot];
              state         <= D_BEGIN;
            end
          end

          D_BEGIN: begin
            if (loader_done) begin
              dispatch_ptr <= dispatch_ptr + 1'b1;
              state        <= D_IDLE;
            end
          end

          default: state <= D_IDLE;
        endcase
      end
    end
  end

  // Staging register, one box or one frame
  always_ff @(posedge clk)
    if (capture && capture_word != SEQUENCE_WORD)
      box_record[capture_word] <= read_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      pose_sequence <= '0;
    else if (capture && capture_word == SEQUENCE_WORD)
      pose_sequence <= read_data;

  assign pose_dispatch = handoff && read_box == 0;

  // ==========================================================================
  // Box results
  // ==========================================================================

  logic [POSE_SLOTS-1:0][7:0]   done_set;
  logic [POSE_SLOTS-1:0][7:0]   hit_set;
  logic [POSE_SLOTS-1:0][7:0]   error_set;
  logic [POSE_SLOTS-1:0][4:0]   reason_set;
  logic                         barrier_complete;
  logic                         partial_drop;

  assign barrier_complete = state == D_BEGIN && loader_done;
  assign partial_drop     = link_drop && (state == D_FETCH || state == D_OFFER);

  // Up to four lanes can finish in one cycle. A box's bits are reached
  // through a one-hot mask on the tag, because Icarus takes no variable
  // index ahead of another select.
  logic [BOX_TAG_BITS-1:0]      lane_tag;
  logic [POSE_SLOTS-1:0][7:0]   lane_box;

  always_comb begin
    done_set   = '0;
    hit_set    = '0;
    error_set  = '0;
    reason_set = '0;
    lane_tag   = '0;
    lane_box   = '0;

    for (int lane = 0; lane < LANES; lane++) begin
      if (done_valid[lane]) begin
        lane_tag   = done_tag[lane];
        lane_box   = (POSE_SLOTS * 8)'(1) << lane_tag;
        done_set   = done_set | lane_box;
        hit_set    = (hit_set & ~lane_box) | (done_hit[lane] | done_error[lane] ? lane_box : '0);
        error_set  = (error_set & ~lane_box) | (done_error[lane] ? lane_box : '0);
        reason_set[lane_tag[BOX_TAG_BITS-1:3]] |= {2'b00, done_reason[lane]};
      end
    end

    if (complete_now) begin
      done_set  [dispatch_slot]  = complete_mask;
      hit_set   [dispatch_slot]  = complete_mask;
      error_set [dispatch_slot]  = complete_mask;
      reason_set[dispatch_slot] |= complete_reason;
    end

    // Boxes never handed out count as done, so the slot can drain
    if (partial_drop)
      done_set[dispatch_slot] |= 8'hFF << read_box;

    if (barrier_complete)
      done_set[dispatch_slot] = 8'hFF;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_done    <= '0;
      slot_hit     <= '0;
      slot_error   <= '0;
      slot_reason  <= '0;
      slot_map     <= '0;
      slot_barrier <= '0;
      slot_discard <= '0;
    end else begin
      for (int slot = 0; slot < POSE_SLOTS; slot++) begin
        if (queue_commit && POSE_BITS'(slot) == write_slot) begin
          slot_done   [slot] <= '0;
          slot_hit    [slot] <= '0;
          slot_error  [slot] <= '0;
          slot_reason [slot] <= '0;
          slot_map    [slot] <= queue_map;
          slot_barrier[slot] <= queue_barrier;
          slot_discard[slot] <= 1'b0;
        end else begin
          slot_done   [slot] <= slot_done  [slot] | done_set  [slot];
          slot_hit    [slot] <= slot_hit   [slot] | hit_set   [slot];
          slot_error  [slot] <= slot_error [slot] | error_set [slot];
          slot_reason [slot] <= slot_reason[slot] | reason_set[slot];
          if (link_drop)
            slot_discard[slot] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Retirement in queue order
  // ==========================================================================

  logic retire_ready;
  logic retire;

  assign retire_ready   = retire_ptr != dispatch_ptr && &slot_done[retire_slot];
  assign result_valid   = retire_ready && !slot_discard[retire_slot] && !link_drop;
  assign result_word    = {3'b000, slot_reason[retire_slot], slot_map[retire_slot],
                           slot_error[retire_slot], slot_hit[retire_slot]};
  assign retire         = retire_ready && (slot_discard[retire_slot] || result_ready) && !link_drop;
  assign pose_retired   = retire && !slot_barrier[retire_slot];

  // ==========================================================================
  // Allocation and flush
  // ==========================================================================

  // On link loss every waiting slot is dropped and every slot in flight is
  // marked for discard, then the loader is told to abandon any load.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr     <= '0;
      retire_ptr    <= '0;
      flushing      <= 1'b0;
      abort_pending <= 1'b0;
    end else begin
      if (retire)
        retire_ptr <= retire_ptr + 1'b1;

      if (link_drop) begin
        flushing      <= 1'b1;
        abort_pending <= 1'b1;
        if (state == D_FETCH || state == D_OFFER || state == D_BEGIN)
          write_ptr <= dispatch_ptr + 1'b1;
        else
          write_ptr <= dispatch_ptr;
      end else begin
        if (queue_commit)
          write_ptr <= write_ptr + 1'b1;
        if (loader_abort && loader_done)
          abort_pending <= 1'b0;
        if (flushing && !abort_pending && state == D_IDLE && retire_ptr == write_ptr && lanes_idle)
          flushing <= 1'b0;
      end
    end
  end

  assign clean = !flushing;

endmodule
