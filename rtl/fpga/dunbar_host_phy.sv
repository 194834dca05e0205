// ----------------------------------------------------------------------------
// dunbar_host_phy.sv: 245-style synchronous FIFO bus sequencer
// ----------------------------------------------------------------------------

module dunbar_host_phy #(
  parameter int BURST = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        strobe_rst_n,

  // Bridge chip pins, each through an I/O flop
  input  logic [31:0] pin_data_in,
  output logic [31:0] pin_data_out,
  output logic [31:0] pin_data_t,
  output logic [3:0]  pin_be_out,
  output logic [3:0]  pin_be_t,
  input  logic        pin_rxf_n,
  input  logic        pin_txe_n,
  output logic        pin_rd_n,
  output logic        pin_wr_n,
  output logic        pin_oe_n,

  // Received words; rx_room says three more words would still fit
  output logic        rx_valid,
  output logic [31:0] rx_data,
  input  logic        rx_room,

  // Words to send
  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [31:0] tx_data
);

  logic rst, strobe_rst;
  assign rst        = !rst_n;
  assign strobe_rst = !rst_n || !strobe_rst_n;

  // ---------------------------------------------------------------------------
  // I/O flops
  // ---------------------------------------------------------------------------
  logic [31:0] data_in_q, data_out_d;
  logic        rxf_q, txe_q;
  logic        rd_d, wr_d, oe_d, drive_d;

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : data_pin
    dunbar_io_reg #(.INPUT(1'b1)) capture (
      .clk(clk), .rst(rst), .d(pin_data_in[bit_index]), .q(data_in_q[bit_index])
    );
    dunbar_io_reg launch (
      .clk(clk), .rst(rst), .d(data_out_d[bit_index]), .q(pin_data_out[bit_index])
    );
    dunbar_io_reg #(.RESET(1'b1)) enable (
      .clk(clk), .rst(rst), .d(!drive_d), .q(pin_data_t[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : be_pin
    dunbar_io_reg launch (
      .clk(clk), .rst(rst), .d(1'b1), .q(pin_be_out[bit_index])
    );
    dunbar_io_reg #(.RESET(1'b1)) enable (
      .clk(clk), .rst(rst), .d(!drive_d), .q(pin_be_t[bit_index])
    );
  end

  dunbar_io_reg #(.RESET(1'b1), .INPUT(1'b1)) rxf_flop (.clk(clk), .rst(rst), .d(pin_rxf_n), .q(rxf_q));
  dunbar_io_reg #(.RESET(1'b1), .INPUT(1'b1)) txe_flop (.clk(clk), .rst(rst), .d(pin_txe_n), .q(txe_q));
  dunbar_io_reg #(.RESET(1'b1)) rd_flop (.clk(clk), .rst(strobe_rst), .d(!rd_d), .q(pin_rd_n));
  dunbar_io_reg #(.RESET(1'b1)) wr_flop (.clk(clk), .rst(strobe_rst), .d(!wr_d), .q(pin_wr_n));
  dunbar_io_reg #(.RESET(1'b1)) oe_flop (.clk(clk), .rst(strobe_rst), .d(!oe_d), .q(pin_oe_n));

  // ---------------------------------------------------------------------------
  // Replay buffer
  // ---------------------------------------------------------------------------
  // The chip's TXE_N reaches the sequencer two edges after the chip samples
  // a word, so the last words written stay here until TXE_N shows they were
  // taken. A word written while TXE_N was high is sent again.
  logic [31:0] replay [4];
  logic [2:0]  fill_ptr, send_ptr, done_ptr;
  logic        sent1_valid, sent2_valid;
  logic [2:0]  sent1_ptr, sent2_ptr;
  logic        accepted, rejected, unsent;

  assign tx_ready = (fill_ptr - done_ptr) != 3'd4;
  assign accepted = sent2_valid && !txe_q;
  assign rejected = sent2_valid && txe_q;
  assign unsent   = send_ptr != fill_ptr;

  always_ff @(posedge clk)
    if (tx_valid && tx_ready) replay[fill_ptr[1:0]] <= tx_data;

  // ---------------------------------------------------------------------------
  // Bus direction
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {IDLE, READ_OPEN, READ, READ_CLOSE, TURN, WRITE} phase_t;
  phase_t     phase;
  logic [6:0] burst;
  logic       write_now, read_now, read1, read2;

  assign write_now = phase == WRITE && unsent && !txe_q && !rejected && burst != 7'(BURST);
  assign read_now  = phase == READ && !rxf_q && rx_room && burst != 7'(BURST);

  always_comb begin
    rd_d       = read_now;
    wr_d       = write_now;
    oe_d       = phase == READ_OPEN || phase == READ;
    drive_d    = phase == WRITE;
    data_out_d = replay[send_ptr[1:0]];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      phase       <= IDLE;
      burst       <= '0;
      fill_ptr    <= '0;
      send_ptr    <= '0;
      done_ptr    <= '0;
      sent1_valid <= 1'b0;
      sent2_valid <= 1'b0;
      sent1_ptr   <= '0;
      sent2_ptr   <= '0;
      read1       <= 1'b0;
      read2       <= 1'b0;
    end else begin
      if (tx_valid && tx_ready) fill_ptr <= fill_ptr + 1'b1;

      // Write tracking
      sent1_valid <= write_now;
      sent1_ptr   <= send_ptr;
      sent2_valid <= sent1_valid && !rejected;
      sent2_ptr   <= sent1_ptr;
      if (accepted) done_ptr <= done_ptr + 1'b1;
      if (rejected)       send_ptr <= sent2_ptr;
      else if (write_now) send_ptr <= send_ptr + 1'b1;

      // Read tracking
      read1 <= read_now;
      read2 <= read1;

      if (write_now || read_now) burst <= burst + 1'b1;

      case (phase)
        IDLE: begin
          burst <= '0;
          if (unsent && !txe_q)       phase <= WRITE;
          else if (!rxf_q && rx_room) phase <= READ_OPEN;
        end
        READ_OPEN: phase <= READ;
        READ:
          if (!read_now && !read1) phase <= READ_CLOSE;
        READ_CLOSE:
          if (!read2) phase <= TURN;
        TURN: phase <= IDLE;
        WRITE:
          if (!write_now && !sent1_valid && !sent2_valid) phase <= IDLE;
        default: phase <= IDLE;
      endcase
    end

  assign rx_valid = read2 && !rxf_q;
  assign rx_data  = data_in_q;

endmodule
