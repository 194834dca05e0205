// ----------------------------------------------------------------------------
// rate_cases.cpp: streaming pose rate through the library
// ----------------------------------------------------------------------------
#include <algorithm>
#include <cstdio>
#include <cstdlib>

#include "support.h"
#include "text_format.h"
#include "workload.h"

namespace dunbar::host::test {

namespace {

constexpr double   POSE_BAR           = 50000;   // poses a second, simulated time
constexpr size_t   RELEASE_POSES      = 5000;
constexpr size_t   OVERALL_POSES      = 2000;    // fewest poses for which the fill is barred too
constexpr size_t   STEADY_TAIL        = 8;
constexpr size_t   RELEASE_WINDOW     = 24;
constexpr size_t   BACKED_UP_WINDOW   = 160;
constexpr double   PAUSE_US           = 20000;
constexpr double   COLLECT_TIMEOUT_US = 50000;
constexpr uint32_t SHELL_LINK_STATE   = 0x101;

size_t environment(const char* name, size_t fallback) {
  const char* text = std::getenv(name);
  return text && *text ? std::strtoul(text, nullptr, 0) : fallback;
}

// ----------------------------------------------------------------------------
// Release workloads on the RTL transport
// ----------------------------------------------------------------------------

// Both workloads share the scene of seed 2024 with every margin zero, so a
// case loads the map once and runs either
struct RateSetup {
  std::vector<PoseRecords> axis, turned;
  Reference                reference;
  uint8_t                  number = 0;
};

std::vector<PoseRecords> workload_poses(const std::vector<vcc::BoxRecord>& boxes, size_t count) {
  std::vector<PoseRecords> poses;
  for (size_t pose = 0; pose < count; ++pose) {
    std::array<vcc::BoxRecord, vcc::POSE_BOXES> record;
    std::copy_n(boxes.begin() + pose * vcc::POSE_BOXES, vcc::POSE_BOXES, record.begin());
    poses.push_back(pose_records(record));
  }
  return poses;
}

SessionOptions zero_margins() {
  SessionOptions options;
  for (auto& margin : options.margins) margin = 0;
  return options;
}

RateSetup rate_setup(Case& test, Session& session, SimTransport& sim) {
  RateSetup          setup;
  size_t             count = environment("HOST_RATE_POSES", RELEASE_POSES);
  vcc::RateWorkloads work  = vcc::rate_workloads(vcc::POSE_BOXES * count);
  setup.axis   = workload_poses(work.axis, count);
  setup.turned = workload_poses(work.turned, count);
  MapImage image = map_image(work.scene.map, work.scene.frame);

  double before = sim.now_us();
  session.load_map(image);
  setup.number = session_map_number(session);
  for (int link = 0; link < 8; ++link) setup.reference.set_margin(link, 0);
  setup.reference.load_map(image, setup.number);

  // HOST_RATE_WINDOW plants another window, as release 1.2's 24, after the
  // load so that the load takes no longer
  size_t window = environment("HOST_RATE_WINDOW", 0);
  if (window) session.set_window(window);
  test.note(std::to_string(count) + " poses a run, window " + std::to_string(session.window()) + ", map of " +
            std::to_string(image.bricks.size()) + " bricks loaded in " +
            format("%.2f", (sim.now_us() - before) / 1000) + " ms");
  return setup;
}

struct StreamRun {
  std::vector<PoseResult> results;
  std::vector<double>     collected_us;
  double                  start_us = 0;
  double                  end_us   = 0;
};

// The planner keeps two windows of poses submitted ahead of the results, so
// the session always has a pose for a free place. Each result is stamped
// with the simulated time at which collect() gave it. during runs after
// every collect with the count collected.
StreamRun stream(Case& test, Session& session, SimTransport& sim, const std::vector<PoseRecords>& poses,
                 size_t submitted, double start_us, const std::function<void(size_t)>& during) {
  StreamRun run;
  run.start_us = start_us;
  size_t     lead = 2 * session.window();
  PoseResult result{};
  while (run.results.size() < poses.size()) {
    while (submitted < poses.size() && session.outstanding() < lead) session.submit(poses[submitted++]);
    if (!session.collect(result, COLLECT_TIMEOUT_US)) {
      test.check(false, "no result within " + format("%.0f", COLLECT_TIMEOUT_US) + " us after " +
                            std::to_string(run.results.size()) + " results");
      break;
    }
    run.results.push_back(result);
    run.collected_us.push_back(sim.now_us());
    if (during) during(run.results.size());
  }
  run.end_us = sim.now_us();
  return run;
}

StreamRun stream(Case& test, Session& session, SimTransport& sim, const std::vector<PoseRecords>& poses,
                 const std::function<void(size_t)>& during = nullptr) {
  return stream(test, session, sim, poses, 0, sim.now_us(), during);
}

// HOST_RATE_PLANT_WRONG alters the fourth result before it is checked
void check_stream(Case& test, RateSetup& setup, const std::vector<PoseRecords>& poses, StreamRun& run,
                  const std::string& step) {
  if (environment("HOST_RATE_PLANT_WRONG", 0) && run.results.size() > 3) run.results[3].word ^= 1;
  check_results(test, setup.reference, setup.number, poses, run.results, step);
}

// The whole run, from the first submit to the last result, and the steady
// part from the first full window to shortly before the end. The whole run
// holds one round trip of fill, so it is barred only on the longer runs.
void check_rate(Case& test, const StreamRun& run, size_t window, bool barred, const std::string& step) {
  size_t poses = run.results.size();
  size_t first = std::min(window, poses / 4);
  if (poses < first + STEADY_TAIL + 16) {
    test.check(false, step + ": " + std::to_string(poses) + " results are too few for a rate");
    return;
  }
  size_t last    = poses - 1 - STEADY_TAIL;
  double overall = double(poses) * 1e6 / (run.end_us - run.start_us);
  double steady  = double(last - first) * 1e6 / (run.collected_us[last] - run.collected_us[first]);
  test.note(step + ": " + std::to_string(poses) + " poses in " + format("%.3f", (run.end_us - run.start_us) / 1000) +
            " ms, " + format("%.0f", overall) + " poses/s overall, " + format("%.0f", steady) +
            " poses/s steady between results " + std::to_string(first + 1) + " and " + std::to_string(last + 1) +
            (barred ? " (bar " + format("%.0f", POSE_BAR) + ")" : " (reported)"));
  if (!barred) return;
  test.check(steady >= POSE_BAR, step + ": steady rate " + format("%.0f", steady) + " poses/s below the bar");
  if (poses >= OVERALL_POSES)
    test.check(overall >= POSE_BAR, step + ": overall rate " + format("%.0f", overall) + " poses/s below the bar");
}

void link_losses_unchanged(Case& test, Session& session, uint32_t core_before, uint32_t shell_before,
                           const std::string& step) {
  uint32_t core  = session.read_register(vcc::REG_LINK_LOSSES);
  uint32_t shell = session.read_register(SHELL_LINK_STATE) >> 16;
  test.check(core == core_before && shell == shell_before,
             step + ": LINK_LOSSES went from " + std::to_string(core_before) + " to " + std::to_string(core) +
                 " and LINK_STATE's count from " + std::to_string(shell_before) + " to " + std::to_string(shell));
}

// ----------------------------------------------------------------------------
// Cases
// ----------------------------------------------------------------------------

void case_rate_workloads(Case& test) {
  SimTransport& sim = test.sim();
  Session       session(sim, zero_margins());
  RateSetup     setup = rate_setup(test, session, sim);
  for (bool turned : {false, true}) {
    const std::vector<PoseRecords>& poses = turned ? setup.turned : setup.axis;
    std::string step = turned ? "random orientation" : "axis-aligned";
    StreamRun   run  = stream(test, session, sim, poses);
    check_stream(test, setup, poses, run, step);
    check_rate(test, run, session.window(), true, step);
  }
  test.check(session.stats().link_losses == 0, std::to_string(session.stats().link_losses) + " link losses in the runs");
}

// A forced loss once half the results have been collected, then release 1.2's
// window for the figure before the change
void case_rate_loss_window_24(Case& test) {
  SimTransport& sim = test.sim();
  Session       session(sim, zero_margins());
  RateSetup     setup  = rate_setup(test, session, sim);
  SessionStats  before = session.stats();
  size_t        half   = setup.turned.size() / 2;
  StreamRun     run    = stream(test, session, sim, setup.turned, [&](size_t collected) {
    if (collected == half) sim.force_link_loss();
  });
  check_stream(test, setup, setup.turned, run, "link loss");
  check_rate(test, run, session.window(), false, "link loss");

  SessionStats after = session.stats();
  test.check(after.link_losses - before.link_losses == 1,
             "stats show " + std::to_string(after.link_losses - before.link_losses) + " link losses in the run");
  test.check(after.resent_poses > before.resent_poses, "stats show no resent pose after the loss");
  test.note("link loss: " + std::to_string(after.resent_poses - before.resent_poses) + " poses resent");

  session.set_window(RELEASE_WINDOW);
  run = stream(test, session, sim, setup.axis);
  check_stream(test, setup, setup.axis, run, "window 24");
  check_rate(test, run, session.window(), false, "window 24");
}

// A full window and then no read for 20 ms, longer than PACKET_TIMEOUT
// and the session's own response timeout. Behind the derived window every
// answer fits in the server's pipe and its receive buffer, so the pause is
// made again with a window that backs answers up into the bridge's list and
// leaves the parser waiting on it.
void read_pause(Case& test, Session& session, SimTransport& sim, RateSetup& setup, const std::vector<PoseRecords>& poses,
                const std::string& step) {
  uint32_t     core_before  = session.read_register(vcc::REG_LINK_LOSSES);
  uint32_t     shell_before = session.read_register(SHELL_LINK_STATE) >> 16;
  SessionStats before       = session.stats();
  size_t       window       = session.window();
  test.check(poses.size() > window, step + ": too few poses for a pause with a full window");

  double start = sim.now_us();
  for (size_t index = 0; index < window; ++index) session.submit(poses[index]);
  test.check(session.outstanding() == window, step + ": outstanding() " + std::to_string(session.outstanding()) +
                                                  " with a full window of " + std::to_string(window));
  double paused = sim.now_us();
  sim.run_us(PAUSE_US);
  test.note(step + ": read pause of " + format("%.1f", (sim.now_us() - paused) / 1000) + " ms with " +
            std::to_string(session.outstanding()) + " poses outstanding");
  StreamRun run = stream(test, session, sim, poses, window, start, nullptr);

  check_stream(test, setup, poses, run, step);
  SessionStats after = session.stats();
  test.check(after.link_losses == before.link_losses && after.resent_poses == before.resent_poses,
             step + ": stats show " + std::to_string(after.link_losses - before.link_losses) + " link losses and " +
                 std::to_string(after.resent_poses - before.resent_poses) + " resent poses");
  link_losses_unchanged(test, session, core_before, shell_before, step);
}

void case_read_pause(Case& test) {
  SimTransport& sim = test.sim();
  Session       session(sim, zero_margins());
  RateSetup     setup = rate_setup(test, session, sim);
  read_pause(test, session, sim, setup, setup.turned, "read pause");
  session.set_window(BACKED_UP_WINDOW);
  read_pause(test, session, sim, setup, setup.axis, "read pause, window " + std::to_string(BACKED_UP_WINDOW));
}

}  // namespace

// Longest first, so that two side by side end together
std::vector<CaseInfo> rate_cases() {
  return {
      {"read_pause", "20 ms without a read behind a full window", case_read_pause, "rate", 1},
      {"rate_loss_window_24", "link loss in mid-stream, then release 1.2's window of 24", case_rate_loss_window_24,
       "rate", 1},
      {"rate_workloads", "streaming rate of both release workloads", case_rate_workloads, "rate", 1},
  };
}

}  // namespace dunbar::host::test
