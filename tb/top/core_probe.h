// ----------------------------------------------------------------------------
// core_probe.h: core port events seen by the top-level testbench
// ----------------------------------------------------------------------------
#pragma once

#include <cstdint>
#include <memory>
#include <string>
#include <utility>
#include <vector>

struct CoreProbe {
  uint64_t cycles             = 0;
  bool     rst_n              = false;
  bool     link_up            = false;
  bool     ever_up            = false;
  uint64_t link_drops         = 0;
  uint64_t drop_cycle         = 0;
  uint64_t reset_release      = 0;    // cycle of the first edge with rst_n high
  uint64_t first_accept_after = 0;    // cycles from release to the first request word
  bool     accept_seen        = true;
  uint64_t accepts            = 0;
  uint64_t accepts_in_reset   = 0;
  uint64_t link_faults        = 0;
  uint64_t responses          = 0;
  uint64_t response_offers    = 0;
  int      log_words          = 0;

  void clear_link_history() {
    link_drops = 0;
    ever_up    = link_up;
  }
};

extern CoreProbe core_probe;

// ----------------------------------------------------------------------------
// Trace ports
// ----------------------------------------------------------------------------

// Capture entry flags above the 32 data bits
constexpr uint64_t kEntryRecord  = 1ull << 32;
constexpr uint64_t kEntryTrigger = 1ull << 33;
constexpr uint64_t kEntryStart   = 1ull << 34;
constexpr uint64_t kEntryEnd     = 1ull << 35;

struct CaptureOffer {
  uint64_t cycle = 0;
  uint64_t entry = 0;
  bool     taken = false;
};

// Buffer contents and capture state that the SDRAM side must hold, built from
// the entries that the capture FIFO took
class TraceBuffer {
 public:
  static constexpr uint32_t kRecords = 1u << 24;

  TraceBuffer();
  // A record entry stores the given record at the write address
  void take(uint64_t entry, uint32_t record);
  void reset_state();
  void forget();
  bool record(uint32_t address, uint32_t* value) const;

  uint32_t write_address   = 0;
  uint32_t trigger_address = 0;
  bool     trigger_valid   = false;
  bool     wrapped         = false;
  bool     ended           = false;
  int      number          = 0;
  uint64_t records         = 0;

 private:
  static constexpr uint32_t kPage = 4096;
  struct Page {
    uint32_t data[kPage];
    bool     known[kPage];
  };
  std::vector<std::unique_ptr<Page>> pages_;
};

// Record of one core cycle as the crossbar and lanes show it
struct CrossbarSample {
  uint64_t cycle      = ~0ull;
  uint32_t record     = 0;
  bool     first_box  = false;
  uint32_t sequence   = 0;
  bool     marks      = false;
};

struct TraceProbe {
  bool                  trace_up = false;
  std::vector<uint64_t> up_changes;          // core cycles at which trace_up changed

  // Capture stream of the current capture, from its start marker
  std::vector<CaptureOffer> offers;
  size_t   offers_limit       = size_t(1) << 22;
  bool     capturing          = false;
  uint64_t refused_records    = 0;
  uint64_t marker_wait_cycles = 0;
  uint64_t waiting_start      = 0;
  uint64_t gaps               = 0;
  uint64_t starts             = 0;
  uint64_t ends               = 0;
  int      last_number        = -1;
  bool     trigger_pending    = false;
  bool     pose_marks         = false;       // set by the case while marks are enabled
  std::vector<std::string> errors;

  // Trigger pins at the core
  std::vector<uint64_t> trigger_in_cycles;
  std::vector<uint64_t> trigger_out_rises;
  bool                  trigger_out = false;

  // Status snapshots and reads
  uint64_t snapshots          = 0;
  uint64_t snapshot           = 0;
  uint64_t snapshots_checked  = 0;
  std::vector<std::pair<uint64_t, uint64_t>> read_commands;   // cycle, command
  uint64_t records_received   = 0;

  // Records against the crossbar and lanes two cycles before their offer
  CrossbarSample crossbar[8];
  uint64_t records_compared   = 0;
  uint64_t codes_compared[8]  = {};
  uint64_t states_compared[4] = {};

  // Capture FIFO: places filled as its write side sees them, and in fact
  uint64_t fifo_cycles        = 0;
  int      fifo_peak_seen     = 0;
  int      fifo_peak          = 0;
  uint64_t fifo_full_offers   = 0;

  TraceBuffer buffer;

  // The record that the entry offered in the given core cycle must carry
  bool expected_record(uint64_t cycle, uint32_t* record) const;

  void error(const std::string& text);
  // trace_up at some cycle of [from, to]
  bool up_during(uint64_t from, uint64_t to, bool level) const;
};

extern TraceProbe trace_probe;

// Empty when the word is a well-formed cycle or mark record
std::string record_fault(uint32_t record, bool marks_allowed);
