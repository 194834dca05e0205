// ----------------------------------------------------------------------------
// fourstate_top_tb.sv: unknown-value check of the FPGA top-level pins
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module fourstate_top_tb;
  import vcc_pkg::*;
  import dunbar_shell_pkg::OP_ECHO;

  // ---------------------------------------------------------------------------
  // Clocks, locks and board reset
  // ---------------------------------------------------------------------------
  // The core and SDRAM clocks come from the oscillator through the PLLs, so
  // they keep its phase. The host crystal runs 100 ppm slow, so the host
  // domain slides against the others.
  localparam real OSC_HALF   = 20.0;
  localparam real CORE_HALF  = 10.0;
  localparam real SDRAM_HALF = 3.75;
  localparam real HOST_HALF  = 5.0005;

  // Forwarded clock at the pad: phase steps of 187.5 ps and 3.0 ns clock to
  // pad, the middle of the assumed range
  localparam real PHASE_STEP   = 0.1875;
  localparam real CLOCK_TO_PAD = 3.0;

  logic osc_clk = 1'b0, core_clk = 1'b0, sdram_clk = 1'b0, host_clk = 1'b0;
  logic sdram_clk_forward = 1'b0;
  logic board_reset_n = 1'b0;
  logic core_lock_low = 1'b1, sdram_lock_low = 1'b1;
  logic [5:0] sdram_phase;

  initial forever #OSC_HALF osc_clk = ~osc_clk;
  initial begin #1.3; forever #CORE_HALF core_clk = ~core_clk; end
  initial begin #2.1; forever #SDRAM_HALF sdram_clk = ~sdram_clk; end
  initial begin #3.7; forever #HOST_HALF host_clk = ~host_clk; end

  always @(sdram_clk)
    sdram_clk_forward <= #(sdram_phase * PHASE_STEP + CLOCK_TO_PAD) sdram_clk;

  // Reset pin pressed and PLLs unlocked at power-up
  initial begin
    #1000 board_reset_n = 1'b1;
    #1000 {core_lock_low, sdram_lock_low} = 2'b00;
  end

  // ---------------------------------------------------------------------------
  // Top level
  // ---------------------------------------------------------------------------
  logic        chip_rxf_n, chip_txe_n, chip_txe_pin, chip_drive;
  logic [31:0] chip_data;
  wire  [31:0] bus_data;
  wire  [3:0]  bus_be;
  logic        host_oe_n, host_rd_n, host_wr_n, host_siwu_n, host_reset_n;
  logic [7:0]  led;
  logic        trigger_out;
  logic [3:0]  sdram_chip_drive;
  logic [31:0] sdram_chip_dq;
  wire  [31:0] sdram_bus;
  logic        sdram_clk_pin, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;

  tb_top board (
    .osc_clk, .core_clk, .sdram_clk, .host_clk, .board_reset_n,
    .trigger_in       (1'b0),
    .core_reset_req   (core_lock_low),
    .host_reset_req   (1'b0),
    .sdram_reset_req  (sdram_lock_low),
    .host_unlock_req  (1'b0),
    .sdram_clk_forward, .sdram_phase,
    .chip_rxf_n, .chip_txe_n(chip_txe_pin), .chip_drive, .chip_data,
    .bus_data, .bus_be,
    .fpga_oe_n        (host_oe_n),
    .fpga_rd_n        (host_rd_n),
    .fpga_wr_n        (host_wr_n),
    .fpga_siwu_n      (host_siwu_n),
    .fpga_chip_reset_n(host_reset_n),
    .leds             (led),
    .trigger_out,
    .sdram_chip_drive, .sdram_chip_dq, .sdram_bus,
    .sdram_clk_pin, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm
  );

  // Pins that tb_top leaves unconnected, and the output enables of the
  // bidirectional pads
  wire        host_wakeup_n = board.host_wakeup_n;
  wire [1:0]  host_gpio     = board.host_gpio;
  wire [31:0] host_data_t   = board.u_top.data_t;
  wire [3:0]  host_be_t     = board.u_top.be_t;
  wire [31:0] sdram_dq_t    = board.u_top.dq_t;

  // ---------------------------------------------------------------------------
  // Planted faults
  // ---------------------------------------------------------------------------
  // +plant=txe leaves the chip's TXE_N line undriven from the sixth word that
  // the FPGA writes, the header of the six-word ECHO answer. +plant=read
  // makes the SDRAM return unknown words on every READ.
  string plant = "";
  logic  txe_undriven = 1'b0;

  initial
    if ($value$plusargs("plant=%s", plant)) begin
      if (plant != "txe" && plant != "read") $fatal(1, "unknown plant %s", plant);
      $display("  planted fault: %s", plant == "txe" ? "TXE_N undriven within an answer" : "SDRAM reads unknown");
    end

  assign chip_txe_pin = txe_undriven ? 1'bz : chip_txe_n;

  // ---------------------------------------------------------------------------
  // Pin check
  // ---------------------------------------------------------------------------
  // Every control pin is sampled at every rising edge of the clock that
  // launches it, from the first edge after time zero, when the flops hold
  // their configuration values. A change to an unknown level between edges
  // is caught as well. Data pins are checked while they carry a word.
  localparam int PINS = 24;

  typedef enum int {
    P_RD_N, P_WR_N, P_OE_N, P_SIWU_N, P_RESET_N, P_WAKEUP_N, P_GPIO, P_DATA_T, P_BE_T,
    P_CKE, P_CS_N, P_RAS_N, P_CAS_N, P_WE_N, P_DQM, P_A, P_BA, P_DQ_T, P_CLK,
    P_TRIGGER, P_LED,
    P_DATA, P_BE, P_DQ
  } pin_t;

  string pin_name [PINS] = '{
    "host_rd_n", "host_wr_n", "host_oe_n", "host_siwu_n", "host_reset_n", "host_wakeup_n",
    "host_gpio[1:0]", "host_data enable", "host_be enable",
    "sdram_cke", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n", "sdram_dqm[3:0]",
    "sdram_a[12:0]", "sdram_ba[1:0]", "sdram_dq enable", "sdram_clk",
    "trigger_out", "led[7:0]",
    "host_data", "host_be", "sdram_dq"
  };

  string pin_when [PINS] = '{
    "host edge", "host edge", "host edge", "host edge", "host edge", "host edge",
    "host edge", "host edge", "host edge",
    "SDRAM edge", "SDRAM edge", "SDRAM edge", "SDRAM edge", "SDRAM edge", "SDRAM edge",
    "command reads it", "command reads it", "SDRAM edge", "SDRAM both edges",
    "core edge", "core edge",
    "WR_N low", "WR_N low", "with a WRITE"
  };

  int       samples [PINS];
  int       unknown [PINS];
  int       changes [PINS];
  realtime  first_unknown [PINS];
  int       unknown_total = 0;
  logic     checking = 1'b0;

  initial #0.001 checking = 1'b1;

  task automatic sample(input pin_t pin, input logic is_unknown);
    samples[pin]++;
    if (is_unknown) begin
      if (unknown[pin] == 0 && changes[pin] == 0) first_unknown[pin] = $realtime;
      unknown[pin]++;
      unknown_total++;
      if (unknown_total <= 5) $display("  unknown %s at %.3f ns", pin_name[pin], $realtime);
    end
  endtask

  task automatic changed(input pin_t pin, input logic is_unknown);
    if (checking && is_unknown) begin
      if (unknown[pin] == 0 && changes[pin] == 0) first_unknown[pin] = $realtime;
      changes[pin]++;
      unknown_total++;
      if (unknown_total <= 5) $display("  %s changed to unknown at %.3f ns", pin_name[pin], $realtime);
    end
  endtask

  // Host pins
  always @(posedge host_clk) if (checking) begin
    sample(P_RD_N,     $isunknown(host_rd_n));
    sample(P_WR_N,     $isunknown(host_wr_n));
    sample(P_OE_N,     $isunknown(host_oe_n));
    sample(P_SIWU_N,   $isunknown(host_siwu_n));
    sample(P_RESET_N,  $isunknown(host_reset_n));
    sample(P_WAKEUP_N, $isunknown(host_wakeup_n));
    sample(P_GPIO,     $isunknown(host_gpio));
    sample(P_DATA_T,   $isunknown(host_data_t));
    sample(P_BE_T,     $isunknown(host_be_t));
    if (host_wr_n === 1'b0) begin
      sample(P_DATA, $isunknown(bus_data));
      sample(P_BE,   $isunknown(bus_be));
    end
  end

  always @(host_rd_n)     changed(P_RD_N,     $isunknown(host_rd_n));
  always @(host_wr_n)     changed(P_WR_N,     $isunknown(host_wr_n));
  always @(host_oe_n)     changed(P_OE_N,     $isunknown(host_oe_n));
  always @(host_siwu_n)   changed(P_SIWU_N,   $isunknown(host_siwu_n));
  always @(host_reset_n)  changed(P_RESET_N,  $isunknown(host_reset_n));
  always @(host_wakeup_n) changed(P_WAKEUP_N, $isunknown(host_wakeup_n));
  always @(host_gpio)     changed(P_GPIO,     $isunknown(host_gpio));
  always @(host_data_t)   changed(P_DATA_T,   $isunknown(host_data_t));
  always @(host_be_t)     changed(P_BE_T,     $isunknown(host_be_t));

  // SDRAM pins. Address and bank bits are checked where the command reads
  // them: all of them with ACTIVATE and LOAD MODE, the column, A10 and the
  // bank with READ and WRITE, A10 with PRECHARGE and the bank too unless A10
  // selects every bank. AUTO REFRESH and NOP read none.
  logic [12:0] address_used;
  logic [1:0]  bank_used;
  logic        addressed;
  int          ignored_unknown = 0;

  always_comb begin
    address_used = '0;
    bank_used    = '0;
    if (sdram_cs_n === 1'b0)
      case ({sdram_ras_n, sdram_cas_n, sdram_we_n})
        3'b000, 3'b011: begin
          address_used = '1;
          bank_used    = '1;
        end
        3'b100, 3'b101: begin
          address_used = 13'h05FF;
          bank_used    = '1;
        end
        3'b010: begin
          address_used = 13'h0400;
          bank_used    = sdram_a[10] === 1'b1 ? 2'b00 : 2'b11;
        end
        default: ;
      endcase
  end

  assign addressed = address_used != '0;

  always @(posedge sdram_clk) if (checking) begin
    sample(P_CKE,   $isunknown(sdram_cke));
    sample(P_CS_N,  $isunknown(sdram_cs_n));
    sample(P_RAS_N, $isunknown(sdram_ras_n));
    sample(P_CAS_N, $isunknown(sdram_cas_n));
    sample(P_WE_N,  $isunknown(sdram_we_n));
    sample(P_DQM,   $isunknown(sdram_dqm));
    sample(P_DQ_T,  $isunknown(sdram_dq_t));
    if (addressed) begin
      sample(P_A,  $isunknown(sdram_a & address_used));
      sample(P_BA, $isunknown(sdram_ba & bank_used));
    end
    if (sdram_cs_n === 1'b0 && ($isunknown(sdram_a & ~address_used) || $isunknown(sdram_ba & ~bank_used)))
      ignored_unknown++;
  end

  always @(sdram_clk) if (checking) sample(P_CLK, $isunknown(sdram_clk_pin));

  always @(sdram_cke)     changed(P_CKE,   $isunknown(sdram_cke));
  always @(sdram_cs_n)    changed(P_CS_N,  $isunknown(sdram_cs_n));
  always @(sdram_ras_n)   changed(P_RAS_N, $isunknown(sdram_ras_n));
  always @(sdram_cas_n)   changed(P_CAS_N, $isunknown(sdram_cas_n));
  always @(sdram_we_n)    changed(P_WE_N,  $isunknown(sdram_we_n));
  always @(sdram_dqm)     changed(P_DQM,   $isunknown(sdram_dqm));
  always @(sdram_dq_t)    changed(P_DQ_T,  $isunknown(sdram_dq_t));
  always @(sdram_clk_pin) changed(P_CLK,   $isunknown(sdram_clk_pin));

  // Core pins
  always @(posedge core_clk) if (checking) begin
    sample(P_TRIGGER, $isunknown(trigger_out));
    sample(P_LED,     $isunknown(led));
  end

  always @(trigger_out) changed(P_TRIGGER, $isunknown(trigger_out));
  always @(led)         changed(P_LED,     $isunknown(led));

  // ---------------------------------------------------------------------------
  // Bridge chip
  // ---------------------------------------------------------------------------
  // A 245-style FIFO as the bridge chip model of the Verilator testbench
  // behaves, with fixed service gaps. Its small transmit buffer fills during
  // long answers, so TXE_N rises and the bridge must replay.
  localparam int RX_CAPACITY     = 64;
  localparam int TX_CAPACITY     = 4;
  localparam int CHIP_RESET_HOLD = 32;

  logic [31:0] host_pipe [$];
  logic [31:0] rx_buffer [$];
  logic [31:0] tx_buffer [$];
  logic [31:0] received [$];
  int          chip_edges = 0;
  int          chip_reset_left = 0;
  int          txe_high_left = 0;
  int          words_read = 0, words_written = 0, words_refused = 0;
  int          txe_rises = 0, rxf_rises = 0, chip_resets = 0;
  int          bus_faults = 0;
  logic        last_oe_n = 1'b1;

  // A TXE_N that floats between answers shows at no pin, because the
  // sequencer's if statements take an unknown flag as high and it never
  // starts to write. The plant therefore waits for an answer in progress.
  always @(posedge host_clk)
    if (plant == "txe" && host_wr_n === 1'b0 && words_written >= 5) txe_undriven <= 1'b1;

  initial begin
    chip_rxf_n = 1'b1;
    chip_txe_n = 1'b1;
    chip_drive = 1'b0;
    chip_data  = 32'hBAADF00D;
  end

  always @(posedge host_clk) begin : bridge_chip
    logic full;
    chip_edges++;

    if (host_reset_n !== 1'b1) begin
      if (chip_reset_left == 0) chip_resets++;
      chip_reset_left = CHIP_RESET_HOLD;
      rx_buffer.delete();
      tx_buffer.delete();
      chip_rxf_n <= 1'b1;
      chip_txe_n <= 1'b1;
    end else if (chip_reset_left > 0) begin
      chip_reset_left--;
    end else begin
      // Bus rules
      if (host_wr_n === 1'b0 && host_oe_n === 1'b0) begin
        bus_faults++;
        $display("  bridge chip: WR_N and OE_N low together at %.3f ns", $realtime);
      end
      if (host_rd_n === 1'b0 && (host_oe_n !== 1'b0 || last_oe_n !== 1'b0)) begin
        bus_faults++;
        $display("  bridge chip: RD_N low without OE_N a cycle earlier at %.3f ns", $realtime);
      end

      // FPGA side
      if (host_rd_n === 1'b0 && host_oe_n === 1'b0 && chip_rxf_n === 1'b0) begin
        void'(rx_buffer.pop_front());
        words_read++;
      end
      if (host_wr_n === 1'b0) begin
        if (chip_txe_n === 1'b0) begin
          tx_buffer.push_back(bus_data);
          words_written++;
        end else begin
          words_refused++;
        end
      end

      // USB side, with a gap of four cycles in 41 and 14 in 29
      if (chip_edges % 41 >= 4 && host_pipe.size() > 0 && rx_buffer.size() < RX_CAPACITY)
        rx_buffer.push_back(host_pipe.pop_front());
      if (chip_edges % 29 >= 14 && tx_buffer.size() > 0)
        received.push_back(tx_buffer.pop_front());

      // Flags for the next edge. Once TXE_N rises it stays high for two
      // cycles, which the bridge relies on.
      full = tx_buffer.size() >= TX_CAPACITY;
      if (chip_txe_n === 1'b0 && full) begin
        txe_high_left = 2;
        txe_rises++;
      end
      if (chip_rxf_n === 1'b0 && rx_buffer.size() == 0) rxf_rises++;
      chip_rxf_n <= rx_buffer.size() == 0;
      chip_txe_n <= full || txe_high_left > 0;
      if (txe_high_left > 0) txe_high_left--;
    end

    // The chip drives the bus from the edge after it samples OE_N low
    last_oe_n = host_oe_n;
    chip_drive <= host_oe_n === 1'b0;
    chip_data  <= rx_buffer.size() > 0 ? rx_buffer[0] : 32'hBAADF00D;
  end

  // ---------------------------------------------------------------------------
  // SDRAM
  // ---------------------------------------------------------------------------
  // Commands are taken at the forwarded clock's rising edge. Read data of a
  // READ at edge n are driven from tAC after edge n + 2 until tOH after edge
  // n + 3, at CAS latency 3, and are unknown between two words. The FPGA
  // captures them at the fourth SDRAM clock edge after the READ.
  localparam real T_AC   = 5.4;
  localparam real T_OH   = 2.7;
  localparam int  WINDOW = 65536;

  logic [31:0] stored [WINDOW];
  logic [23:0] stored_address [WINDOW];
  logic        stored_valid [WINDOW];
  logic [12:0] open_row [4];
  logic [2:0]  read_issued;
  logic [31:0] read_word [3];
  logic [31:0] dq_value = 32'd0;
  logic        dq_on = 1'b0;
  int          modes = 0, refreshes = 0, activates = 0, precharges = 0, reads = 0, writes = 0;

  initial begin
    read_issued = '0;
    foreach (stored_valid[index]) stored_valid[index] = 1'b0;
  end

  assign sdram_chip_drive = {4{dq_on}};
  assign sdram_chip_dq    = dq_value;

  function automatic logic [23:0] record_address(input logic [1:0] bank, input logic [8:0] column);
    return {open_row[bank], bank, column};
  endfunction

  // Words never written read as 0xA5 above their address
  function automatic logic [31:0] memory_word(input logic [23:0] address);
    int index = int'(address[15:0]);
    if (stored_valid[index] && stored_address[index] == address) return stored[index];
    return {8'hA5, address};
  endfunction

  always @(posedge sdram_clk_pin) begin : sdram_chip
    logic [23:0] address;

    // Read data of the READs two and three edges back
    if (read_issued[1]) begin
      dq_value <= #T_AC read_word[1];
      dq_on    <= #T_AC 1'b1;
    end
    if (read_issued[2]) begin
      dq_value <= #T_OH read_issued[1] ? 32'hx : dq_value;
      dq_on    <= #T_OH read_issued[1];
    end
    read_word[2] = read_word[1];
    read_word[1] = read_word[0];
    read_issued  = read_issued << 1;

    if (sdram_cke === 1'b1 && sdram_cs_n === 1'b0) begin
      address = record_address(sdram_ba, sdram_a[8:0]);
      case ({sdram_ras_n, sdram_cas_n, sdram_we_n})
        3'b000: modes++;
        3'b001: refreshes++;
        3'b010: precharges++;
        3'b011: begin
          activates++;
          open_row[sdram_ba] = sdram_a;
        end
        3'b101: begin
          reads++;
          read_issued[0] = 1'b1;
          read_word[0]   = plant == "read" ? 32'hx : memory_word(address);
        end
        3'b100: begin
          writes++;
          sample(P_DQ, $isunknown(sdram_bus));
          stored[address[15:0]]         = sdram_bus;
          stored_address[address[15:0]] = address;
          stored_valid[address[15:0]]   = 1'b1;
        end
        default: ;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Host
  // ---------------------------------------------------------------------------
  localparam int STEP_TIMEOUT = 10000;

  logic [31:0] response [$];
  int          responses = 0;
  int          traffic_errors = 0;
  int          records_compared = 0;

  function automatic logic [31:0] header(input logic [7:0] opcode, input logic [7:0] tag,
                                         input logic [15:0] length);
    return {opcode, tag, length};
  endfunction

  task automatic error(input string text);
    traffic_errors++;
    if (traffic_errors <= 5) $display("  check failed at %.3f ns: %s", $realtime, text);
  endtask

  task automatic put(input logic [31:0] word);
    host_pipe.push_back(word);
  endtask

  // Words after a header
  function automatic int length(input logic [31:0] word);
    return int'(word[15:0]);
  endfunction

  // Takes the next whole response, or fails after the step's timeout
  task automatic receive(input string step, input logic [31:0] expected, input logic [31:0] other = 32'hx);
    int waited = 0;
    response.delete();
    while (received.size() == 0 ||
           (!$isunknown(received[0]) && received.size() < length(received[0]) + 1)) begin
      @(posedge host_clk);
      if (++waited > STEP_TIMEOUT) begin
        error($sformatf("%s: no response within %0d host cycles", step, STEP_TIMEOUT));
        report();
      end
    end
    if ($isunknown(received[0])) begin
      error($sformatf("%s: unknown response header", step));
      response.push_back(received.pop_front());
      return;
    end
    repeat (length(received[0]) + 1) response.push_back(received.pop_front());
    responses++;
    if (response[0] !== expected && response[0] !== other)
      error($sformatf("%s: header %08h, expected %08h", step, response[0], expected));
  endtask

  task automatic read_register(input logic [31:0] address, output logic [31:0] value);
    put(header(OP_REG_READ, 8'd0, 16'd1));
    put(address);
    receive($sformatf("REG_READ 0x%03h", address), header(OP_REG_READ, ST_OK, 16'd1));
    value = response.size() > 1 ? response[1] : 32'hx;
  endtask

  task automatic write_register(input logic [31:0] address, input logic [31:0] value);
    put(header(OP_REG_WRITE, 8'd0, 16'd2));
    put(address);
    put(value);
    receive($sformatf("REG_WRITE 0x%03h", address), header(OP_REG_WRITE, ST_OK, 16'd0));
  endtask

  // Box records in world metres, identity rotation unless turned about z
  task automatic put_box(input real x, input real y, input real z, input real half, input bit turned);
    logic [15:0] cosine, sine, minus_sine, extent;
    cosine     = turned ? 16'd11585 : 16'd16384;
    sine       = turned ? 16'd11585 : 16'd0;
    minus_sine = -sine;
    extent     = 16'(int'(half * 4096.0));
    put(32'(int'(x * 65536.0)));
    put(32'(int'(y * 65536.0)));
    put(32'(int'(z * 65536.0)));
    put({minus_sine, cosine});
    put({sine, 16'd0});
    put({16'd0, cosine});
    put({16'd0, 16'd0});
    put({16'd0, 16'd16384});
    put({extent, extent});
    put({16'd0, extent});
  endtask

  // Box 0 lies in the occupied half of brick 0, box 1 in unallocated space
  // and box 3 outside the map
  task automatic put_pose(input logic [31:0] number);
    put(header(OP_POSE, 8'd1, 16'd81));
    put(number);
    put_box(0.25, 0.25, 0.25, 0.05, 1'b0);
    put_box(20.0, 20.0, 20.0, 0.05, 1'b0);
    put_box(0.55, 0.25, 0.35, 0.10, 1'b1);
    put_box(-2.0, 0.25, 0.25, 0.05, 1'b0);
    put_box(0.15, 0.65, 0.45, 0.08, 1'b1);
    put_box(1.75, 0.35, 0.05, 0.20, 1'b0);
    put_box(0.05, 0.05, 0.05, 0.02, 1'b1);
    put_box(3.2, 6.4, 12.8, 0.30, 1'b1);
  endtask

  task automatic pose(input logic [31:0] number);
    put_pose(number);
    receive($sformatf("POSE %0d", number), header(OP_POSE, ST_OK, 16'd2));
    if (response.size() == 3) begin
      logic [31:0] result = response[2];
      if (response[1] !== number) error($sformatf("POSE %0d answered as %0d", number, response[1]));
      if (result[0] !== 1'b1 || result[1] !== 1'b0 || result[9:8] !== 2'b00 || result[11] !== 1'b1 ||
          result[25] !== 1'b1)
        error($sformatf("POSE %0d result %08h: box 0 hit, box 1 clear, box 3 outside expected",
                        number, result));
    end
  endtask

  // Six nodes from the root down to brick 0, whose slices are occupied in
  // voxel columns 0 to 3
  task automatic load_map();
    put(header(OP_LOAD_BEGIN, 8'd1, 16'd4));
    put(32'd10 << 10);
    put(32'd0);
    put(32'd0);
    put(32'd0);
    receive("LOAD_BEGIN", header(OP_LOAD_BEGIN, ST_OK, 16'd0));

    put(header(OP_MAP_NODES, 8'd0, 16'd7));
    put(32'd0);
    for (int node = 0; node < 5; node++) put(32'((node + 1) << 8 | 1));
    put(32'(1 << 21 | 1));
    receive("MAP_NODES", header(OP_MAP_NODES, ST_OK, 16'd0));

    put(header(OP_MAP_BRICK, 8'd0, 16'd17));
    put(32'd0);
    repeat (16) put(32'h0F0F0F0F);
    receive("MAP_BRICK", header(OP_MAP_BRICK, ST_OK, 16'd0));

    put(header(OP_MAP_COMMIT, 8'd0, 16'd2));
    put(32'd1);
    put(32'd6);
    receive("MAP_COMMIT", header(OP_MAP_COMMIT, ST_OK, 16'd0));
  endtask

  task automatic echo(input int length);
    put(header(OP_ECHO, 8'd0, 16'(length)));
    for (int index = 0; index < length; index++) put(32'h5EED0000 + index * 32'h01010101);
    receive("ECHO", header(OP_ECHO, ST_OK, 16'(length)));
    for (int index = 1; index < response.size(); index++)
      if (response[index] !== 32'h5EED0000 + (index - 1) * 32'h01010101)
        error($sformatf("ECHO word %0d is %08h", index - 1, response[index]));
  endtask

  // Records read back must be those the SDRAM holds
  task automatic trace_read(input logic [23:0] first, input int count);
    put(header(OP_TRACE_READ, 8'd0, 16'd2));
    put(32'(first));
    put(32'(count));
    receive("TRACE_READ", header(OP_TRACE_READ, ST_OK, 16'(count)));
    for (int index = 1; index < response.size(); index++) begin
      logic [23:0] address = first + 24'(index - 1);
      records_compared++;
      if (response[index] !== memory_word(address))
        error($sformatf("record at %06h read as %08h, SDRAM holds %08h", address, response[index],
                        memory_word(address)));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Traffic
  // ---------------------------------------------------------------------------
  logic [31:0] value;
  int          tries;

  initial begin
    // Link up LED, then the sync run
    while (led[2] !== 1'b1 && $realtime < 400000) @(posedge core_clk);
    if (led[2] !== 1'b1) error("link up LED not lit within 400 us");
    $display("  link up at %.3f us", $realtime / 1000);

    repeat (SYNC_RUN) put(SYNC_WORD);
    put(header(OP_SYNC, 8'd0, 16'd0));
    receive("SYNC", header(OP_SYNC, ST_OK, 16'd0));

    // Registers of the core and the shell
    read_register(32'h000, value);
    if (value !== 32'h564F5843) error($sformatf("ID read as %08h", value));
    read_register(32'h100, value);
    if (value !== dunbar_shell_pkg::SHELL_VERSION) error($sformatf("shell VERSION read as %08h", value));
    echo(5);

    // Map and a pose with no margin
    write_register(32'h018, 32'd0);
    load_map();
    pose(32'd1);
    read_register(32'h002, value);
    if (value[0] !== 1'b1 || value[15:8] !== 8'd1) error($sformatf("STATUS read as %08h", value));

    // Capture is armed once the SDRAM has been initialized, which the
    // status shows, because an arm while trace_up is low is ignored
    write_register(32'h025, 32'd256);
    tries = 0;
    do begin
      write_register(32'h020, 32'h181);
      read_register(32'h021, value);
      if (value[1:0] !== 2'd1) #20000;
    end while (value[1:0] !== 2'd1 && ++tries < 30 && traffic_errors == 0);
    if (value[1:0] !== 2'd1) error("capture never armed");
    $display("  capture armed at %.3f us", $realtime / 1000);

    // A pose under capture, then the register trigger
    pose(32'd2);
    write_register(32'h020, 32'h184);
    tries = 0;
    do read_register(32'h021, value);
    while (value[1:0] !== 2'd3 && ++tries < 50 && traffic_errors == 0);
    if (value[1:0] !== 2'd3) error($sformatf("capture not stopped, TRACE_STATUS %08h", value));
    if (trigger_out !== 1'b1) error("trigger_out low after the trigger");

    // Read back around the trigger record and from the start
    read_register(32'h026, value);
    trace_read(value[23:0] - 24'd100, 140);
    trace_read(24'd0, 64);
    read_register(32'h010, value);
    if (value !== 32'd2) error($sformatf("POSES_DONE read as %0d", value));
    echo(3);

    // Core lock lost for 2 us while a pose is in the lanes. The pose is
    // answered IN_RESET unless it finished first.
    put_pose(32'd3);
    while (host_pipe.size() != 0) @(posedge host_clk);
    #1000 core_lock_low = 1'b1;
    #2000 core_lock_low = 1'b0;
    receive("POSE 3 across the core reset", header(OP_POSE, ST_IN_RESET, 16'd0), header(OP_POSE, ST_OK, 16'd2));
    $display("  POSE 3 answered with header %08h", response[0]);
    while (led[2] !== 1'b1 && $realtime < 1000000) @(posedge core_clk);
    if (led[2] !== 1'b1) error("link up LED not lit again after the core reset");
    $display("  core back at %.3f us", $realtime / 1000);
    read_register(32'h000, value);
    if (value !== 32'h564F5843) error($sformatf("ID read as %08h after the core reset", value));
    echo(2);

    // Idle long enough for refreshes after the reads
    #20000;
    report();
  end

  // Stop at the first few unknown samples, since the run can only fail
  always @(unknown_total) if (unknown_total >= 10) report();

  initial begin
    #1000000;
    error("run not finished within 1 ms");
    report();
  end

  // ---------------------------------------------------------------------------
  // Report
  // ---------------------------------------------------------------------------
  task automatic report();
    string unknown_pins = "";
    int    failures;

    $display("  %-18s %-18s %10s %10s %10s", "pin", "checked at", "samples", "X samples", "X changes");
    for (int pin = 0; pin < PINS; pin++) begin
      $display("  %-18s %-18s %10d %10d %10d", pin_name[pin], pin_when[pin], samples[pin], unknown[pin],
               changes[pin]);
      if (unknown[pin] != 0 || changes[pin] != 0) begin
        if (unknown_pins != "") unknown_pins = {unknown_pins, ", "};
        unknown_pins = {unknown_pins, pin_name[pin], $sformatf(" from %.3f us", first_unknown[pin] / 1000)};
      end
    end
    $display("  commands with unknown address or bank bits that the command ignores: %0d", ignored_unknown);
    $display("  bridge chip: %0d words read by the FPGA, %0d written, %0d refused, TXE_N rose %0d times, RXF_N %0d, %0d resets",
             words_read, words_written, words_refused, txe_rises, rxf_rises, chip_resets);
    $display("  SDRAM: %0d LOAD MODE, %0d AUTO REFRESH, %0d ACTIVATE, %0d PRECHARGE, %0d WRITE, %0d READ",
             modes, refreshes, activates, precharges, writes, reads);
    $display("  host: %0d responses, %0d records compared", responses, records_compared);

    // Every stage of the SDRAM and the replay must have been reached
    if (modes == 0 || refreshes <= 8 || activates == 0 || precharges == 0 || writes == 0 || reads == 0)
      error("SDRAM initialization, refresh, reads or writes not all reached");
    if (txe_rises == 0 || words_refused == 0) error("TXE_N never refused a word");

    failures = unknown_total + traffic_errors + bus_faults;
    if (failures != 0) begin
      if (unknown_pins == "") unknown_pins = "no pin";
      $display("FAIL four-state top: %0d unknown samples and changes (%s), %0d traffic errors, %0d bus faults",
               unknown_total, unknown_pins, traffic_errors, bus_faults);
      $fatal(1);
    end
    $display("PASS four-state top: no unknown control output in %.1f us from configuration, %0d responses",
             $realtime / 1000, responses);
    $finish(0);
  endtask

endmodule
