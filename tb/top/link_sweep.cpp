// ----------------------------------------------------------------------------
// link_sweep.cpp: link loss at every cycle of a dispatch
// ----------------------------------------------------------------------------
#include <algorithm>
#include <array>
#include <cmath>
#include <cstdio>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vcore.h"
#include "text_format.h"
#include "vcc_model.h"
#include "verilated.h"

namespace {

// Arm with the sequence source and pose marks enabled
constexpr uint32_t kArmSequenceMarks = 0x121;

constexpr int      kDownCycles  = 16;
constexpr int      kDrainLimit  = 60000;
constexpr int      kSweepMargin = 24;
constexpr uint32_t kLostFirst   = 0x0B0000;
constexpr uint32_t kCheckFirst  = 0x0C0000;

// Brick cube of the map, in brick coordinates
constexpr int kBrickLow  = 30;
constexpr int kBrickHigh = 31;

// Occupied voxel that box 0 of the checked pose covers, and the empty voxel
// at the centre of box 1
constexpr int kTarget[3] = {245, 246, 247};
constexpr int kEmpty[3]  = {252, 251, 252};
constexpr int kClearance = 3;

// Frames the map is loaded under, in turn
struct Layout {
  uint8_t    map;
  vcc::Frame frame;
};

using Boxes = std::array<vcc::BoxRecord, vcc::POSE_BOXES>;

std::string hex(uint32_t value) { return format("%08X", value); }

std::string describe(const std::vector<uint32_t>& words) {
  std::string text;
  for (size_t index = 0; index < words.size() && index < 3; ++index) text += " " + hex(words[index]);
  return text;
}

// Axis-aligned box about a point given in voxels of the frame
vcc::BoxRecord box_at(const vcc::Frame& frame, const std::array<double, 3>& voxel, double half) {
  vcc::BoxRecord box;
  double         metres = 1024.0 / frame.inv_pitch;
  for (int k = 0; k < 3; ++k) {
    box.centre[k]      = frame.origin[k] + static_cast<int32_t>(std::lround(voxel[k] * metres * 65536));
    box.half[k]        = static_cast<uint16_t>(std::lround(half * metres * 4096));
    box.rotation[k][k] = 16384;
  }
  return box;
}

// A LOAD_BEGIN with a map number and frame of its own, sent alone and lost
std::vector<uint32_t> lone_barrier() {
  vcc::Frame frame;
  frame.inv_pitch = 4321;
  frame.origin    = {1, 2, 3};
  return vcc::load_begin_packet(2, frame);
}

// Packets of a word stream, split by their length fields
std::vector<std::vector<uint32_t>> split_packets(const std::vector<uint32_t>& words) {
  std::vector<std::vector<uint32_t>> packets;
  for (size_t index = 0; index < words.size();) {
    size_t length = (words[index] & 0xFFFF) + 1;
    packets.emplace_back(words.begin() + index, words.begin() + index + length);
    index += length;
  }
  return packets;
}

// ----------------------------------------------------------------------------
// Bench
// ----------------------------------------------------------------------------

enum class Lost { pose, barrier };
enum class Next { load, pose };

class LinkSweep {
 public:
  explicit LinkSweep(uint64_t seed);
  int run();

 private:
  struct Outgoing {
    std::vector<uint32_t> words;
    bool                  modelled = true;
  };
  struct Expected {
    vcc::Response response;
    std::string   what;
    bool          raw = false;
  };

  void cycle();
  void drive();
  void idle(int cycles);
  void fail(const std::string& text);
  void finish_response();
  void drain(const std::string& step);

  void     send(const std::vector<uint32_t>& words) { outgoing_.push_back({words, true}); }
  void     send_read(uint32_t address) { outgoing_.push_back({vcc::reg_read_packet(address), false}); }
  uint32_t read(uint32_t address);
  void     model_link_lost(vcc::Checker& model);

  int  measure(const std::vector<uint32_t>& request);
  void lose(const std::vector<uint32_t>& request, int offset);
  void reload();
  void checked_pose(bool lanes);
  void iteration(Lost lost, Next next, int offset);

  const Layout& layout() const { return layouts_[current_]; }

