// ----------------------------------------------------------------------------
// trace_probe.cpp: trace port monitor and expected SDRAM buffer
// ----------------------------------------------------------------------------
#include <algorithm>
#include <cstdio>

#include "Vtb_top__Dpi.h"
#include "core_probe.h"

TraceProbe trace_probe;

namespace {

constexpr size_t   kErrorsKept   = 20;
constexpr uint32_t kAddressMask  = TraceBuffer::kRecords - 1;

std::string hex(uint64_t value) {
  char text[24];
  std::snprintf(text, sizeof text, "0x%09llX", static_cast<unsigned long long>(value));
  return text;
}

bool is_start(uint64_t entry) { return !(entry & kEntryRecord) && (entry & kEntryStart); }
bool is_end(uint64_t entry) { return !(entry & kEntryRecord) && (entry & kEntryEnd); }

}  // namespace

// ----------------------------------------------------------------------------
// Records
// ----------------------------------------------------------------------------

std::string record_fault(uint32_t record, bool marks_allowed) {
  if ((record & 7) == 7) {
    if (!marks_allowed) return "mark record with pose marks disabled";
    if (record & 0xF8) return "mark record with reserved bits 7:3 set";
    return "";
  }
  for (int bank = 0; bank < 8; ++bank) {
    uint32_t code = record >> (3 * bank) & 7;
    if (code > 5) return "bank " + std::to_string(bank) + " code " + std::to_string(code);
  }
  return "";
}

// ----------------------------------------------------------------------------
// Expected buffer
// ----------------------------------------------------------------------------

TraceBuffer::TraceBuffer() : pages_(kRecords / kPage) {}

void TraceBuffer::reset_state() {
  write_address   = 0;
  trigger_address = 0;
  trigger_valid   = false;
  wrapped         = false;
  ended           = false;
  number          = 0;
  records         = 0;
}

void TraceBuffer::forget() {
  for (std::unique_ptr<Page>& page : pages_) page.reset();
}

bool TraceBuffer::record(uint32_t address, uint32_t* value) const {
  address &= kAddressMask;
  const std::unique_ptr<Page>& page = pages_[address / kPage];
  if (!page || !page->known[address % kPage]) return false;
  *value = page->data[address % kPage];
  return true;
}

void TraceBuffer::take(uint64_t entry) {
  bool trigger = entry & kEntryTrigger;
  if (entry & kEntryRecord) {
    std::unique_ptr<Page>& page = pages_[write_address / kPage];
    if (!page) {
      page.reset(new Page);
      std::fill(page->known, page->known + kPage, false);
    }
    page->data[write_address % kPage]  = static_cast<uint32_t>(entry);
    page->known[write_address % kPage] = true;
    if (trigger) {
      trigger_address = write_address;
      trigger_valid   = true;
    }
    write_address = (write_address + 1) & kAddressMask;
    if (write_address == 0) wrapped = true;
    ++records;
    return;
  }

  if (entry & kEntryStart) {
    reset_state();
    number = static_cast<int>(entry & 15);
  }
  if (trigger) {
    trigger_address = write_address;
    trigger_valid   = true;
  }
  if (entry & kEntryEnd) {
    number = static_cast<int>(entry & 15);
    ended  = true;
  }
}

// ----------------------------------------------------------------------------
// Probe
// ----------------------------------------------------------------------------

void TraceProbe::error(const std::string& text) {
  if (errors.size() < kErrorsKept) {
    char stamp[40];
    std::snprintf(stamp, sizeof stamp, "core cycle %llu: ", static_cast<unsigned long long>(core_probe.cycles));
    errors.push_back(stamp + text);
  }
}

bool TraceProbe::up_during(uint64_t from, uint64_t to, bool level) const {
  // Level at from, then any change up to to
  bool at = false;
  for (uint64_t cycle : up_changes) {
    if (cycle > from) break;
    at = !at;
  }
  if (at == level) return true;
  for (uint64_t cycle : up_changes)
    if (cycle > from && cycle <= to) return true;
  return false;
}

