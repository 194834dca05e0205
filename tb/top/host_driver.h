// ----------------------------------------------------------------------------
// host_driver.h: host side of the link and response scoreboard
// ----------------------------------------------------------------------------
#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <string>
#include <vector>

#include "harness.h"
#include "vcc_model.h"

// Any one of the alternatives may arrive. A response from the checker has one.
// A rule, where given, is tried after the alternatives and may explain a
// mismatch through its text.
struct Expectation {
  std::string                what;
  std::vector<vcc::Response> alternatives;
  std::function<bool(const std::vector<uint32_t>&, std::string&)> rule;
};

class Failures {
 public:
  void add(const std::string& text);
  bool        any() const { return count_ > 0; }
  int         count() const { return count_; }
  const std::string& first() const { return first_; }

 private:
  int         count_ = 0;
  std::string first_;
};

std::string describe_packet(const std::vector<uint32_t>& words, size_t limit = 6);
std::string opcode_name(uint8_t opcode);

class HostDriver {
 public:
  HostDriver(Harness& harness, vcc::Checker& checker, Failures& failures);

  // Words pass through the checker, and every response it completes is
  // expected in turn.
  void send(const std::vector<uint32_t>& words);

  // Words the checker does not see, with their own expectations.
  void send_raw(const std::vector<uint32_t>& words);
  void expect(const Expectation& expectation);

  // A packet begun: its first words go now, unseen by the checker, and the
  // rest is held back. The host completes it before any later word and
  // before it waits for a response, because the bridge lists a request only
  // at its last word.
  void begin_packet(const std::vector<uint32_t>& words, size_t first);
  void complete_packet();
  bool packet_begun() const { return !rest_.empty(); }

  // Take what the chip has passed to the host and check it
  void poll();

  size_t outstanding() const { return expected_.size(); }
  size_t unsent() const { return harness_.chip.host_to_chip.size(); }

  // Runs until every expected response has arrived
  bool wait_all(double timeout_ns, const std::string& step);

  // Pose results as received, by sequence number
  std::map<uint32_t, int>      pose_answers;
  std::map<uint32_t, uint32_t> pose_results;
  uint64_t                     responses_checked = 0;
  bool                         discard_duplicates = false;

  // Last packet received
  std::vector<uint32_t> last;

  // Called for every packet received, before it is checked
  std::function<void(const std::vector<uint32_t>&)> on_packet;

  // Link recovery on the host side. Pending expectations, the partial
  // response and a begun packet are dropped, and so are unsent words unless
  // keep_unsent is set.
  void link_lost(bool keep_unsent = false);
  void sync();

 private:
  void check(const std::vector<uint32_t>& received);

  Harness&                harness_;
  vcc::Checker&           checker_;
  Failures&               failures_;
  std::deque<Expectation> expected_;
  std::vector<uint32_t>   partial_;
  std::vector<uint32_t>   rest_;
};
