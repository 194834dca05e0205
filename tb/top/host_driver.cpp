// ----------------------------------------------------------------------------
// host_driver.cpp: host side of the link and response scoreboard
// ----------------------------------------------------------------------------
#include "host_driver.h"

#include <cstdio>
#include <cstdlib>

void Failures::add(const std::string& text) {
  if (count_ == 0) first_ = text;
  ++count_;
  if (count_ <= 5) std::printf("  check failed: %s\n", text.c_str());
}

std::string opcode_name(uint8_t opcode) {
  switch (opcode) {
    case vcc::OP_POSE:       return "POSE";
    case vcc::OP_REG_READ:   return "REG_READ";
    case vcc::OP_REG_WRITE:  return "REG_WRITE";
    case vcc::OP_LOAD_BEGIN: return "LOAD_BEGIN";
    case vcc::OP_MAP_BRICK:  return "MAP_BRICK";
    case vcc::OP_MAP_NODES:  return "MAP_NODES";
    case vcc::OP_MAP_COMMIT: return "MAP_COMMIT";
    case vcc::OP_TRACE_READ: return "TRACE_READ";
    case vcc::OP_SYNC:       return "SYNC";
    default: {
      char text[16];
      std::snprintf(text, sizeof text, "0x%02X", opcode);
      return text;
    }
  }
}

std::string describe_packet(const std::vector<uint32_t>& words, size_t limit) {
  if (words.empty()) return "(nothing)";
  std::string text = opcode_name(words[0] >> 24);
  char        item[16];
  for (size_t index = 0; index < words.size() && index < limit; ++index) {
    std::snprintf(item, sizeof item, " %08X", words[index]);
    text += item;
  }
  if (words.size() > limit) text += " ...";
  return text;
}

HostDriver::HostDriver(Harness& harness, vcc::Checker& checker, Failures& failures)
    : harness_(harness), checker_(checker), failures_(failures) {}

// ----------------------------------------------------------------------------
// Sending
// ----------------------------------------------------------------------------

void HostDriver::send(const std::vector<uint32_t>& words) {
  complete_packet();
  for (uint32_t word : words) {
    harness_.chip.host_to_chip.push_back(word);
    for (vcc::Response& response : checker_.push(word)) {
      Expectation expectation;
      expectation.what = describe_packet(response.words, 3);
      expectation.alternatives.push_back(std::move(response));
      expected_.push_back(std::move(expectation));
    }
  }
}

void HostDriver::send_raw(const std::vector<uint32_t>& words) {
  complete_packet();
  for (uint32_t word : words) harness_.chip.host_to_chip.push_back(word);
}

void HostDriver::begin_packet(const std::vector<uint32_t>& words, size_t first) {
  send_raw(std::vector<uint32_t>(words.begin(), words.begin() + first));
  rest_.assign(words.begin() + first, words.end());
}

void HostDriver::complete_packet() {
  for (uint32_t word : rest_) harness_.chip.host_to_chip.push_back(word);
  rest_.clear();
}

void HostDriver::expect(const Expectation& expectation) { expected_.push_back(expectation); }

// ----------------------------------------------------------------------------
// Receiving
// ----------------------------------------------------------------------------

void HostDriver::poll() {
  auto& incoming = harness_.chip.chip_to_host;
  while (!incoming.empty()) {
    partial_.push_back(incoming.front());
    incoming.pop_front();
    size_t length = (partial_[0] & 0xFFFFu) + 1;
    if (partial_.size() == length) {
      std::vector<uint32_t> packet;
      packet.swap(partial_);
      check(packet);
    }
  }
}

void HostDriver::check(const std::vector<uint32_t>& received) {
  // TB_PLANT_FLIP inverts bit 0 of the last word of every response, to show
  // that the scoreboard fails on a wrong result.
  static const bool plant = std::getenv("TB_PLANT_FLIP") != nullptr;
  std::vector<uint32_t> packet = received;
  if (plant) packet.back() ^= 1;
  last = packet;
  if (on_packet) on_packet(packet);

  // Pose bookkeeping, duplicates dropped when the host does so
  bool pose = (packet[0] >> 24) == vcc::OP_POSE && packet.size() == 3;
  if (pose) {
    uint32_t sequence = packet[1];
    if (discard_duplicates && pose_answers.count(sequence)) return;
    ++pose_answers[sequence];
    pose_results[sequence] = packet[2];
  }

  ++responses_checked;
  if (expected_.empty()) {
    failures_.add("unexpected response " + describe_packet(packet));
    return;
  }
  Expectation expectation = expected_.front();
  expected_.pop_front();
  for (const vcc::Response& alternative : expectation.alternatives)
    if (alternative.matches(packet)) return;
  std::string reason;
  if (expectation.rule && expectation.rule(packet, reason)) return;

  std::string text = "response " + std::to_string(responses_checked) + " to " + expectation.what +
                     ": got " + describe_packet(packet, 4) + ", expected " +
                     describe_packet(expectation.alternatives.empty()
                                         ? std::vector<uint32_t>{}
                                         : expectation.alternatives[0].words,
                                     4);
  if (expectation.alternatives.size() > 1)
    text += " or " + std::to_string(expectation.alternatives.size() - 1) + " other";
  if (!reason.empty()) text += ", " + reason;
  failures_.add(text);
}

bool HostDriver::wait_all(double timeout_ns, const std::string& step) {
  complete_packet();
  bool done = harness_.run_until(
      [this] {
        poll();
        return expected_.empty();
      },
      timeout_ns);
  if (!done) {
    failures_.add(step + ": " + std::to_string(expected_.size()) +
                  " responses missing after " + std::to_string(static_cast<int>(timeout_ns / 1000)) +
                  " us, next is " + expected_.front().what + ", " +
                  std::to_string(harness_.chip.host_to_chip.size() + rest_.size()) + " words unsent");
    expected_.clear();
  }
  return done;
}

// ----------------------------------------------------------------------------
// Link recovery
// ----------------------------------------------------------------------------

void HostDriver::link_lost(bool keep_unsent) {
  poll();
  partial_.clear();
  expected_.clear();
  rest_.clear();
  if (!keep_unsent) harness_.chip.host_to_chip.clear();
  checker_.link_lost();
}

void HostDriver::sync() { send(vcc::sync_packet()); }