  std::mt19937_64                   random_;
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vcore>            core_;
  vcc::Checker                      checker_;
  vcc::Map                          map_;
  std::array<Layout, 2>             layouts_;
  std::array<Boxes, 2>              lost_boxes_;
  std::array<Boxes, 2>              check_boxes_;
  size_t                            current_ = 0;

  std::deque<Outgoing>  outgoing_;
  size_t                word_ = 0;
  std::deque<Expected>  expected_;
  std::vector<uint32_t> response_;
  std::vector<uint32_t> last_;
  std::vector<uint32_t> raw_values_;
  std::vector<uint32_t> marks_;
  bool                  link_up_ = false;

  uint64_t    cycles_ = 0, header_cycle_ = 0, responses_ = 0, failures_ = 0, losses_ = 0;
  uint64_t    iterations_ = 0, marks_checked_ = 0;
  std::string step_, failed_step_, first_failure_;
};

LinkSweep::LinkSweep(uint64_t seed)
    : random_(seed), context_(new VerilatedContext), core_(new Vcore(context_.get(), "core")) {
  context_->randReset(2);
  context_->randSeed(static_cast<int>(seed & 0x7FFFFFFF));

  layouts_[0].map             = 3;
  layouts_[0].frame.inv_pitch = 55555;
  layouts_[0].frame.origin    = {0x444, 0x555, 0x666};
  layouts_[1].map             = 1;
  layouts_[1].frame.inv_pitch = 40 * 1024;
  layouts_[1].frame.origin    = {0x1000, -0x2000, 0x3000};

  // Sparse voxels in the brick cube, none near the centre of box 1
  vcc::MapBuilder                        builder;
  std::uniform_real_distribution<double> chance(0.0, 1.0);
  for (int bx = kBrickLow; bx <= kBrickHigh; ++bx)
    for (int by = kBrickLow; by <= kBrickHigh; ++by)
      for (int bz = kBrickLow; bz <= kBrickHigh; ++bz) builder.allocate_brick(bx, by, bz);
  for (int x = 8 * kBrickLow; x < 8 * kBrickHigh + 8; ++x)
    for (int y = 8 * kBrickLow; y < 8 * kBrickHigh + 8; ++y)
      for (int z = 8 * kBrickLow; z < 8 * kBrickHigh + 8; ++z) {
        int distance = std::max({std::abs(x - kEmpty[0]), std::abs(y - kEmpty[1]), std::abs(z - kEmpty[2])});
        if (distance > kClearance && chance(random_) < 0.02) builder.set_voxel(x, y, z);
      }
  builder.set_voxel(kTarget[0], kTarget[1], kTarget[2]);
  map_ = builder.build();

  // Small boxes inside the cube, the same in voxels under either frame
  std::uniform_real_distribution<double> place(8.0 * kBrickLow + 2, 8.0 * kBrickHigh + 6);
  std::uniform_real_distribution<double> size(0.4, 3.0);
  std::array<std::array<double, 4>, 2 * vcc::POSE_BOXES> spots;
  for (auto& spot : spots) spot = {place(random_), place(random_), place(random_), size(random_)};
  for (size_t index = 0; index < layouts_.size(); ++index) {
    const vcc::Frame& frame = layouts_[index].frame;
    for (int box = 0; box < vcc::POSE_BOXES; ++box) {
      const auto& lost = spots[box];
      const auto& check = spots[vcc::POSE_BOXES + box];
      lost_boxes_[index][box]  = box_at(frame, {lost[0], lost[1], lost[2]}, lost[3]);
      check_boxes_[index][box] = box_at(frame, {check[0], check[1], check[2]}, check[3]);
    }
    check_boxes_[index][0] = box_at(frame, {kTarget[0] + 0.5, kTarget[1] + 0.5, kTarget[2] + 0.5}, 0.4);
    check_boxes_[index][1] = box_at(frame, {kEmpty[0] + 0.5, kEmpty[1] + 0.5, kEmpty[2] + 0.5}, 0.4);
  }
}

// Every failing step shows at least its first failure
void LinkSweep::fail(const std::string& text) {
  bool first_in_step = step_ != failed_step_;
  if (failures_++ == 0) first_failure_ = step_ + ": " + text;
  failed_step_ = step_;
  if (failures_ <= 20 || first_in_step)
    std::printf("  check failed: cycle %llu, %s: %s\n", (unsigned long long)cycles_, step_.c_str(), text.c_str());
}

// ----------------------------------------------------------------------------
// Ports
// ----------------------------------------------------------------------------

// Inputs for the next edge. No word is offered or taken while the link is down.
void LinkSweep::drive() {
  Vcore& core    = *core_;
  bool   offer   = link_up_ && !outgoing_.empty();
  core.link_up   = link_up_;
  core.req_valid = offer;
  if (offer) {
    const std::vector<uint32_t>& words = outgoing_.front().words;
    core.req_data  = words[word_];
    core.req_first = word_ == 0;
    core.req_last  = word_ + 1 == words.size();
  }
  core.rsp_ready = link_up_;
  core.clk       = 0;
  core.eval();
}

void LinkSweep::cycle() {
  Vcore&   core    = *core_;
  bool     accept  = core.req_valid && core.req_ready;
  bool     take    = core.rsp_valid && core.rsp_ready;
  uint32_t data    = core.rsp_data;
  bool     last    = core.rsp_last;
  bool     entry   = core.capture_valid && core.capture_ready;
  uint64_t content = core.capture_entry;

  core.clk = 1;
  core.eval();
  ++cycles_;

  // Responses of the modelled packets are expected as their words are
  // taken, and a raw read at its last word
  if (accept) {
    Outgoing& packet = outgoing_.front();
    if (word_ == 0) header_cycle_ = cycles_;
    if (packet.modelled) {
      for (vcc::Response& response : checker_.push(packet.words[word_]))
        expected_.push_back({std::move(response), describe(packet.words), false});
    } else if (word_ + 1 == packet.words.size()) {
      vcc::Response response;
      response.words    = {vcc::header(vcc::OP_REG_READ, vcc::ST_OK, 1), 0};
      response.dontcare = {0, ~0u};
      expected_.push_back({response, describe(packet.words), true});
    }
    if (++word_ == packet.words.size()) {
      outgoing_.pop_front();
      word_ = 0;
    }
  }
  if (take) {
    response_.push_back(data);
    if (last) finish_response();
  }
  if (entry && (content >> 32 & 1) && (content & 7) == 7) marks_.push_back(static_cast<uint32_t>(content));

  drive();
}

void LinkSweep::idle(int cycles) {
  for (int index = 0; index < cycles; ++index) cycle();
}

void LinkSweep::finish_response() {
  ++responses_;
  last_.swap(response_);
  response_.clear();
  if (expected_.empty()) {
    fail("response with no request:" + describe(last_));
    return;
  }
  const Expected& expected = expected_.front();
  if (!expected.response.matches(last_))
    fail("response to" + expected.what + ":" + describe(last_) + ", expected" + describe(expected.response.words));
  else if (expected.raw)
    raw_values_.push_back(last_[1]);
  expected_.pop_front();
}

void LinkSweep::drain(const std::string& step) {
  for (int index = 0; index < kDrainLimit && (!outgoing_.empty() || !expected_.empty()); ++index) cycle();
  idle(20);
  if (!outgoing_.empty() || !expected_.empty()) {
    fail(step + ": " + std::to_string(expected_.size()) + " responses missing, " +
         std::to_string(outgoing_.size()) + " packets unsent");
    outgoing_.clear();
    expected_.clear();
    word_ = 0;
  }
}

uint32_t LinkSweep::read(uint32_t address) {
  raw_values_.clear();
  send_read(address);
  drain("read of " + hex(address));
  return raw_values_.empty() ? ~0u : raw_values_.back();
}

// The bridge takes the sync run itself, so the core never sees it
void LinkSweep::model_link_lost(vcc::Checker& model) {
  model.link_lost();
  model.run(vcc::sync_packet());
}

// ----------------------------------------------------------------------------
// Steps
// ----------------------------------------------------------------------------

// Cycles from the take of the request's header to the last word of its
// response
int LinkSweep::measure(const std::vector<uint32_t>& request) {
  header_cycle_   = 0;
  uint64_t before = responses_;
  send(request);
  for (int index = 0; index < kDrainLimit && responses_ == before; ++index) cycle();
  int span = static_cast<int>(cycles_ - header_cycle_);
  drain("measured request");
  return span;
}

// The core sees link_up low in the cycle that ends offset edges after the
// edge that took the header. The rest of a packet cut short is never sent,
// and every answer owed is lost.
void LinkSweep::lose(const std::vector<uint32_t>& request, int offset) {
  header_cycle_ = 0;
  send(request);
  for (int index = 0; index < kDrainLimit && header_cycle_ == 0; ++index) cycle();
  while (cycles_ + 1 < header_cycle_ + offset) cycle();

  link_up_ = false;
  outgoing_.clear();
  word_ = 0;
  drive();
  idle(kDownCycles);
  expected_.clear();
  response_.clear();
  model_link_lost(checker_);
  ++losses_;
  link_up_ = true;
  drive();
}

// LOAD_BEGIN of the next frame, its read back, and the map
void LinkSweep::reload() {
  current_ = (current_ + 1) % layouts_.size();
  const vcc::Frame& frame   = layout().frame;
  auto              packets = split_packets(vcc::map_load_packets(map_, layout().map, frame));

  raw_values_.clear();
  send(packets[0]);
  for (uint32_t address = vcc::REG_MAP_INV_PITCH; address <= vcc::REG_MAP_ORIGIN_Z; ++address) send_read(address);
  for (size_t index = 1; index < packets.size(); ++index) send(packets[index]);
  drain("reload");

  const char*    names[4] = {"MAP_INV_PITCH", "MAP_ORIGIN_X", "MAP_ORIGIN_Y", "MAP_ORIGIN_Z"};
  const uint32_t want[4]  = {frame.inv_pitch, uint32_t(frame.origin[0]), uint32_t(frame.origin[1]),
                             uint32_t(frame.origin[2])};
  if (raw_values_.size() != 4) {
    fail("frame read back as " + std::to_string(raw_values_.size()) + " words");
    return;
  }
  for (int index = 0; index < 4; ++index)
    if (raw_values_[index] != want[index])
      fail(std::string(names[index]) + " read " + hex(raw_values_[index]) + ", expected " + hex(want[index]));
}

// A pose with capture armed on its own sequence number. Box 0 covers an
// occupied voxel and box 1 lies in empty voxels, and the model answers all
// eight. A pose that runs in the lanes gets one mark record and fires the
// trigger, and one that completes at once gets neither.
void LinkSweep::checked_pose(bool lanes) {
  uint32_t sequence = kCheckFirst + static_cast<uint32_t>(iterations_);
  send(vcc::reg_write_packet(vcc::REG_TRACE_SEQUENCE, sequence));
  send(vcc::reg_write_packet(vcc::REG_TRACE_CONTROL, kArmSequenceMarks));
  drain("trace arm");
  idle(4);
  marks_.clear();
  if (core_->trigger_out) fail("trigger output high after the arm");

  send(vcc::pose_packet(layout().map, sequence, check_boxes_[current_]));
  drain("checked pose");
  if (lanes && last_.size() == 3 && (last_[2] & 3) != 1)
    fail("checked pose result " + hex(last_[2]) + ", box 0 must hit and box 1 be clear");

  uint32_t mark = (sequence & 0xFFFFFF) << 8 | 7;
  if (lanes && (marks_.size() != 1 || marks_[0] != mark)) {
    std::string seen;
    for (uint32_t value : marks_) seen += " " + hex(value);
    fail("mark records" + (seen.empty() ? std::string(" none") : seen) + ", expected " + hex(mark));
  }
  if (!lanes && !marks_.empty()) fail("mark record " + hex(marks_[0]) + " for a pose that used no lane");
  if (bool(core_->trigger_out) != lanes)
    fail(std::string("sequence trigger ") + (lanes ? "did not fire" : "fired") + " on " + hex(sequence));
  marks_checked_ += lanes;
}

// A request lost at the offset, then either a reload and a checked pose, or
// a checked pose first. After a lost barrier the core keeps the old frame
// and map when the begin was not yet sent, or else takes the new frame with
// the map not valid, and STATUS tells which.
void LinkSweep::iteration(Lost lost, Next next, int offset) {
  uint64_t failures = failures_;
  ++iterations_;
  step_ = std::string(lost == Lost::pose ? "POSE" : "LOAD_BEGIN") + " lost at offset " + std::to_string(offset) +
          (next == Next::load ? ", then LOAD_BEGIN" : ", then POSE");

  vcc::Checker before = checker_;
  if (lost == Lost::pose)
    lose(vcc::pose_packet(layout().map, kLostFirst + static_cast<uint32_t>(iterations_), lost_boxes_[current_]),
         offset);
  else
    lose(lone_barrier(), offset);
  model_link_lost(before);

  if (next == Next::load) {
    reload();
    checked_pose(true);
  } else if (lost == Lost::pose) {
    checked_pose(true);
  } else {
    bool valid = read(vcc::REG_STATUS) & 1;
    if (valid) checker_ = before;
    for (uint32_t address = vcc::REG_MAP_INV_PITCH; address <= vcc::REG_MAP_ORIGIN_Z; ++address)
      send(vcc::reg_read_packet(address));
    checked_pose(valid);
    if (!valid) {
      reload();
      checked_pose(true);
    }
  }

  // A failed step can leave a wrong frame, so the next starts from a fresh load
  if (failures_ != failures) reload();
}

int LinkSweep::run() {
  Vcore& core = *core_;

  // The SDRAM side is up and takes every capture entry, and it never sends
  // a snapshot or a record
  core.scan_en        = 0;
  core.trigger_in     = 0;
  core.trace_up       = 1;
  core.capture_ready  = 1;
  core.snapshot_valid = 0;
  core.snapshot       = 0;
  core.read_ready     = 0;
  core.record_valid   = 0;
  core.record_data    = 0;

  // Reset falls after time zero so that asynchronous resets see an edge
  core.rst_n = 1;
  drive();
  core.rst_n = 0;
  core.eval();
  idle(8);
  core.rst_n = 1;
  link_up_   = true;
  drive();

  step_ = "setup";
  for (uint32_t link = 0; link < vcc::LINK_MARGINS; ++link)
    send(vcc::reg_write_packet(vcc::REG_LINK_MARGIN0 + link, 0));
  reload();
  checked_pose(true);

  // Sweep lengths reach the last response word, under either frame
  int pose_span = 0, barrier_span = 0;
  for (size_t index = 0; index < layouts_.size(); ++index) {
    pose_span = std::max(pose_span, measure(vcc::pose_packet(layout().map, kLostFirst, lost_boxes_[current_])));
    reload();
  }
  barrier_span = measure(lone_barrier());
  reload();

  // A setup that failed leaves the spans unknown, so no sweep runs
  if (pose_span <= vcc::POSE_BOXES * vcc::BOX_WORDS + 1)
    fail("POSE answered " + std::to_string(pose_span) + " cycles after its header");
  bool setup = failures_ == 0;
  for (int offset = 1; setup && offset <= pose_span + kSweepMargin; ++offset)
    for (Next next : {Next::load, Next::pose}) iteration(Lost::pose, next, offset);
  for (int offset = 1; setup && offset <= barrier_span + kSweepMargin; ++offset)
    for (Next next : {Next::load, Next::pose}) iteration(Lost::barrier, next, offset);

  step_ = "end";
  uint32_t losses = read(vcc::REG_LINK_LOSSES);
  if (losses != losses_) fail("LINK_LOSSES " + std::to_string(losses) + ", expected " + std::to_string(losses_));

  core.final();
  if (failures_) {
    std::printf("FAIL link sweep, %llu checks failed in %llu losses, first: %s\n", (unsigned long long)failures_,
                (unsigned long long)losses_, first_failure_.c_str());
    return 1;
  }
  std::printf("PASS link sweep, %llu losses at offsets 1 to %d of a pose and 1 to %d of a barrier, "
              "%llu marks and %llu responses checked in %llu cycles\n",
              (unsigned long long)losses_, pose_span + kSweepMargin, barrier_span + kSweepMargin,
              (unsigned long long)marks_checked_, (unsigned long long)responses_, (unsigned long long)cycles_);
  return 0;
}

}  // namespace

int run_link_sweep(uint64_t seed) {
  LinkSweep sweep(seed);
  return sweep.run();
}
