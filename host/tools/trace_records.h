// ----------------------------------------------------------------------------
// trace_records.h: trace record file, decoding, listing and VCD
// ----------------------------------------------------------------------------
#pragma once

#include <cstdint>
#include <fstream>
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

struct TraceHeader {
  uint32_t                first   = 0;
  std::optional<uint32_t> trigger;         // address, or TRACE_TRIGGER_ADDR as read
  std::optional<uint32_t> write_address;   // TRACE_WRITE_ADDR as read
  std::optional<uint32_t> dropped;         // TRACE_DROPPED as read
  bool                    entries = false; // a line holds a capture entry
  uint64_t                lines   = 0;     // lines that are not comments
};

// A line of eight hex digits is a buffer record, a line of nine a capture
// entry of 36 bits. Anything else is kept as text and decodes to an error.
struct TraceLine {
  int         number = 0;
  bool        entry  = false;
  bool        parsed = false;
  uint64_t    value  = 0;
  std::string text;
};

// A first pass over the file gives the header, so that the lines can then be
// decoded one at a time whatever the size of the capture.
TraceHeader read_trace_header(const std::string& path);

class TraceLines {
 public:
  explicit TraceLines(const std::string& path);
  bool next(TraceLine& line);

 private:
  std::ifstream in_;
  int           number_ = 0;
};

void write_trace_header(std::ostream& out, const TraceHeader& header);
void write_trace_record(std::ostream& out, uint32_t record);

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

class TraceDecoder {
 public:
  explicit TraceDecoder(const TraceHeader& header);
  TraceStep decode(const TraceLine& line);

  int                             errors() const { return errors_; }
  const std::vector<std::string>& notes() const { return notes_; }

 private:
  std::optional<uint32_t>  trigger_address_;
  uint32_t                 address_         = 0;
  bool                     trigger_pending_ = false;
  uint64_t                 cycle_           = 0;
  int                      errors_          = 0;
  std::vector<std::string> notes_;
};

// ----------------------------------------------------------------------------
// Listing and VCD
// ----------------------------------------------------------------------------

class ListingWriter {
 public:
  ListingWriter(std::ostream& out, const TraceHeader& header, const std::vector<std::string>& notes);
  void write(const TraceStep& step);

 private:
  std::ostream& out_;
  int           width_;
};

class VcdWriter {
 public:
  VcdWriter(std::ostream& out, const TraceHeader& header, uint32_t period_ns);
  void write(const TraceStep& step);
  void finish();

 private:
  struct Signal {
    std::string scope, name, code, value;
    int         width = 1;
  };
  size_t add(const std::string& scope, const std::string& name, int width);

  std::ostream&            out_;
  bool                     entries_;
  uint32_t                 period_;
  uint64_t                 time_ = 0;
  std::vector<Signal>      signals_;
  std::vector<std::string> next_;
  size_t record_ = 0, trigger_ = 0, mark_ = 0, sequence_ = 0, error_ = 0, capture_ = 0, start_ = 0, end_ = 0;
  size_t grant_[TRACE_BANKS]{}, lane_[TRACE_BANKS]{}, conflict_[TRACE_BANKS]{}, state_[TRACE_LANES]{};
};

}  // namespace dunbar::tools
