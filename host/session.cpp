// ----------------------------------------------------------------------------
// session.cpp: checker session with link and reset recovery
// ----------------------------------------------------------------------------
#include "session.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <limits>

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
constexpr double   infinite          = std::numeric_limits<double>::infinity();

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
  if (is_shell_address(address)) {
    const ShellRegister* shell = find_shell_register(address);
    return shell ? shell->kept : 0;
  }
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
    : transport_(transport), options_(options), window_(derive_window(options.stream)) {
  for (int n = 0; n < link_margins; ++n)
    margins_[n] = uint16_t(options_.margins[n].value_or(margin_reset) & margin_mask);

  transport_.force_link_loss();
  resync();

  std::vector<uint64_t> requests;
  for (int n = 0; n < link_margins; ++n) requests.push_back(add_write(reg_link_margin0 + n, margins_[n]));
  for (int n = 0; n < link_margins; ++n) requests.push_back(add(reg_read_request(reg_link_margin0 + n)));
  const std::vector<Response> responses = call(requests);

  for (int n = 0; n < link_margins; ++n) {
    const uint32_t value = responses[link_margins + n].payload(0);
    if (value != margins_[n])
      throw Error("LINK_MARGIN" + std::to_string(n) + " reads " + hex(value) + " after writing " +
                  hex(margins_[n]));
  }
}

// ----------------------------------------------------------------------------
// Registers, margins and echo
// ----------------------------------------------------------------------------

uint32_t Session::read_register(uint32_t address) {
  finish();
  recoveries_ = 0;
  return call({add(reg_read_request(address))})[0].payload(0);
}

void Session::write_register(uint32_t address, uint32_t value) {
  finish();
  recoveries_ = 0;
  call({add_write(address, value)});
}

void Session::set_margin(int link, uint16_t value) {
  if (link < 0 || link >= link_margins) throw Error("no LINK_MARGIN" + std::to_string(link));
  write_register(reg_link_margin0 + uint32_t(link), value & margin_mask);
}

uint16_t Session::margin(int link) {
  if (link < 0 || link >= link_margins) throw Error("no LINK_MARGIN" + std::to_string(link));
  return uint16_t(read_register(reg_link_margin0 + uint32_t(link)) & margin_mask);
}

std::vector<uint32_t> Session::echo(const std::vector<uint32_t>& payload) {
  return echo(std::vector<std::vector<uint32_t>>{payload})[0];
}

std::vector<std::vector<uint32_t>> Session::echo(const std::vector<std::vector<uint32_t>>& payloads) {
  finish();
  recoveries_ = 0;
  std::vector<uint64_t> requests;
  for (const std::vector<uint32_t>& payload : payloads) requests.push_back(add(echo_request(payload)));

  std::vector<std::vector<uint32_t>> answers;
  for (const Response& response : call(requests))
    answers.emplace_back(response.words.begin() + 1, response.words.end());
  return answers;
}

// ----------------------------------------------------------------------------
// Map and poses
// ----------------------------------------------------------------------------

// The old map is invalid from the moment LOAD_BEGIN takes effect, so it is
// forgotten before the load and never reloaded after a failed one.
void Session::load_map(const MapImage& map) {
  finish();
  recoveries_ = 0;
  const uint8_t number = uint8_t(map_number_ + 1);
  committed_.reset();
  map_number_ = number;

  std::vector<uint64_t> requests;
  for (Request& request : map_load_requests(number, map)) requests.push_back(add(std::move(request)));
  call(requests, true);
  committed_ = map;
}

std::vector<PoseResult> Session::check_poses(const std::vector<PoseRecords>& poses) {
  if (!poses_.empty())
    throw Error("check_poses while " + std::to_string(poses_.size()) + " submitted poses are not collected");
  recoveries_ = 0;

  std::vector<PoseResult> results;
  results.reserve(poses.size());
  PoseResult result;
  for (const PoseRecords& pose : poses) {
    while (poses_.size() >= options_.stream.hold_limit && collect(result, infinite)) results.push_back(result);
    submit(pose);
    while (collect(result, 0)) results.push_back(result);
  }
  finish();
  while (collect(result, 0)) results.push_back(result);
  return results;
}

