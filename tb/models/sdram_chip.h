// ----------------------------------------------------------------------------
// sdram_chip.h: 64 MB x32 SDR SDRAM with protocol checks
// ----------------------------------------------------------------------------
#pragma once

#include <array>
#include <cstdint>
#include <limits>
#include <memory>
#include <string>
#include <vector>

namespace sdram {

// ----------------------------------------------------------------------------
// Organization and timing
// ----------------------------------------------------------------------------

constexpr int      kBanks   = 4;
constexpr int      kRows    = 8192;
constexpr int      kColumns = 512;

// Usual figures for a -7 speed grade (143 MHz at CAS latency 3), assumed,
// because no part number is fixed for the board
constexpr double   kClockMinCl3Ns   = 7.0;
constexpr double   kClockMinCl2Ns   = 10.0;
constexpr double   kActiveToReadNs  = 15.0;       // tRCD
constexpr double   kPrechargeNs     = 15.0;       // tRP
constexpr double   kActiveMinNs     = 42.0;       // tRAS min
constexpr double   kActiveMaxNs     = 100000.0;   // tRAS max
constexpr double   kRowCycleNs      = 63.0;       // tRC
constexpr double   kActiveToActiveNs = 14.0;      // tRRD
constexpr double   kWriteRecoveryNs = 14.0;       // tWR
constexpr double   kRefreshCycleNs  = 63.0;       // tRFC
constexpr double   kAccessNs        = 5.4;        // tAC at CAS latency 3
constexpr double   kOutputHoldNs    = 2.7;        // tOH
constexpr double   kHighZNs         = 5.4;        // tHZ
constexpr double   kInputSetupNs    = 1.5;        // tIS
constexpr double   kInputHoldNs     = 0.8;        // tIH
constexpr int      kModeCycles      = 2;          // tMRD
constexpr double   kPowerUpWaitNs   = 200000.0;
constexpr int      kRefreshRows     = 8192;
constexpr double   kRefreshPeriodNs = 64.0e6;

// Average refresh interval, 64 ms over 8,192 rows
constexpr double   kRefreshIntervalNs = kRefreshPeriodNs / kRefreshRows;

// Each minimum time is met when short by at most this much, which covers a
// clock within a few hundred ppm of its nominal period
constexpr double   kToleranceNs = 0.01;

// ----------------------------------------------------------------------------
// Board faults
// ----------------------------------------------------------------------------

// A pin held at one level on the board: a DQ line (stuck_dq), an address
// line (tied_address), so that rows or columns alias, or a bank address line
// (bank_address)
struct Fault {
  enum class Kind { stuck_dq, tied_address, bank_address };
  Kind kind  = Kind::stuck_dq;
  int  bit   = 0;
  bool level = false;
};

// Takes stuck_dq:BIT:LEVEL, tied_address:BIT:LEVEL or bank_address:BIT:LEVEL
// and throws std::invalid_argument for any other text
Fault       parse_fault(const std::string& text);
std::string fault_text(const Fault& fault);

// ----------------------------------------------------------------------------
// Chip
// ----------------------------------------------------------------------------

// Pin timing of the part
struct Timing {
  double access_ns      = kAccessNs;
  double output_hold_ns = kOutputHoldNs;
  double high_z_ns      = kHighZNs;
  double setup_ns       = kInputSetupNs;
  double hold_ns        = kInputHoldNs;
};

// Time from the last change of each pin group to the clock edge (before) and
// from the edge to its next change (after), as seen at the chip. Control is
// CKE, CS_N, RAS_N, CAS_N, WE_N and DQM, address is A and BA.
struct Margins {
  static constexpr double kSettled = std::numeric_limits<double>::infinity();
  double control_before_ns = kSettled;
  double control_after_ns  = kSettled;
  double address_before_ns = kSettled;
  double address_after_ns  = kSettled;
  double data_before_ns    = kSettled;
  double data_after_ns     = kSettled;
};

// A change of the chip's DQ output, made by the last edge for a time after it
struct Drive {
  double   at_ns = 0;
  uint8_t  lanes = 0;
  uint32_t value = 0;
  bool     word  = false;   // read data, not the undefined value around it
};

// FPGA outputs, sampled just before a rising edge of sdram_clk
struct Pins {
  bool     cke   = false;
  bool     cs_n  = true;
  bool     ras_n = true;
  bool     cas_n = true;
  bool     we_n  = true;
  uint8_t  ba    = 0;
  uint16_t a     = 0;
  uint8_t  dqm   = 0;
  uint32_t dq    = 0;
};

class Chip {
 public:
  Chip();

  // The refresh rule: the refreshes owed, one for every kRefreshIntervalNs
  // since initialization less the AUTO REFRESH commands given, may never
  // exceed this limit. The datasheet allows all 8,192 rows in a burst.
  int refresh_debt_limit = kRefreshRows;

  // Rising edge of sdram_clk. The margins are checked against the timing
  // only for the pins that the edge takes.
  void edge(const Pins& pins, double now_ns, const Margins& margins);
  void edge(const Pins& pins, double now_ns) { edge(pins, now_ns, Margins()); }

  Timing             timing;
  std::vector<Fault> faults;

