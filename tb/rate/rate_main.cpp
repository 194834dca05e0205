// ----------------------------------------------------------------------------
// rate_main.cpp: full-length pose rate runs of vcc_core
// ----------------------------------------------------------------------------
#include <algorithm>
#include <array>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vcore.h"
#include "rate_plans.h"
#include "svdpi.h"
#include "verilated.h"
#include "workload.h"

using namespace vcc;

namespace {

constexpr double CORE_HZ    = 50e6;
constexpr double POSE_BAR   = 50000;   // poses a second
constexpr int    LANE_COUNT = 4;
constexpr int    BANK_COUNT = 8;
constexpr int    MAP_NUMBER = 1;

// Cycles without a response before a run is declared stalled
constexpr uint64_t STALL_LIMIT = 200000;

// ============================================================================
// Worst orientation
// ============================================================================

// Placements of one orientation, every other one with its centre on a brick
// edge parallel to z
ExactBox place_turned(const Scene& scene, std::mt19937_64& random, const Quaternion& q, bool snap) {
  ExactBox box = place_box(scene, random, q);
  if (!snap) return box;
  auto centre = box_centre_voxels(scene.frame, box);
  for (int k = 0; k < 2; ++k) centre[k] = 8 * std::round(centre[k] / 8);
  ExactBox snapped = make_box(scene.frame, centre, {12, 12, 12}, q);
  snapped.half     = box.half;
  return snapped;
}

// ============================================================================
// Probe counters
// ============================================================================

struct Counters {
  uint64_t cycles = 0;
  uint64_t boxes  = 0;
  uint64_t bank_offered[BANK_COUNT]  = {};
  uint64_t bank_conflict[BANK_COUNT] = {};
  uint64_t bank_granted[BANK_COUNT]  = {};
  uint64_t lane_state[LANE_COUNT][4] = {};   // trace lane states 0-3
  uint64_t no_box[LANE_COUNT]        = {};   // box_ready with no box offered
  uint64_t transform[LANE_COUNT]     = {};   // transform holds a box
  uint64_t coef_wait[LANE_COUNT]     = {};   // coefficients ready, walker not started
  uint64_t walking[LANE_COUNT]       = {};
  uint64_t node_wait[LANE_COUNT]     = {};
  uint64_t eval_step[LANE_COUNT]     = {};   // a slice pair evaluated
  uint64_t eval_blocked[LANE_COUNT]  = {};   // pair held by a full window slot
  uint64_t eval_filling[LANE_COUNT]  = {};   // brick in the first-row stages
  uint64_t eval_opening[LANE_COUNT]  = {};   // queue head waits for coefficients
  uint64_t eval_no_brick[LANE_COUNT] = {};   // box open, queue empty
  uint64_t eval_no_box[LANE_COUNT]   = {};   // no box slot in use

  Counters operator-(const Counters& other) const {
    Counters        out;
    const uint64_t* a = reinterpret_cast<const uint64_t*>(this);
    const uint64_t* b = reinterpret_cast<const uint64_t*>(&other);
    uint64_t*       c = reinterpret_cast<uint64_t*>(&out);
    for (size_t i = 0; i < sizeof(Counters) / sizeof(uint64_t); ++i) c[i] = a[i] - b[i];
    return out;
  }
};

Counters counters;
int      registered_lanes = 0;
int      registered_spans = 0;
int      span_active[LANE_COUNT] = {};

int lane_from_name(const char* name) {
  const char* found = std::strstr(name, "g_lane");
  while (found && *found && !std::isdigit(static_cast<unsigned char>(*found))) ++found;
  return found && *found ? std::atoi(found) : -1;
}

int popcount(uint32_t value) { return __builtin_popcount(value); }

}  // namespace

// ----------------------------------------------------------------------------
// DPI entry points
// ----------------------------------------------------------------------------

extern "C" int tb_rate_register(const char* name) {
  int lane = lane_from_name(name);
  if (lane < 0 || lane >= LANE_COUNT) {
    std::printf("FAIL probe bound outside a lane: %s\n", name);
    std::exit(1);
  }
  if (std::strstr(name, "span_probe")) ++registered_spans;
  else ++registered_lanes;
  return lane;
}