// ----------------------------------------------------------------------------
// Streaming
// ----------------------------------------------------------------------------

// Little's law over the whole loop: a pose stays in flight for the host's
// round trip, the FPGA's own latency and a service gap.
size_t Session::derive_window(const StreamOptions& options) {
  const double loop_us = options.round_trip_us + options.fpga_latency_us + options.service_gap_us;
  const double poses = std::ceil(options.rate * loop_us * 1e-6);
  return poses < 1 ? 1 : size_t(poses);
}

void Session::set_window(size_t requests) {
  if (requests == 0) throw Error("a window of no request");
  window_ = requests;
}

void Session::submit(const PoseRecords& pose) {
  if (poses_.size() >= options_.stream.hold_limit)
    throw Error("submit refused: " + std::to_string(poses_.size()) + " poses held, the hold limit");

  const uint32_t sequence = next_sequence_++;
  const uint64_t id = add(pose_request(map_number_, sequence, pose), Kind::pose);
  entries_.at(id).sequence = sequence;
  poses_.push_back(id);
  poses_waiting_++;
  pump([] { return false; }, 0);
}

bool Session::collect(PoseResult& result, double timeout_us) {
  if (poses_.empty()) return false;
  if (!pose_answered()) pump([this] { return pose_answered(); }, timeout_us);
  if (!pose_answered()) return false;

  const Entry& entry = entries_.at(poses_.front());
  result = {entry.sequence, entry.response->payload(1)};
  entries_.erase(poses_.front());
  poses_.pop_front();
  return true;
}

void Session::finish() {
  if (poses_waiting_) pump([this] { return poses_waiting_ == 0; }, infinite);
}

bool Session::pose_answered() const { return !poses_.empty() && entries_.at(poses_.front()).answered; }

// ----------------------------------------------------------------------------
// Trace
// ----------------------------------------------------------------------------

void Session::trace_arm(const TraceSetup& setup) {
  finish();
  recoveries_ = 0;
  call({add_write(reg_trace_pattern, setup.pattern), add_write(reg_trace_mask, setup.mask),
        add_write(reg_trace_sequence, setup.sequence), add_write(reg_trace_post_count, setup.post_count),
        add_write(reg_trace_control, setup.control | trace_arm_bit)});
}

// The trigger bit acts only with the register source enabled, so the
// enable is written with it and kept.
void Session::trace_fire() {
  write_register(reg_trace_control, trace_control_ | trace_fire_enable | trace_fire_bit);
}

void Session::trace_stop() { write_register(reg_trace_control, trace_control_ | trace_stop_bit); }

TraceStatus Session::trace_status() {
  finish();
  recoveries_ = 0;
  std::vector<uint64_t> requests;
  for (uint32_t address : {reg_trace_status, reg_trace_trigger_addr, reg_trace_write_addr, reg_trace_dropped})
    requests.push_back(add(reg_read_request(address)));
  const std::vector<Response> responses = call(requests);

  TraceStatus status{};
  status.raw = responses[0].payload(0);
  status.state = int(status.raw & trace_state_mask);
  const uint32_t trigger = responses[1].payload(0);
  status.trigger_valid = (trigger & trace_valid_bit) != 0;
  status.trigger_address = trigger & trace_address;
  status.write_address = responses[2].payload(0) & trace_address;
  status.dropped = responses[3].payload(0);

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
  std::vector<uint64_t> requests;
  for (uint32_t done = 0; done < count; done += trace_read_limit)
    requests.push_back(add(trace_read_request((first + done) & trace_address,
                                              std::min(trace_read_limit, count - done))));
  const int resets = stats_.core_resets;
  const std::vector<Response> responses = call(requests);

  // A core reset during the readback leaves the trace unit idle, so records
  // read after it are not trusted.
  if (stats_.core_resets != resets) {
    capture_lost_ = true;
    throw Error("trace readback stopped: the core was reset during it");
  }

  // The first filler word after an OK header ends the records read
  std::vector<uint32_t> records;
  for (const Response& response : responses) {
    for (size_t i = 1; i < response.words.size(); ++i) {
      if (response.words[i] == filler_word) return records;
      records.push_back(response.words[i]);
    }
  }
  return records;
}