void tb_trace_edge(svBit trigger_in, svBit trigger_out, svBit trace_up, svBit capture_valid,
                   svBit capture_ready, long long capture_entry, svBit snapshot_valid,
                   long long snapshot, svBit read_valid, svBit read_ready, long long read_command,
                   svBit record_valid, svBit record_ready, int record_data) {
  TraceProbe&    probe = trace_probe;
  const uint64_t cycle = core_probe.cycles;
  const bool     rst_n = core_probe.rst_n;
  (void)record_data;

  // The first edge samples the random start values of a two-state simulation
  if (cycle <= 1) return;

  // A core reset makes the SDRAM side forget its capture state, and records
  // still in the capture FIFO of an unfinished capture are lost
  if (!rst_n) {
    if (probe.capturing || !probe.buffer.ended) probe.buffer.forget();
    probe.buffer.reset_state();
    probe.buffer.ended = true;
    probe.capturing    = false;
    probe.trigger_pending = false;
    probe.last_number  = -1;
    if (capture_valid && capture_ready && cycle > 1) probe.error("capture entry taken in core reset");
  }

  // An SDRAM reset returns capture to idle and leaves the buffer undefined.
  // trace_up also reads low while the core is reset, which loses nothing.
  if (static_cast<bool>(trace_up) != probe.trace_up) {
    probe.up_changes.push_back(cycle);
    probe.trace_up = trace_up;
    if (!trace_up && rst_n) {
      probe.buffer.forget();
      probe.buffer.reset_state();
    }
  }
  if (!trace_up && capture_valid && capture_ready) probe.error("capture entry taken while trace_up is low");

  // Capture stream
  uint64_t entry = static_cast<uint64_t>(capture_entry);
  if (capture_valid && rst_n) {
    CaptureOffer offer{cycle, entry, static_cast<bool>(capture_ready)};
    bool         record = entry & kEntryRecord;

    if (is_start(entry)) {
      if (!offer.taken) {
        ++probe.waiting_start;
      } else {
        int number = static_cast<int>(entry & 15);
        if (probe.last_number >= 0 && number != ((probe.last_number + 1) & 15))
          probe.error("start marker of capture " + std::to_string(number) + " after capture " +
                      std::to_string(probe.last_number));
        probe.last_number        = number;
        probe.marker_wait_cycles = probe.waiting_start;
        probe.waiting_start      = 0;
        probe.refused_records    = 0;
        probe.gaps               = 0;
        probe.trigger_pending    = false;
        probe.capturing          = true;
        probe.offers.clear();
        ++probe.starts;
      }
    } else if (record) {
      if (!probe.capturing) probe.error("record " + hex(entry) + " offered outside a capture");
      std::string fault = record_fault(static_cast<uint32_t>(entry), probe.pose_marks);
      if (!fault.empty()) probe.error("record " + hex(entry) + ": " + fault);
      if (!offer.taken) ++probe.refused_records;
    } else if (!is_end(entry)) {
      probe.error("marker " + hex(entry) + " neither start nor end");
    }

    // The trigger flag of a dropped record moves to the next entry offered
    bool flagged = entry & kEntryTrigger;
    if (!is_start(entry) || offer.taken) {
      if (probe.trigger_pending && !flagged) probe.error("trigger flag of a dropped record lost");
      probe.trigger_pending = flagged && record && !offer.taken;
    }

    if (probe.capturing && probe.offers.size() < probe.offers_limit) probe.offers.push_back(offer);
    if (offer.taken) probe.buffer.take(entry);
    if (is_end(entry) && offer.taken) {
      probe.capturing = false;
      ++probe.ends;
    }
  } else if (probe.capturing && rst_n && trace_up) {
    ++probe.gaps;
  }

  // Records go on being offered, and refused, until the core has seen
  // trace_up fall
  if (!trace_up && !capture_valid) probe.capturing = false;

  // Snapshots: once the SDRAM side reports the current capture ended, its
  // fields must agree with the entries it took
  if (snapshot_valid && rst_n) {
    uint64_t value = static_cast<uint64_t>(snapshot);
    ++probe.snapshots;
    bool ended  = value >> 54 & 1;
    int  number = static_cast<int>(value >> 50 & 15);
    const TraceBuffer& buffer = probe.buffer;
    if (ended && buffer.ended && number == buffer.number && value != probe.snapshot) {
      ++probe.snapshots_checked;
      uint32_t write_address   = value & kAddressMask;
      uint32_t trigger_address = value >> 24 & kAddressMask;
      bool     trigger_valid   = value >> 48 & 1;
      bool     wrapped         = value >> 49 & 1;
      if (write_address != buffer.write_address || trigger_valid != buffer.trigger_valid ||
          (trigger_valid && trigger_address != buffer.trigger_address) || wrapped != buffer.wrapped)
        probe.error("snapshot " + hex(value) + " of ended capture " + std::to_string(number) +
                    " disagrees: write address " + std::to_string(buffer.write_address) +
                    ", trigger " + std::to_string(buffer.trigger_valid) + " at " +
                    std::to_string(buffer.trigger_address) + ", wrapped " + std::to_string(buffer.wrapped));
    }
    probe.snapshot = value;
  }

  // Trigger pins
  if (trigger_in && rst_n) probe.trigger_in_cycles.push_back(cycle);
  if (trigger_out && !probe.trigger_out) probe.trigger_out_rises.push_back(cycle);
  probe.trigger_out = trigger_out;

  // Reads
  if (read_valid && read_ready) {
    if (!rst_n) probe.error("read command taken in core reset");
    probe.read_commands.emplace_back(cycle, static_cast<uint64_t>(read_command));
  }
  if (record_valid && record_ready) ++probe.records_received;
}
