// ----------------------------------------------------------------------------
// host_unit.cpp: unit tests of the host library on the model
// ----------------------------------------------------------------------------
#include <algorithm>
#include <cstdio>
#include <cstring>
#include <functional>
#include <string>

#include "fault_transport.h"
#include "model_transport.h"
#include "packets.h"
#include "session.h"
#include "text_format.h"
#include "workload.h"

using namespace dunbar::host;

namespace {

int passed = 0, failed = 0;

void report(const std::string& name, bool ok, const std::string& detail = "") {
  std::printf("%s %s%s%s\n", ok ? "PASS" : "FAIL", name.c_str(), detail.empty() ? "" : ": ", detail.c_str());
  (ok ? passed : failed)++;
}

// Runs body and reports an escaped Error as a failure of the test
void guarded(const std::string& name, const std::function<void()>& body) {
  try {
    body();
  } catch (const std::exception& error) {
    report(name, false, std::string("exception: ") + error.what());
  }
}

// Error thrown by body, with its text
bool throws(const std::function<void()>& body, std::string* text = nullptr) {
  try {
    body();
  } catch (const Error& error) {
    if (text) *text = error.what();
    return true;
  }
  return false;
}

// ----------------------------------------------------------------------------
// Scene and poses
// ----------------------------------------------------------------------------

bool same_image(const MapImage& a, const MapImage& b) {
  return a.inverse_pitch == b.inverse_pitch && a.origin == b.origin && a.bricks == b.bricks && a.nodes == b.nodes;
}

struct Workload {
  vcc::Scene               scene;
  MapImage                 image;
  std::vector<PoseRecords> poses;
};

// Collision-free turned cubes with every third pose moved onto an occupied
// voxel, so that the results hold hits and clear boxes
const Workload& workload() {
  static Workload work = [] {
    Workload w;
    std::mt19937_64 random(vcc::RATE_SEED);
    w.scene = vcc::make_scene(random);
    w.image = map_image(w.scene.map, w.scene.frame);
    const std::vector<vcc::BoxRecord> boxes = vcc::draw_boxes(w.scene, random, true, 120 * 8);
    for (size_t p = 0; p < 120; ++p) {
      PoseRecords records{};
      for (int n = 0; n < pose_boxes; ++n) {
        vcc::BoxRecord box = boxes[p * 8 + size_t(n)];
        box.link = uint8_t(n);
        if (p % 3 == 0 && n == int(p % 8)) {
          const auto& voxel = w.scene.occupied[p % w.scene.occupied.size()];
          box = vcc::make_box(w.scene.frame, {voxel[0] + 0.5, voxel[1] + 0.5, voxel[2] + 0.5}, {2, 2, 2},
                              vcc::identity_rotation()).record();
          box.link = uint8_t(n);
        }
        const auto words = vcc::pack_box(box);
        std::copy(words.begin(), words.end(), records.begin() + n * box_words);
      }
      w.poses.push_back(records);
    }
    return w;
  }();
  return work;
}

// Expected result words from a checker of its own, with the given margins
std::vector<vcc::Response> expected_results(const std::vector<PoseRecords>& poses, uint8_t map_number,
                                            uint32_t first_sequence, const std::array<uint16_t, 8>& margins) {
  vcc::Checker checker;
  const Workload& work = workload();
  for (int n = 0; n < link_margins; ++n) checker.run(vcc::reg_write_packet(reg_link_margin0 + n, margins[n]));
  checker.run(vcc::map_load_packets(work.scene.map, map_number, work.scene.frame));
  std::vector<vcc::Response> expected;
  for (size_t p = 0; p < poses.size(); ++p) {
    std::vector<uint32_t> words = pose_request(map_number, first_sequence + uint32_t(p), poses[p]).words;
    for (vcc::Response& response : checker.run(words)) expected.push_back(std::move(response));
  }
  return expected;
}

// Count of results that differ from the checker's, outside the don't-care bits
int result_misses(const std::vector<PoseResult>& results, const std::vector<vcc::Response>& expected,
                  std::string* detail) {
  if (results.size() != expected.size()) {
    *detail = format("%zu results for %zu poses", results.size(), expected.size());
    return int(std::max(results.size(), expected.size()));
  }
  int misses = 0;
  for (size_t p = 0; p < results.size(); ++p) {
    const std::vector<uint32_t> actual = {expected[p].words[0], results[p].sequence, results[p].word};
    if (!expected[p].matches(actual)) {
      if (!misses)
        *detail = format("pose %zu: sequence %u result %08X, expected %u %08X", p, results[p].sequence,
                         results[p].word, expected[p].words[1], expected[p].words[2]);
      misses++;
    }
  }
  return misses;
}

std::array<uint16_t, 8> model_margins(const ModelTransport& model) {
  std::array<uint16_t, 8> margins;
  for (int n = 0; n < link_margins; ++n) margins[n] = uint16_t(model.checker().margin_for_link(uint8_t(n)));
  return margins;
}

// ----------------------------------------------------------------------------
// Stream recorder
// ----------------------------------------------------------------------------

// Headers of the request packets in the order written, sync words left out
class RecordingTransport : public Transport {
 public:
  explicit RecordingTransport(Transport& inner) : inner_(inner) {}
  void write(const std::vector<uint32_t>& words) override {
    for (uint32_t word : words) {
      if (left_ == 0 && word == sync_word) continue;
      if (left_ == 0) {
        headers.push_back(word);
        payloads.emplace_back();
        left_ = header_length(word);
      } else {
        payloads.back().push_back(word);
        left_--;
      }
    }
    inner_.write(words);
  }
  size_t read(std::vector<uint32_t>& words, size_t max_words, double timeout_us) override {
    return inner_.read(words, max_words, timeout_us);
  }
  LinkState link_state() override { return inner_.link_state(); }
  void acknowledge_link_loss() override {
    left_ = 0;
    inner_.acknowledge_link_loss();
  }
  void force_link_loss() override {
    left_ = 0;
    inner_.force_link_loss();
  }
  bool trace_contents() const override { return inner_.trace_contents(); }

