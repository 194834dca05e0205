// ----------------------------------------------------------------------------
// stream_cases.cpp: streaming form, echo and shell registers
// ----------------------------------------------------------------------------
#include <algorithm>
#include <cmath>

#include "support.h"

namespace dunbar::host::test {

namespace {

constexpr uint32_t SHELL_VERSION_ADDRESS = 0x100;
constexpr uint32_t SHELL_VERSION         = 0x00010003;
constexpr uint32_t SHELL_LINK_STATE      = 0x101;
constexpr uint32_t SHELL_UNLISTED        = 0x11F;
constexpr uint32_t CORE_UNMAPPED         = 0x120;
constexpr size_t   ECHO_LIMIT            = 64;
constexpr size_t   HOLD_LIMIT            = 4096;
constexpr size_t   RELEASE_WINDOW        = 24;

const std::array<uint16_t, 8> STREAM_MARGINS = {0x100, 0x300, 0x000, 0x600, 0x200, 0x180, 0x400, 0x080};

SessionOptions stream_options() {
  SessionOptions options;
  for (int link = 0; link < 8; ++link) options.margins[link] = STREAM_MARGINS[link];
  return options;
}

bool refused(const std::function<void()>& call) {
  try {
    call();
  } catch (const Error&) {
    return true;
  }
  return false;
}

// Sequences must rise in collection order, because results come back in
// the order in which their poses were submitted
void check_order(Case& test, const std::vector<PoseResult>& results, const std::string& step) {
  size_t out_of_order = 0;
  for (size_t index = 1; index < results.size(); ++index)
    if (results[index].sequence <= results[index - 1].sequence && out_of_order++ < 3)
      test.check(false, step + ": result " + std::to_string(index) + " has sequence " + hex(results[index].sequence) +
                            " after " + hex(results[index - 1].sequence));
  test.check(out_of_order == 0, step + ": " + std::to_string(out_of_order) + " results out of pose order");
}

std::vector<uint32_t> random_payload(Case& test, size_t words) {
  std::uniform_int_distribution<uint32_t> word;
  std::vector<uint32_t> payload(words);
  for (uint32_t& value : payload) value = word(test.random);
  return payload;
}

void check_echo(Case& test, Session& session, const std::vector<uint32_t>& payload, const std::string& step) {
  std::vector<uint32_t> answer = session.echo(payload);
  size_t wrong = 0;
  for (size_t index = 0; index < std::min(answer.size(), payload.size()); ++index) wrong += answer[index] != payload[index];
  test.check(answer.size() == payload.size() && wrong == 0,
             step + ": ECHO of " + std::to_string(payload.size()) + " words came back as " +
                 std::to_string(answer.size()) + " words, " + std::to_string(wrong) + " of them different");
}

// ----------------------------------------------------------------------------
// Submit and collect in pose order
// ----------------------------------------------------------------------------

// Collects are spread at random among the submits, and every step checks
// the count that the session still owes
void stream_order(Case& test, Transport& transport, size_t count, const std::string& label) {
  Session     session(transport, stream_options());
  GrazeSetup  setup;
  setup.start(session, STREAM_MARGINS);
  auto poses = graze_poses(test, setup.scene.image, setup.scene.voxels, STREAM_MARGINS, count);

  std::vector<PoseResult>            results;
  std::uniform_int_distribution<int> pause(0, 3);
  size_t submitted = 0, miscounted = 0;
  PoseResult result{};
  for (const PoseRecords& pose : poses) {
    session.submit(pose);
    submitted++;
    for (int collects = pause(test.random); collects > 0 && session.collect(result, 0); --collects)
      results.push_back(result);
    miscounted += session.outstanding() != submitted - results.size();
  }
  test.check(miscounted == 0, label + ": outstanding() differed from submitted less collected at " +
                                  std::to_string(miscounted) + " submits");

  session.finish();
  test.check(session.outstanding() == poses.size() - results.size(),
             label + ": outstanding() " + std::to_string(session.outstanding()) + " after finish(), " +
                 std::to_string(poses.size() - results.size()) + " results not collected");
  while (session.collect(result, 0)) results.push_back(result);
  test.check(session.outstanding() == 0, label + ": outstanding() " + std::to_string(session.outstanding()) +
                                             " once every result was collected");
  test.check(!session.collect(result, 100), label + ": collect() gave a result with nothing outstanding");
  check_order(test, results, label);
  check_results(test, setup.reference, setup.number, poses, results, label + " streamed");

  // check_poses runs on the same form and must agree
  auto batch = session.check_poses(poses);
  check_order(test, batch, label + " check_poses");
  check_results(test, setup.reference, setup.number, poses, batch, label + " check_poses");
}

void case_stream_order_model(Case& test) {
  ModelTransport model;
  stream_order(test, model, 200, "model");
}

void case_stream_order_rtl(Case& test) { stream_order(test, test.sim(), 96, "RTL"); }

// ----------------------------------------------------------------------------
// Window and hold limit
// ----------------------------------------------------------------------------

// The window must cover the rate times the round trip and the service
// gap, and the FPGA's own latency on top, so this is a floor
void case_window(Case& test) {
  StreamOptions defaults;
  size_t floor_window = size_t(std::ceil(defaults.rate * (defaults.round_trip_us + defaults.service_gap_us) / 1e6));
  size_t derived      = Session::derive_window(defaults);
  test.check(derived > floor_window, "derived window " + std::to_string(derived) + " does not exceed " +
                                         std::to_string(floor_window) + " poses of round trip and service gap");

  StreamOptions faster = defaults;
  faster.rate *= 2;
  StreamOptions longer = defaults;
  longer.round_trip_us *= 2;
  test.check(Session::derive_window(faster) > derived && Session::derive_window(longer) > derived,
             "window does not grow with the rate or the round trip");
  test.note("derived window " + std::to_string(derived) + ", " + std::to_string(Session::derive_window(faster)) +
            " at twice the rate, " + std::to_string(Session::derive_window(longer)) + " at twice the round trip");

  ModelTransport model;
  Session        session(model, stream_options());
  test.check(session.window() == derived, "default window " + std::to_string(session.window()) + ", derived " +
                                              std::to_string(derived));
  session.set_window(RELEASE_WINDOW);
  test.check(session.window() == RELEASE_WINDOW, "window " + std::to_string(session.window()) + " after set_window(24)");

  GrazeSetup  setup;
  setup.start(session, STREAM_MARGINS);
  auto poses = graze_poses(test, setup.scene.image, setup.scene.voxels, STREAM_MARGINS, 40);
  check_results(test, setup.reference, setup.number, poses, session.check_poses(poses), "window 24");
}

// Submit takes poses up to the hold limit without a collect, refuses the
// next, and takes poses again once one result has been collected
void case_hold_limit(Case& test) {
  ModelTransport model;
  Session        session(model, stream_options());
  GrazeSetup     setup;
  setup.start(session, STREAM_MARGINS);
  auto poses = graze_poses(test, setup.scene.image, setup.scene.voxels, STREAM_MARGINS, HOLD_LIMIT + 2);

  size_t taken = 0;
  while (taken < HOLD_LIMIT && !refused([&] { session.submit(poses[taken]); })) taken++;
  test.check(taken == HOLD_LIMIT, "submit refused at pose " + std::to_string(taken) + ", hold limit " +
                                      std::to_string(HOLD_LIMIT));
  test.check(session.outstanding() == taken, "outstanding() " + std::to_string(session.outstanding()) + " after " +
                                                 std::to_string(taken) + " submits");
  test.check(refused([&] { session.submit(poses[HOLD_LIMIT]); }),
             "submit took pose " + std::to_string(HOLD_LIMIT + 1) + " past the hold limit");
  test.check(session.outstanding() == taken, "a refused submit changed outstanding() to " +
                                                 std::to_string(session.outstanding()));

  std::vector<PoseResult> results;
  PoseResult              result{};
  test.check(session.collect(result, 0), "no result to collect at the hold limit");
  results.push_back(result);
  test.check(!refused([&] { session.submit(poses[HOLD_LIMIT]); }), "submit refused after a collect");
  session.finish();
  while (session.collect(result, 0)) results.push_back(result);

  std::vector<PoseRecords> sent(poses.begin(), poses.begin() + HOLD_LIMIT + 1);
  check_order(test, results, "hold limit");
  check_results(test, setup.reference, setup.number, sent, results, "hold limit");
}

// ----------------------------------------------------------------------------
// Echo and shell registers between poses
// ----------------------------------------------------------------------------

void case_echo_rtl(Case& test) {
  SimTransport& sim = test.sim();
  Session       session(sim, stream_options());
  GrazeSetup    setup;
  setup.start(session, STREAM_MARGINS);

  // Lengths at both ends and random ones, each while poses are in flight,
  // whose answers come first and must be kept
  auto poses = graze_poses(test, setup.scene.image, setup.scene.voxels, STREAM_MARGINS, 48);
  std::vector<size_t> lengths = {1, ECHO_LIMIT, 2, 63};
  std::uniform_int_distribution<size_t> length(1, ECHO_LIMIT);
  while (lengths.size() < 8) lengths.push_back(length(test.random));

  std::vector<PoseResult> results;
  PoseResult              result{};
  size_t                  echoes = 0;
  for (size_t index = 0; index < poses.size(); ++index) {
    session.submit(poses[index]);
    if (index % 6 != 5) continue;
    size_t words = lengths[echoes++ % lengths.size()];
    check_echo(test, session, random_payload(test, words), "between poses");
    if (echoes == 3) {
      uint32_t version = session.read_register(SHELL_VERSION_ADDRESS);
      test.check(version == SHELL_VERSION, "SHELL_VERSION reads " + hex(version) + " between poses");
    }
    while (session.collect(result, 0)) results.push_back(result);
  }
  session.finish();
  while (session.collect(result, 0)) results.push_back(result);
  check_order(test, results, "around echoes");
  check_results(test, setup.reference, setup.number, poses, results, "around echoes");

  // Walking ones and zeros in one payload each
  std::vector<uint32_t> ones, zeros;
  for (int bit = 0; bit < 32; ++bit) {
    ones.push_back(1u << bit);
    zeros.push_back(~(1u << bit));
  }
  check_echo(test, session, ones, "walking ones");
  check_echo(test, session, zeros, "walking zeros");

  // Bad lengths end the call and leave the session usable
  test.check(refused([&] { session.echo(std::vector<uint32_t>{}); }), "ECHO of no word was accepted");
  test.check(refused([&] { session.echo(random_payload(test, ECHO_LIMIT + 1)); }), "ECHO of 65 words was accepted");
  check_echo(test, session, random_payload(test, 9), "after the bad lengths");

  // Shell block: a read-only write is ignored, and an unlisted address in
  // the block and the first address above it are refused as any unmapped
  // register, so the session must go on without a link loss
  session.write_register(SHELL_VERSION_ADDRESS, 0x12345678);
  uint32_t version = session.read_register(SHELL_VERSION_ADDRESS);
  test.check(version == SHELL_VERSION, "SHELL_VERSION reads " + hex(version) + " after a write to it");
  const std::vector<std::pair<std::string, std::function<void()>>> unmapped = {
      {"REG_READ of 0x11F", [&] { session.read_register(SHELL_UNLISTED); }},
      {"REG_WRITE of 0x11F", [&] { session.write_register(SHELL_UNLISTED, 1); }},
      {"REG_READ of 0x120", [&] { session.read_register(CORE_UNMAPPED); }}};
  for (const auto& [request, call] : unmapped) {
    int losses = session.stats().link_losses;
    test.check(refused(call), request + " answered, not BAD_ADDRESS");
    version = session.read_register(SHELL_VERSION_ADDRESS);
    test.check(session.stats().link_losses == losses && version == SHELL_VERSION,
               request + ": SHELL_VERSION then reads " + hex(version) + " after " +
                   std::to_string(session.stats().link_losses - losses) + " link losses");
  }
  uint32_t state = session.read_register(SHELL_LINK_STATE);
  test.check((state & 0x3) == 0x3, "LINK_STATE " + hex(state) + " shows the host lock or the core side down");

  // ECHO and the shell block are answered while the core is in reset
  sim.reset_domain("core", true);
  sim.run_us(5);
  check_echo(test, session, random_payload(test, 16), "core in reset");
  version = session.read_register(SHELL_VERSION_ADDRESS);
  test.check(version == SHELL_VERSION, "SHELL_VERSION reads " + hex(version) + " with the core in reset");
  sim.reset_domain("core", false);
  sim.run_us(80);

  auto later = graze_poses(test, setup.scene.image, setup.scene.voxels, STREAM_MARGINS, 8);
  check_results(test, setup.reference, setup.number, later, session.check_poses(later), "after the core reset");
  test.note(std::to_string(echoes + 5) + " echoes, stats " + std::to_string(session.stats().link_losses) +
            " link losses, " + std::to_string(session.stats().core_resets) + " core resets");
  test.check(session.stats().link_losses == 0, "echoes and shell reads caused a link loss");
}

}  // namespace

std::vector<CaseInfo> stream_cases() {
  return {
      {"stream_order_model", "streaming submit and collect in pose order on the model transport",
       case_stream_order_model},
      {"stream_order_rtl", "streaming submit and collect in pose order on the RTL transport", case_stream_order_rtl},
      {"stream_window", "derived window, set_window(24) and a batch through it", case_window},
      {"stream_hold_limit", "submit refused past the hold limit of 4,096 and taken after a collect", case_hold_limit},
      {"echo_rtl", "ECHO between poses, bad lengths, shell registers and the core in reset", case_echo_rtl},
  };
}

}  // namespace dunbar::host::test
