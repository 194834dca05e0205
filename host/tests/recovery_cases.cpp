// ----------------------------------------------------------------------------
// recovery_cases.cpp: link loss, core reset and a new host's margins
// ----------------------------------------------------------------------------
#include <algorithm>
#include <functional>
#include <set>

#include "support.h"

namespace dunbar::host::test {

namespace {

constexpr std::array<uint16_t, 8> BATCH_MARGINS = {0x100, 0x300, 0x000, 0x600, 0x200, 0x180, 0x400, 0x080};
constexpr size_t                  BATCH_POSES   = 48;
constexpr uint32_t                PACKET_TIMEOUT = 70000;
constexpr uint32_t                DRAIN_TIMEOUT  = 300000;

// Release 1.2's window, shorter than the batch and the load, so that the
// session still writes once the first answers are in
constexpr size_t                  SHORT_WINDOW   = 24;

SessionOptions batch_options() {
  SessionOptions options;
  for (int link = 0; link < 8; ++link) options.margins[link] = BATCH_MARGINS[link];
  return options;
}

std::string count_text(size_t count, const char* what) { return std::to_string(count) + " " + what; }

// ----------------------------------------------------------------------------
// Link loss in mid-batch
// ----------------------------------------------------------------------------

// The session must resend exactly the poses that it sent and had no answer
// for, the first of them first, with every margin written back between the
// SYNC and that pose
void check_resend_stream(Case& test, const Tap& tap) {
  std::set<uint32_t>    answered(tap.sequences_answered_before.begin(), tap.sequences_answered_before.end());
  std::vector<uint32_t> owed = tap.owed();
  test.note(count_text(tap.sequences_sent_before.size(), "poses sent") + " and " +
            count_text(answered.size(), "answered") + " before the loss, " + count_text(owed.size(), "owed"));

  size_t index = 0;
  while (index < tap.requests.size() && !tap.requests[index].after_action) index++;
  while (index < tap.requests.size() && tap.requests[index].words[0] != vcc::header(vcc::OP_SYNC, 0, 0)) index++;
  test.check(index < tap.requests.size(), "no SYNC sent after the loss");

  std::array<bool, 8> written{};
  std::vector<uint32_t> resent;
  for (++index; index < tap.requests.size(); ++index) {
    const auto& words = tap.requests[index].words;
    uint8_t opcode = uint8_t(words[0] >> 24);
    if (opcode == vcc::OP_REG_WRITE && words.size() == 3 && resent.empty()) {
      uint32_t link = words[1] - vcc::REG_LINK_MARGIN0;
      if (link < 8 && (words[2] & vcc::MARGIN_MASK) == BATCH_MARGINS[link]) written[link] = true;
    }
    if (opcode == vcc::OP_POSE && words.size() > 1) resent.push_back(words[1]);
  }

  for (int link = 0; link < 8; ++link)
    test.check(written[link], "LINK_MARGIN" + std::to_string(link) + " not written back with " +
                                  hex(BATCH_MARGINS[link]) + " before the first resent pose");
  test.check(!owed.empty(), "no pose was in flight at the loss");
  test.check(!resent.empty() && !owed.empty() && resent.front() == owed.front(),
             "first pose after the loss is " + (resent.empty() ? std::string("none") : hex(resent.front())) +
                 ", first unanswered " + (owed.empty() ? std::string("none") : hex(owed.front())));
  std::set<uint32_t> resent_set(resent.begin(), resent.end());
  size_t again = 0;
  for (uint32_t sequence : owed) again += resent_set.count(sequence);
  test.note(count_text(again, "owed poses") + " and " + count_text(resent.size() - again, "new poses") +
            " sent after the SYNC");
  for (uint32_t sequence : owed)
    test.check(resent_set.count(sequence), "unanswered pose " + hex(sequence) + " never resent");
  for (uint32_t sequence : resent)
    test.check(!answered.count(sequence), "pose " + hex(sequence) + " resent after its result was read");
}

// On the RTL transport the loss comes after the fourth result has been read,
// either within that read or at the next write
void link_loss(Case& test, Transport& transport, bool rtl, bool at_write, const std::string& label,
               const std::function<void()>& action) {
  Tap     tap(transport);
  Session session(tap, batch_options());
  if (at_write) session.set_window(SHORT_WINDOW);
  GrazeSetup setup;
  setup.start(session, BATCH_MARGINS);

  // Warm-up batch, then the batch with the loss
  auto warm = graze_poses(test, setup.scene.image, setup.scene.voxels, BATCH_MARGINS, 8);
  check_results(test, setup.reference, setup.number, warm, session.check_poses(warm), label + " before");

  SessionStats before = session.stats();
  auto poses = graze_poses(test, setup.scene.image, setup.scene.voxels, BATCH_MARGINS, BATCH_POSES);

  // The model answers as it is written, so its loss comes after a number of
  // poses written; the RTL's comes after the first results are read
  tap.arm([&] {
            return tap.poses_in_flight() && (tap.writing() || !at_write) &&
                   (rtl ? tap.sequences_answered_before.size() >= 4 : tap.sequences_sent_before.size() >= 20);
          },
          action);
  auto results = session.check_poses(poses);
  test.check(tap.fired(), "the loss was never forced while poses were in flight");
  check_results(test, setup.reference, setup.number, poses, results, label + " with the loss");
  if (tap.fired()) check_resend_stream(test, tap);

  SessionStats after = session.stats();
  size_t       owed  = tap.owed().size();
  test.check(after.link_losses - before.link_losses == 1,
             "stats show " + std::to_string(after.link_losses - before.link_losses) + " link losses in the batch");
  test.check(size_t(after.resent_poses - before.resent_poses) == owed,
             "stats show " + std::to_string(after.resent_poses - before.resent_poses) + " resent poses, " +
                 std::to_string(owed) + " were owed");

  // The link must carry a batch after recovery
  auto later = graze_poses(test, setup.scene.image, setup.scene.voxels, BATCH_MARGINS, 8);
  check_results(test, setup.reference, setup.number, later, session.check_poses(later), label + " after");
}

void case_link_loss_model(Case& test) {
  ModelTransport model;
  link_loss(test, model, false, true, "model", [&] { model.force_link_loss(); });
}

void case_link_loss_rtl(Case& test) {
  SimTransport& sim = test.sim();
  link_loss(test, sim, true, false, "RTL", [&] { sim.force_link_loss(); });
}

// The host PLL loses its lock for 2 us while host_clk runs on
void case_host_unlock(Case& test) {
  SimTransport& sim = test.sim();
  link_loss(test, sim, true, true, "RTL", [&] {
    sim.set_host_unlock(true);
    sim.run_us(2);
    sim.set_host_unlock(false);
  });
}

// ----------------------------------------------------------------------------
// Link loss in the middle of a map load
// ----------------------------------------------------------------------------

constexpr size_t BRICKS_BEFORE_LOSS  = 20;
constexpr size_t ANSWERS_BEFORE_LOSS = 8;

void loss_in_load(Case& test, Transport& transport, const std::string& label) {
  Tap          tap(transport);
  Session      session(tap, batch_options());
  session.set_window(SHORT_WINDOW);
  GrazeScene   scene = graze_scene(48);
  Reference    reference;
  SessionStats before = session.stats();
  for (int link = 0; link < 8; ++link) reference.set_margin(link, BATCH_MARGINS[link]);

  // The loss comes at a write after the session has taken the answer to
  // LOAD_BEGIN, so that the load is open in the chip and must be begun again
  tap.arm([&] {
            return tap.writing() && tap.requests_written(vcc::OP_MAP_BRICK) >= BRICKS_BEFORE_LOSS &&
                   tap.responses_read >= ANSWERS_BEFORE_LOSS;
          },
          [&] { transport.force_link_loss(); });
  session.load_map(scene.image);
  test.check(tap.fired(), "the loss was never forced during the load");

  // The load must start again after the SYNC and carry every brick
  std::set<uint32_t> bricks;
  bool synced = false, begun = false;
  for (const auto& request : tap.requests) {
    if (!request.after_action || request.discarded) continue;
    uint8_t opcode = uint8_t(request.words[0] >> 24);
    synced |= request.words[0] == vcc::header(vcc::OP_SYNC, 0, 0);
    begun |= synced && opcode == vcc::OP_LOAD_BEGIN;
    if (begun && opcode == vcc::OP_MAP_BRICK && request.words.size() > 1) bricks.insert(request.words[1]);
  }
  test.check(begun, "no LOAD_BEGIN sent after the loss");
  test.check(bricks.size() == scene.image.bricks.size(), std::to_string(bricks.size()) + " of " +
                                                             std::to_string(scene.image.bricks.size()) +
                                                             " bricks sent after the new LOAD_BEGIN");

  uint32_t status = session.read_register(vcc::REG_STATUS);
  test.check((status & 3) == 1, label + ": STATUS " + hex(status) + " after the load, expected map valid and not loading");
  uint32_t loaded = session.read_register(vcc::REG_BRICKS_LOADED);
  test.check(loaded == scene.image.bricks.size(), label + ": BRICKS_LOADED " + std::to_string(loaded));
  SessionStats after = session.stats();
  test.check(after.link_losses - before.link_losses == 1 && after.map_reloads > before.map_reloads,
             label + ": stats show " + std::to_string(after.link_losses - before.link_losses) + " link losses and " +
                 std::to_string(after.map_reloads - before.map_reloads) + " map reloads");

  uint8_t number = session_map_number(session);
  reference.load_map(scene.image, number);
  auto poses = graze_poses(test, scene.image, scene.voxels, BATCH_MARGINS, 16);
  check_results(test, reference, number, poses, session.check_poses(poses), label + " after the load");
}

void case_load_loss_model(Case& test) {
  ModelTransport model;
  loss_in_load(test, model, "model");
}

void case_load_loss_rtl(Case& test) { loss_in_load(test, test.sim(), "RTL"); }

// ----------------------------------------------------------------------------
// Core reset in mid-batch with a capture armed
// ----------------------------------------------------------------------------

constexpr uint32_t REG_TRACE_PATTERN    = 0x022;
constexpr uint32_t REG_TRACE_MASK       = 0x023;
constexpr uint32_t REG_TRACE_SEQUENCE   = 0x024;
constexpr uint32_t REG_TRACE_POST_COUNT = 0x025;
constexpr uint32_t CAPTURE_LIMIT        = 16384;

// The server passes words at once, because behind a 500 us pipe every pose
// has left the core before the answer that fires the reset reaches the
// host, and a reset that meets no request gives the host no IN_RESET
void case_core_reset_capture(Case& test) {
  test.server_options = {"--latency-us", "0"};
  SimTransport& sim = test.sim();
  Tap           tap(sim);
  Session       session(tap, batch_options());
  GrazeSetup    setup;
  setup.start(session, BATCH_MARGINS);
  session.write_register(vcc::REG_PACKET_TIMEOUT, PACKET_TIMEOUT);
  session.write_register(vcc::REG_DRAIN_TIMEOUT, DRAIN_TIMEOUT);
  setup.reference.write_register(vcc::REG_PACKET_TIMEOUT, PACKET_TIMEOUT);
  setup.reference.write_register(vcc::REG_DRAIN_TIMEOUT, DRAIN_TIMEOUT);

  // Register trigger enabled and never fired, so capture stays armed. The
  // SDRAM side is given time to initialize first, because the session takes
  // an arm that reads back idle as a lost capture.
  sim.run_us(300);
  TraceSetup trace{(1u << 7) | (1u << 8), 0x00012345, 0x000FFFFF, 0x777, 1000};
  TraceStatus armed = arm_capture(test, session, sim, trace);
  test.check(armed.state == 1, "capture not armed before the batch, TRACE_STATUS " + hex(armed.raw));
  test.check(!session.capture_lost(), "capture_lost() already true before the core reset");

  // Core held in reset for 5 us, then the lock qualification's 41 us
  SessionStats before = session.stats();
  auto poses = graze_poses(test, setup.scene.image, setup.scene.voxels, BATCH_MARGINS, BATCH_POSES);
  tap.arm([&] { return tap.poses_in_flight() && tap.sequences_answered_before.size() >= 4; },
          [&] {
            sim.reset_domain("core", true);
            sim.run_us(5);
            sim.reset_domain("core", false);
            sim.run_us(80);
          });
  auto results = session.check_poses(poses);
  test.check(tap.fired(), "the core reset never came while poses were in flight");
  check_results(test, setup.reference, setup.number, poses, results, "RTL across the core reset");

  SessionStats after = session.stats();
  test.check(after.core_resets > before.core_resets, "stats show no core reset");
  test.check(after.register_replays > before.register_replays, "stats show no register replay");
  test.check(after.map_reloads > before.map_reloads, "stats show no map reload");
  test.note("stats across the reset: " + std::to_string(after.core_resets - before.core_resets) + " core resets, " +
            std::to_string(after.register_replays - before.register_replays) + " register replays, " +
            std::to_string(after.map_reloads - before.map_reloads) + " map reloads, " +
            std::to_string(after.resent_poses - before.resent_poses) + " resent poses");

  // Registers the host set, the trace registers that trace_arm wrote among them
  std::vector<std::pair<uint32_t, uint32_t>> expected = {
      {vcc::REG_PACKET_TIMEOUT, PACKET_TIMEOUT}, {vcc::REG_DRAIN_TIMEOUT, DRAIN_TIMEOUT},
      {REG_TRACE_PATTERN, trace.pattern},         {REG_TRACE_MASK, trace.mask},
      {REG_TRACE_SEQUENCE, trace.sequence},       {REG_TRACE_POST_COUNT, trace.post_count}};
  for (int link = 0; link < 8; ++link) expected.push_back({vcc::REG_LINK_MARGIN0 + uint32_t(link), BATCH_MARGINS[link]});
  for (const auto& [address, value] : expected) {
    uint32_t read = session.read_register(address);
    test.check(read == value, "register " + hex(address) + " reads " + hex(read) + " after the reset, set to " + hex(value));
  }

  // The capture is gone and its readback refused until a new arm stops
  test.check(session.capture_lost(), "capture_lost() is false after a core reset met an armed capture");
  TraceStatus idle = session.trace_status();
  test.check(idle.state == 0, "TRACE_STATUS " + hex(idle.raw) + " after the core reset, expected idle");
  test.check(trace_read_refused(session, 0, 16), "trace_read accepted after the capture was lost");
  session.trace_stop();
  test.check(trace_read_refused(session, 0, 16), "trace_read accepted after a stop in the idle state");

  armed = arm_capture(test, session, sim, trace);
  test.check(armed.state == 1, "capture not armed again, TRACE_STATUS " + hex(armed.raw));
  test.check(trace_read_refused(session, 0, 16), "trace_read accepted while the new capture is armed");

  // A batch under the new capture, then the whole capture read back
  auto later = graze_poses(test, setup.scene.image, setup.scene.voxels, BATCH_MARGINS, 8);
  check_results(test, setup.reference, setup.number, later, session.check_poses(later), "RTL after recovery");
  session.trace_fire();
  TraceStatus stopped = wait_for_stop(test, session, sim);
  test.check(stopped.state == 3 && stopped.trigger_valid && stopped.write_address <= CAPTURE_LIMIT,
             "new capture did not stop with a trigger, TRACE_STATUS " + hex(stopped.raw) + ", write address " +
                 hex(stopped.write_address));
  if (stopped.state == 3 && stopped.trigger_valid && stopped.write_address <= CAPTURE_LIMIT) {
    auto records = session.trace_read(0, stopped.write_address);
    compare_records(test, records, sim.expected_trace_records(0, stopped.write_address), 0);
    size_t marks = std::count_if(records.begin(), records.end(), [](uint32_t record) { return (record & 7) == 7; });
    test.check(marks >= later.size(), std::to_string(marks) + " pose marks in the capture, " +
                                          std::to_string(later.size()) + " poses were checked");
  }
}

// ----------------------------------------------------------------------------
// A new session after one that zeroed every margin
// ----------------------------------------------------------------------------

constexpr uint16_t FIRST_LINK_MARGIN = 0x100;

void new_session_margins(Case& test, Transport& transport, const std::string& label) {
  GrazeScene scene = graze_scene(1);
  const auto& voxel = scene.voxels.front();
  vcc::Map map = model_map(scene.image);

  // Link 6 five voxels from the voxel, clear unless a margin reaches it,
  // and link 0 the same on another side, which its 1-voxel margin does not
  std::array<vcc::BoxRecord, vcc::POSE_BOXES> boxes;
  boxes.fill(idle_box(scene.frame));
  boxes[2] = beside_voxel(scene.frame, voxel, 0, -1, 5.0, 3.0, 6);
  boxes[5] = beside_voxel(scene.frame, voxel, 1, 1, 5.0, 3.0, 0);
  for (int box : {2, 5})
    if (vcc::check_box(map, scene.frame, boxes[box], 0).hit || !vcc::check_box(map, scene.frame, boxes[box], vcc::MARGIN_RESET).hit)
      throw std::logic_error("graze box is not clear at zero and hit at 0xC00 in the model");
  std::vector<PoseRecords> poses = {pose_records(boxes)};

  {
    SessionOptions options;
    options.margins.fill(uint16_t(0));
    Session   first(transport, options);
    Reference reference;
    for (int link = 0; link < 8; ++link) reference.set_margin(link, 0);
    first.load_map(scene.image);
    uint8_t number = session_map_number(first);
    reference.load_map(scene.image, number);
    auto results = first.check_poses(poses);
    check_results(test, reference, number, poses, results, label + " first session");
    test.check(!results.empty() && (results[0].word & 0xFF) == 0,
               label + ": first session with zero margins gave hits " + hex(results.empty() ? 0 : results[0].word));
  }

  SessionOptions options;
  options.margins[0] = FIRST_LINK_MARGIN;
  Session   second(transport, options);
  Reference reference;
  reference.set_margin(0, FIRST_LINK_MARGIN);
  for (int link = 0; link < 8; ++link) {
    uint16_t expected = link == 0 ? FIRST_LINK_MARGIN : uint16_t(vcc::MARGIN_RESET);
    uint16_t value    = second.margin(link);
    test.check(value == expected, label + ": second session reads LINK_MARGIN" + std::to_string(link) + " " +
                                      hex(value) + ", expected " + hex(expected));
  }
  second.load_map(scene.image);
  uint8_t number = session_map_number(second);
  reference.load_map(scene.image, number);
  auto results = second.check_poses(poses);
  check_results(test, reference, number, poses, results, label + " second session");
  uint32_t hits = results.empty() ? 0 : results[0].word & 0xFF;
  test.check(hits == 1u << 2, label + ": second session hit mask " + hex(hits) + ", expected the link-6 box alone (0x4)");
}

void case_new_session_model(Case& test) {
  ModelTransport model;
  new_session_margins(test, model, "model");
}

void case_new_session_rtl(Case& test) { new_session_margins(test, test.sim(), "RTL"); }

}  // namespace

std::vector<CaseInfo> recovery_cases() {
  return {
      {"link_loss_model", "forced link loss in mid-batch on the model transport", case_link_loss_model},
      {"link_loss_rtl", "forced link loss in mid-batch on the RTL transport", case_link_loss_rtl},
      {"host_unlock_rtl", "host PLL lock loss in mid-batch on the RTL transport", case_host_unlock},
      {"load_loss_model", "forced link loss in a map load on the model transport", case_load_loss_model},
      {"load_loss_rtl", "forced link loss in a map load on the RTL transport", case_load_loss_rtl},
      {"core_reset_capture", "core reset in mid-batch with a capture armed and DRAIN_TIMEOUT set",
       case_core_reset_capture},
      {"new_session_margins_model", "margins left at zero by an earlier session, model transport",
       case_new_session_model},
      {"new_session_margins_rtl", "margins left at zero by an earlier session, RTL transport", case_new_session_rtl},
  };
}

}  // namespace dunbar::host::test