  std::vector<uint32_t>              headers;
  std::vector<std::vector<uint32_t>> payloads;

 private:
  Transport& inner_;
  size_t     left_ = 0;
};

// Never answers and never loses the link
class SilentTransport : public Transport {
 public:
  void      write(const std::vector<uint32_t>&) override {}
  size_t    read(std::vector<uint32_t>&, size_t, double) override { return 0; }
  LinkState link_state() override { return lost_ ? LinkState::lost : LinkState::up; }
  void      acknowledge_link_loss() override { lost_ = false; }
  void      force_link_loss() override { lost_ = true; }
  bool      trace_contents() const override { return false; }

 private:
  bool lost_ = false;
};

// ----------------------------------------------------------------------------
// Packets
// ----------------------------------------------------------------------------

void test_packet_table() {
  struct Row {
    Opcode   opcode;
    uint16_t min, max;
    uint32_t answer;   // 0 for 1 + count, or 1 + payload for ECHO
  };
  const Row rows[] = {
      {Opcode::pose, 81, 81, 3},       {Opcode::reg_read, 1, 1, 2},     {Opcode::reg_write, 2, 2, 1},
      {Opcode::load_begin, 4, 4, 1},   {Opcode::map_brick, 17, 17, 1},  {Opcode::map_nodes, 2, 65, 1},
      {Opcode::map_commit, 2, 2, 1},   {Opcode::trace_read, 2, 2, 0},   {Opcode::echo, 1, 64, 0},
      {Opcode::sync, 0, 0, 1},
  };
  std::string detail;
  for (const Row& row : rows) {
    const PacketFormat* entry = find_format(uint8_t(row.opcode));
    if (!entry) {
      detail += format("opcode %02X missing ", unsigned(row.opcode));
      continue;
    }
    const AnswerLength rule = row.opcode == Opcode::echo ? AnswerLength::payload : AnswerLength::trace_count;
    const bool count_rule = entry->answer == rule;
    if (entry->min_payload != row.min || entry->max_payload != row.max ||
        (row.answer ? count_rule || entry->answer_words != row.answer : !count_rule))
      detail += std::string(entry->name) + " ";
  }
  if (packet_table().size() != std::size(rows)) detail += "table size";
  if (find_format(0x55) || find_format(0xFF)) detail += "unknown opcode found";
  report("packet table against specification section 7.1", detail.empty(), detail);
}

// The builders against the model's own packet writers
void test_builders() {
  const Workload& work = workload();
  std::string detail;
  if (reg_read_request(0x018).words != vcc::reg_read_packet(0x018)) detail += "REG_READ ";
  if (reg_write_request(0x005, 1234).words != vcc::reg_write_packet(0x005, 1234)) detail += "REG_WRITE ";
  if (trace_read_request(7, 256).words != vcc::trace_read_packet(7, 256)) detail += "TRACE_READ ";
  if (sync_sequence() != vcc::sync_packet()) detail += "sync ";

  std::vector<uint32_t> load;
  for (const Request& request : map_load_requests(9, work.image))
    load.insert(load.end(), request.words.begin(), request.words.end());
  if (load != vcc::map_load_packets(work.scene.map, 9, work.scene.frame)) detail += "map load ";

  std::array<vcc::BoxRecord, 8> boxes;
  for (int n = 0; n < 8; ++n) boxes[n] = vcc::unpack_box(work.poses[1].data() + n * box_words);
  if (pose_request(9, 77, work.poses[1]).words != vcc::pose_packet(9, 77, boxes)) detail += "POSE ";
  report("request builders equal the model's packets", detail.empty(), detail);

  // Node runs split at a gap and at 64 payloads
  MapImage map;
  for (uint32_t node = 0; node < 70; ++node) map.nodes.emplace_back(node, node);
  map.nodes.emplace_back(100, 1);
  const std::vector<Request> requests = map_load_requests(1, map);
  const bool split = requests.size() == 5 && header_length(requests[1].words[0]) == 65 &&
                     requests[2].words[1] == 64 && header_length(requests[2].words[0]) == 7 &&
                     requests[3].words[1] == 100 && requests[4].words[1] == 0 && requests[4].words[2] == 71;
  report("MAP_NODES runs split at 64 payloads and at an index gap", split);

  std::string text;
  const bool refused = throws([] { make_request(Opcode::map_nodes, 0, std::vector<uint32_t>(66, 0)); }, &text) &&
                       throws([] { make_request(Opcode::reg_read, 0, {}); }) &&
                       throws([] { make_request(Opcode(0x55), 0, {}); });
  report("builders refuse a payload length that the table does not allow", refused, text);
}

void test_responses() {
  const Request pose = pose_request(3, 0x1234, workload().poses[0]);
  const Request read = reg_read_request(0x004);
  const Request write = reg_write_request(0x004, 5);
  const Request trace = trace_read_request(0, 4);
  const Request shell_read = reg_read_request(0x11F);
  const Request echo = echo_request({5, 6});
  const uint32_t pose_ok = make_header(Opcode::pose, 0, 2);

  struct Case {
    const char*           name;
    const Request*        request;
    std::vector<uint32_t> words;
    bool                  good;
  };
  const std::vector<Case> cases = {
      {"POSE OK", &pose, {pose_ok, 0x1234, 0x00030101}, true},
      {"POSE IN_RESET", &pose, {make_header(Opcode::pose, 1, 0)}, true},
      {"POSE other sequence", &pose, {pose_ok, 0x1235, 0x00030000}, false},
      {"POSE other map", &pose, {pose_ok, 0x1234, 0x00040000}, false},
      {"POSE error without hit", &pose, {pose_ok, 0x1234, 0x00030100}, false},
      {"POSE BAD_COUNT", &pose, {make_header(Opcode::pose, 3, 0)}, false},
      {"POSE short", &pose, {make_header(Opcode::pose, 0, 1), 0x1234}, false},
      {"REG_READ OK", &read, {make_header(Opcode::reg_read, 0, 1), 50000}, true},
      {"REG_READ BAD_ADDRESS", &read, {make_header(Opcode::reg_read, 7, 1), 0}, true},
      {"REG_READ BAD_ADDRESS data", &read, {make_header(Opcode::reg_read, 7, 1), 5}, false},
      {"shell REG_READ BAD_ADDRESS", &shell_read, {make_header(Opcode::reg_read, 7, 1), 0}, true},
      {"shell REG_READ BAD_ADDRESS one word", &shell_read, {make_header(Opcode::reg_read, 7, 0)}, false},
      {"shell REG_READ IN_RESET", &shell_read, {make_header(Opcode::reg_read, 1, 0)}, false},
      {"ECHO OK", &echo, {make_header(Opcode::echo, 0, 2), 5, 6}, true},
      {"ECHO short", &echo, {make_header(Opcode::echo, 0, 1), 5}, false},
      {"ECHO BAD_PACKET", &echo, {make_header(Opcode::echo, 2, 0)}, true},
      {"ECHO IN_RESET", &echo, {make_header(Opcode::echo, 1, 0)}, false},
      {"REG_READ as REG_WRITE", &read, {make_header(Opcode::reg_write, 0, 1), 0}, false},
      {"REG_WRITE OK", &write, {make_header(Opcode::reg_write, 0, 0)}, true},
      {"REG_WRITE with data", &write, {make_header(Opcode::reg_write, 0, 1), 0}, false},
      {"REG_WRITE status 9", &write, {make_header(Opcode::reg_write, 9, 0)}, false},
      {"TRACE_READ OK", &trace, {make_header(Opcode::trace_read, 0, 4), 1, 2, 3, 4}, true},
      {"TRACE_READ IN_RESET", &trace, {make_header(Opcode::trace_read, 1, 4), 0xDEADDEAD, 0xDEADDEAD,
                                       0xDEADDEAD, 0xDEADDEAD}, true},
      {"TRACE_READ IN_RESET one word", &trace, {make_header(Opcode::trace_read, 1, 0)}, false},
      {"TRACE_READ ABORTED", &trace, {make_header(Opcode::trace_read, 5, 4), 0xDEADDEAD, 0xDEADDEAD,
                                      0xDEADDEAD, 0xDEADDEAD}, true},
  };
  std::string detail;
  for (const Case& c : cases) {
    std::string text;
    const bool threw = throws([&] { parse_response(*c.request, c.words); }, &text);
    if (threw == c.good) detail += std::string(c.name) + (threw ? " (" + text + ") " : " accepted ");
  }
  report("response checks of opcode, status, length, sequence and map", detail.empty(), detail);

  const Request bad_count = make_request(Opcode::trace_read, 0, {0, 300});
  const bool bridge = answer_length(bad_count, make_header(Opcode::trace_read, 2, 0)) == 1 &&
                      answer_length(trace, make_header(Opcode::trace_read, 6, 4)) == 5;
  report("TRACE_READ answer lengths: bad count one word, UNBUILT 1 + count", bridge);

  // Every answer of the model to the builders' requests parses
  vcc::Checker checker;
  std::vector<Request> requests = {reg_read_request(0x000), reg_read_request(0x029), reg_write_request(0x018, 3),
                                   map_commit_request(0, 0), trace_read_request(0, 3)};
  for (const Request& request : map_load_requests(1, workload().image)) requests.push_back(request);
  requests.push_back(pose_request(1, 5, workload().poses[3]));
  std::string failure;
  for (const Request& request : requests) {
    for (const vcc::Response& response : checker.run(request.words)) {
      std::vector<uint32_t> words = response.words;
      for (size_t i = 0; i < words.size(); ++i) words[i] &= ~response.dontcare[i];
      if (throws([&] { parse_response(request, words); }, &failure)) break;
    }
    if (!failure.empty()) break;
  }
  report("model answers to every request parse", failure.empty(), failure);
}

// ----------------------------------------------------------------------------
// Map file
// ----------------------------------------------------------------------------

void test_map_file(const std::string& scene_file) {
  const Workload& work = workload();
  const MapImage again = parse_map_text(format_map_text(work.image));
  report("map file text round trip", same_image(again, work.image),
         format("%zu bricks, %zu nodes", work.image.bricks.size(), work.image.nodes.size()));

  const std::string path = scene_file + ".copy";
  write_map_file(path, work.image);
  report("map file written and read back", same_image(read_map_file(path), work.image));

  if (scene_file.empty()) {
    report("vcc_model map-file 2024 gives the rate scene", false, "no --scene file given");
  } else {
    std::string text;
    MapImage scene;
    const bool read = !throws([&] { scene = read_map_file(scene_file); }, &text);
    report("vcc_model map-file 2024 gives the rate scene", read && same_image(scene, work.image),
           read ? format("%zu bricks, %zu nodes", scene.bricks.size(), scene.nodes.size()) : text);
  }

  struct Bad {
    const char* name;
    const char* text;
    const char* message;
  };
  const Bad bad[] = {
      {"no frame", "brick 1 0 0 0 0 0 0 0 0\n", "no frame"},
      {"second frame", "frame 1 2 3 4\nframe 1 2 3 4\n", ":2: second frame"},
      {"bad hex", "frame 1 2 3 4\nnode 5 12G\n", ":2: bad field"},
      {"brick index", "frame 1 2 3 4\nbrick 800 0 0 0 0 0 0 0 0\n", ":2: bad field"},
      {"node payload", "frame 1 2 3 4\nnode 1 20000000\n", ":2: bad field"},
      {"slice width", "# c\nframe 1 2 3 4\nbrick 1 0 0 0 0 0 0 0 10000000000000000\n", ":3: bad field"},
      {"brick fields", "frame 1 2 3 4\nbrick 1 0 0 0\n", ":2: brick takes"},
      {"repeated node", "frame 1 2 3 4\nnode 1 1\nnode 1 2\n", ":3: node given twice"},
      {"keyword", "frame 1 2 3 4\nvoxel 1 2 3\n", ":2: unknown line"},
  };
  std::string detail;
  for (const Bad& b : bad) {
    std::string text;
    if (!throws([&] { parse_map_text(b.text, "case"); }, &text) || text.find(b.message) == std::string::npos)
      detail += std::string(b.name) + " (" + text + ") ";
  }
  const MapImage comment = parse_map_text("# map\nframe 0x400 0 0 0  # frame\n\nnode 0 0x1FFFFFFF\n");
  if (comment.inverse_pitch != 0x400 || comment.nodes.size() != 1) detail += "comments ";
  report("map file errors name the line", detail.empty(), detail);

  std::string text;
  report("missing map file is an error", throws([] { read_map_file("/nonexistent/map"); }, &text), text);
}

// ----------------------------------------------------------------------------
// Session on the model
// ----------------------------------------------------------------------------

SessionOptions test_options() {
  SessionOptions options;
  options.margins[0] = 0x000;
  options.margins[3] = 0x180;
  return options;
}

std::array<uint16_t, 8> test_margins() {
  std::array<uint16_t, 8> margins;
  margins.fill(margin_reset);
  margins[0] = 0x000;
  margins[3] = 0x180;
  return margins;
}

// Margins left at zero by an earlier host stay through the forced link loss,
// so the new session must write every one of them itself.
void test_session_start() {
  ModelTransport model;
  for (int n = 0; n < link_margins; ++n) model.checker().run(vcc::reg_write_packet(reg_link_margin0 + n, 0));
  RecordingTransport recorder(model);
  Session session(recorder, test_options());

  report("session start writes 0xC00 where no margin is given", model_margins(model) == test_margins(),
         format("link 6 %03X", model_margins(model)[6]));

  bool order = recorder.headers.size() == 17 && recorder.headers[0] == make_header(Opcode::sync, 0, 0);
  for (int n = 0; order && n < link_margins; ++n) {
    order = recorder.headers[1 + n] == make_header(Opcode::reg_write, 0, 2) &&
            recorder.payloads[1 + n][0] == reg_link_margin0 + uint32_t(n) &&
            recorder.headers[9 + n] == make_header(Opcode::reg_read, 0, 1) &&
            recorder.payloads[9 + n][0] == reg_link_margin0 + uint32_t(n);
  }
  report("session start: sync, eight margin writes, eight readbacks", order,
         format("%zu packets", recorder.headers.size()));


  session.check_poses({workload().poses[0]});
  report("first pose follows the margin readbacks",
         recorder.headers.size() == 18 && header_opcode(recorder.headers[17]) == uint8_t(Opcode::pose));
}

// Margin 6 is written as zero whatever the host asks
class StuckMargin : public ModelTransport {
 public:
  void write(const std::vector<uint32_t>& words) override {
    std::vector<uint32_t> changed = words;
    for (size_t i = 0; i + 2 < changed.size(); ++i)
      if (changed[i] == make_header(Opcode::reg_write, 0, 2) && changed[i + 1] == reg_link_margin0 + 6)
        changed[i + 2] = 0;
    ModelTransport::write(changed);
  }
};

void test_margin_readback() {
  StuckMargin stuck;
  std::string text;
  report("a margin that reads back wrong is an error", throws([&] { Session bad(stuck); }, &text), text);
}

void test_registers() {
  ModelTransport model;
  Session session(model);
  session.write_register(reg_drain_timeout, 20000);
  session.set_margin(5, 0x1234);
  const bool ok = session.read_register(reg_drain_timeout) == 20000 && session.margin(5) == 0x234 &&
                  session.read_register(reg_id) == 0x564F5843 && session.read_register(reg_version) == 0x00010001;
  report("register and margin access", ok);

  std::string text;
  const bool refused = throws([&] { session.read_register(0x0FF); }, &text) &&
                       throws([&] { session.write_register(0x0FF, 1); }) && throws([&] { session.set_margin(8, 0); });
  report("BAD_ADDRESS and a ninth margin are errors", refused, text);
}

// A batch on the model against a checker of its own, pipelined but within
// the bridge's list
void test_poses() {
  ModelTransport model;
  FaultTransport counter(model);
  Session session(counter, test_options());
  session.load_map(workload().image);

  const std::vector<PoseResult> results = session.check_poses(workload().poses);
  std::string detail;
  const int misses = result_misses(results, expected_results(workload().poses, 1, 0, test_margins()), &detail);
  int hits = 0;
  for (const PoseResult& result : results) hits += result_hits(result.word) != 0;
  report("120 poses in order, each as the model answers", misses == 0 && hits > 0 && hits < 120,
         misses ? detail : format("%d poses with a hit", hits));

  report("poses pipelined within the window",
         counter.most_held() > 1 && counter.most_held() <= session.window(),
         format("at most %zu answers owed", counter.most_held()));

  // No map: every box a hit and an error, reason map not valid
  ModelTransport fresh;
  Session unloaded(fresh);
  const PoseResult result = unloaded.check_poses({workload().poses[0]})[0];
  report("pose without a map is answered map not valid", result.word == 0x08000000u + 0xFFFF,
         format("%08X", result.word));
}

// ----------------------------------------------------------------------------
// Recovery
// ----------------------------------------------------------------------------

struct Faulted {
  ModelTransport model;
  FaultTransport fault{model};
  Session        session{fault, test_options()};
};

void check_batch(const std::string& name, Faulted& f, const std::vector<PoseResult>& results, int map_number = 1) {
  std::string detail;
  const int misses =
      result_misses(results, expected_results(workload().poses, map_number, 0, test_margins()), &detail);
  report(name + ": every result as without the fault", misses == 0, detail);
  report(name + ": margins as the host set them", model_margins(f.model) == test_margins());
}

void test_link_loss() {
  for (size_t words : {size_t(0), size_t(30)}) {
    const std::string name = words ? "link loss inside a pose" : "link loss between poses";
    guarded(name, [&] {
      Faulted f;
      f.session.load_map(workload().image);
      f.fault.link_loss_after(37, words);
      const std::vector<PoseResult> results = f.session.check_poses(workload().poses);
      const SessionStats& stats = f.session.stats();
      report(name + ": one loss, poses resent, no reload",
             stats.link_losses == 1 && stats.resent_poses > 0 && stats.map_reloads == 0 && stats.core_resets == 0,
             format("losses %d, resent %d, reloads %d", stats.link_losses, stats.resent_poses, stats.map_reloads));
      check_batch(name, f, results);
    });
  }

  // Stream after the loss: sync, the eight margins, then the resent poses.
  // The session reads every answer that waits before it sends on, so the
  // loss inside pose 40 leaves that pose the first without an answer.
  guarded("link loss stream", [&] {
    ModelTransport model;
    FaultTransport fault(model);
    RecordingTransport recorder(fault);
    Session session(recorder, test_options());
    session.load_map(workload().image);
    const size_t start = recorder.headers.size();
    fault.link_loss_after(40, 40);
    session.check_poses(workload().poses);

    size_t sync = start;
    while (sync < recorder.headers.size() && recorder.headers[sync] != make_header(Opcode::sync, 0, 0)) ++sync;
    bool order = sync + 9 < recorder.headers.size();
    for (int n = 0; order && n < link_margins; ++n)
      order = recorder.headers[sync + 1 + n] == make_header(Opcode::reg_write, 0, 2) &&
              recorder.payloads[sync + 1 + n][0] == reg_link_margin0 + uint32_t(n) &&
              recorder.payloads[sync + 1 + n][1] == test_margins()[n];
    const uint32_t first = order ? recorder.payloads[sync + 9][0] : 0;
    order = order && header_opcode(recorder.headers[sync + 9]) == uint8_t(Opcode::pose) &&
            first == 40;
    report("link loss: margins written back, then the resend from the first unanswered pose", order,
           format("sync at packet %zu, first resent sequence %u", sync - start, first));
  });

  guarded("link loss in a load", [&] {
    Faulted f;
    f.fault.link_loss_after(500);
    f.session.load_map(workload().image);
    const std::vector<PoseResult> results = f.session.check_poses(workload().poses);
    report("link loss in a load: load restarted", f.session.stats().map_reloads == 1 && f.model.checker().map_valid());
    check_batch("link loss in a load", f, results);
  });

  guarded("answers stop", [&] {
    Faulted f;
    f.session.load_map(workload().image);
    f.fault.stall_after(50);
    const std::vector<PoseResult> results = f.session.check_poses(workload().poses);
    report("answers stop: the timeout forces a link loss",
           f.session.stats().link_losses == 1 && f.fault.link_losses() == 2,
           format("session %d, transport %d", f.session.stats().link_losses, f.fault.link_losses()));
    check_batch("answers stop", f, results);
  });

  // A margin write whose answer is lost is sent again after the margins in
  // force before it are written back
  guarded("link loss after a margin write", [&] {
    Faulted f;
    f.fault.link_loss_after(1);
    f.session.set_margin(2, 0x0C0);
    const uint16_t margin = uint16_t(f.model.checker().margin_for_link(2));
    report("link loss after a margin write: write sent again", margin == 0x0C0 && f.session.margin(2) == 0x0C0,
           format("%03X", margin));
  });

  // A register write cut by the loss is read back and written again
  for (size_t words : {size_t(0), size_t(2)}) {
    const std::string name = words ? "link loss inside a register write" : "link loss after a register write";
    guarded(name, [&] {
      Faulted f;
      f.fault.link_loss_after(words ? 0 : 1, words);
      f.session.write_register(reg_packet_timeout, 7777);
      report(name + ": register holds the value", f.model.checker().read_register(reg_packet_timeout) == 7777);
    });
  }
}

void test_core_reset() {
  for (size_t in_reset : {size_t(2), size_t(40)}) {
    const std::string name = format("core reset in a batch, %zu packets in reset", in_reset);
    guarded(name, [&] {
      Faulted f;
      f.session.write_register(reg_drain_timeout, 123456);
      f.session.load_map(workload().image);
      f.fault.core_reset_after(45, in_reset);
      const std::vector<PoseResult> results = f.session.check_poses(workload().poses);
      const SessionStats& stats = f.session.stats();
      report(name + ": registers replayed, map reloaded, poses resent",
             stats.core_resets == 1 && stats.register_replays >= 9 && stats.map_reloads == 1 && stats.resent_poses > 0,
             format("resets %d, replays %d, reloads %d, resent %d", stats.core_resets, stats.register_replays,
                    stats.map_reloads, stats.resent_poses));
      report(name + ": DRAIN_TIMEOUT written again", f.model.checker().read_register(reg_drain_timeout) == 123456);
      check_batch(name, f, results);
    });
  }

  guarded("core reset in a load", [&] {
    Faulted f;
    f.fault.core_reset_after(300);
    f.session.load_map(workload().image);
    const std::vector<PoseResult> results = f.session.check_poses(workload().poses);
    report("core reset in a load: load restarted", f.session.stats().map_reloads == 1);
    check_batch("core reset in a load", f, results);
  });

  // The map committed before the load must not be loaded again, because the
  // restarted load replaces it
  guarded("core reset in a second load", [&] {
    Faulted f;
    f.session.load_map(workload().image);
    f.fault.core_reset_after(300);
    f.session.load_map(workload().image);
    const std::vector<PoseResult> results = f.session.check_poses(workload().poses);
    report("core reset in a second load: only the new load restarted", f.session.stats().map_reloads == 1,
           format("reloads %d", f.session.stats().map_reloads));
    check_batch("core reset in a second load", f, results, 2);
  });

  // A reset that meets no request shows only in the next pose's reason bit 3
  guarded("core reset between calls", [&] {
    Faulted f;
    f.session.load_map(workload().image);
    f.model.reset_core();
    const std::vector<PoseResult> results = f.session.check_poses(workload().poses);
    report("core reset between calls: seen by map not valid", f.session.stats().core_resets == 1);
    check_batch("core reset between calls", f, results);
  });

  guarded("core reset and link loss together", [&] {
    Faulted f;
    f.session.load_map(workload().image);
    f.fault.core_reset_after(20, 3);
    f.fault.link_loss_after(22);
    const std::vector<PoseResult> results = f.session.check_poses(workload().poses);
    check_batch("core reset and link loss together", f, results);
  });
}

// ----------------------------------------------------------------------------
// Trace
// ----------------------------------------------------------------------------

void test_trace() {
  const TraceSetup setup = {0x1A0, 0x12345678, 0xFF00FF00, 42, 1000};

  guarded("trace registers", [&] {
    Faulted f;
    f.session.trace_arm(setup);
    const bool ok = f.session.read_register(reg_trace_control) == 0x1A0 &&
                    f.session.read_register(reg_trace_mask) == 0xFF00FF00 &&
                    f.session.read_register(reg_trace_post_count) == 1000;
    report("trace arm writes the setup", ok);

    std::string text;
    report("readback refused unless TRACE_STATUS shows stopped with a trigger",
           throws([&] { f.session.trace_read(0, 16); }, &text), text);
  });

  guarded("core reset with a capture armed", [&] {
    Faulted f;
    f.session.load_map(workload().image);
    f.session.trace_arm(setup);
    f.fault.core_reset_after(30);
    const std::vector<PoseResult> results = f.session.check_poses(workload().poses);
    report("core reset with a capture armed: capture lost", f.session.capture_lost());
    report("core reset with a capture armed: enables written again, no arm",
           f.model.checker().read_register(reg_trace_control) == 0x1A0);
    std::string text;
    report("core reset with a capture armed: readback refused",
           throws([&] { f.session.trace_read(0, 4); }, &text) && text.find("lost") != std::string::npos, text);
    check_batch("core reset with a capture armed", f, results);
  });
}

// ----------------------------------------------------------------------------
// Streaming
// ----------------------------------------------------------------------------

// Counts refused offers, and fails a write that goes past the room, which a
// board's driver would block on while answers wait
class RoomCheck : public Transport {
 public:
  explicit RoomCheck(ModelTransport& inner) : inner_(inner) {}
  void write(const std::vector<uint32_t>& words) override {
    if (words.size() > inner_.room()) overruns++;
    inner_.write(words);
  }
  bool offer(const std::vector<uint32_t>& request) override {
    offers++;
    const bool taken = inner_.offer(request);
    refused += !taken;
    return taken;
  }
  size_t    room() override { return inner_.room(); }
  size_t    read(std::vector<uint32_t>& words, size_t max_words, double timeout_us) override {
    return inner_.read(words, max_words, timeout_us);
  }
  LinkState link_state() override { return inner_.link_state(); }
  void      acknowledge_link_loss() override { inner_.acknowledge_link_loss(); }
  void      force_link_loss() override { inner_.force_link_loss(); }
  bool      trace_contents() const override { return false; }