extern "C" void tb_rate_core(int box_valid, int box_ready, int done_valid, int lane_idle, int win_valid,
                             int win_grant) {
  Counters& c = counters;
  ++c.cycles;
  c.boxes += popcount(done_valid);
  for (int bank = 0; bank < BANK_COUNT; ++bank) {
    int offers = 0, grants = 0;
    for (int lane = 0; lane < LANE_COUNT; ++lane) {
      offers += win_valid >> (8 * lane + bank) & 1;
      grants += win_grant >> (8 * lane + bank) & 1;
    }
    c.bank_offered[bank] += offers > 0;
    c.bank_conflict[bank] += offers > 1;
    c.bank_granted[bank] += grants;
  }
  for (int lane = 0; lane < LANE_COUNT; ++lane) {
    uint32_t offered = uint32_t(win_valid) >> (8 * lane) & 0xFF;
    uint32_t granted = uint32_t(win_grant) >> (8 * lane) & 0xFF;
    int      state   = lane_idle >> lane & 1 ? 0 : !offered ? 1 : granted ? 2 : 3;
    ++c.lane_state[lane][state];
    c.no_box[lane] += (box_ready >> lane & 1) && !(box_valid >> lane & 1);
  }
}

extern "C" void tb_rate_lane(int lane, int flags) {
  Counters& c               = counters;
  bool      transform_busy  = flags & 1;
  bool      transform_valid = flags >> 1 & 1;
  bool      walker_busy     = flags >> 2 & 1;
  bool      start           = flags >> 4 & 1;
  bool      node_req        = flags >> 6 & 1;
  bool      node_gnt        = flags >> 7 & 1;
  span_active[lane]         = flags >> 8 & 3;
  c.transform[lane] += transform_busy;
  c.coef_wait[lane] += transform_valid && !start;
  c.walking[lane] += walker_busy;
  c.node_wait[lane] += node_req && !node_gnt;
}

extern "C" void tb_rate_span(int lane, int flags) {
  Counters& c          = counters;
  bool      open       = flags & 1;
  bool      filling    = flags >> 1 & 15;
  bool      pair_valid = flags >> 5 & 1;
  bool      pair_step  = flags >> 6 & 1;
  bool      word_valid = flags >> 7 & 1;
  if (pair_step)
    ++c.eval_step[lane];
  else if (pair_valid)
    ++c.eval_blocked[lane];
  else if (filling || word_valid)
    ++c.eval_filling[lane];
  else if (!span_active[lane])
    ++c.eval_no_box[lane];
  else if (!open)
    ++c.eval_opening[lane];
  else
    ++c.eval_no_brick[lane];
}

namespace {

// ============================================================================
// Bench
// ============================================================================

struct Plan {
  std::string            key;
  std::string            name;
  std::vector<BoxRecord> boxes;        // eight a pose
  bool                   rated = true; // judged against the pose bar
  MarginPlan             margins;
};

struct Outcome {
  bool     completed = false;
  uint64_t poses = 0, wrong = 0, hits = 0, window_poses = 0;
  double   rate = 0, words = 0, slices = 0, max_words = 0;
  Counters window;
};

struct Options {
  size_t poses       = 5000;
  size_t worst_poses = 300;
  double bar         = POSE_BAR;
  int    slow_gap     = 0;    // planted idle cycles after every pose
  bool   plant_wrong  = false;
  bool   plant_margin = false;
  std::vector<std::string> only;

  bool selected(const std::string& key) const {
    return only.empty() || std::find(only.begin(), only.end(), key) != only.end();
  }
};

class Bench {
 public:
  explicit Bench(const Options& options) : options_(options), context_(new VerilatedContext) {
    context_->randReset(2);
    context_->randSeed(1);
    core_.reset(new Vcore(context_.get(), "core"));
  }

  bool    load_map(const Scene& scene);
  Outcome run(const Scene& scene, const Plan& plan);

 private:
  bool set_margins(const Scene& scene, const Plan& plan);
  void cycle();
  bool stream(std::vector<std::vector<uint32_t>> packets, bool plant);
  void fail(const std::string& text);

