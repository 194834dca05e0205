// ----------------------------------------------------------------------------
// session.cpp: checker session with link and reset recovery
// ----------------------------------------------------------------------------
#include "session.h"

#include <algorithm>
#include <cstdio>

namespace dunbar::host {

namespace {

constexpr uint32_t trace_arm_bit     = 1u << 0;
constexpr uint32_t trace_stop_bit    = 1u << 1;
constexpr uint32_t trace_fire_bit    = 1u << 2;
constexpr uint32_t trace_fire_enable = 1u << 7;
constexpr uint32_t trace_state_mask  = 0x3;
constexpr int      trace_stopped     = 3;
constexpr uint32_t trace_valid_bit   = 1u << 31;
constexpr uint32_t trace_address     = 0xFFFFFF;
constexpr uint32_t inject_armed      = 1u << 31;
constexpr size_t   receive_chunk     = 4096;

bool is_margin(uint32_t address) {
  return address >= reg_link_margin0 && address < reg_link_margin0 + link_margins;
}

bool writable(uint32_t address) {
  switch (address) {
    case reg_control:
    case reg_packet_timeout:
    case reg_drain_timeout:
    case reg_inject:
    case reg_trace_control:
    case reg_trace_pattern:
    case reg_trace_mask:
    case reg_trace_sequence:
    case reg_trace_post_count:
      return true;
    default:
      return is_margin(address);
  }
}

// Bits that act once (clears, arm, stop, trigger, injection) and are left
// out of the value kept for a replay
uint32_t one_shot_bits(uint32_t address) {
  switch (address) {
    case reg_control:       return 0x3;
    case reg_trace_control: return trace_arm_bit | trace_stop_bit | trace_fire_bit;
    case reg_inject:        return inject_armed;
    default:                return 0;
  }
}

// Bits of a written value that a later read shows
uint32_t readback_bits(uint32_t address) {
  switch (address) {
    case reg_control:          return 0;
    case reg_inject:           return ~inject_armed;
    case reg_trace_control:    return 0x1F0;
    case reg_trace_post_count: return 0xFFFFFF;
    default:                   return is_margin(address) ? margin_mask : 0xFFFFFFFFu;
  }
}

std::string hex(uint32_t value) {
  char text[16];
  std::snprintf(text, sizeof text, "0x%03X", value);
  return text;
}

}  // namespace

// ----------------------------------------------------------------------------
// Session start
// ----------------------------------------------------------------------------

// A link loss keeps the margins of an earlier host, so every margin is
// written and read back before the first pose.
Session::Session(Transport& transport, const SessionOptions& options)
    : transport_(transport), options_(options) {
  for (int n = 0; n < link_margins; ++n)
    margins_[n] = uint16_t(options_.margins[n].value_or(margin_reset) & margin_mask);

  transport_.force_link_loss();
  resync();

  std::vector<Entry> entries;
  for (int n = 0; n < link_margins; ++n) add_write(entries, reg_link_margin0 + n, margins_[n]);
  for (int n = 0; n < link_margins; ++n) entries.push_back(make_entry(reg_read_request(reg_link_margin0 + n)));
  run(entries);
  require_ok(entries);

  for (int n = 0; n < link_margins; ++n) {
    const uint32_t value = entries[link_margins + n].response->payload(0);
    if (value != margins_[n])
      throw Error("LINK_MARGIN" + std::to_string(n) + " reads " + hex(value) + " after writing " +
                  hex(margins_[n]));
  }
}

// ----------------------------------------------------------------------------
// Registers and margins
// ----------------------------------------------------------------------------

uint32_t Session::read_register(uint32_t address) {
  recoveries_ = 0;
  std::vector<Entry> entries = {make_entry(reg_read_request(address))};
  run(entries);
  require_ok(entries);
  return entries[0].response->payload(0);
}

void Session::write_register(uint32_t address, uint32_t value) {
  recoveries_ = 0;
  std::vector<Entry> entries;
  add_write(entries, address, value);
  run(entries);
  require_ok(entries);
}

void Session::set_margin(int link, uint16_t value) {
  if (link < 0 || link >= link_margins) throw Error("no LINK_MARGIN" + std::to_string(link));
  write_register(reg_link_margin0 + uint32_t(link), value & margin_mask);
}

uint16_t Session::margin(int link) {
  if (link < 0 || link >= link_margins) throw Error("no LINK_MARGIN" + std::to_string(link));
  return uint16_t(read_register(reg_link_margin0 + uint32_t(link)) & margin_mask);
}

// ----------------------------------------------------------------------------
// Map and poses
// ----------------------------------------------------------------------------

// The old map is invalid from the moment LOAD_BEGIN takes effect, so it is
// forgotten before the load and never reloaded after a failed one.
void Session::load_map(const MapImage& map) {
  recoveries_ = 0;
  const uint8_t number = uint8_t(map_number_ + 1);
  committed_.reset();
  map_number_ = number;

  std::vector<Entry> entries;
  for (Request& request : map_load_requests(number, map)) entries.push_back(make_entry(std::move(request)));
  run(entries, true);
  require_ok(entries);
  committed_ = map;
}

std::vector<PoseResult> Session::check_poses(const std::vector<PoseRecords>& poses) {
  recoveries_ = 0;
  std::vector<Entry> entries;
  entries.reserve(poses.size());
  for (const PoseRecords& records : poses) {
    const uint32_t sequence = next_sequence_++;
    Entry entry = make_entry(pose_request(map_number_, sequence, records), Kind::pose);
    entry.sequence = sequence;
    entries.push_back(std::move(entry));
  }
  run(entries);

  std::vector<PoseResult> results;
  results.reserve(poses.size());
  for (const Entry& entry : entries)
    if (entry.kind == Kind::pose) results.push_back({entry.sequence, entry.response->payload(1)});
  return results;
}

// ----------------------------------------------------------------------------
// Trace
// ----------------------------------------------------------------------------

void Session::trace_arm(const TraceSetup& setup) {
  recoveries_ = 0;
  std::vector<Entry> entries;
  add_write(entries, reg_trace_pattern, setup.pattern);
  add_write(entries, reg_trace_mask, setup.mask);
  add_write(entries, reg_trace_sequence, setup.sequence);
  add_write(entries, reg_trace_post_count, setup.post_count);
  add_write(entries, reg_trace_control, setup.control | trace_arm_bit);
  run(entries);
  require_ok(entries);
}

// The trigger bit acts only with the register source enabled, so the
// enable is written with it and kept.
void Session::trace_fire() {
  write_register(reg_trace_control, trace_control_ | trace_fire_enable | trace_fire_bit);
}

void Session::trace_stop() { write_register(reg_trace_control, trace_control_ | trace_stop_bit); }

TraceStatus Session::trace_status() {
  recoveries_ = 0;
  std::vector<Entry> entries;
  for (uint32_t address : {reg_trace_status, reg_trace_trigger_addr, reg_trace_write_addr, reg_trace_dropped})
    entries.push_back(make_entry(reg_read_request(address)));
  run(entries);
  require_ok(entries);

  TraceStatus status{};
  status.raw = entries[0].response->payload(0);
  status.state = int(status.raw & trace_state_mask);
  const uint32_t trigger = entries[1].response->payload(0);
  status.trigger_valid = (trigger & trace_valid_bit) != 0;
  status.trigger_address = trigger & trace_address;
  status.write_address = entries[2].response->payload(0) & trace_address;
  status.dropped = entries[3].response->payload(0);

  // An armed capture that reads idle was ended by a reset that no request
  // met, and one that reads stopped is complete. The model transport gives
  // no capture state, so nothing is concluded from it there.
  if (!transport_.trace_contents()) return status;
  if (capture_armed_ && status.state == 0) {
    capture_armed_ = false;
    capture_lost_ = true;
  } else if (capture_armed_ && status.state == trace_stopped) {
    capture_armed_ = false;
    capture_lost_ = false;
  }
  return status;
}

bool Session::capture_lost() const { return capture_lost_; }

std::vector<uint32_t> Session::trace_read(uint32_t first, uint32_t count) {
  const TraceStatus status = trace_status();
  if (capture_lost_) throw Error("trace readback refused: the capture was lost in a reset");
  if (status.state != trace_stopped || !status.trigger_valid)
    throw Error("trace readback refused: TRACE_STATUS " + hex(status.raw) + " and TRACE_TRIGGER_ADDR " +
                (status.trigger_valid ? "valid" : "not valid"));
  if (!transport_.trace_contents()) throw Error("trace readback refused: the transport has no trace contents");

  recoveries_ = 0;
  std::vector<Entry> entries;
  for (uint32_t done = 0; done < count; done += trace_read_limit)
    entries.push_back(make_entry(trace_read_request((first + done) & trace_address,
                                                    std::min(trace_read_limit, count - done))));
  const int resets = stats_.core_resets;
  run(entries);
  require_ok(entries);

  // A core reset during the readback leaves the trace unit idle, so records
  // read after it are not trusted.
  if (stats_.core_resets != resets) {
    capture_lost_ = true;
    throw Error("trace readback stopped: the core was reset during it");
  }

  // The first filler word after an OK header ends the records read
  std::vector<uint32_t> records;
  for (const Entry& entry : entries) {
    if (entry.kind != Kind::request) continue;
    const Response& response = *entry.response;
    for (size_t i = 1; i < response.words.size(); ++i) {
      if (response.words[i] == filler_word) return records;
      records.push_back(response.words[i]);
    }
  }
  return records;
}

const SessionStats& Session::stats() const { return stats_; }

// ----------------------------------------------------------------------------
// Requests in flight
// ----------------------------------------------------------------------------

Session::Entry Session::make_entry(Request request, Kind kind) {
  Entry entry;
  entry.request = std::move(request);
  entry.kind = kind;
  entry.margins = margins_;
  return entry;
}

// The margins that a resend writes back are those in force before the write,
// so the entry takes them before the write is remembered.
void Session::add_write(std::vector<Entry>& entries, uint32_t address, uint32_t value) {
  entries.push_back(make_entry(reg_write_request(address, value)));
  if (is_margin(address))
    margins_[address - reg_link_margin0] = uint16_t(value & margin_mask);
  else if (address == reg_trace_control)
    trace_control_ = value & ~one_shot_bits(address);
  if (writable(address) && !is_margin(address) && address != reg_control)
    registers_[address] = value & ~one_shot_bits(address);
}

// A write that the chip refuses is not kept for a replay
void Session::require_ok(const std::vector<Entry>& entries) {
  for (const Entry& entry : entries) {
    if (entry.kind != Kind::request || entry.response->status == Status::ok) continue;
    const Request& request = entry.request;
    if (request.opcode() == Opcode::reg_write) registers_.erase(request.words[1]);
    std::string what = opcode_name(uint8_t(request.opcode()));
    if (request.opcode() == Opcode::reg_read || request.opcode() == Opcode::reg_write) what += " " + hex(request.words[1]);
    throw Error(what + " answered " + status_name(entry.response->status));
  }
}

void Session::count_recovery(const char* cause) {
  if (++recoveries_ > options_.max_recoveries)
    throw Error(std::string("no progress after ") + std::to_string(options_.max_recoveries) +
                " recoveries, last one after " + cause);
}

// Sync run, then the SYNC answer must be the first word. Anything else, or
// nothing within the timeout, declares the loss again.
void Session::resync() {
  for (;;) {
    if (transport_.link_state() == LinkState::lost) transport_.acknowledge_link_loss();
    transport_.write(sync_sequence());

    std::vector<uint32_t> words;
    const size_t received = transport_.read(words, 1, options_.response_timeout_us);
    if (transport_.link_state() == LinkState::lost) {
      count_recovery("a link loss during the sync run");
      stats_.link_losses++;
      continue;
    }
    if (received == 1 && words[0] == sync_request().words[0]) return;

    count_recovery(received ? "a word other than the SYNC answer" : "no SYNC answer");
    transport_.force_link_loss();
  }
}

// Requests are kept pipelined up to max_in_flight. Recovery requests are
// appended to entries behind those of the caller. A link loss or a timeout
// runs the sync and the resend, and an IN_RESET answer stops sending until
// every answer owed has arrived, then replays the registers and the map.
void Session::run(std::vector<Entry>& entries, bool load) {
  std::deque<size_t> order;
  for (size_t i = 0; i < entries.size(); ++i) order.push_back(i);
  std::deque<size_t> flight;
  std::vector<uint32_t> received;
  bool reset_seen = false;
  int probes = 0;

  while (!order.empty() || !flight.empty()) {

    // Link loss
    if (transport_.link_state() == LinkState::lost) {
      stats_.link_losses++;
      count_recovery("a link loss");
      resync();
      flight.clear();
      received.clear();
      if (reset_seen) replay_owed_ = true;
      reset_seen = false;
      recover(entries, order, true, load);
      continue;
    }

    // Send
    std::vector<uint32_t> words;
    while (!reset_seen && !order.empty() && flight.size() < max_in_flight) {
      if (!flight.empty() && (entries[flight.back()].kind == Kind::verify ||
                              entries[flight.back()].kind == Kind::probe))
        break;
      const size_t index = order.front();
      order.pop_front();
      if (entries[index].answered) continue;
      const std::vector<uint32_t>& request = entries[index].request.words;
      words.insert(words.end(), request.begin(), request.end());
      entries[index].sent = true;
      flight.push_back(index);
    }
    if (!words.empty()) transport_.write(words);
    if (flight.empty()) continue;

    // Receive
    // Answers that arrived whole before a link loss are kept, so that
    // their requests are not resent
    const size_t count = transport_.read(received, receive_chunk, options_.response_timeout_us);
    const bool lost = transport_.link_state() == LinkState::lost;
    if (count == 0 && !lost) {
      transport_.force_link_loss();
      continue;
    }

    size_t used = 0;
    while (!flight.empty() && used < received.size()) {
      const size_t index = flight.front();
      const size_t length = answer_length(entries[index].request, received[used]);
      if (received.size() - used < length) break;
      Response response = parse_response(
          entries[index].request,
          std::vector<uint32_t>(received.begin() + long(used), received.begin() + long(used + length)));
      used += length;
      flight.pop_front();

      // Requests that reach the bridge before the core side is out of reset
      // are answered IN_RESET, so the probe is repeated until it passes.
      if (entries[index].kind == Kind::probe && response.status == Status::in_reset) {
        if (++probes > reset_probes) throw Error("core still in reset after " + std::to_string(reset_probes) + " probes");
        order.push_front(index);
        continue;
      }
      if (!accept(entries, index, std::move(response))) reset_seen = true;
    }
    received.erase(received.begin(), received.begin() + long(used));
    if (lost) continue;
    if (flight.empty() && !received.empty())
      throw Error(std::to_string(received.size()) + " words received beyond every answer owed");

    // Core reset
    if (reset_seen && flight.empty()) {
      stats_.core_resets++;
      count_recovery("a core reset");
      reset_seen = false;
      recover(entries, order, false, load);
    }
  }
  replay_owed_ = false;

  for (const Entry& entry : entries)
    if (!entry.answered && (entry.kind == Kind::request || entry.kind == Kind::pose))
      throw Error(std::string(opcode_name(uint8_t(entry.request.opcode()))) + " left without an answer");
}

// Returns false when the answer shows a core reset: IN_RESET, a pose against
// a map that the session had committed answered map not valid or mismatch,
// or a map packet answered NOT_LOADING inside a load.
bool Session::accept(std::vector<Entry>& entries, size_t index, Response response) {
  Entry& entry = entries[index];
  if (response.status == Status::in_reset) return false;

  switch (entry.kind) {
    case Kind::pose: {
      const uint8_t reason = result_reason(response.payload(1));
      if (committed_ && (reason & (reason_invalid | reason_mismatch))) return false;
      if (entry.answered) return true;   // duplicate of a result already kept
      break;
    }
    case Kind::verify: {
      Entry& write = entries[entry.target];
      const uint32_t address = write.request.words[1];
      const uint32_t value = write.request.words[2];
      if (response.status == Status::ok && one_shot_bits(address) == 0 &&
          ((response.payload(0) ^ value) & readback_bits(address)) == 0) {
        write.answered = true;
        write.response = Response{Opcode::reg_write, Status::ok, {make_header(Opcode::reg_write, 0, 0)}};
      }
      break;
    }
    case Kind::probe:
    case Kind::recovery:
      if (response.status != Status::ok)
        throw Error(std::string("recovery ") + opcode_name(uint8_t(entry.request.opcode())) + " answered " +
                    status_name(response.status));
      break;
    case Kind::request:
      if (response.status == Status::not_loading) return false;
      if (response.status == Status::ok && entry.request.opcode() == Opcode::reg_write &&
          entry.request.words[1] == reg_trace_control && (entry.request.words[2] & trace_arm_bit)) {
        capture_armed_ = true;
      }
      break;
  }

  entry.answered = true;
  entry.response = std::move(response);
  return true;
}

// The resend list holds every request of the call that has no answer, in
// order. Ahead of it go the margins in force when its first request was
// first sent, after a core reset every other register the host set, and the
// map when a load was open or the reset cleared it. A link loss during the
// replay of a core reset repeats the replay.
void Session::recover(std::vector<Entry>& entries, std::deque<size_t>& order, bool link_loss, bool load) {
  order.clear();
  const bool core_reset = !link_loss || replay_owed_;
  replay_owed_ = core_reset;

  // Load restart
  if (load) {
    for (Entry& entry : entries)
      if (entry.kind == Kind::request) entry.answered = false;
    stats_.map_reloads++;
  }

  std::vector<size_t> resend;
  for (size_t i = 0; i < entries.size(); ++i)
    if (entries[i].kind != Kind::recovery && entries[i].kind != Kind::verify && !entries[i].answered)
      resend.push_back(i);
  const std::array<uint16_t, 8> margins = resend.empty() ? margins_ : entries[resend.front()].margins;

  // Margins and registers
  std::vector<Entry> prefix;
  if (core_reset) prefix.push_back(make_entry(reg_read_request(reg_id), Kind::probe));
  for (int n = 0; n < link_margins; ++n)
    prefix.push_back(make_entry(reg_write_request(reg_link_margin0 + n, margins[n]), Kind::recovery));
  if (core_reset) {
    if (capture_armed_) {
      capture_armed_ = false;
      capture_lost_ = true;
    }
    for (const auto& [address, value] : registers_)
      prefix.push_back(make_entry(reg_write_request(address, value), Kind::recovery));
    stats_.register_replays += int(prefix.size()) - 1;
  }

  // Map reload after a core reset
  if (core_reset && !load && committed_) {
    for (Request& request : map_load_requests(map_number_, *committed_))
      prefix.push_back(make_entry(std::move(request), Kind::recovery));
    stats_.map_reloads++;
  }

  for (Entry& entry : prefix) {
    entries.push_back(std::move(entry));
    order.push_back(entries.size() - 1);
  }

  // Resend list, with a readback ahead of each register write whose answer
  // a link loss lost, because the write may have been carried out
  for (size_t index : resend) {
    const Entry& entry = entries[index];
    if (entry.kind == Kind::pose && entry.sent) stats_.resent_poses++;
    if (link_loss && !load && entry.request.opcode() == Opcode::reg_write && !is_margin(entry.request.words[1])) {
      Entry verify = make_entry(reg_read_request(entry.request.words[1]), Kind::verify);
      verify.target = index;
      entries.push_back(std::move(verify));
      order.push_back(entries.size() - 1);
    }
    order.push_back(index);
  }
}

}  // namespace dunbar::host
