// ----------------------------------------------------------------------------
// dunbar_host_link.sv: host clock watchdog, link state, FIFO resets
// ----------------------------------------------------------------------------

module dunbar_host_link #(
  parameter int CHIP_RESET_CYCLES = 1024,
  parameter int LOSS_CYCLES       = 64,
  parameter int STEADY_BEATS      = 128
) (
  input  logic clk,
  input  logic rst_n,
  input  logic core_rst_n,

  // From the host domain, unsynchronized
  input  logic host_beat,
  input  logic host_running,
  input  logic host_fifo_reset,
  input  logic host_lock_lost,

  // To the host domain
  output logic link_down,
  output logic fifo_reset,

  // Core FIFO sides are held while fifo_reset is set
  output logic link_up,
  input  logic link_fault,

  output logic chip_reset
);

  // ---------------------------------------------------------------------------
  // Clock-present watchdog
  // ---------------------------------------------------------------------------
  logic       beat, beat_seen, running, fifo_ack, lock_lost;
  logic [6:0] idle;
  logic [7:0] beats;
  logic       beat_lost, clock_lost, clock_steady;

  dunbar_sync #(.WIDTH(4)) host_flags (
    .clk(clk), .rst_n(rst_n),
    .d({host_beat, host_running, host_fifo_reset, host_lock_lost}),
    .q({beat, running, fifo_ack, lock_lost})
  );

  // A lost host PLL lock counts as a stopped beat without the wait
  assign beat_lost    = idle == 7'(LOSS_CYCLES);
  assign clock_lost   = beat_lost || lock_lost;
  assign clock_steady = beats == 8'(STEADY_BEATS);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      beat_seen <= 1'b0;
      idle      <= '0;
      beats     <= '0;
    end else begin
      beat_seen <= beat;
      if (beat != beat_seen) begin
        idle <= '0;
        if (!clock_steady) beats <= beats + 1'b1;
      end else if (!beat_lost) begin
        idle <= idle + 1'b1;
      end
      if (clock_lost || chip_reset) beats <= '0;
    end

  // ---------------------------------------------------------------------------
  // Link state
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {CHIP_RESET, WAIT_CLOCK, RELEASE, UP} link_t;
  link_t       link;
  logic [10:0] timer;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      link       <= CHIP_RESET;
      timer      <= '0;
      link_down  <= 1'b1;
      chip_reset <= 1'b1;
    end else begin
      case (link)
        CHIP_RESET: begin
          timer <= timer + 1'b1;
          if (timer == 11'(CHIP_RESET_CYCLES - 1)) begin
            link       <= WAIT_CLOCK;
            chip_reset <= 1'b0;
          end
        end
        WAIT_CLOCK:
          if (clock_steady) begin
            link      <= RELEASE;
            link_down <= 1'b0;
          end
        RELEASE:
          if (clock_lost) begin
            link      <= CHIP_RESET;
            link_down <= 1'b1;
          end else if (running) begin
            link <= UP;
          end
        default:
          if (clock_lost || (link_fault && link_up)) begin
            link       <= CHIP_RESET;
            link_down  <= 1'b1;
            chip_reset <= 1'b1;
            timer      <= '0;
          end
      endcase
      if (link == RELEASE && clock_lost) begin
        chip_reset <= 1'b1;
        timer      <= '0;
      end
    end

  // ---------------------------------------------------------------------------
  // FIFO reset handshake
  // ---------------------------------------------------------------------------
  // Both sides of each FIFO leave reset only after the host side has been
  // seen in reset, so a side is never reset alone.
  typedef enum logic [1:0] {RESETTING, RELEASING, RUNNING} fifo_t;
  fifo_t fifo;
  logic  fifo_rst_n;

  assign fifo_rst_n = rst_n && core_rst_n;

  always_ff @(posedge clk or negedge fifo_rst_n)
    if (!fifo_rst_n) begin
      fifo       <= RESETTING;
      fifo_reset <= 1'b1;
      link_up    <= 1'b0;
    end else begin
      case (fifo)
        RESETTING:
          if (fifo_ack && link == UP) begin
            fifo       <= RELEASING;
            fifo_reset <= 1'b0;
          end
        RELEASING:
          if (link != UP) begin
            fifo       <= RESETTING;
            fifo_reset <= 1'b1;
          end else if (!fifo_ack) begin
            fifo    <= RUNNING;
            link_up <= 1'b1;
          end
        default:
          if (link != UP) begin
            fifo       <= RESETTING;
            fifo_reset <= 1'b1;
            link_up    <= 1'b0;
          end
      endcase
    end

endmodule
