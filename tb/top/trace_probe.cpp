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

void TraceBuffer::take(uint64_t entry, uint32_t record) {
  bool trigger = entry & kEntryTrigger;
  if (entry & kEntryRecord) {
    std::unique_ptr<Page>& page = pages_[write_address / kPage];
    if (!page) {
      page.reset(new Page);
      std::fill(page->known, page->known + kPage, false);
    }
    page->data[write_address % kPage]  = record;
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

  // Capture stream. The buffer holds the records rebuilt from the crossbar,
  // so that readback is compared with them rather than with the entries.
  uint64_t entry    = static_cast<uint64_t>(capture_entry);
  uint32_t expected = static_cast<uint32_t>(entry);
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

      if (!probe.expected_record(cycle, &expected)) {
        probe.error("record " + hex(entry) + " offered with no crossbar sample of core cycle " +
                    std::to_string(cycle - 2));
      } else {
        ++probe.records_compared;
        if ((expected & 7) != 7) {
          for (int bank = 0; bank < 8; ++bank) ++probe.codes_compared[expected >> (3 * bank) & 7];
          for (int lane = 0; lane < 4; ++lane) ++probe.states_compared[expected >> (24 + 2 * lane) & 3];
        }
        if (expected != static_cast<uint32_t>(entry)) {
          probe.error("record " + hex(entry) + " offered, the crossbar and lanes of core cycle " +
                      std::to_string(cycle - 2) + " give " + hex(expected));
        }
      }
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
    if (offer.taken) probe.buffer.take(entry, expected);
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

// ----------------------------------------------------------------------------
// Crossbar and lanes
// ----------------------------------------------------------------------------

bool TraceProbe::expected_record(uint64_t cycle, uint32_t* record) const {
  if (cycle < 2) return false;
  const CrossbarSample& grant_cycle = crossbar[(cycle - 2) % 8];
  const CrossbarSample& form_cycle  = crossbar[(cycle - 1) % 8];
  if (grant_cycle.cycle != cycle - 2 || form_cycle.cycle != cycle - 1) return false;

  // The marks bit acts in the cycle in which the record is formed
  if (grant_cycle.first_box && form_cycle.marks)
    *record = grant_cycle.sequence << 8 | 7;
  else
    *record = grant_cycle.record;
  return true;
}

void tb_crossbar_edge(int bank_request, int bank_grant, int lane_offer, int lane_grant, char lane_idle,
                      char lane_first_box, int scheduler_sequence, svBit marks_enabled) {
  TraceProbe&    probe   = trace_probe;
  const uint64_t cycle   = core_probe.cycles;
  const uint32_t request = static_cast<uint32_t>(bank_request);
  const uint32_t grant   = static_cast<uint32_t>(bank_grant);
  const uint32_t offer   = static_cast<uint32_t>(lane_offer);
  const uint32_t granted = static_cast<uint32_t>(lane_grant);

  // Bank codes from each bank's own requests
  uint32_t record     = 0;
  uint32_t lane_wins  = 0;
  bool     consistent = true;
  for (int bank = 0; bank < 8; ++bank) {
    uint32_t requests = request >> (4 * bank) & 15;
    uint32_t grants   = grant >> (4 * bank) & 15;
    int      count    = __builtin_popcount(requests);
    uint32_t code     = count == 0 ? 0 : count == 1 ? __builtin_ctz(requests) + 1 : 5;
    record |= code << (3 * bank);
    if ((grants & ~requests) || __builtin_popcount(grants) != (count ? 1 : 0)) consistent = false;
    for (int lane = 0; lane < 4; ++lane) {
      if ((requests >> lane & 1) != (offer >> (8 * lane + bank) & 1)) consistent = false;
      if ((grants >> lane & 1) != (granted >> (8 * lane + bank) & 1)) consistent = false;
      lane_wins |= (grants >> lane & 1) << (8 * lane + bank);
    }
  }

  // Lane states from each lane's own offers and the banks' grants
  for (int lane = 0; lane < 4; ++lane) {
    uint32_t offers = offer >> (8 * lane) & 0xFF;
    uint32_t wins   = lane_wins >> (8 * lane) & 0xFF;
    uint32_t state  = (lane_idle >> lane & 1) ? 0 : offers == 0 ? 1 : (offers & wins) ? 2 : 3;
    record |= state << (24 + 2 * lane);
  }

  if (!consistent && core_probe.rst_n && cycle > 1)
    probe.error("crossbar grants " + hex(grant) + " for requests " + hex(request) + ", lanes offer " +
                hex(offer) + " and see grants " + hex(granted));

  CrossbarSample& sample = probe.crossbar[cycle % 8];
  sample.cycle     = cycle;
  sample.record    = record;
  sample.first_box = lane_first_box != 0;
  sample.sequence  = static_cast<uint32_t>(scheduler_sequence) & 0xFFFFFF;
  sample.marks     = marks_enabled;
}

// ----------------------------------------------------------------------------
// Capture FIFO
// ----------------------------------------------------------------------------

void tb_capture_fifo_edge(svBit running, int write_pointer, int read_gray_seen, int read_pointer, svBit full,
                          svBit offered) {
  TraceProbe& probe = trace_probe;
  if (!running) return;

  uint32_t read_seen = 0;
  for (uint32_t gray = static_cast<uint32_t>(read_gray_seen); gray; gray >>= 1) read_seen ^= gray;
  int seen = static_cast<int>((static_cast<uint32_t>(write_pointer) - read_seen) & 1023);
  int fill = static_cast<int>((static_cast<uint32_t>(write_pointer) - static_cast<uint32_t>(read_pointer)) & 1023);
  if (seen > 512 || fill > 512) probe.error("capture FIFO holds " + std::to_string(fill) + " entries, " +
                                            std::to_string(seen) + " as its write side sees them");

  ++probe.fifo_cycles;
  probe.fifo_peak_seen = std::max(probe.fifo_peak_seen, seen);
  probe.fifo_peak      = std::max(probe.fifo_peak, fill);
  if (full && offered) ++probe.fifo_full_offers;
}