  // In sweep mode a setup or hold violation corrupts what the chip takes
  // instead of being reported: control pins are taken as a NOP with every
  // byte masked, an address with every A and BA bit inverted and write data
  // inverted. The protocol violations that follow are only counted, until
  // the next restart.
  bool     sweep                 = false;
  uint64_t setup_hold_violations = 0;
  uint64_t corrupted_inputs      = 0;
  uint64_t violations_after_upset = 0;

  // DQ output in time, from access time after the edge before a word's data
  // edge to output hold after it, and the inverted word outside that window
  // while the output is on. The caller takes the changes and empties it.
  std::vector<Drive> drives;

  // The clock has become stable again after a reset of the SDRAM side, so
  // the contents are lost and a new initialization is required. While
  // holding is set the pins must be inactive.
  void restart(double now_ns);
  void hold_inactive(bool holding) { holding_ = holding; }

  // The clock pin moved once, as at a change of the board's delays, so the
  // next edge is not held to the clock period
  void clock_moved() { last_edge_ns_ = -1; }

  // Chip output after the last edge
  uint8_t  drive() const { return drive_; }
  uint32_t dq() const { return dq_out_; }

  // Bus value seen on DQ while the chip drove the given lanes with the given
  // value, for a contention check
  void bus_seen(uint32_t bus, uint32_t driven, uint8_t lanes);

  // A violation found outside the chip, reported with the chip's own
  void report(const std::string& text) { violation(text); }

  // Violations and statistics
  std::vector<std::string> violations;
  uint64_t violation_count     = 0;
  uint64_t uninitialized_reads = 0;
  uint64_t words_written       = 0;
  uint64_t words_read          = 0;
  uint64_t read_commands       = 0;
  uint64_t write_commands      = 0;
  uint64_t refreshes           = 0;
  uint64_t activates           = 0;
  uint64_t initializations     = 0;
  int      refresh_debt_peak   = 0;
  bool     initialized() const { return init_ == Init::done; }
  int      cas_latency() const { return cas_latency_; }
  int      burst_length() const { return burst_length_; }

  // Storage seen by a testbench
  bool peek(int bank, int row, int column, uint32_t* value) const;

 private:
  enum class Init { wait, precharged, done };

  struct Bank {
    bool     open            = false;
    int      row             = 0;
    double   activated_ns    = -1e18;
    double   precharged_ns   = -1e18;
    double   last_write_ns   = -1e18;   // last data word written
    int64_t  precharge_edge  = -1;      // auto precharge after a read burst
    bool     precharge_after_write = false;
    bool     open_too_long   = false;
  };

  struct Burst {
    bool    active     = false;
    int64_t first_edge = 0;
    int64_t end_edge   = 0;             // first edge after the burst
    int     bank       = 0;
    int     row        = 0;
    int     column     = 0;
    int     length     = 1;
    bool    auto_precharge = false;
  };

  struct Row {
    std::array<uint32_t, kColumns> data{};
    std::array<uint8_t, kColumns>  written{};
  };

  struct Word {
    uint8_t  lanes = 0;
    uint32_t value = 0;
  };

  void     violation(const std::string& text);
  bool     timing_violation(const char* group, double before_ns, double after_ns);
  Pins     tied(const Pins& pins) const;
  uint32_t stuck(uint32_t value) const;
  Word     read_word(int64_t data_edge, uint8_t dqm, bool count);
  void     schedule_drives(const Word& next);
  void     command(const Pins& pins);
  void     activate(const Pins& pins);
  void     read_write(const Pins& pins, bool write);
  void     precharge(int bank, bool all);
  void     refresh();
  void     load_mode(const Pins& pins);
  void     cut_bursts(int64_t read_from, int64_t write_from, int bank);
  void     write_beat(const Pins& pins, const Margins& margins);
  void     update_output();
  const Burst* read_beat(int64_t data_edge);
  void     auto_precharges();
  void     check_refresh();
  int      burst_column(const Burst& burst, int64_t beat) const;
  bool     since(double then_ns, double minimum_ns) const;
  Row&     row_storage(int bank, int row);

  std::vector<std::unique_ptr<Row>> rows_;
  std::array<Bank, kBanks> banks_;
  std::vector<Burst> reads_;                // the last READ and those still sending before its data
  Burst    write_;
  Init     init_          = Init::wait;
  int      init_refreshes = 0;
  double   stable_ns_     = 0;
  double   init_done_ns_  = 0;
  uint64_t service_refreshes_ = 0;
  int64_t  edge_          = -1;
  double   now_ns_        = 0;
  double   last_edge_ns_  = -1;
  double   refresh_ns_    = -1e18;
  int64_t  mode_edge_     = -1000;
  int64_t  last_activate_edge_ = -1000;
  double   last_activate_ns_   = -1e18;
  bool     cke_previous_  = false;
  bool     holding_       = false;
  bool     upset_         = false;    // a corrupted input since the last restart
  uint8_t  drive_         = 0;        // byte lanes driven
  uint32_t dq_out_        = 0;
  Word     held_;                     // word on the pins up to output hold after this edge
  std::array<uint8_t, 3> dqm_history_{};   // DQM at this edge and the two before

  // Mode register
  bool     mode_loaded_   = false;
  int      burst_length_  = 1;
  bool     interleaved_   = false;
  int      cas_latency_   = 3;
  bool     single_writes_ = false;
};

}  // namespace sdram
