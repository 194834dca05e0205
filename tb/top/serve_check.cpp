// ----------------------------------------------------------------------------
// serve_check.cpp: server mode driven through the RTL transport
// ----------------------------------------------------------------------------
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <random>
#include <string>
#include <vector>

#include "error.h"
#include "session.h"
#include "sim_transport.h"
#include "trace_registers.h"
#include "vcc_model.h"
#include "workload.h"

namespace {

using dunbar::host::Error;
using dunbar::host::LinkState;
using dunbar::host::SimServer;
using dunbar::host::SimTransport;
using vcc::header;
using namespace trace_registers;

constexpr uint8_t kMap           = 1;
constexpr size_t  kLatencyPoses  = 48;
constexpr size_t  kStreamPoses   = 300;
constexpr size_t  kTransmitWords = 16384;   // the server's transmit buffer

// With the server's receive buffer of 128 words, the chip's 16 and the
// bridge's list of 32 places, a pause fills the list only past about 80
// poses in flight
constexpr size_t  kPauseWindow   = 120;
constexpr int     kBrickFirst    = 20;
constexpr int     kBrickLast     = 23;

int passed = 0;
int failed = 0;

bool check(bool condition, const std::string& name, const std::string& detail = "") {
  std::printf("%s %s%s%s\n", condition ? "PASS" : "FAIL", name.c_str(), detail.empty() ? "" : ", ",
              detail.c_str());
  ++(condition ? passed : failed);
  return condition;
}

std::string hex(uint32_t value) {
  char text[16];
  std::snprintf(text, sizeof text, "0x%08X", value);
  return text;
}

// Header and first payload word
std::string words_text(const std::vector<uint32_t>& words) {
  if (words.empty()) return "nothing";
  return hex(words[0]) + (words.size() > 1 ? " " + hex(words[1]) : "");
}

// ----------------------------------------------------------------------------
// Host side
// ----------------------------------------------------------------------------

// Requests go to the RTL and, unless raw, to the model, whose answers the
// RTL's must match outside their don't-care bits
class Host {
 public:
  explicit Host(SimTransport& transport) : transport_(transport) {}

  void send(const std::vector<uint32_t>& words, bool raw = false) {
    transport_.write(words);
    if (raw) return;
    for (vcc::Response& response : model.run(words)) expected_.push_back(response);
  }

  // Next whole answer, or empty after the time passes
  std::vector<uint32_t> answer(double timeout_us = 500) {
    double end = transport_.now_us() + timeout_us;
    while (pending_.empty() || pending_.size() < (pending_[0] & 0xFFFF) + 1u) {
      double left = end - transport_.now_us();
      if (left <= 0 || transport_.link_state() == LinkState::lost) return {};
      transport_.read(pending_, 4096, left);
    }
    size_t                length = (pending_[0] & 0xFFFF) + 1;
    std::vector<uint32_t> packet(pending_.begin(), pending_.begin() + length);
    pending_.erase(pending_.begin(), pending_.begin() + length);
    return packet;
  }

  // Every model answer in order. The first difference is named in detail.
  bool compare(std::string& detail) {
    while (!expected_.empty()) {
      std::vector<uint32_t> packet = answer();
      vcc::Response         wanted = expected_.front();
      expected_.erase(expected_.begin());
      if (!wanted.matches(packet)) {
        detail = "got " + words_text(packet) + ", the model gives " + words_text(wanted.words);
        return false;
      }
    }
    return true;
  }

  uint32_t read_raw(uint32_t address) {
    send(vcc::reg_read_packet(address), true);
    std::vector<uint32_t> packet = answer();
    return packet.size() == 2 && packet[0] == header(vcc::OP_REG_READ, vcc::ST_OK, 1) ? packet[1] : ~0u;
  }

  bool write_raw(uint32_t address, uint32_t value) {
    send(vcc::reg_write_packet(address, value), true);
    std::vector<uint32_t> packet = answer();
    return packet.size() == 1 && packet[0] == header(vcc::OP_REG_WRITE, vcc::ST_OK, 0);
  }

  // Session start after a loss: acknowledge, sync run and its answer
  bool resync() {
    transport_.acknowledge_link_loss();
    pending_.clear();
    expected_.clear();
    model.link_lost();
    send(vcc::sync_packet());
    std::vector<uint32_t> packet = answer(200);
    if (!expected_.empty()) expected_.erase(expected_.begin());
    return packet == std::vector<uint32_t>{header(vcc::OP_SYNC, vcc::ST_OK, 0)};
  }