  int offers = 0, refused = 0, overruns = 0;

 private:
  ModelTransport& inner_;
};

void test_window() {
  const StreamOptions release{1000, 24000, 0, 0, 4096};
  const StreamOptions loop{1000, 60000, 125, 50, 4096};
  const size_t derived = Session::derive_window(StreamOptions{});
  const bool ok = Session::derive_window(release) == 24 && Session::derive_window(loop) == 71 &&
                  derived == Session::derive_window(loop);
  report("window from the loop: 24,000 poses/s over 1 ms is 24, 60,000 over 1,175 us is 71", ok,
         format("default %zu", derived));

  // A window of none would never send, so no rate gives less than one
  const StreamOptions idle{1000, 0, 125, 50, 4096};
  report("window of one request at a rate of zero", Session::derive_window(idle) == 1,
         format("%zu", Session::derive_window(idle)));

  ModelTransport model;
  Session session(model);
  const size_t first = session.window();
  session.set_window(24);
  std::string text;
  report("window defaults to the derived one and can be set", first == derived && session.window() == 24 &&
         throws([&] { session.set_window(0); }, &text), text);
}

void test_offer() {
  ModelTransport model(ModelLink{500, 200, 64});
  const PoseRecords& pose = workload().poses[0];
  const std::vector<uint32_t> words = pose_request(0, 1, pose).words;
  const bool first = model.offer(words), second = model.offer(words);
  const size_t room = model.room();
  const bool third = model.offer(words);
  report("offer takes a whole request or refuses it and takes nothing",
         first && second && !third && room == 200 - 2 * words.size() && model.room() == room,
         format("room %zu after two poses", room));

  std::vector<uint32_t> answers;
  model.read(answers, 100, 999);
  const bool early = answers.empty();
  model.read(answers, 100, 2);
  report("model transport answers after twice its latency", early && answers.size() == 6 &&
         model.now_us() >= 1000 && model.now_us() < 1001, format("%zu words at %.1f us", answers.size(), model.now_us()));
}

// Poses streamed through a pipe that holds four poses and three answers,
// so offers are refused and answers wait while the session sends
void test_stream_order() {
  ModelTransport model(ModelLink{500, 4 * 82, 9});
  RoomCheck check(model);
  Session session(check, test_options());
  session.load_map(workload().image);

  std::vector<PoseResult> results;
  PoseResult result;
  for (const PoseRecords& pose : workload().poses) {
    session.submit(pose);
    if (session.outstanding() > 30 && session.collect(result, 500)) results.push_back(result);
  }
  const size_t held = session.outstanding();
  session.finish();
  const bool finished = session.outstanding() == held;
  while (session.collect(result, 0)) results.push_back(result);

  std::string detail;
  const int misses = result_misses(results, expected_results(workload().poses, 1, 0, test_margins()), &detail);
  report("stream: results in pose order through a full pipe", misses == 0 && session.outstanding() == 0, detail);
  report("stream: offers refused, no write past the room", check.refused > 0 && check.overruns == 0,
         format("%d of %d offers refused, %d writes past the room", check.refused, check.offers, check.overruns));
  report("stream: finish answers every pose and keeps its results", finished && held > 0,
         format("%zu held", held));

  // A pause in reading of 20 ms with a full window
  for (size_t p = 0; p < 40; ++p) session.submit(workload().poses[p]);
  model.run_us(20000);
  results.clear();
  while (session.collect(result, 5000)) results.push_back(result);
  const std::vector<PoseResult> first(results.begin(), results.end());
  const std::vector<vcc::Response> expected = expected_results(workload().poses, 1, 120, test_margins());
  const int late = result_misses(first, std::vector<vcc::Response>(expected.begin(), expected.begin() + 40), &detail);
  report("stream: a 20 ms pause in reading, then every result and no link loss",
         late == 0 && session.stats().link_losses == 0, detail);
}

// Little's law in the model transport's own time: 1 ms round trip and an
// FPGA that answers at once
void test_stream_rate() {
  auto rate = [](size_t window) {
    ModelTransport model(ModelLink{500});
    Session session(model);
    session.load_map(workload().image);
    session.set_window(window);
    const double start = model.now_us();
    std::vector<PoseRecords> poses;
    for (int round = 0; round < 5; ++round) poses.insert(poses.end(), workload().poses.begin(), workload().poses.end());
    const size_t count = session.check_poses(poses).size();
    return count == poses.size() ? double(count) * 1e6 / (model.now_us() - start) : 0.0;
  };
  const double derived = rate(Session::derive_window(StreamOptions{}));
  const double release = rate(24);
  report("stream rate over a 1 ms round trip: derived window above 60,000 poses/s, window 24 below 24,001",
         derived >= 60000 && release > 0 && release <= 24001, format("%.0f and %.0f poses/s", derived, release));
}

void test_hold_limit() {
  ModelTransport model(ModelLink{500});
  SessionOptions options = test_options();
  options.stream.hold_limit = 10;
  Session session(model, options);
  session.load_map(workload().image);
  for (size_t p = 0; p < 10; ++p) session.submit(workload().poses[p]);
  std::string text;
  const bool refused = throws([&] { session.submit(workload().poses[10]); }, &text) && session.outstanding() == 10;
  PoseResult result{};
  const bool freed = session.collect(result, 5000) && result.sequence == 0;
  session.submit(workload().poses[10]);
  report("hold limit: submit refused at 10 held, taken after a collect", refused && freed &&
         session.outstanding() == 10, text);
  report("check_poses refused while the stream holds poses", throws([&] { session.check_poses({workload().poses[0]}); }));

  while (session.collect(result, 5000)) {
  }
  const std::vector<PoseResult> results = session.check_poses(workload().poses);
  std::string detail;
  const int misses = result_misses(results, expected_results(workload().poses, 1, 11, test_margins()), &detail);
  report("check_poses of 120 poses within a hold limit of 10", misses == 0, detail);
}

// ----------------------------------------------------------------------------
// Echo and shell registers
// ----------------------------------------------------------------------------

void test_shell() {
  guarded("echo", [&] {
    ModelTransport model(ModelLink{500});
    Session session(model);
    std::vector<std::vector<uint32_t>> payloads;
    for (uint32_t length : {1u, 17u, 64u}) {
      std::vector<uint32_t> payload(length);
      for (uint32_t n = 0; n < length; ++n) payload[n] = 1u << (n % 32);
      payloads.push_back(payload);
    }
    report("echo of 1, 17 and 64 words", session.echo(payloads) == payloads && session.echo(payloads[1]) == payloads[1]);
    std::string text;
    report("echo of 65 words refused", throws([&] { session.echo(std::vector<uint32_t>(65, 0)); }, &text), text);
  });

  guarded("shell registers", [&] {
    Faulted f;
    f.session.write_register(reg_sdram_phase, 30);
    f.session.write_register(reg_sdram_test_start, 0x1000);
    const bool ok = f.session.read_register(reg_shell_version) == shell_version_value &&
                    f.session.read_register(reg_sdram_phase) == 30 &&
                    f.session.read_register(reg_sdram_phase_steps) == 12;
    report("shell registers through read_register and write_register", ok);
    std::string text;
    report("unlisted shell address is an error", throws([&] { f.session.read_register(0x11F); }, &text), text);

    // A core reset in a batch replays the core's registers only
    f.session.load_map(workload().image);
    f.fault.core_reset_after(45, 4);
    const int before = f.session.stats().register_replays;
    const std::vector<PoseResult> results = f.session.check_poses(workload().poses);
    report("core reset: shell writes not replayed", f.session.stats().register_replays - before == 8 &&
           f.model.checker().read_register(reg_sdram_phase) == 30,
           format("%d replays", f.session.stats().register_replays - before));
    check_batch("core reset with shell writes", f, results);
  });

  guarded("shell access in reset", [&] {
    Faulted f;
    f.fault.core_reset_after(1, 3);
    const bool ok = f.session.read_register(reg_shell_version) == shell_version_value &&
                    f.session.read_register(reg_shell_version) == shell_version_value &&
                    f.session.echo(std::vector<uint32_t>{7}) == std::vector<uint32_t>{7} &&
                    f.session.stats().core_resets == 0;
    report("shell read and echo answered while the core is in reset", ok);
  });

  // A start that a link loss cut is not sent again, a phase write is read
  // back and sent again
  guarded("link loss after shell writes", [&] {
    Faulted f;
    f.fault.link_loss_after(1);
    f.session.write_register(reg_sdram_phase, 25);
    report("link loss after an SDRAM_PHASE write: phase holds", f.model.checker().read_register(reg_sdram_phase) == 25);
    f.fault.link_loss_after(1);
    std::string text;
    const bool refused = throws([&] { f.session.write_register(reg_sdram_test_control, 1); }, &text);
    report("link loss after a memory test start: an error, not sent again",
           refused && text.find("may or may not") != std::string::npos, text);
  });
}

// ----------------------------------------------------------------------------
// Limits
// ----------------------------------------------------------------------------

void test_limits() {
  SilentTransport silent;
  SessionOptions options;
  options.max_recoveries = 3;
  std::string text;
  report("a link that never answers ends in an error", throws([&] { Session session(silent, options); }, &text), text);
}

}  // namespace

int main(int argc, char** argv) {
  std::string scene_file;
  for (int i = 1; i < argc; ++i)
    if (!std::strcmp(argv[i], "--scene") && i + 1 < argc) scene_file = argv[++i];

  guarded("packet table", test_packet_table);
  guarded("builders", test_builders);
  guarded("responses", test_responses);
  guarded("map file", [&] { test_map_file(scene_file); });
  guarded("session start", test_session_start);
  guarded("margin readback", test_margin_readback);
  guarded("registers", test_registers);
  guarded("poses", test_poses);
  test_link_loss();
  test_core_reset();
  test_trace();
  guarded("window", test_window);
  guarded("offer", test_offer);
  guarded("stream order", test_stream_order);
  guarded("stream rate", test_stream_rate);
  guarded("hold limit", test_hold_limit);
  test_shell();
  guarded("limits", test_limits);

  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
