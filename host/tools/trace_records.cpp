// ----------------------------------------------------------------------------
// trace_records.cpp: trace record file, decoding, listing and VCD
// ----------------------------------------------------------------------------
#include "trace_records.h"

#include <cctype>
#include <cstdio>
#include <fstream>
#include <sstream>
#include <stdexcept>

namespace dunbar::tools {

namespace {

std::string hex(uint64_t value, int digits) {
  char text[24];
  std::snprintf(text, sizeof text, "%0*llx", digits, static_cast<unsigned long long>(value));
  return text;
}

std::string trim(const std::string& text) {
  size_t first = text.find_first_not_of(" \t\r");
  if (first == std::string::npos) return "";
  size_t last = text.find_last_not_of(" \t\r");
  return text.substr(first, last - first + 1);
}

bool all_hex(const std::string& text) {
  for (char c : text)
    if (!std::isxdigit(static_cast<unsigned char>(c))) return false;
  return !text.empty();
}

bool parse_hex(const std::string& text, uint64_t& value) {
  std::string digits = text;
  if (digits.size() > 2 && digits[0] == '0' && (digits[1] == 'x' || digits[1] == 'X')) digits = digits.substr(2);
  if (digits.size() > 16 || !all_hex(digits)) return false;
  value = std::stoull(digits, nullptr, 16);
  return true;
}

}  // namespace

// ----------------------------------------------------------------------------
// Record file
// ----------------------------------------------------------------------------

TraceHeader read_trace_header(const std::string& path) {
  std::ifstream in(path);
  if (!in) throw std::runtime_error("cannot read " + path);

  // Header comments name a key and a hex value, other comments are free
  TraceHeader header;
  std::string text;
  while (std::getline(in, text)) {
    const std::string line = trim(text);
    if (line.empty()) continue;
    if (line[0] != '#') {
      header.entries |= line.size() == 9;
      ++header.lines;
      continue;
    }

    std::istringstream words(line.substr(1));
    std::string        key, value_text;
    uint64_t           value = 0;
    if (!(words >> key >> value_text) || !parse_hex(value_text, value) || value > 0xFFFFFFFFull) continue;
    if (key == "first") header.first = uint32_t(value) & TRACE_ADDRESS;
    if (key == "trigger") header.trigger = uint32_t(value);
    if (key == "write") header.write_address = uint32_t(value);
    if (key == "dropped") header.dropped = uint32_t(value);
  }
  if (in.bad()) throw std::runtime_error("cannot read " + path);
  return header;
}

TraceLines::TraceLines(const std::string& path) : in_(path) {
  if (!in_) throw std::runtime_error("cannot read " + path);
}

bool TraceLines::next(TraceLine& entry) {
  std::string text;
  while (std::getline(in_, text)) {
    ++number_;
    const std::string line = trim(text);
    if (line.empty() || line[0] == '#') continue;

    entry.number = number_;
    entry.entry  = line.size() == 9;
    entry.parsed = (line.size() == 8 || line.size() == 9) && all_hex(line);
    entry.value  = entry.parsed ? std::stoull(line, nullptr, 16) : 0;
    entry.text   = entry.parsed ? "" : line;
    return true;
  }
  return false;
}

void write_trace_header(std::ostream& out, const TraceHeader& header) {
  out << "# first " << hex(header.first, 6) << "\n";
  if (header.trigger) out << "# trigger " << hex(*header.trigger, 8) << "\n";
  if (header.write_address) out << "# write " << hex(*header.write_address, 8) << "\n";
  if (header.dropped) out << "# dropped " << hex(*header.dropped, 8) << "\n";
}

void write_trace_record(std::ostream& out, uint32_t record) { out << hex(record, 8) << "\n"; }

// ----------------------------------------------------------------------------
// Decoding
// ----------------------------------------------------------------------------

Decoded decode_record(uint32_t record) {
  Decoded decoded;
  decoded.record        = record;
  decoded.takes_address = true;

  if (record == TRACE_FILLER) {
    decoded.error = "filler word, the read was cut short";
    return decoded;
  }

  if ((record & 7) == 7) {
    if (record & 0xF8) {
      decoded.error = "mark record with reserved bits 7:3 set (" + hex(record >> 3 & 31, 2) + ")";
      return decoded;
    }
    decoded.kind     = RecordKind::mark;
    decoded.sequence = record >> 8;
    return decoded;
  }

  for (int bank = 0; bank < TRACE_BANKS; ++bank) {
    decoded.bank[bank] = int(record >> (3 * bank) & 7);
    if (decoded.bank[bank] > 5) {
      decoded.error = "bank " + std::to_string(bank) + " code " + std::to_string(decoded.bank[bank]);
      return decoded;
    }
  }
  for (int lane = 0; lane < TRACE_LANES; ++lane) decoded.lane[lane] = int(record >> (24 + 2 * lane) & 3);
  decoded.kind = RecordKind::cycle;
  return decoded;
}

Decoded decode_entry(uint64_t entry) {
  const bool trigger = entry & ENTRY_TRIGGER;
  if (entry & ENTRY_RECORD) {
    Decoded decoded = decode_record(uint32_t(entry));
    decoded.trigger = trigger;
    if (decoded.kind != RecordKind::error && (entry & (ENTRY_START | ENTRY_END))) {
      decoded.kind  = RecordKind::error;
      decoded.error = "record entry with a marker flag";
    }
    return decoded;
  }

  Decoded decoded;
  decoded.record  = uint32_t(entry);
  decoded.start   = entry & ENTRY_START;
  decoded.end     = entry & ENTRY_END;
  decoded.trigger = trigger;
  decoded.capture = int(entry & 15);
  if (decoded.start)
    decoded.kind = RecordKind::start;
  else if (decoded.end)
    decoded.kind = RecordKind::end;
  else if (decoded.trigger)
    decoded.kind = RecordKind::trigger_marker;
  else
    decoded.error = "marker with no flag set";
  return decoded;
}

TraceDecoder::TraceDecoder(const TraceHeader& header) : address_(header.first) {
  // The header gives the trigger address alone or TRACE_TRIGGER_ADDR as read.
  // A readback needs a valid trigger, so bit 31 is not checked.
  if (header.trigger) {
    trigger_address_ = *header.trigger & TRACE_ADDRESS;
    if (*header.trigger & TRIGGER_DROPPED)
      notes_.push_back("the trigger record was dropped, the trigger marks the first record after it");
  }
  if (header.dropped && *header.dropped != 0)
    notes_.push_back(std::to_string(*header.dropped) +
                     " records were dropped, so time counts records rather than core cycles after a drop");
}

TraceStep TraceDecoder::decode(const TraceLine& line) {
  TraceStep step;
  step.line   = line.number;
  step.parsed = line.parsed;
  step.entry  = line.entry;
  step.value  = line.value;
  step.cycle  = cycle_++;

  // An unparsed line stands in the place of a record
  if (!line.parsed) {
    step.decoded.error         = "not a record or entry: \"" + line.text + "\"";
    step.decoded.takes_address = true;
  } else if (line.entry) {
    step.decoded = decode_entry(line.value);
  } else {
    step.decoded = decode_record(uint32_t(line.value));
  }

  // Addresses as the SDRAM side takes them. A marker applies start, then
  // trigger, and its trigger goes to the next record.
  Decoded& decoded = step.decoded;
  if (decoded.start) {
    address_         = 0;
    trigger_pending_ = false;
  }
  if (!decoded.takes_address && decoded.trigger) trigger_pending_ = true;
  step.address = address_;
  if (decoded.takes_address) {
    if (trigger_pending_) decoded.trigger = true;
    trigger_pending_ = false;
    if (trigger_address_ && *trigger_address_ == address_) decoded.trigger = true;
    address_ = (address_ + 1) & TRACE_ADDRESS;
  }

  if (decoded.kind == RecordKind::error) ++errors_;
  return step;
}

// ----------------------------------------------------------------------------
// Listing
// ----------------------------------------------------------------------------

namespace {

const char BANK_SYMBOL[] = ".0123C";
const char LANE_SYMBOL[] = "ibgs";

std::string describe(const Decoded& decoded) {
  std::string text;
  switch (decoded.kind) {
    case RecordKind::cycle:
      text = "cycle   banks";
      for (int bank = 0; bank < TRACE_BANKS; ++bank) text += std::string(" ") + BANK_SYMBOL[decoded.bank[bank]];
      text += "  lanes";
      for (int lane = 0; lane < TRACE_LANES; ++lane) text += std::string(" ") + LANE_SYMBOL[decoded.lane[lane]];
      break;
    case RecordKind::mark:
      text = "mark    pose " + hex(decoded.sequence, 6);
      break;
    case RecordKind::start:
    case RecordKind::end:
    case RecordKind::trigger_marker:
      text = "marker ";
      if (decoded.start) text += " start";
      if (decoded.end) text += " end";
      text += " capture " + std::to_string(decoded.capture);
      break;
    case RecordKind::error:
      text = "error   " + decoded.error;
      break;
  }
  if (decoded.trigger) text += "  trigger";
  return text;
}

}  // namespace

ListingWriter::ListingWriter(std::ostream& out, const TraceHeader& header, const std::vector<std::string>& notes)
    : out_(out), width_(header.entries ? 9 : 8) {
  for (const std::string& note : notes) out_ << "# note: " << note << "\n";
  out_ << "# address    cycle  " << std::string(size_t(width_ - 6), ' ') << "record  type\n";
}

void ListingWriter::write(const TraceStep& step) {
  const Decoded&    decoded = step.decoded;
  const std::string address = decoded.takes_address ? hex(step.address, 6) : "------";
  std::string       value   = step.parsed ? hex(step.value, step.entry ? 9 : 8) : std::string(size_t(width_), '-');
  value.insert(0, size_t(width_) - value.size(), ' ');

  char head[64];
  std::snprintf(head, sizeof head, "  %s %8llu  %s  ", address.c_str(), static_cast<unsigned long long>(step.cycle),
                value.c_str());
  out_ << head << describe(decoded);
  if (decoded.kind == RecordKind::error) out_ << " (line " << step.line << ")";
  out_ << "\n";
}

// ----------------------------------------------------------------------------
// VCD
// ----------------------------------------------------------------------------

namespace {

std::string code_for(size_t index) {
  std::string code;
  do {
    code += char('!' + index % 94);
    index /= 94;
  } while (index);
  return code;
}

std::string bits(uint64_t value, int width) {
  std::string text;
  for (int bit = width - 1; bit >= 0; --bit) text += (value >> bit & 1) ? '1' : '0';
  return text;
}

std::string unknown(int width) { return std::string(size_t(width), 'x'); }

}  // namespace

size_t VcdWriter::add(const std::string& scope, const std::string& name, int width) {
  signals_.push_back({scope, name, code_for(signals_.size()), "", width});
  next_.push_back(unknown(width));
  return signals_.size() - 1;
}

VcdWriter::VcdWriter(std::ostream& out, const TraceHeader& header, uint32_t period_ns)
    : out_(out), entries_(header.entries), period_(period_ns) {
  // Signal table
  record_   = add("", "record", 32);
  trigger_  = add("", "trigger", 1);
  mark_     = add("", "pose_mark", 1);
  sequence_ = add("", "pose_sequence", 24);
  error_    = add("", "error", 1);
  if (entries_) {
    capture_ = add("", "capture", 4);
    start_   = add("", "start", 1);
    end_     = add("", "end", 1);
  }
  for (int bank = 0; bank < TRACE_BANKS; ++bank) {
    const std::string scope = "bank" + std::to_string(bank);
    grant_[bank]    = add(scope, "grant", 1);
    lane_[bank]     = add(scope, "lane", 2);
    conflict_[bank] = add(scope, "conflict", 1);
  }
  for (int lane = 0; lane < TRACE_LANES; ++lane) state_[lane] = add("lane" + std::to_string(lane), "state", 2);

  // Header
  out_ << "$timescale 1ns $end\n$scope module trace $end\n";
  std::string scope;
  for (const Signal& signal : signals_) {
    if (signal.scope != scope) {
      if (!scope.empty()) out_ << "$upscope $end\n";
      if (!signal.scope.empty()) out_ << "$scope module " << signal.scope << " $end\n";
      scope = signal.scope;
    }
    out_ << "$var wire " << signal.width << " " << signal.code << " " << signal.name;
    if (signal.width > 1) out_ << " [" << signal.width - 1 << ":0]";
    out_ << " $end\n";
  }
  if (!scope.empty()) out_ << "$upscope $end\n";
  out_ << "$upscope $end\n$enddefinitions $end\n";
}

void VcdWriter::write(const TraceStep& step) {
  const Decoded& decoded = step.decoded;

  // Values of this step, the pose sequence and capture number held
  const bool record_line = step.parsed && (!step.entry || (step.value & ENTRY_RECORD));
  next_[record_]  = record_line ? bits(decoded.record, 32) : unknown(32);
  next_[trigger_] = decoded.trigger ? "1" : "0";
  next_[mark_]    = decoded.kind == RecordKind::mark ? "1" : "0";
  next_[error_]   = decoded.kind == RecordKind::error ? "1" : "0";
  if (decoded.kind == RecordKind::mark) next_[sequence_] = bits(decoded.sequence, 24);
  if (entries_) {
    next_[start_] = decoded.start ? "1" : "0";
    next_[end_]   = decoded.end ? "1" : "0";
    if (decoded.capture >= 0) next_[capture_] = bits(uint64_t(decoded.capture), 4);
  }

  // Grants and lane states exist only in cycle records
  const bool cycle = decoded.kind == RecordKind::cycle;
  for (int bank = 0; bank < TRACE_BANKS; ++bank) {
    const int code = decoded.bank[bank];
    next_[grant_[bank]]    = !cycle ? "x" : code ? "1" : "0";
    next_[conflict_[bank]] = !cycle ? "x" : code == 5 ? "1" : "0";
    next_[lane_[bank]]     = !cycle ? "xx" : code == 0 ? "zz" : code == 5 ? "xx" : bits(uint64_t(code - 1), 2);
  }
  for (int lane = 0; lane < TRACE_LANES; ++lane)
    next_[state_[lane]] = cycle ? bits(uint64_t(decoded.lane[lane]), 2) : "xx";

  // Changes only, every value at time zero
  std::string changes;
  for (size_t i = 0; i < signals_.size(); ++i) {
    if (next_[i] == signals_[i].value) continue;
    signals_[i].value = next_[i];
    changes += signals_[i].width == 1 ? next_[i] + signals_[i].code + "\n"
                                      : "b" + next_[i] + " " + signals_[i].code + "\n";
  }
  if (time_ == 0) {
    out_ << "#0\n$dumpvars\n" << changes << "$end\n";
  } else if (!changes.empty()) {
    out_ << "#" << time_ << "\n" << changes;
  }
  time_ += period_;
}

void VcdWriter::finish() { out_ << "#" << time_ << "\n"; }

}  // namespace dunbar::tools