  vcc::Checker model;

 private:
  SimTransport&              transport_;
  std::vector<uint32_t>      pending_;
  std::vector<vcc::Response> expected_;
};

// ----------------------------------------------------------------------------
// Steps
// ----------------------------------------------------------------------------

void check_start_failures(const std::string& binary) {
  std::string text;
  try {
    SimServer missing(binary + ".missing", "/tmp/serve-check-missing.sock");
  } catch (const Error& error) {
    text = error.what();
  }
  check(text.find("missing") != std::string::npos, "missing binary refused", text);

  text.clear();
  try {
    SimServer ended("/bin/false", "/tmp/serve-check-false.sock");
  } catch (const Error& error) {
    text = error.what();
  }
  check(text.find("ended before opening its socket") != std::string::npos, "server that exits refused", text);

  // Every response flipped fails the server's own start checks
  text.clear();
  ::setenv("TB_PLANT_FLIP", "1", 1);
  try {
    SimServer flipped(binary, "/tmp/serve-check-flip.sock");
  } catch (const Error& error) {
    text = error.what();
  }
  ::unsetenv("TB_PLANT_FLIP");
  check(text.find("ended before opening its socket, exit status 1") != std::string::npos,
        "server failing its start checks refused", text);
}

void check_link(SimTransport& transport, Host& host) {
  check(transport.link_state() == LinkState::up, "link up after start");

  double before = transport.now_us();
  transport.force_link_loss();
  check(transport.link_state() == LinkState::lost, "link lost after force_link_loss",
        "at " + std::to_string(transport.now_us() - before) + " us");

  transport.write(vcc::reg_read_packet(vcc::REG_ID));
  std::vector<uint32_t> words;
  check(transport.read(words, 16, 30) == 0, "nothing read while lost");
  check(host.resync(), "SYNC answered after acknowledge and sync run");
  check(transport.link_state() == LinkState::up, "link up after acknowledge");
}

void check_registers(SimTransport& transport, Host& host) {
  host.send(vcc::reg_read_packet(vcc::REG_ID));
  host.send(vcc::reg_read_packet(vcc::REG_VERSION));
  host.send(vcc::reg_write_packet(vcc::REG_PACKET_TIMEOUT, 43210));
  host.send(vcc::reg_read_packet(vcc::REG_PACKET_TIMEOUT));
  for (uint32_t link = 0; link < vcc::LINK_MARGINS; ++link)
    host.send(vcc::reg_read_packet(vcc::REG_LINK_MARGIN0 + link));
  host.send(vcc::reg_write_packet(vcc::REG_LINK_MARGIN0 + 3, 0x123));
  host.send(vcc::reg_read_packet(vcc::REG_LINK_MARGIN0 + 3));

  std::string detail;
  check(host.compare(detail), "register answers as the model's", detail);

  double                before = transport.now_us();
  std::vector<uint32_t> words;
  size_t                count  = transport.read(words, 16, 50);
  double                waited = transport.now_us() - before;
  check(count == 0 && waited >= 50 && waited < 50.1, "idle read waits its timeout",
        std::to_string(count) + " words in " + std::to_string(waited) + " us");

  before = transport.now_us();
  transport.run_us(5);
  waited = transport.now_us() - before;
  check(waited >= 5 && waited < 5.1, "run_us advances simulated time", std::to_string(waited) + " us");
}

// ECHO and the shell block, which the bridge answers, against the model.
// The phase is stepped away and back, so the SDRAM side starts again.
void check_bridge_answers(Host& host) {
  for (uint32_t length : {1u, 17u, 64u}) {
    std::vector<uint32_t> payload(length);
    for (uint32_t n = 0; n < length; ++n) payload[n] = 0x9E3779B9u * (n + length);
    host.send(vcc::echo_packet(payload));
  }
  for (uint32_t length : {0u, 65u}) {
    std::vector<uint32_t> packet(1 + length, 0x20000000u);
    packet[0] = header(vcc::OP_ECHO, 0, uint16_t(length));
    host.send(packet);
  }

  host.send(vcc::reg_write_packet(vcc::SHELL_VERSION, 0));
  host.send(vcc::reg_write_packet(vcc::SHELL_TEST_START, 0xFF001234));
  host.send(vcc::reg_write_packet(vcc::SHELL_TEST_COUNT, 0xFE000100));
  host.send(vcc::reg_write_packet(vcc::SHELL_TEST_SEED, 0x89ABCDEF));
  host.send(vcc::reg_write_packet(vcc::SHELL_SDRAM_PHASE, 20));
  host.send(vcc::reg_write_packet(vcc::SHELL_SDRAM_PHASE, 18));
  for (uint32_t address = 0x100; address <= 0x120; ++address) host.send(vcc::reg_read_packet(address));

  std::string detail;
  check(host.compare(detail), "ECHO and shell registers as the model's", detail);
}

std::vector<std::array<vcc::BoxRecord, vcc::POSE_BOXES>> make_poses(std::mt19937_64& random,
                                                                     const vcc::Frame& frame, int count) {
  std::uniform_real_distribution<double> place(8.0 * kBrickFirst, 8.0 * (kBrickLast + 1));
  std::uniform_real_distribution<double> half(1.0, 6.0);
  std::vector<std::array<vcc::BoxRecord, vcc::POSE_BOXES>> poses(count);
  for (auto& pose : poses)
    for (vcc::BoxRecord& box : pose)
      box = vcc::make_box(frame, {place(random), place(random), place(random)},
                          {half(random), half(random), half(random)}, vcc::random_rotation(random))
                .record();
  return poses;
}

void check_map_and_poses(Host& host, std::mt19937_64& random, const vcc::Frame& frame) {
  vcc::MapBuilder                        builder;
  std::uniform_real_distribution<double> chance(0.0, 1.0);
  for (int bx = kBrickFirst; bx <= kBrickLast; ++bx)
    for (int by = kBrickFirst; by <= kBrickLast; ++by)
      for (int bz = kBrickFirst; bz <= kBrickLast; ++bz) {
        builder.allocate_brick(bx, by, bz);
        for (int voxel = 0; voxel < 512; ++voxel)
          if (chance(random) < 0.003)
            builder.set_voxel(8 * bx + (voxel & 7), 8 * by + (voxel >> 3 & 7), 8 * bz + (voxel >> 6));
      }
  host.send(vcc::map_load_packets(builder.build(), kMap, frame));

  std::string detail;
  check(host.compare(detail), "map load answered as the model", detail);

  uint32_t sequence = 0;
  for (const auto& pose : make_poses(random, frame, 24)) host.send(vcc::pose_packet(kMap, sequence++, pose));
  check(host.compare(detail), "24 pose results as the model's", detail);
}

// A register-triggered capture as the trace cases run it, read back around
// the trigger and compared with the probe's records
void check_trace(SimTransport& transport, Host& host, std::mt19937_64& random, const vcc::Frame& frame,
                 bool plant) {
  transport.run_us(400);
  bool armed = host.write_raw(kTracePostCount, 300) && host.write_raw(kTraceControl, kEnableRegister | kArm);
  check(armed, "capture armed");

  uint32_t sequence = 100;
  for (const auto& pose : make_poses(random, frame, 6)) host.send(vcc::pose_packet(kMap, sequence++, pose));
  transport.run_us(3);
  host.send(vcc::reg_write_packet(kTraceControl, kEnableRegister | kFire), true);

  std::string detail;
  check(host.compare(detail), "poses during the capture", detail);
  check(host.answer() == std::vector<uint32_t>{header(vcc::OP_REG_WRITE, vcc::ST_OK, 0)}, "trigger fired");

  int state = -1;
  for (int poll = 0; poll < 100 && state != kStopped; ++poll) {
    state = static_cast<int>(host.read_raw(kTraceStatus) & 3);
    transport.run_us(4);
  }
  uint32_t trigger = host.read_raw(kTraceTriggerAddr);
  uint32_t written = host.read_raw(kTraceWriteAddr);
  if (!check(state == kStopped && (trigger & kValid), "capture stopped with a valid trigger",
             "state " + std::to_string(state) + ", TRACE_TRIGGER_ADDR " + hex(trigger)))
    return;

  uint32_t address = trigger & kAddressMask;
  uint32_t first   = address > 200 ? address - 200 : 0;
  uint32_t count   = std::min<uint32_t>(written - first, 512);
  std::vector<uint32_t> records;
  for (uint32_t done = 0; done < count; done += 256) {
    uint32_t piece = std::min<uint32_t>(256, count - done);
    host.send(vcc::trace_read_packet(first + done, piece), true);
    std::vector<uint32_t> packet = host.answer();
    if (packet.size() != piece + 1 || packet[0] != header(vcc::OP_TRACE_READ, vcc::ST_OK, piece)) break;
    records.insert(records.end(), packet.begin() + 1, packet.end());
  }
  if (!check(records.size() == count, "records read back", std::to_string(records.size()) + " of " +
                                                               std::to_string(count)))
    return;
  if (plant) records[count / 2] ^= 1;

  std::vector<uint32_t> unknown;
  std::vector<uint32_t> expected = transport.expected_trace_records(first, count, unknown);
  int                   differ   = 0;
  int                   free     = 0;
  for (uint32_t index = 0; index < count; ++index) {
    if (unknown[index]) ++free;
    else if (records[index] != expected[index]) ++differ;
  }
  check(differ == 0 && free == 0, "records equal to the trace probe's",
        std::to_string(count) + " from " + std::to_string(first) + ", trigger at " + std::to_string(address) +
            ", " + std::to_string(differ) + " differ, " + std::to_string(free) + " unknown");

  std::string text;
  try {
    transport.expected_trace_records(written, 4);
  } catch (const Error& error) {
    text = error.what();
  }
  check(text.find("not known") != std::string::npos, "records past the write address refused", text);
}

void check_resets(SimTransport& transport, Host& host) {
  transport.reset_domain("core", true);
  transport.run_us(2);
  host.send(vcc::reg_read_packet(vcc::REG_ID), true);
  std::vector<uint32_t> packet = host.answer();
  check(packet == std::vector<uint32_t>{header(vcc::OP_REG_READ, vcc::ST_IN_RESET, 0)},
        "IN_RESET answer during a core reset", packet.empty() ? "nothing" : hex(packet[0]));

  // The core domain leaves reset 1,024 oscillator cycles after its lock returns
  transport.reset_domain("core", false);
  transport.run_us(60);
  host.model.reset();
  host.send(vcc::reg_read_packet(vcc::REG_ID));
  host.send(vcc::reg_read_packet(vcc::REG_PACKET_TIMEOUT));

  std::string detail;
  check(host.compare(detail), "registers after the core reset", detail);

  std::string text;
  try {
    transport.reset_domain("lane", true);
  } catch (const Error& error) {
    text = error.what();
  }
  check(text.find("unknown reset domain") != std::string::npos, "unknown reset domain refused", text);

  // The host PLL lock falls, so the bridge drops the link at once
  text.clear();
  try {
    transport.set_host_unlock(true);
    transport.run_us(5);
    LinkState state = transport.link_state();
    transport.set_host_unlock(false);
    check(state == LinkState::lost, "link lost with the host PLL unlocked");
    check(host.resync(), "SYNC answered after the host PLL lock returns");
  } catch (const Error& error) {
    check(false, "host PLL unlock", error.what());
  }
}

// Single poses of the random-orientation release workload, each sent alone
// with no latency in the pipe, from the write to the whole answer. A pose
// whose time meets the host's 125 us service gap is left out of the figure,
// because the window counts that gap on its own.
void check_pose_latency(SimTransport& transport, Host& host) {
  std::mt19937_64   random(vcc::RATE_SEED);
  const vcc::Scene  scene = vcc::make_scene(random);
  const std::vector<vcc::BoxRecord> boxes = vcc::draw_boxes(scene, random, true, 8 * kLatencyPoses);
  for (uint32_t link = 0; link < vcc::LINK_MARGINS; ++link)
    host.send(vcc::reg_write_packet(vcc::REG_LINK_MARGIN0 + link, 0));
  host.send(vcc::map_load_packets(scene.map, 2, scene.frame));
  std::string detail;
  if (!check(host.compare(detail), "rate scene loaded as the model", detail)) return;

  std::vector<double> clear;
  int                 gap = 0;
  for (uint32_t pose = 0; pose < kLatencyPoses; ++pose) {
    std::array<vcc::BoxRecord, vcc::POSE_BOXES> record;
    std::copy_n(boxes.begin() + 8 * pose, vcc::POSE_BOXES, record.begin());
    const double start = transport.now_us();
    host.send(vcc::pose_packet(2, 1000 + pose, record));
    if (!host.compare(detail)) break;
    const double end = transport.now_us();
    const bool met = std::fmod(start, 1000) >= 875 || std::fmod(end, 1000) >= 875 || end - start > 125;
    if (met)
      ++gap;
    else
      clear.push_back(end - start);

    // Spread the starts over the frame
    transport.run_us(std::fmod(pose * 37.0, 50));
  }
  if (!check(clear.size() + gap == kLatencyPoses, std::to_string(kLatencyPoses) + " single poses answered as the model",
             detail))
    return;

  std::sort(clear.begin(), clear.end());
  const double bound = dunbar::host::StreamOptions{}.fpga_latency_us;
  char         text[160];
  std::snprintf(text, sizeof text, "%zu poses clear of the service gap, %.1f us median, %.1f us longest, %d met it",
                clear.size(), clear[clear.size() / 2], clear.back(), gap);
  check(!clear.empty() && clear.back() <= bound,
        "pose latency within the library's fpga_latency_us of " + std::to_string(int(bound)) + " us", text);
}

// The random-orientation release workload streamed through the library
// over the 1 ms round trip, all poses submitted at once and collected as
// they come, every result against the model. The rate is taken from the
// 50th result to the last, leaving out the first round trip. A second run
// forces a link loss after 150 results, and a third stops reading for 20 ms
// there with a window that fills the bridge's list.
void check_stream(SimTransport& transport) {
  namespace host = dunbar::host;
  std::mt19937_64                   random(vcc::RATE_SEED);
  const vcc::Scene                  scene = vcc::make_scene(random);
  const std::vector<vcc::BoxRecord> boxes = vcc::draw_boxes(scene, random, true, 8 * kStreamPoses);
  std::vector<host::PoseRecords>    poses(kStreamPoses);
  for (size_t box = 0; box < boxes.size(); ++box) {
    const auto words = vcc::pack_box(boxes[box]);
    std::copy(words.begin(), words.end(), poses[box / 8].begin() + (box % 8) * vcc::BOX_WORDS);
  }

  host::SessionOptions options;
  for (auto& margin : options.margins) margin = 0;
  host::Session session(transport, options);
  session.load_map(host::map_image(scene.map, scene.frame));
  vcc::Checker model;
  for (uint32_t link = 0; link < vcc::LINK_MARGINS; ++link)
    model.run(vcc::reg_write_packet(vcc::REG_LINK_MARGIN0 + link, 0));
  model.run(vcc::map_load_packets(scene.map, session.map_number(), scene.frame));

  enum class Run { plain, loss, pause };
  for (Run run : {Run::plain, Run::loss, Run::pause}) {
    const int           losses = session.stats().link_losses;
    if (run == Run::pause) session.set_window(kPauseWindow);
    std::vector<double> times;
    size_t              room  = 0;
    int                 wrong = 0;
    for (const host::PoseRecords& pose : poses) session.submit(pose);
    host::PoseResult result{};
    while (times.size() < poses.size() && session.collect(result, 20000)) {
      times.push_back(transport.now_us());
      const host::Request              request  = host::pose_request(session.map_number(), result.sequence,
                                                                     poses[times.size() - 1]);
      const std::vector<vcc::Response> expected = model.run(request.words);
      const std::vector<uint32_t>      answer   = {header(vcc::OP_POSE, vcc::ST_OK, 2), result.sequence, result.word};
      wrong += expected.size() != 1 || !expected[0].matches(answer);
      if (run == Run::loss && times.size() == 150) transport.force_link_loss();
      if (run == Run::pause && times.size() == 150) {
        transport.run_us(20000);
        room = transport.room();
      }
    }
    const bool   all  = times.size() == poses.size() && wrong == 0;
    const double rate = times.size() == poses.size() ? (times.size() - 50) * 1e6 / (times.back() - times[49]) : 0;
    char text[200];
    std::snprintf(text, sizeof text, "%zu of %zu results, %d wrong, %.0f poses/s, window %zu, %d link losses, %d resent",
                  times.size(), poses.size(), wrong, rate, session.window(), session.stats().link_losses - losses,
                  session.stats().resent_poses);
    if (run == Run::plain)
      check(all && rate >= 50000 && session.stats().link_losses == losses,
            "stream at 50,000 poses/s or more, every result right", text);
    else if (run == Run::loss)
      check(all && session.stats().link_losses == losses + 1, "stream with a link loss recovers with every result right",
            text);
    else
      check(all && session.stats().link_losses == losses && room < kTransmitWords,
            "stream paused for 20 ms with the bridge's list full resumes with no link loss, every result right",
            std::string(text) + ", " + std::to_string(kTransmitWords - room) + " words held back in the host's buffer");
  }
}

// A second server with the default latency of 500 us each way
void check_latency(const std::string& binary, const std::string& socket_path, uint64_t seed) {
  SimServer server(binary, socket_path + ".latency", seed);
  {
    SimTransport transport(server.socket_path());
    Host         host(transport);
    transport.force_link_loss();
    transport.acknowledge_link_loss();
    host.send(vcc::sync_packet(), true);
    check(host.answer(3000) == std::vector<uint32_t>{header(vcc::OP_SYNC, vcc::ST_OK, 0)},
          "SYNC answered with the latency");

    const double start = transport.now_us();
    host.send(vcc::reg_read_packet(vcc::REG_ID), true);
    std::vector<uint32_t> packet = host.answer(3000);
    const double round_trip = transport.now_us() - start;
    check(packet.size() == 2 && round_trip >= 1000 && round_trip < 1200, "REG_READ round trip of twice the latency",
          std::to_string(round_trip) + " us");

    const size_t room = transport.room();
    check(!transport.offer(std::vector<uint32_t>(room + 1, vcc::SYNC_WORD)) && transport.room() == room,
          "offer larger than the room refused and nothing taken", std::to_string(room) + " words of room");
    check(transport.offer(vcc::reg_read_packet(vcc::REG_VERSION)) && transport.room() == room - 2,
          "offer within the room taken whole");
    packet = host.answer(3000);
    check(packet.size() == 2 && packet[1] == 0x00010001u, "offered REG_READ answered");
    check_stream(transport);
  }
  server.stop();
}

// A fault that the models cannot parse is refused at the start
void check_fault_options(const std::string& binary) {
  for (const char* option : {"--bridge-fault", "--sdram-fault"}) {
    std::string text;
    try {
      SimServer faulty(binary, "/tmp/serve-check-fault.sock", 1, 300, {option, "stuck:40:2"});
    } catch (const Error& error) {
      text = error.what();
    }
    check(text.find("exit status 2") != std::string::npos, std::string("bad ") + option + " refused", text);
  }
}

}  // namespace

