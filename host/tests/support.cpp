// ----------------------------------------------------------------------------
// support.cpp: host library test cases, shared helpers
// ----------------------------------------------------------------------------
#include "support.h"

#include <sys/stat.h>
#include <sys/wait.h>
#include <unistd.h>

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <set>
#include <sstream>
#include <stdexcept>

#include "workload.h"

namespace dunbar::host::test {

std::string hex(uint32_t value) {
  char text[16];
  std::snprintf(text, sizeof text, "0x%X", value);
  return text;
}

// ----------------------------------------------------------------------------
// Case context
// ----------------------------------------------------------------------------

Case::Case(const std::string& name, uint64_t seed) : name(name), seed(seed), random(seed * 7919 + 17) {}

void Case::check(bool condition, const std::string& text) {
  if (condition) return;
  if (failures_++ == 0) first_ = text;
  if (failures_ <= 20) notes.push_back("failed: " + text);
}

std::string Case::tool(const char* variable) const {
  const char* value = std::getenv(variable);
  if (!value || !*value) throw std::runtime_error(std::string(variable) + " is not set");
  struct stat info;
  if (stat(value, &info) != 0) throw std::runtime_error(std::string(variable) + " names " + value + ", which is missing");
  return value;
}

std::string Case::scratch(const std::string& file) const {
  std::string folder = tool("HOST_TEST_WORK");
  return folder + "/" + name + "-" + std::to_string(seed) + "-" + file;
}

SimServer& Case::server() {
  if (!server_) {
    // Socket paths are limited to 107 bytes, so the socket goes in /tmp
    std::string socket = "/tmp/dunbar-host-test-" + std::to_string(getpid()) + ".sock";
    server_ = std::make_unique<SimServer>(tool("HOST_TEST_VTB"), socket, seed, 300, server_options);
  }
  return *server_;
}

SimTransport& Case::sim() {
  if (!sim_) sim_ = std::make_unique<SimTransport>(server().socket_path());
  return *sim_;
}

void Case::finish() {
  sim_.reset();
  if (!server_) return;
  try {
    server_->stop();
  } catch (const std::exception& error) {
    check(false, std::string("server: ") + error.what());
  }
  server_.reset();
}

int run_command(const std::string& command, const std::string& output) {
  int status = std::system((command + " > " + output + " 2>&1").c_str());
  if (status == -1 || !WIFEXITED(status)) return -1;
  return WEXITSTATUS(status);
}

std::string read_text(const std::string& path) {
  std::ifstream file(path);
  std::stringstream text;
  text << file.rdbuf();
  return text.str();
}

// ----------------------------------------------------------------------------
// Maps and boxes
// ----------------------------------------------------------------------------

vcc::Frame frame_of(const MapImage& image) {
  vcc::Frame frame;
  frame.inv_pitch = image.inverse_pitch & 0x3FFFFu;
  for (int axis = 0; axis < 3; ++axis) frame.origin[axis] = int32_t(image.origin[axis]);
  return frame;
}

vcc::Map model_map(const MapImage& image) {
  vcc::Map map;
  for (const auto& [index, slices] : image.bricks) map.write_brick(int(index % vcc::BRICKS), slices);
  for (const auto& [index, payload] : image.nodes) map.write_node(int(index % vcc::NODES), payload);
  map.brick_count = int(image.bricks.size());
  map.node_count  = int(image.nodes.size());
  return map;
}

MapImage map_image(const vcc::Map& map, const vcc::Frame& frame) {
  MapImage image;
  image.inverse_pitch = frame.inv_pitch;
  for (int axis = 0; axis < 3; ++axis) image.origin[axis] = uint32_t(frame.origin[axis]);
  for (int brick = 0; brick < map.brick_count; ++brick) image.bricks.push_back({uint32_t(brick), map.brick_data(brick)});
  for (int node = 0; node < map.node_count; ++node) image.nodes.push_back({uint32_t(node), map.node_data(node)});
  return image;
}

std::vector<std::array<int, 3>> occupied_voxels(const MapImage& image) {
  std::map<uint32_t, uint32_t>                    nodes(image.nodes.begin(), image.nodes.end());
  std::map<uint32_t, std::array<uint64_t, 8>>     bricks(image.bricks.begin(), image.bricks.end());
  std::vector<std::array<int, 3>>                 voxels;

  // Depth-first walk from the root, whose cell is the whole map
  struct Cell { uint32_t node; int level; int x, y, z; };
  std::vector<Cell> stack = {{0, 0, 0, 0, 0}};
  while (!stack.empty()) {
    Cell cell = stack.back();
    stack.pop_back();
    if (!nodes.count(cell.node)) throw std::runtime_error("map image has no node " + std::to_string(cell.node));
    uint32_t payload = nodes[cell.node];
    uint8_t  mask    = vcc::node_child_mask(payload);
    uint32_t child   = vcc::node_first_child(payload);
    for (int k = 0; k < 8; ++k) {
      if (!(mask >> k & 1)) continue;
      int x = 2 * cell.x + (k & 1), y = 2 * cell.y + (k >> 1 & 1), z = 2 * cell.z + (k >> 2 & 1);
      if (!vcc::node_leaf_parent(payload)) {
        stack.push_back({child++, cell.level + 1, x, y, z});
        continue;
      }
      if (!bricks.count(child)) throw std::runtime_error("map image has no brick " + std::to_string(child));
      const auto& slices = bricks[child++];
      for (int slice = 0; slice < 8; ++slice)
        for (int bit = 0; bit < 64; ++bit)
          if (slices[slice] >> bit & 1) voxels.push_back({8 * x + bit % 8, 8 * y + bit / 8, 8 * z + slice});
    }
  }
  return voxels;
}

vcc::BoxRecord beside_voxel(const vcc::Frame& frame, const std::array<int, 3>& voxel, int axis, int side,
                            double distance, double half, uint8_t link) {
  std::array<double, 3> centre;
  for (int k = 0; k < 3; ++k) centre[k] = voxel[k] + 0.5;
  centre[axis] = side > 0 ? voxel[axis] + 1 + distance + half : voxel[axis] - distance - half;
  vcc::BoxRecord box = vcc::make_box(frame, centre, {half, half, half}, vcc::identity_rotation()).record();
  box.link = link;
  return box;
}

vcc::BoxRecord idle_box(const vcc::Frame& frame) {
  return vcc::make_box(frame, {500.5, 500.5, 500.5}, {1, 1, 1}, vcc::identity_rotation()).record();
}

PoseRecords pose_records(const std::array<vcc::BoxRecord, vcc::POSE_BOXES>& boxes) {
  PoseRecords records;
  for (int box = 0; box < vcc::POSE_BOXES; ++box) {
    auto words = vcc::pack_box(boxes[box]);
    std::copy(words.begin(), words.end(), records.begin() + box * vcc::BOX_WORDS);
  }
  return records;
}

GrazeScene graze_scene(int count) {
  GrazeScene      scene;
  vcc::MapBuilder builder;
  scene.frame = vcc::make_frame(0.01, 0, 0, 0);
  for (int index = 0; index < count; ++index) {
    std::array<int, 3> voxel = {40 + 32 * (index % 4), 40 + 32 * (index / 4 % 4), 40 + 32 * (index / 16)};
    builder.set_voxel(voxel[0], voxel[1], voxel[2]);
    scene.voxels.push_back(voxel);
  }
  scene.image = map_image(builder.build(), scene.frame);
  return scene;
}

std::vector<PoseRecords> graze_poses(Case& test, const MapImage& image,
                                     const std::vector<std::array<int, 3>>& voxels,
                                     const std::array<uint16_t, 8>& margins, size_t count) {
  vcc::Frame frame = frame_of(image);
  vcc::Map   map   = model_map(image);
  std::uniform_int_distribution<int> pick(0, int(voxels.size()) - 1), axis(0, 2), side(0, 1), link(0, 7);
  std::uniform_real_distribution<double> half(1.5, 6.0);

  // Each box sits half a voxel inside or outside the reach of its own
  // margin, which the cap of 3,072 (12 voxels) on the inflated half extent
  // can shorten, and is kept only if 0xC00 or zero would give another result
  std::vector<PoseRecords> poses;
  while (poses.size() < count) {
    std::array<vcc::BoxRecord, vcc::POSE_BOXES> boxes;
    for (auto& box : boxes) {
      for (int attempt = 0;; ++attempt) {
        if (attempt == 100) throw std::logic_error("no margin-sensitive box found");
        uint8_t n      = uint8_t(link(test.random));
        double  size   = half(test.random);
        double  reach  = std::min(margins[n] / 256.0, vcc::MARGIN_CAP / 256.0 - size);
        double  inside = std::uniform_int_distribution<int>(0, 1)(test.random) ? -0.5 : 0.5;
        if (reach + inside < 0.25) continue;
        box = beside_voxel(frame, voxels[pick(test.random)], axis(test.random), side(test.random) ? 1 : -1,
                           reach + inside, size, n);
        bool set   = vcc::check_box(map, frame, box, margins[n]).hit;
        bool reset = vcc::check_box(map, frame, box, vcc::MARGIN_RESET).hit;
        bool zero  = vcc::check_box(map, frame, box, 0).hit;
        if (set != reset || set != zero) break;
      }
    }
    poses.push_back(pose_records(boxes));
  }
  return poses;
}

// Random boxes over the occupied region, with some oversize and outside
std::vector<PoseRecords> random_poses(Case& test, const MapImage& image, size_t count) {
  vcc::Frame frame  = frame_of(image);
  auto       voxels = occupied_voxels(image);
  std::array<int, 3> low = voxels.front(), high = voxels.front();
  for (const auto& voxel : voxels)
    for (int axis = 0; axis < 3; ++axis) {
      low[axis]  = std::min(low[axis], voxel[axis]);
      high[axis] = std::max(high[axis], voxel[axis]);
    }

  std::uniform_real_distribution<double> unit(0, 1);
  std::vector<PoseRecords> poses;
  for (size_t pose = 0; pose < count; ++pose) {
    std::array<vcc::BoxRecord, vcc::POSE_BOXES> boxes;
    for (int box = 0; box < vcc::POSE_BOXES; ++box) {
      std::array<double, 3> centre, half;
      for (int axis = 0; axis < 3; ++axis) {
        centre[axis] = low[axis] + unit(test.random) * (high[axis] - low[axis] + 1);
        half[axis]   = 1 + unit(test.random) * 10;
      }
      if (box == 7 && pose % 4 == 1) half[0] = 14;
      if (box == 6 && pose % 4 == 2) centre[2] = 530;
      boxes[box] = vcc::make_box(frame, centre, half, vcc::random_rotation(test.random)).record();
      boxes[box].link = uint8_t(std::uniform_int_distribution<int>(0, 11)(test.random));
    }
    poses.push_back(pose_records(boxes));
  }
  return poses;
}

// ----------------------------------------------------------------------------
// Reference model
// ----------------------------------------------------------------------------

vcc::Response Reference::request(const std::vector<uint32_t>& packet) {
  std::vector<vcc::Response> responses = checker.run(packet);
  if (responses.size() != 1) throw std::logic_error("reference gave " + std::to_string(responses.size()) + " responses");
  return responses.front();
}

void Reference::set_margin(int link, uint16_t value) {
  write_register(vcc::REG_LINK_MARGIN0 + uint32_t(link), value);
}

void Reference::write_register(uint32_t address, uint32_t value) {
  request(vcc::reg_write_packet(address, value));
}

void Reference::load_map(const MapImage& image, uint8_t number) {
  std::vector<vcc::Response> responses = checker.run(vcc::map_load_packets(model_map(image), number, frame_of(image)));
  uint32_t last = responses.empty() ? 0 : responses.back().words.front();
  if (!checker.map_valid() || ((last >> 16) & 0xFF) != vcc::ST_OK)
    throw std::logic_error("reference did not take the map");
}

vcc::Response Reference::pose(uint8_t number, uint32_t sequence, const PoseRecords& records) {
  std::vector<uint32_t> packet = {vcc::header(vcc::OP_POSE, number, 81), sequence};
  packet.insert(packet.end(), records.begin(), records.end());
  return request(packet);
}

uint8_t session_map_number(Session& session) {
  return uint8_t(session.read_register(vcc::REG_STATUS) >> 8);
}

void GrazeSetup::start(Session& session, const std::array<uint16_t, 8>& margins) {
  for (int link = 0; link < 8; ++link) reference.set_margin(link, margins[link]);
  session.load_map(scene.image);
  number = session_map_number(session);
  reference.load_map(scene.image, number);
}

std::vector<uint32_t> check_results(Case& test, Reference& reference, uint8_t number,
                                    const std::vector<PoseRecords>& poses, const std::vector<PoseResult>& results,
                                    const std::string& step) {
  test.check(results.size() == poses.size(), step + ": " + std::to_string(results.size()) + " results for " +
                                                 std::to_string(poses.size()) + " poses");
  std::set<uint32_t>    seen;
  std::vector<uint32_t> dontcare;
  int wrong = 0, hits = 0;
  for (size_t index = 0; index < std::min(results.size(), poses.size()); ++index) {
    const PoseResult& result = results[index];
    test.check(seen.insert(result.sequence).second,
               step + ": sequence " + hex(result.sequence) + " returned twice");
    vcc::Response expected = reference.pose(number, result.sequence, poses[index]);
    dontcare.push_back(expected.dontcare[2]);
    hits += __builtin_popcount(result.word & 0xFF);
    if (!expected.matches({expected.words[0], result.sequence, result.word})) {
      if (wrong++ < 5)
        test.check(false, step + ": pose " + std::to_string(index) + " (sequence " + hex(result.sequence) +
                              ") gave " + hex(result.word) + ", model " + hex(expected.words[2]) + " don't-care " +
                              hex(expected.dontcare[2]));
    }
  }
  test.check(wrong == 0, step + ": " + std::to_string(wrong) + " pose results differ from the model");
  test.note(step + ": " + std::to_string(results.size()) + " poses checked, " + std::to_string(hits) + " boxes hit");
  return dontcare;
}

// ----------------------------------------------------------------------------
// Trace capture
// ----------------------------------------------------------------------------

TraceStatus arm_capture(Case& test, Session& session, SimTransport& sim, const TraceSetup& setup) {
  TraceStatus status{};
  for (int attempt = 0; attempt < 40; ++attempt) {
    session.trace_arm(setup);
    status = session.trace_status();
    if (status.state != 0) {
      if (attempt) test.note("capture armed at attempt " + std::to_string(attempt + 1));
      break;
    }
    sim.run_us(50);
  }
  return status;
}

TraceStatus wait_for_stop(Case& test, Session& session, SimTransport& sim) {
  TraceStatus status{};
  for (int attempt = 0; attempt < 100; ++attempt) {
    status = session.trace_status();
    if (status.state == 3) break;
    sim.run_us(20);
  }
  test.note("TRACE_STATUS " + hex(status.raw) + ", trigger address " + hex(status.trigger_address) +
            ", write address " + hex(status.write_address) + ", dropped " + std::to_string(status.dropped));
  return status;
}

bool trace_read_refused(Session& session, uint32_t first, uint32_t count) {
  try {
    session.trace_read(first, count);
  } catch (const Error&) {
    return true;
  }
  return false;
}

void compare_records(Case& test, const std::vector<uint32_t>& records, const std::vector<uint32_t>& expected,
                     uint32_t first) {
  test.check(records.size() == expected.size(), std::to_string(records.size()) + " records read, the probe expects " +
                                                    std::to_string(expected.size()));
  int wrong = 0;
  for (size_t index = 0; index < std::min(records.size(), expected.size()); ++index)
    if (records[index] != expected[index] && wrong++ < 5)
      test.check(false, "record " + hex(uint32_t(first + index)) + " reads " + hex(records[index]) + ", probe " +
                            hex(expected[index]));
  test.check(wrong == 0, std::to_string(wrong) + " records differ from the trace probe");
  test.note(std::to_string(records.size()) + " records from " + hex(first) + " compared with the trace probe");
}

// ----------------------------------------------------------------------------
// Stream tap
// ----------------------------------------------------------------------------

// A write reaches the transport before any action, so every pose that the
// session has written counts as sent. A refused offer sent nothing.
void Tap::write(const std::vector<uint32_t>& words) {
  bool lost = inner_.link_state() == LinkState::lost;
  inner_.write(words);
  take_written(words, lost);
}

bool Tap::offer(const std::vector<uint32_t>& request) {
  bool lost = inner_.link_state() == LinkState::lost;
  if (!inner_.offer(request)) return false;
  take_written(request, lost);
  return true;
}

void Tap::take_written(const std::vector<uint32_t>& words, bool discarded) {
  for (uint32_t word : words) take_request_word(word, discarded);
  writing_ = true;
  fire_if_due();
  writing_ = false;
}

size_t Tap::read(std::vector<uint32_t>& words, size_t max_words, double timeout_us) {
  fire_if_due();
  size_t first = words.size();
  size_t count = inner_.read(words, max_words, timeout_us);
  for (size_t index = first; index < words.size(); ++index) take_response_word(words[index]);
  fire_if_due();
  return count;
}

void Tap::fire_if_due() {
  if (!armed_ || !when_()) return;
  armed_ = false;
  fired_ = true;
  action_();
}

void Tap::acknowledge_link_loss() {
  inner_.acknowledge_link_loss();
  request_.clear();
  request_left_ = 0;
  response_.clear();
  response_left_ = 0;
}

void Tap::force_link_loss() {
  forced_losses++;
  inner_.force_link_loss();
}

void Tap::arm(std::function<bool()> when, std::function<void()> action) {
  armed_         = true;
  fired_         = false;
  first_request_ = requests.size();
  responses_read = 0;
  when_          = std::move(when);
  action_        = std::move(action);
  sequences_answered_before.clear();
  sequences_sent_before.clear();
}

bool Tap::poses_in_flight() const { return sequences_sent_before.size() > sequences_answered_before.size(); }

size_t Tap::requests_written(uint8_t opcode) const {
  size_t count = 0;
  for (size_t index = first_request_; index < requests.size(); ++index)
    count += requests[index].words[0] >> 24 == opcode;
  return count;
}

std::vector<uint32_t> Tap::owed() const {
  std::set<uint32_t>    answered(sequences_answered_before.begin(), sequences_answered_before.end()), listed;
  std::vector<uint32_t> sequences;
  bool                  synced = false;
  for (size_t index = first_request_; index < requests.size(); ++index) {
    const Request& request = requests[index];
    if (request.after_action && request.words[0] == vcc::header(vcc::OP_SYNC, 0, 0)) synced = true;
    bool pose = request.words[0] >> 24 == vcc::OP_POSE && request.words.size() > 1;
    if (!pose || synced || answered.count(request.words[1]) || listed.count(request.words[1])) continue;
    if (!request.after_action || request.discarded) {
      sequences.push_back(request.words[1]);
      listed.insert(request.words[1]);
    }
  }
  return sequences;
}

void Tap::take_request_word(uint32_t word, bool discarded) {
  if (request_.empty() && word == vcc::SYNC_WORD) return;
  request_.push_back(word);
  if (request_.size() == 1) request_left_ = word & 0xFFFF;
  else request_left_--;
  if (request_left_ != 0) return;

  requests.push_back({request_, fired_, discarded});
  if (request_[0] >> 24 == vcc::OP_POSE && request_.size() > 1 && !fired_ && !discarded)
    sequences_sent_before.push_back(request_[1]);
  request_.clear();
}

void Tap::take_response_word(uint32_t word) {
  response_.push_back(word);
  if (response_.size() == 1) response_left_ = word & 0xFFFF;
  else response_left_--;
  if (response_left_ != 0) return;

  responses_read++;
  bool pose_ok = response_[0] >> 24 == vcc::OP_POSE && (response_[0] >> 16 & 0xFF) == vcc::ST_OK;
  if (pose_ok && response_.size() == 3 && !fired_) sequences_answered_before.push_back(response_[1]);
  response_.clear();
}

}  // namespace dunbar::host::test
