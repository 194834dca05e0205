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

TraceFile read_trace_file(const std::string& path) {
  std::ifstream in(path);
  if (!in) throw std::runtime_error("cannot read " + path);

  TraceFile   file;
  std::string text;
  int         number = 0;
  while (std::getline(in, text)) {
    ++number;
    const std::string line = trim(text);
    if (line.empty()) continue;

    // Header comments name a key and a hex value, other comments are free
    if (line[0] == '#') {
      std::istringstream words(line.substr(1));
      std::string        key, value_text;
      uint64_t           value = 0;
      if (!(words >> key >> value_text) || !parse_hex(value_text, value) || value > 0xFFFFFFFFull) continue;
      if (key == "first") file.first = uint32_t(value) & TRACE_ADDRESS;
      if (key == "trigger") file.trigger = uint32_t(value);
      if (key == "write") file.write_address = uint32_t(value);
      if (key == "dropped") file.dropped = uint32_t(value);
      continue;
    }

    TraceLine entry;
    entry.number = number;
    entry.text   = line;
    entry.entry  = line.size() == 9;
    entry.parsed = (line.size() == 8 || line.size() == 9) && all_hex(line);
    if (entry.parsed) entry.value = std::stoull(line, nullptr, 16);
    file.lines.push_back(entry);
  }
  return file;
}

void write_trace_file(const std::string& path, const TraceFile& file) {
  std::ofstream out(path);
  if (!out) throw std::runtime_error("cannot write " + path);
  out << "# first " << hex(file.first, 6) << "\n";
  if (file.trigger) out << "# trigger " << hex(*file.trigger, 8) << "\n";
  if (file.write_address) out << "# write " << hex(*file.write_address, 8) << "\n";
  if (file.dropped) out << "# dropped " << hex(*file.dropped, 8) << "\n";
  for (const TraceLine& line : file.lines) out << hex(line.value, line.entry ? 9 : 8) << "\n";
  out.flush();
  if (!out) throw std::runtime_error("cannot write " + path);
}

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

