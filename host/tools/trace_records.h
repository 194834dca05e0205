// ----------------------------------------------------------------------------
// trace_records.h: trace record file, decoding, listing and VCD
// ----------------------------------------------------------------------------
#pragma once

#include <cstdint>
#include <optional>
#include <ostream>
#include <string>
#include <vector>

namespace dunbar::tools {

constexpr uint32_t TRACE_RECORDS    = 1u << 24;
constexpr uint32_t TRACE_ADDRESS    = TRACE_RECORDS - 1;
constexpr uint32_t TRACE_FILLER     = 0xDEADDEAD;
constexpr uint32_t TRIGGER_DROPPED  = 1u << 30;
constexpr int      TRACE_BANKS      = 8;
constexpr int      TRACE_LANES      = 4;

// Capture entry bits above the 32-bit record
constexpr uint64_t ENTRY_RECORD  = 1ull << 32;
constexpr uint64_t ENTRY_TRIGGER = 1ull << 33;
constexpr uint64_t ENTRY_START   = 1ull << 34;
constexpr uint64_t ENTRY_END     = 1ull << 35;

// ----------------------------------------------------------------------------
// Record file
// ----------------------------------------------------------------------------

// A line of eight hex digits is a buffer record, a line of nine a capture
// entry of 36 bits. Anything else is kept as text and decodes to an error.
struct TraceLine {
  int         number = 0;
  bool        entry  = false;
  bool        parsed = false;
  uint64_t    value  = 0;
  std::string text;
};

struct TraceFile {
  uint32_t                first = 0;
  std::optional<uint32_t> trigger;        // address, or TRACE_TRIGGER_ADDR as read
  std::optional<uint32_t> write_address;  // TRACE_WRITE_ADDR as read
  std::optional<uint32_t> dropped;        // TRACE_DROPPED as read
  std::vector<TraceLine>  lines;
};

TraceFile read_trace_file(const std::string& path);
void      write_trace_file(const std::string& path, const TraceFile& file);

// ----------------------------------------------------------------------------
// Decoding
// ----------------------------------------------------------------------------

enum class RecordKind { cycle, mark, start, end, trigger_marker, error };

// Bank code 0 idle, 1-4 lane code - 1 alone, 5 conflict. Lane state 0 idle,
// 1 busy, 2 granted, 3 offering and refused.
struct Decoded {
  RecordKind  kind = RecordKind::error;
  uint32_t    record = 0;
  int         bank[TRACE_BANKS]{};
  int         lane[TRACE_LANES]{};
  uint32_t    sequence = 0;      // mark
  int         capture  = -1;     // marker
  bool        start    = false;
  bool        end      = false;
  bool        trigger  = false;  // trigger record or trigger flag
  bool        takes_address = false;
  std::string error;
};

Decoded decode_record(uint32_t record);
Decoded decode_entry(uint64_t entry);

// One listing line and one VCD step per file line. Time advances one core
// period a line, which counts core cycles only while no record was dropped.
struct TraceStep {
  int      line    = 0;
  bool     parsed  = false;
  bool     entry   = false;
  uint64_t value   = 0;
  uint32_t address = 0;
  uint64_t cycle   = 0;
  Decoded  decoded;
};

struct TraceDecode {
  std::vector<TraceStep> steps;
  bool                   entries = false;
  int                    errors  = 0;
  std::vector<std::string> notes;
};

TraceDecode decode_trace(const TraceFile& file);

void write_listing(std::ostream& out, const TraceDecode& trace);
void write_vcd(std::ostream& out, const TraceDecode& trace, uint32_t period_ns);

}  // namespace dunbar::tools