const SessionStats& Session::stats() const { return stats_; }

// ----------------------------------------------------------------------------
// Entries and calls
// ----------------------------------------------------------------------------

uint64_t Session::add(Request request, Kind kind) {
  const uint64_t id = next_id_++;
  Entry& entry = entries_[id];
  entry.request = std::move(request);
  entry.kind = kind;
  entry.margins = margins_;
  if (kind == Kind::recovery || kind == Kind::probe) replays_left_++;
  if (kind != Kind::verify) order_.push_back(id);
  return id;
}

// The margins that a resend writes back are those in force before the write,
// so the entry takes them before the write is remembered. Shell registers
// are not touched by a core reset and are never replayed.
uint64_t Session::add_write(uint32_t address, uint32_t value) {
  const uint64_t id = add(reg_write_request(address, value));
  if (is_margin(address))
    margins_[address - reg_link_margin0] = uint16_t(value & margin_mask);
  else if (address == reg_trace_control)
    trace_control_ = value & ~one_shot_bits(address);
  if (writable(address) && !is_margin(address) && address != reg_control)
    registers_[address] = value & ~one_shot_bits(address);
  return id;
}

// Runs until every request of the call is answered and returns the answers
// in order. The entries are dropped whatever the outcome.
std::vector<Response> Session::call(const std::vector<uint64_t>& requests, bool load) {
  loading_ = load;
  try {
    pump(
        [&] {
          for (uint64_t id : requests)
            if (!entries_.at(id).answered) return false;
          return true;
        },
        infinite);
  } catch (...) {
    loading_ = false;
    for (uint64_t id : requests) entries_.erase(id);
    throw;
  }
  loading_ = false;

  std::vector<Entry> done;
  for (uint64_t id : requests) {
    done.push_back(std::move(entries_.at(id)));
    entries_.erase(id);
  }
  for (const Entry& entry : done)
    if (!entry.answered)
      throw Error(std::string(opcode_name(uint8_t(entry.request.opcode()))) + " left without an answer");

  // A write that the chip refuses is not kept for a replay
  std::vector<Response> responses;
  for (Entry& entry : done) {
    const Request& request = entry.request;
    std::string what = opcode_name(uint8_t(request.opcode()));
    const bool register_access = request.opcode() == Opcode::reg_read || request.opcode() == Opcode::reg_write;
    if (register_access) what += " " + hex(request.words[1]);
    if (entry.uncertain)
      throw Error(what + " met a link loss and was not sent again, so the memory test may or may not have "
                  "started (read SDRAM_TEST_STATUS)");
    if (entry.response->status != Status::ok) {
      if (request.opcode() == Opcode::reg_write) registers_.erase(request.words[1]);
      throw Error(what + " answered " + status_name(entry.response->status));
    }
    responses.push_back(std::move(*entry.response));
  }
  return responses;
}

void Session::count_recovery(const char* cause) {
  if (++recoveries_ > options_.max_recoveries)
    throw Error(std::string("no progress after ") + std::to_string(options_.max_recoveries) +
                " recoveries, last one after " + cause);
}

// ----------------------------------------------------------------------------
// Link
// ----------------------------------------------------------------------------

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

void Session::lose_link() {
  stats_.link_losses++;
  count_recovery("a link loss");
  resync();
  flight_.clear();
  received_.clear();
  quiet_us_ = 0;
  if (reset_seen_) replay_owed_ = true;
  reset_seen_ = false;
  recover(true);
}