TraceDecode decode_trace(const TraceFile& file) {
  TraceDecode trace;
  uint32_t    address = file.first;
  bool        trigger_pending = false;

  // The header gives the trigger address alone or TRACE_TRIGGER_ADDR as read.
  // A readback needs a valid trigger, so bit 31 is not checked.
  std::optional<uint32_t> trigger_address;
  if (file.trigger) {
    trigger_address = *file.trigger & TRACE_ADDRESS;
    if (*file.trigger & TRIGGER_DROPPED)
      trace.notes.push_back("the trigger record was dropped, the trigger marks the first record after it");
  }
  if (file.dropped && *file.dropped != 0)
    trace.notes.push_back(std::to_string(*file.dropped) +
                          " records were dropped, so time counts records rather than core cycles after a drop");

  uint64_t cycle = 0;
  for (const TraceLine& line : file.lines) {
    TraceStep step;
    step.line   = line.number;
    step.parsed = line.parsed;
    step.entry  = line.entry;
    step.value  = line.value;
    step.cycle  = cycle++;

    // An unparsed line stands in the place of a record
    if (!line.parsed) {
      step.decoded.error         = "not a record or entry: \"" + line.text + "\"";
      step.decoded.takes_address = true;
    } else if (line.entry) {
      trace.entries = true;
      step.decoded  = decode_entry(line.value);
    } else {
      step.decoded = decode_record(uint32_t(line.value));
    }

    // Addresses as the SDRAM side takes them. A marker applies start, then
    // trigger, and its trigger goes to the next record.
    Decoded& decoded = step.decoded;
    if (decoded.start) {
      address         = 0;
      trigger_pending = false;
    }
    if (!decoded.takes_address && decoded.trigger) trigger_pending = true;
    step.address = address;
    if (decoded.takes_address) {
      if (trigger_pending) decoded.trigger = true;
      trigger_pending = false;
      if (trigger_address && *trigger_address == address) decoded.trigger = true;
      address = (address + 1) & TRACE_ADDRESS;
    }

    if (decoded.kind == RecordKind::error) ++trace.errors;
    trace.steps.push_back(step);
  }
  return trace;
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

void write_listing(std::ostream& out, const TraceDecode& trace) {
  for (const std::string& note : trace.notes) out << "# note: " << note << "\n";
  const int width = trace.entries ? 9 : 8;
  out << "# address    cycle  " << std::string(size_t(width - 6), ' ') << "record  type\n";

  for (const TraceStep& step : trace.steps) {
    const Decoded& decoded = step.decoded;
    char           head[64];
    const std::string address = decoded.takes_address ? hex(step.address, 6) : "------";
    std::string       value   = step.parsed ? hex(step.value, step.entry ? 9 : 8) : std::string(size_t(width), '-');
    value.insert(0, size_t(width) - value.size(), ' ');
    std::snprintf(head, sizeof head, "  %s %8llu  %s  ", address.c_str(),
                  static_cast<unsigned long long>(step.cycle), value.c_str());
    out << head << describe(decoded);
    if (decoded.kind == RecordKind::error) out << " (line " << step.line << ")";
    out << "\n";
  }
}

// ----------------------------------------------------------------------------
// VCD
// ----------------------------------------------------------------------------

namespace {

struct Signal {
  std::string scope, name, code, value;
  int         width = 1;
};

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

void write_vcd(std::ostream& out, const TraceDecode& trace, uint32_t period_ns) {
  std::vector<Signal> signals;
  auto add = [&](const std::string& scope, const std::string& name, int width) {
    signals.push_back({scope, name, code_for(signals.size()), "", width});
    return signals.size() - 1;
  };

  // Signal table
  const size_t record   = add("", "record", 32);
  const size_t trigger  = add("", "trigger", 1);
  const size_t mark     = add("", "pose_mark", 1);
  const size_t sequence = add("", "pose_sequence", 24);
  const size_t error    = add("", "error", 1);
  size_t       capture = 0, start = 0, end = 0;
  if (trace.entries) {
    capture = add("", "capture", 4);
    start   = add("", "start", 1);
    end     = add("", "end", 1);
  }
  size_t grant[TRACE_BANKS], granted_lane[TRACE_BANKS], conflict[TRACE_BANKS], lane_state[TRACE_LANES];
  for (int bank = 0; bank < TRACE_BANKS; ++bank) {
    const std::string scope = "bank" + std::to_string(bank);
    grant[bank]        = add(scope, "grant", 1);
    granted_lane[bank] = add(scope, "lane", 2);
    conflict[bank]     = add(scope, "conflict", 1);
  }
  for (int lane = 0; lane < TRACE_LANES; ++lane) lane_state[lane] = add("lane" + std::to_string(lane), "state", 2);

  // Header
  out << "$timescale 1ns $end\n$scope module trace $end\n";
  std::string scope;
  for (const Signal& signal : signals) {
    if (signal.scope != scope) {
      if (!scope.empty()) out << "$upscope $end\n";
      if (!signal.scope.empty()) out << "$scope module " << signal.scope << " $end\n";
      scope = signal.scope;
    }
    out << "$var wire " << signal.width << " " << signal.code << " " << signal.name;
    if (signal.width > 1) out << " [" << signal.width - 1 << ":0]";
    out << " $end\n";
  }
  if (!scope.empty()) out << "$upscope $end\n";
  out << "$upscope $end\n$enddefinitions $end\n";

  std::vector<std::string> next(signals.size());
  for (size_t i = 0; i < signals.size(); ++i) next[i] = unknown(signals[i].width);
  next[sequence] = unknown(24);
  if (trace.entries) next[capture] = unknown(4);

  uint64_t time = 0;
  for (const TraceStep& step : trace.steps) {
    const Decoded& decoded = step.decoded;

    // Values of this step; the pose sequence and capture number hold
    const bool record_line = step.parsed && (!step.entry || (step.value & ENTRY_RECORD));
    next[record]  = record_line ? bits(decoded.record, 32) : unknown(32);
    next[trigger] = decoded.trigger ? "1" : "0";
    next[mark]    = decoded.kind == RecordKind::mark ? "1" : "0";
    next[error]   = decoded.kind == RecordKind::error ? "1" : "0";
    if (decoded.kind == RecordKind::mark) next[sequence] = bits(decoded.sequence, 24);
    if (trace.entries) {
      next[start] = decoded.start ? "1" : "0";
      next[end]   = decoded.end ? "1" : "0";
      if (decoded.capture >= 0) next[capture] = bits(uint64_t(decoded.capture), 4);
    }

    // Grants and lane states exist only in cycle records
    const bool cycle = decoded.kind == RecordKind::cycle;
    for (int bank = 0; bank < TRACE_BANKS; ++bank) {
      const int code = decoded.bank[bank];
      next[grant[bank]]        = !cycle ? "x" : code ? "1" : "0";
      next[conflict[bank]]     = !cycle ? "x" : code == 5 ? "1" : "0";
      next[granted_lane[bank]] = !cycle ? "xx" : code == 0 ? "zz" : code == 5 ? "xx" : bits(uint64_t(code - 1), 2);
    }
    for (int lane = 0; lane < TRACE_LANES; ++lane)
      next[lane_state[lane]] = cycle ? bits(uint64_t(decoded.lane[lane]), 2) : "xx";

    // Changes only, every value at time zero
    std::string changes;
    for (size_t i = 0; i < signals.size(); ++i) {
      if (next[i] == signals[i].value) continue;
      signals[i].value = next[i];
      changes += signals[i].width == 1 ? next[i] + signals[i].code + "\n"
                                       : "b" + next[i] + " " + signals[i].code + "\n";
    }
    if (time == 0) {
      out << "#0\n$dumpvars\n" << changes << "$end\n";
    } else if (!changes.empty()) {
      out << "#" << time << "\n" << changes;
    }
    time += period_ns;
  }
  out << "#" << time << "\n";
}

}  // namespace dunbar::tools