  const Options&                     options_;
  std::unique_ptr<VerilatedContext>  context_;
  std::unique_ptr<Vcore>             core_;
  Checker                            checker_;
  std::vector<std::vector<uint32_t>> packets_;
  size_t                             packet_ = 0, word_ = 0;
  int                                gap_ = 0;
  std::deque<Response>               expected_;
  std::vector<uint32_t>              response_;
  uint64_t                           cycle_ = 0, last_progress_ = 0, wrong_ = 0, hits_ = 0;
  std::vector<uint64_t>              pose_cycle_;
  std::vector<Counters>              pose_counters_;
};

void Bench::fail(const std::string& text) {
  if (++wrong_ <= 5) std::printf("  check failed: cycle %llu: %s\n", (unsigned long long)cycle_, text.c_str());
}

void Bench::cycle() {
  Vcore& core   = *core_;
  bool   accept = core.req_valid && core.req_ready;
  bool   take   = core.rst_n && core.rsp_valid && core.rsp_ready;
  uint32_t data = core.rsp_data;
  bool   last   = core.rsp_last;

  core.clk = 1;
  core.eval();
  ++cycle_;

  // Transfers at this edge
  if (accept) {
    const std::vector<uint32_t>& packet = packets_[packet_];
    if (++word_ == packet.size()) {
      if (packet[0] >> 24 == OP_POSE) gap_ = options_.slow_gap;
      word_ = 0;
      ++packet_;
    }
  }
  if (take) {
    response_.push_back(data);
    if (last) {
      last_progress_ = cycle_;
      if (expected_.empty()) {
        fail("response with no request");
      } else {
        const Response& want = expected_.front();
        if (!want.matches(response_)) {
          char text[160];
          std::snprintf(text, sizeof text, "got %08X %08X %08X, expected %08X %08X %08X", response_[0],
                        response_.size() > 1 ? response_[1] : 0, response_.size() > 2 ? response_[2] : 0,
                        want.words[0], want.words.size() > 1 ? want.words[1] : 0,
                        want.words.size() > 2 ? want.words[2] : 0);
          fail(text);
        }
        if (want.words[0] >> 24 == OP_POSE) {
          pose_cycle_.push_back(cycle_);
          pose_counters_.push_back(counters);
          if (response_.size() > 2) hits_ += popcount(response_[2] & 0xFF);
        }
        expected_.pop_front();
      }
      response_.clear();
    }
  }

  // Inputs for the next edge
  if (gap_ > 0) --gap_;
  bool offer     = gap_ == 0 && packet_ < packets_.size();
  core.req_valid = offer;
  if (offer) {
    core.req_data  = packets_[packet_][word_];
    core.req_first = word_ == 0;
    core.req_last  = word_ + 1 == packets_[packet_].size();
  }
  core.clk = 0;
  core.eval();
}

// Sends the packets as fast as req_ready allows and waits for every response.
// A planted fault changes the sequence number expected of the fourth pose.
bool Bench::stream(std::vector<std::vector<uint32_t>> packets, bool plant) {
  packets_ = std::move(packets);
  packet_ = word_ = 0;
  pose_cycle_.clear();
  pose_counters_.clear();
  int poses = 0;
  for (const auto& packet : packets_)
    for (Response& response : checker_.run(packet)) {
      if (plant && response.words[0] >> 24 == OP_POSE && poses++ == 3) response.words[1] ^= 1;
      expected_.push_back(std::move(response));
    }

  last_progress_ = cycle_;
  while ((packet_ < packets_.size() || !expected_.empty()) && cycle_ - last_progress_ < STALL_LIMIT) cycle();
  bool done = packet_ == packets_.size() && expected_.empty();
  expected_.clear();
  return done;
}

bool Bench::load_map(const Scene& scene) {
  Vcore& core     = *core_;
  core.clk        = 0;
  core.rst_n      = 0;
  core.scan_en    = 0;
  core.req_valid  = 0;
  core.rsp_ready  = 1;
  core.link_up    = 0;
  core.trigger_in = 0;

  // The trace unit stays idle, with the SDRAM side held in reset
  core.trace_up       = 0;
  core.capture_ready  = 0;
  core.snapshot_valid = 0;
  core.snapshot       = 0;
  core.read_ready     = 0;
  core.record_valid   = 0;
  core.record_data    = 0;
  core.eval();
  for (int index = 0; index < 8; ++index) cycle();
  core.rst_n   = 1;
  core.link_up = 1;
  for (int index = 0; index < 8; ++index) cycle();

  std::vector<std::vector<uint32_t>> packets;
  std::vector<uint32_t> load = map_load_packets(scene.map, MAP_NUMBER, scene.frame);
  for (size_t index = 0; index < load.size();) {
    size_t length = (load[index] & 0xFFFF) + 1;
    packets.emplace_back(load.begin() + index, load.begin() + index + length);
    index += length;
  }
  packets.push_back(reg_read_packet(REG_STATUS));
  uint64_t start = cycle_;
  bool     done  = stream(std::move(packets), false);
  std::printf("map: %d bricks, %d nodes, %zu voxels occupied, loaded in %llu cycles\n", scene.map.brick_count,
              scene.map.node_count, scene.occupied.size(), (unsigned long long)(cycle_ - start));
  if (!done) std::printf("FAIL map load did not complete\n");
  if (wrong_) std::printf("FAIL map load answered wrongly\n");
  return done && wrong_ == 0 && checker_.map_valid();
}

// Margins written and read back through the request port, then the witness
// pose. A planted margin reaches the model alone, after the read-back.
bool Bench::set_margins(const Scene& scene, const Plan& plan) {
  std::array<BoxRecord, POSE_BOXES> witness;
  uint8_t                           hits = 0;
  if (!rate::witness_pose(scene, plan.margins, witness, hits)) {
    std::printf("  no witness placement found for the margins\n");
    return false;
  }

  bool done = stream(rate::margin_packets(plan.margins), false);
  if (options_.plant_margin) checker_.run(reg_write_packet(REG_LINK_MARGIN0, rate::planted_margin(plan.margins)));
  done = done && stream({pose_packet(MAP_NUMBER, rate::WITNESS_SEQUENCE, witness)}, false);

  std::printf("\n%s: LINK_MARGIN0-7 ", plan.name.c_str());
  for (uint32_t margin : plan.margins.margins) std::printf("%03X ", margin);
  std::printf("written and read back, witness pose hits %02X as planned\n", hits);
  return done;
}

Outcome Bench::run(const Scene& scene, const Plan& plan) {
  Outcome out;
  out.poses = plan.boxes.size() / POSE_BOXES;

  for (const BoxRecord& box : plan.boxes) {
    Walk walk = walk_box(scene.map, scene.frame, box, plan.margins.margins[box.link % LINK_MARGINS]);
    out.words += double(walk.words.size());
    out.slices += walk.slices_examined;
    out.max_words = std::max(out.max_words, double(walk.words.size()));
  }
  out.words /= double(plan.boxes.size());
  out.slices /= double(plan.boxes.size());

  std::vector<std::vector<uint32_t>> packets;
  for (size_t pose = 0; pose < out.poses; ++pose) {
    std::array<BoxRecord, POSE_BOXES> boxes;
    std::copy_n(plan.boxes.begin() + pose * POSE_BOXES, POSE_BOXES, boxes.begin());
    packets.push_back(pose_packet(MAP_NUMBER, uint32_t(pose), boxes));
  }

  uint64_t wrong_before = wrong_;
  bool     ready        = set_margins(scene, plan);
  uint64_t hits_before  = hits_;
  out.completed = stream(std::move(packets), options_.plant_wrong) && ready;
  out.wrong     = wrong_ - wrong_before;
  out.hits      = hits_ - hits_before;

  // Steady state leaves out the queue fill and the drain
  size_t done   = pose_cycle_.size();
  size_t first  = std::min<size_t>(32, done / 8);
  size_t last   = done > 8 + first ? done - 1 - std::min<size_t>(8, done / 16) : 0;
  if (out.completed && last > first) {
    out.window_poses = last - first;
    out.window       = pose_counters_[last] - pose_counters_[first];
    out.rate         = double(out.window_poses) * CORE_HZ / double(pose_cycle_[last] - pose_cycle_[first]);
  }
  return out;
}

// ============================================================================
// Report
// ============================================================================

double percent(uint64_t part, uint64_t whole) { return whole ? 100.0 * double(part) / double(whole) : 0; }

template <size_t N>
uint64_t lane_sum(const uint64_t (&values)[N]) {
  uint64_t sum = 0;
  for (uint64_t value : values) sum += value;
  return sum;
}

void print_outcome(const Plan& plan, const Outcome& out, double bar) {
  const Counters& w           = out.window;
  const uint64_t  lane_cycles = LANE_COUNT * w.cycles;
  uint64_t granted = 0, offered = 0, conflicts = 0;
  for (int bank = 0; bank < BANK_COUNT; ++bank) {
    granted += w.bank_granted[bank];
    offered += w.bank_offered[bank];
    conflicts += w.bank_conflict[bank];
  }
  uint64_t state[4] = {};
  for (int lane = 0; lane < LANE_COUNT; ++lane)
    for (int code = 0; code < 4; ++code) state[code] += w.lane_state[lane][code];

  std::printf("%s: %llu poses, model %.1f words and %.1f slices a box (largest %.0f words)\n",
              plan.name.c_str(), (unsigned long long)out.poses, out.words, out.slices, out.max_words);
  std::printf("  steady state       %llu poses in %llu cycles, %.1f cycles a pose\n",
              (unsigned long long)out.window_poses, (unsigned long long)w.cycles,
              out.window_poses ? double(w.cycles) / double(out.window_poses) : 0.0);
  std::printf("  pose rate          %.0f poses/s at 50 MHz (bar %.0f)\n", out.rate, bar);
  std::printf("  lane cycles a box  %.1f (budget 500)\n", w.boxes ? double(lane_cycles) / double(w.boxes) : 0.0);
  std::printf("  bank grants        %.1f%% of bank cycles, offered %.1f%%, conflicts %.1f%%\n",
              percent(granted, BANK_COUNT * w.cycles), percent(offered, BANK_COUNT * w.cycles),
              percent(conflicts, BANK_COUNT * w.cycles));
  std::printf("  lane states        idle %.1f%%, busy %.1f%%, granted %.1f%%, refused %.1f%%\n",
              percent(state[0], lane_cycles), percent(state[1], lane_cycles), percent(state[2], lane_cycles),
              percent(state[3], lane_cycles));
  std::printf("  evaluator          pairs %.1f%%, window full %.1f%%, brick stages %.1f%%, "
              "new box %.1f%%, no brick %.1f%%, no box %.1f%%\n",
              percent(lane_sum(w.eval_step), lane_cycles), percent(lane_sum(w.eval_blocked), lane_cycles),
              percent(lane_sum(w.eval_filling), lane_cycles), percent(lane_sum(w.eval_opening), lane_cycles),
              percent(lane_sum(w.eval_no_brick), lane_cycles), percent(lane_sum(w.eval_no_box), lane_cycles));
  std::printf("  front end          transform %.1f%%, coefficients held %.1f%%, walker %.1f%%, "
              "node wait %.1f%%, ready with no box %.1f%%\n",
              percent(lane_sum(w.transform), lane_cycles), percent(lane_sum(w.coef_wait), lane_cycles),
              percent(lane_sum(w.walking), lane_cycles), percent(lane_sum(w.node_wait), lane_cycles),
              percent(lane_sum(w.no_box), lane_cycles));
  std::printf("  results            %llu boxes hit, %llu responses wrong\n", (unsigned long long)out.hits,
              (unsigned long long)out.wrong);
}

}  // namespace