int main(int argc, char** argv) {
  std::string binary, socket_path = "/tmp/serve-check.sock";
  uint64_t    seed  = 1;
  bool        plant = false;
  for (int index = 1; index < argc; ++index) {
    std::string option = argv[index];
    if (option == "--binary" && index + 1 < argc)
      binary = argv[++index];
    else if (option == "--socket" && index + 1 < argc)
      socket_path = argv[++index];
    else if (option == "--seed" && index + 1 < argc)
      seed = std::strtoull(argv[++index], nullptr, 0);
    else if (option == "--plant-record")
      plant = true;
    else
      binary.clear(), index = argc;
  }
  if (binary.empty()) {
    std::fprintf(stderr, "usage: serve_check --binary VTB_TOP [--socket PATH] [--seed N] [--plant-record]\n");
    return 2;
  }

  try {
    check_start_failures(binary);
    check_fault_options(binary);
    SimServer       server(binary, socket_path, seed, 300, {"--latency-us", "0"});
    std::mt19937_64 random(seed);
    vcc::Frame      frame = vcc::make_frame(0.05, 0, 0, 0);
    {
      SimTransport transport(server.socket_path());
      Host         host(transport);
      check_link(transport, host);
      check_registers(transport, host);
      check_bridge_answers(host);
      check_map_and_poses(host, random, frame);
      check_trace(transport, host, random, frame, plant);
      check_resets(transport, host);
      check_pose_latency(transport, host);
    }
    std::string failure;
    try {
      server.stop();
    } catch (const Error& error) {
      failure = error.what();
    }
    check(failure.empty(), "server end-of-run checks", failure);
    check_latency(binary, socket_path, seed);
  } catch (const std::exception& error) {
    check(false, "run", error.what());
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