// Sends and reads until done() holds or timeout_us of link time has passed
// in reads. Recovery requests go ahead of the resend list. A link loss or
// a silent link runs the sync and the resend, and an IN_RESET answer stops
// sending until every answer owed has arrived, then replays the registers
// and the map. An Error leaves answers owed, so the next call starts with
// a forced link loss.
void Session::pump(const std::function<bool()>& done, double timeout_us) {
  double waited = 0;
  bool   read_once = false;
  try {
    for (;;) {
      if (restart_) {
        restart_ = false;
        transport_.force_link_loss();
      }
      if (transport_.link_state() == LinkState::lost) {
        lose_link();
        continue;
      }

      send();
      if (replays_left_ == 0) replay_owed_ = false;
      if (done()) return;
      if (flight_.empty() && order_.empty() && !reset_seen_) return;
      if (read_once && waited >= timeout_us) return;

      const double slice = std::max(0.0, std::min(timeout_us - waited, options_.response_timeout_us - quiet_us_));
      receive(slice);
      waited += slice;
      read_once = true;
    }
  } catch (...) {
    restart_ = !flight_.empty() || !received_.empty();
    throw;
  }
}

// Requests leave in order while the window has room and the transport takes
// them whole. Nothing is sent past a readback or a reset probe in flight,
// because what follows depends on its answer.
void Session::send() {
  while (!reset_seen_ && !order_.empty() && flight_.size() < window_) {
    if (!flight_.empty()) {
      const Kind last = entries_.at(flight_.back()).kind;
      if (last == Kind::verify || last == Kind::probe) break;
    }
    const uint64_t id = order_.front();
    const auto found = entries_.find(id);
    if (found == entries_.end() || found->second.answered) {
      order_.pop_front();
      continue;
    }
    if (!transport_.offer(found->second.request.words)) break;
    order_.pop_front();
    found->second.sent = true;
    flight_.push_back(id);
  }
}

// Answers that arrived whole before a link loss are kept, so that their
// requests are not resent. No word within the response timeout while
// answers are owed forces a link loss.
bool Session::receive(double timeout_us) {
  const size_t count = transport_.read(received_, receive_chunk, timeout_us);
  const bool lost = transport_.link_state() == LinkState::lost;
  if (count == 0 && !lost) {
    quiet_us_ += timeout_us;
    if (quiet_us_ < options_.response_timeout_us) return false;
    if (flight_.empty()) throw Error("the transport took no request within the response timeout");
    quiet_us_ = 0;
    transport_.force_link_loss();
    return false;
  }
  if (count) quiet_us_ = 0;

  size_t used = 0;
  while (!flight_.empty() && used < received_.size()) {
    const uint64_t id = flight_.front();
    Entry& entry = entries_.at(id);
    const size_t length = answer_length(entry.request, received_[used]);
    if (received_.size() - used < length) break;
    Response response = parse_response(
        entry.request,
        std::vector<uint32_t>(received_.begin() + long(used), received_.begin() + long(used + length)));
    used += length;
    flight_.pop_front();

    // Requests that reach the bridge before the core side is out of reset
    // are answered IN_RESET, so the probe is repeated until it passes.
    if (entry.kind == Kind::probe && response.status == Status::in_reset) {
      if (++probes_ > reset_probes) throw Error("core still in reset after " + std::to_string(reset_probes) + " probes");
      order_.push_front(id);
      continue;
    }
    if (!accept(id, std::move(response))) reset_seen_ = true;
  }
  received_.erase(received_.begin(), received_.begin() + long(used));
  if (lost) return count > 0;
  if (flight_.empty() && !received_.empty())
    throw Error(std::to_string(received_.size()) + " words received beyond every answer owed");

  // Core reset
  if (reset_seen_ && flight_.empty()) {
    stats_.core_resets++;
    count_recovery("a core reset");
    reset_seen_ = false;
    recover(false);
  }
  return count > 0;
}