// ============================================================================
// Main
// ============================================================================

int main(int argc, char** argv) {
  Options options;
  for (int index = 1; index < argc; ++index) {
    std::string option = argv[index];
    bool        more   = index + 1 < argc;
    if (option == "--poses" && more)
      options.poses = std::strtoul(argv[++index], nullptr, 0);
    else if (option == "--worst-poses" && more)
      options.worst_poses = std::strtoul(argv[++index], nullptr, 0);
    else if (option == "--bar" && more)
      options.bar = std::strtod(argv[++index], nullptr);
    else if (option == "--plant-slow" && more)
      options.slow_gap = std::atoi(argv[++index]);
    else if (option == "--plant-wrong")
      options.plant_wrong = true;
    else if (option == "--plant-margin")
      options.plant_margin = true;
    else if (option == "--only" && more) {
      std::string list = argv[++index];
      for (size_t start = 0, end; start <= list.size(); start = end + 1) {
        end = std::min(list.find(',', start), list.size());
        options.only.push_back(list.substr(start, end - start));
      }
    } else {
      std::fprintf(stderr, "usage: %s [--poses N] [--worst-poses N] [--bar POSES_PER_SECOND] [--only KEY,...]"
                           " [--plant-slow CYCLES] [--plant-wrong] [--plant-margin]\n", argv[0]);
      return 2;
    }
  }

  // Scene and the workloads, each drawn against its own margins
  const Scene       scene = rate_workloads(0).scene;
  std::vector<Plan> plans;
  for (const rate::RatePlan& rate_plan : rate::rate_plans()) {
    if (!options.selected(rate_plan.key)) continue;
    RateWorkloads work = rate_workloads(POSE_BOXES * options.poses, rate_plan.margins);
    plans.push_back({rate_plan.key, rate_plan.name, rate_plan.turned ? std::move(work.turned) : std::move(work.axis),
                     true, rate_plan.margins});
  }

  // Worst orientation of the model's search, at its worst placement and at
  // placements like those of the search
  if (options.worst_poses && options.selected("worst")) {
    const double       angle = 176.5 * M_PI / 180;
    const Quaternion   q     = axis_rotation(-0.382, 0.924, -0.015, angle);
    std::mt19937_64    worst_random(7);
    std::vector<BoxRecord> placed;
    BoxRecord          worst_box;
    size_t             worst_words = 0;
    while (placed.size() < POSE_BOXES * options.worst_poses) {
      ExactBox box = place_turned(scene, worst_random, q, placed.size() % 2);
      if (collides(scene, box)) continue;
      placed.push_back(box.record());
      size_t words = words_for_box(scene.map, scene.frame, placed.back()).size();
      if (words > worst_words) worst_words = words, worst_box = placed.back();
    }
    plans.push_back({"worst", "worst orientation", placed, false, {}});
    plans.push_back({"worst", "worst box", std::vector<BoxRecord>(placed.size(), worst_box), false, {}});
  }

  Bench bench(options);
  if (!bench.load_map(scene)) {
    std::printf("0 passed, 1 failed\n");
    return 1;
  }

  int                      passed = 0, failed = 0;
  std::vector<std::string> lines;
  for (const Plan& plan : plans) {
    Outcome out = bench.run(scene, plan);
    print_outcome(plan, out, options.bar);
    bool   correct = out.completed && out.wrong == 0 && out.window_poses > 0;
    bool   fast    = !plan.rated || out.rate >= options.bar;
    char   line[200];
    std::snprintf(line, sizeof line, "%s %s: %.0f poses/s, %.1f lane cycles a box%s%s", correct && fast ? "PASS" : "FAIL",
                  plan.name.c_str(), out.rate,
                  out.window.boxes ? LANE_COUNT * double(out.window.cycles) / double(out.window.boxes) : 0.0,
                  plan.rated ? (fast ? ", meets the bar" : ", below the bar") : ", not judged on rate",
                  !out.completed ? ", did not complete" : out.wrong ? ", wrong responses" : "");
    lines.push_back(line);
    (correct && fast ? passed : failed)++;
  }

  if (registered_lanes != LANE_COUNT || registered_spans != LANE_COUNT) {
    lines.push_back("FAIL probes: " + std::to_string(registered_lanes) + " lane and " +
                    std::to_string(registered_spans) + " evaluator probes bound");
    ++failed;
  }
  if (passed + failed == 0) {
    lines.push_back("FAIL no workload selected");
    ++failed;
  }

  std::printf("\n");
  for (const std::string& line : lines) std::printf("%s\n", line.c_str());
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
