// ----------------------------------------------------------------------------
// bridge_chip.h: 245-style synchronous FIFO bridge chip model
// ----------------------------------------------------------------------------
#pragma once

#include <cstdint>
#include <deque>
#include <random>
#include <string>
#include <vector>

class BridgeChip {
 public:
  // FPGA outputs, sampled just before a rising edge of the chip's clock
  struct Inputs {
    bool     oe_n    = true;
    bool     rd_n    = true;
    bool     wr_n    = true;
    bool     reset_n = true;
    bool     siwu_n  = true;
    uint32_t data    = 0;
    uint8_t  be      = 0xF;
  };

  // A data line held at a level (stuck) or two data lines crossed (swap) on
  // the board, in one direction or both. Crossed lines in both directions
  // undo each other on a round trip, so an echo does not see them.
  struct Fault {
    enum class Kind { stuck, swap };
    enum class Direction { both, fpga_to_host, host_to_fpga };
    Kind      kind      = Kind::stuck;
    Direction direction = Direction::both;
    int       bit       = 0;
    int       other     = 0;       // second line of a swap
    bool      level     = false;   // level of a stuck line
  };

  // Takes stuck:BIT:LEVEL or swap:BIT:BIT, each with an optional
  // :fpga_to_host or :host_to_fpga, and throws std::invalid_argument for any
  // other text
  static Fault       parse_fault(const std::string& text);
  static std::string fault_text(const Fault& fault);

  // USB service of the two buffers. A burst moves one word a cycle, and a gap
  // moves none. With stall set, both buffers are small and the gaps long, so
  // RXF_N and TXE_N toggle often.
  struct Config {
    size_t rx_capacity = 1024;
    size_t tx_capacity = 1024;
    int    burst_min   = 64;
    int    burst_max   = 256;
    int    gap_min     = 0;
    int    gap_max     = 4;
    int    reset_hold  = 32;
    bool   stall       = false;
    std::vector<Fault> faults;
  };

  BridgeChip(const Config& config, uint64_t seed);

  void configure(const Config& config) { config_ = config; }
  const Config& config() const { return config_; }

  // Rising edge of CLK
  void edge(const Inputs& in);

  // RESET_N acts at once, with or without a clock. It empties both buffers
  // but not the host's pipe.
  void reset_pin(bool low);

  // Chip outputs after the last edge
  bool     rxf_n() const { return rxf_n_; }
  bool     txe_n() const { return txe_n_; }
  uint32_t read_data() const;

  // Host side. host_to_chip is the host's USB pipe, whose words keep arriving
  // after a chip reset until the host itself drops them.
  std::deque<uint32_t> host_to_chip;
  std::deque<uint32_t> chip_to_host;
  bool                 host_reads   = true;
  bool                 host_writes  = true;

  // Buffers
  size_t rx_level() const { return rx_buffer_.size(); }
  size_t tx_level() const { return tx_buffer_.size(); }
  void   purge();

  // Counters
  uint64_t words_read      = 0;
  uint64_t words_received  = 0;
  uint64_t words_written   = 0;
  uint64_t words_lost      = 0;
  uint64_t words_purged    = 0;
  uint64_t resets          = 0;
  uint64_t edges           = 0;
  uint64_t txe_toggles     = 0;
  uint64_t rxf_toggles     = 0;
  bool     in_reset        = false;
  std::vector<std::string> violations;

  // Receive buffer and words received when RESET_N last fell
  std::vector<uint32_t> rx_at_reset;
  uint64_t              received_at_reset = 0;

 private:
  struct Service {
    int  left    = 0;
    bool in_gap  = true;
  };
  bool     service_step(Service& service);
  void     violation(const std::string& text);
  uint32_t faulted(uint32_t data, Fault::Direction direction) const;

  Config                config_;
  std::mt19937_64       random_;
  std::deque<uint32_t>  rx_buffer_;
  std::deque<uint32_t>  tx_buffer_;
  Service               rx_service_;
  Service               tx_service_;
  bool                  rxf_n_      = true;
  bool                  txe_n_      = true;
  bool                  last_oe_n_  = true;
  int                   reset_left_ = 0;
  int                   rx_hold_    = 0;
  int                   txe_high_left_ = 0;
};