// Returns false when the answer shows a core reset: IN_RESET, a pose against
// a map that the session had committed answered map not valid or mismatch,
// or a map packet answered NOT_LOADING inside a load.
bool Session::accept(uint64_t id, Response response) {
  Entry& entry = entries_.at(id);
  if (response.status == Status::in_reset) return false;

  switch (entry.kind) {
    case Kind::pose: {
      const uint8_t reason = result_reason(response.payload(1));
      if (committed_ && (reason & (reason_invalid | reason_mismatch))) return false;
      if (entry.answered) return true;   // duplicate of a result already kept
      poses_waiting_--;
      break;
    }
    case Kind::verify: {
      const auto write = entries_.find(entry.target);
      if (write != entries_.end()) {
        const uint32_t address = write->second.request.words[1];
        const uint32_t value = write->second.request.words[2];
        if (response.status == Status::ok && one_shot_bits(address) == 0 &&
            ((response.payload(0) ^ value) & readback_bits(address)) == 0) {
          write->second.answered = true;
          write->second.response = Response{Opcode::reg_write, Status::ok, {make_header(Opcode::reg_write, 0, 0)}};
        }
      }
      entries_.erase(id);
      return true;
    }
    case Kind::probe:
    case Kind::recovery:
      if (response.status != Status::ok)
        throw Error(std::string("recovery ") + opcode_name(uint8_t(entry.request.opcode())) + " answered " +
                    status_name(response.status));
      entries_.erase(id);
      replays_left_--;
      return true;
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

// The resend list holds every request and pose that has no answer, in
// order. Ahead of it go the margins in force when its first entry was first
// sent, after a core reset every other register the host set, and the map
// when a load was open or the reset cleared it. A link loss during the
// replay of a core reset repeats the replay.
void Session::recover(bool link_loss) {
  order_.clear();
  probes_ = 0;
  for (auto it = entries_.begin(); it != entries_.end();) {
    const Kind kind = it->second.kind;
    it = (kind == Kind::recovery || kind == Kind::probe || kind == Kind::verify) ? entries_.erase(it) : std::next(it);
  }
  replays_left_ = 0;
  const bool core_reset = !link_loss || replay_owed_;
  replay_owed_ = core_reset;

  // Load restart
  if (loading_) {
    for (auto& [id, entry] : entries_)
      if (entry.kind == Kind::request) entry.answered = false;
    stats_.map_reloads++;
  }

  // A memory test start whose answer the loss took may have been carried
  // out, and a second start would restart the test, so it is not resent.
  std::vector<uint64_t> resend;
  for (auto& [id, entry] : entries_) {
    if (entry.answered) continue;
    const Request& request = entry.request;
    if (link_loss && entry.sent && request.opcode() == Opcode::reg_write && request.words[1] == reg_sdram_test_control) {
      entry.answered = true;
      entry.uncertain = true;
      entry.response = Response{Opcode::reg_write, Status::ok, {make_header(Opcode::reg_write, 0, 0)}};
      continue;
    }
    resend.push_back(id);
  }
  const std::array<uint16_t, 8> margins = resend.empty() ? margins_ : entries_.at(resend.front()).margins;

  // Margins and registers
  int replays = 0;
  if (core_reset) add(reg_read_request(reg_id), Kind::probe);
  for (int n = 0; n < link_margins; ++n) {
    add(reg_write_request(reg_link_margin0 + n, margins[n]), Kind::recovery);
    replays++;
  }
  if (core_reset) {
    if (capture_armed_) {
      capture_armed_ = false;
      capture_lost_ = true;
    }
    for (const auto& [address, value] : registers_) {
      add(reg_write_request(address, value), Kind::recovery);
      replays++;
    }
    stats_.register_replays += replays;
  }

  // Map reload after a core reset
  if (core_reset && !loading_ && committed_) {
    for (Request& request : map_load_requests(map_number_, *committed_)) add(std::move(request), Kind::recovery);
    stats_.map_reloads++;
  }

  // Resend list, with a readback ahead of each register write whose answer
  // a link loss lost, because the write may have been carried out
  for (uint64_t id : resend) {
    const Entry& entry = entries_.at(id);
    if (entry.kind == Kind::pose && entry.sent) stats_.resent_poses++;
    if (link_loss && !loading_ && entry.request.opcode() == Opcode::reg_write && !is_margin(entry.request.words[1])) {
      const uint64_t verify = add(reg_read_request(entry.request.words[1]), Kind::verify);
      entries_.at(verify).target = id;
      order_.push_back(verify);
    }
    order_.push_back(id);
  }
}

}  // namespace dunbar::host
