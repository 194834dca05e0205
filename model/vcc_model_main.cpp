// ----------------------------------------------------------------------------
// vcc_model_main.cpp: rate measurement and testbench case writer
// ----------------------------------------------------------------------------
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstring>
#include <fstream>
#include <map>
#include <string>

#include "workload.h"

using namespace vcc;

namespace {

// ----------------------------------------------------------------------------
// Rate workloads
// ----------------------------------------------------------------------------

constexpr int    SEARCH_TURNS = 1500;
constexpr double BOX_BUDGET   = 500;   // lane cycles
constexpr double POSE_RATE    = 50000;
constexpr double CORE_HZ      = 50e6;
constexpr double BANK_COUNT   = 8;

struct Tally {
  long       boxes      = 0;
  long       rejected   = 0;
  long       false_hits = 0;
  long       words      = 0;
  long       max_words  = 0;
  long       slices     = 0;
  long       max_slices = 0;
  long       bricks     = 0;
  long       nodes      = 0;
  Comparison voxels;
};

void measure(const Scene& scene, const ExactBox& box, Tally& tally, uint32_t margin = 0) {
  const BoxRecord record = box.record();
  const Walk walk = walk_box(scene.map, scene.frame, record, margin);
  const BoxResult result = check_box(scene.map, scene.frame, record, margin);
  compare_box(scene.frame, box, tally.voxels, -1, 0, 0, margin);

  const long words = long(walk.words.size());
  tally.boxes++;
  tally.false_hits += result.hit;
  tally.words += words;
  tally.max_words = std::max(tally.max_words, words);
  tally.slices += walk.slices_examined;
  tally.max_slices = std::max(tally.max_slices, long(walk.slices_examined));
  tally.bricks += walk.bricks_examined;
  tally.nodes += long(walk.nodes.size());
}

double bank_load(double words) { return words * POSE_BOXES * POSE_RATE / (BANK_COUNT * CORE_HZ); }

void print_tally(const char* name, const Tally& t) {
  const double n = double(t.boxes);
  const double words = t.words / n, slices = t.slices / n;
  std::printf("%-19s %5ld %5ld %5.2f%% %6.2f%% %7.1f %5ld %7.1f %5ld %6.1f %5.1f %6.1f %5.1f%%\n", name,
              t.boxes, t.false_hits, 100.0 * t.false_hits / n,
              100.0 * t.voxels.false_voxels / double(t.voxels.true_voxels), words, t.max_words,
              slices, t.max_slices, t.bricks / n, t.nodes / n, std::ceil(slices / 2) / BOX_BUDGET * 100,
              100.0 * bank_load(words));
}

// Largest word count over placements of one orientation. Every other
// placement puts the centre on a brick edge parallel to z, which is where
// the turned cube of the architecture's estimate touches most columns.
struct Worst {
  long words  = 0;
  long slices = 0;
};

Worst worst_words(const Scene& scene, std::mt19937_64& random, const Quaternion& q, int placements) {
  Worst worst;
  for (int i = 0; i < placements; ++i) {
    ExactBox box = place_box(scene, random, q);
    if (i % 2) {
      auto centre = box_centre_voxels(scene.frame, box);
      for (int k = 0; k < 2; ++k) centre[k] = 8 * std::round(centre[k] / 8);
      ExactBox snapped = make_box(scene.frame, centre, {12, 12, 12}, q);
      snapped.half = box.half;
      box = snapped;
    }
    Walk walk = walk_box(scene.map, scene.frame, box.record());
    worst.words = std::max(worst.words, long(walk.words.size()));
    worst.slices = std::max(worst.slices, long(walk.slices_examined));
  }
  return worst;
}

std::string describe(const Quaternion& q) {
  double w = double(q[0]), length = std::sqrt(double(q[1] * q[1] + q[2] * q[2] + q[3] * q[3]));
  if (length == 0) return "identity";
  double angle = 2 * std::atan2(length, w) * 180 / M_PI;
  char text[128];
  std::snprintf(text, sizeof text, "%.1f degrees about (%.3f, %.3f, %.3f)", angle, q[1] / length,
                q[2] / length, q[3] / length);
  return text;
}

// Smaller cubes with margins that bring them to the cap, beside the same
// cubes without a margin. Boxes are drawn collision-free against the exact
// inflated box, so every hit is a false hit against it.
int margin_rates(const Scene& scene) {
  struct Row {
    const char* name;
    double      edge;
    uint32_t    margin;
  };
  const Row rows[] = {{"24, none", 24, 0},    {"20, none", 20, 0}, {"20, 0x200", 20, 0x200},
                      {"16, none", 16, 0},    {"16, 0xFFF", 16, 0xFFF}};

  std::printf("\nmargins: cube edge in voxels and LINK_MARGIN of every link, false hits and extra voxels "
              "against the exact inflated box\n");
  std::printf("%-19s %5s %5s %6s %7s %7s %5s %7s %5s %6s %5s %6s %6s\n", "workload", "boxes", "false",
              "rate", "extra", "words", "max", "slices", "max", "bricks", "nodes", "budget", "banks");
  for (const Row& row : rows)
    for (bool turned : {false, true}) {
      MarginPlan plan;
      plan.edge = row.edge;
      plan.margins.fill(row.margin);
      std::mt19937_64 random(RATE_SEED + 1);
      Tally tally;
      const auto boxes = draw_exact_boxes(scene, random, turned, RATE_BOXES, plan);
      for (size_t i = 0; i < boxes.size(); ++i) measure(scene, boxes[i], tally, plan.margin(i));

      const std::string name = std::string(row.name) + (turned ? " random" : " axis");
      print_tally(name.c_str(), tally);
      if (tally.voxels.misses != 0 || tally.voxels.host_misses != 0) {
        std::printf("error: %ld missed voxels of the inflated box, %ld of the host's box\n",
                    tally.voxels.misses, tally.voxels.host_misses);
        return 1;
      }
    }
  return 0;
}

int rates() {
  std::mt19937_64 random(RATE_SEED);
  const Scene scene = make_scene(random);
  std::printf("map: %d bricks allocated, %zu voxels occupied, pitch 1 cm, 24-voxel cubes\n\n",
              scene.map.brick_count, scene.occupied.size());

  // Both workloads, collision-free boxes only
  std::printf("%-19s %5s %5s %6s %7s %7s %5s %7s %5s %6s %5s %6s %6s\n", "workload", "boxes", "false",
              "rate", "extra", "words", "max", "slices", "max", "bricks", "nodes", "budget", "banks");
  for (bool turned : {false, true}) {
    Tally tally;
    while (tally.boxes < RATE_BOXES) {
      Quaternion q = turned ? random_rotation(random) : identity_rotation();
      ExactBox box = place_box(scene, random, q);
      if (collides(scene, box)) {
        tally.rejected++;
        continue;
      }
      measure(scene, box, tally);
    }
    print_tally(turned ? "random" : "axis-aligned", tally);
    if (tally.voxels.misses != 0) {
      std::printf("error: %ld missed voxels\n", tally.voxels.misses);
      return 1;
    }
  }

  // Worst orientation: random search, then local refinement
  Quaternion best = axis_rotation(0, 0, 1, M_PI / 4);
  Worst best_worst = worst_words(scene, random, best, 64);
  for (int turn = 0; turn < SEARCH_TURNS; ++turn) {
    Quaternion q = random_rotation(random);
    Worst found = worst_words(scene, random, q, 4);
    if (found.words > best_worst.words) best_worst = found, best = q;
  }
  std::normal_distribution<double> nudge(0.0, 0.02);
  for (int step = 0; step < 300; ++step) {
    Quaternion q = best;
    double length = 0, component[4];
    for (int i = 0; i < 4; ++i) {
      component[i] = q[i] / double(QUATERNION_SCALE) + nudge(random);
      length += component[i] * component[i];
    }
    for (int i = 0; i < 4; ++i)
      q[i] = std::llround(component[i] / std::sqrt(length) * QUATERNION_SCALE);
    Worst found = worst_words(scene, random, q, 64);
    if (found.words > best_worst.words) best_worst = found, best = q;
  }

  // The cube turned 45 degrees about z over a brick corner
  ExactBox corner = make_box(scene.frame, {208, 208, 212}, {12, 12, 12}, axis_rotation(0, 0, 1, M_PI / 4));
  const uint16_t half = half_for_cap(scene.frame);
  corner.half = {half, half, half};
  Walk corner_walk = walk_box(scene.map, scene.frame, corner.record());

  std::printf("\nworst orientation found: %ld words, %ld slices examined (%s)\n", best_worst.words,
              best_worst.slices, describe(best).c_str());
  std::printf("45 degrees about z over a brick corner: %zu words, %d slices examined\n",
              corner_walk.words.size(), corner_walk.slices_examined);
  std::printf("budget: %.0f lane cycles a box; bank load is words x %.0f x %.0f / (%.0f x %.0f MHz)\n",
              BOX_BUDGET, double(POSE_BOXES), POSE_RATE, BANK_COUNT, CORE_HZ / 1e6);
  std::printf("worst orientation at two words a cycle: %.0f%% of budget, banks %.1f%%\n",
              std::ceil(best_worst.slices / 2.0) / BOX_BUDGET * 100,
              100.0 * bank_load(double(best_worst.words)));
  return margin_rates(scene);
}

// ----------------------------------------------------------------------------
// Testbench cases
// ----------------------------------------------------------------------------

class CaseWriter {
 public:
  explicit CaseWriter(std::string directory) : directory_(std::move(directory)) {}

  // Every case starts with the margins written to zero, so that its
  // responses are those of the first release.
  void begin(const std::string& name, const std::string& description) {
    name_ = name;
    description_ = description;
    checker_.reset();
    requests_.clear();
    responses_.clear();
    for (uint32_t n = 0; n < LINK_MARGINS; ++n) send(reg_write_packet(REG_LINK_MARGIN0 + n, 0));
  }

  void send(const std::vector<uint32_t>& words) {
    requests_.insert(requests_.end(), words.begin(), words.end());
    for (Response& response : checker_.run(words)) responses_.push_back(std::move(response));
  }

  const Checker& checker() const { return checker_; }

  bool finish() {
    const std::string base = directory_ + "/" + name_;
    std::ofstream request(base + ".req.hex"), expected(base + ".rsp.hex"), mask(base + ".mask.hex");
    request << "// " << name_ << ": " << description_ << "\n";
    expected << "// " << name_ << ": expected responses\n";
    mask << "// " << name_ << ": don't-care bits of each response word\n";
    for (uint32_t word : requests_) put(request, word);

    size_t words = 0;
    for (const Response& response : responses_)
      for (size_t i = 0; i < response.words.size(); ++i, ++words) {
        put(expected, response.words[i]);
        put(mask, response.dontcare[i]);
      }

    std::ofstream manifest(directory_ + "/cases.txt", std::ios::app);
    manifest << name_ << " " << requests_.size() << " " << responses_.size() << " " << words << "\n";
    std::printf("%-10s %6zu request words %4zu responses %6zu response words\n", name_.c_str(),
                requests_.size(), responses_.size(), words);
    return request.good() && expected.good() && mask.good() && manifest.good();
  }

 private:
  static void put(std::ofstream& out, uint32_t word) {
    char text[16];
    std::snprintf(text, sizeof text, "%08x\n", word);
    out << text;
  }

  std::string           directory_, name_, description_;
  Checker               checker_;
  std::vector<uint32_t> requests_;
  std::vector<Response> responses_;
};

// Load stream with INJECT writes placed before chosen bricks and nodes. A
// node packet is split so that an injected node comes first in its packet.
std::vector<uint32_t> load_with_injection(const Map& map, uint8_t number, const Frame& frame,
                                          const std::map<int, uint32_t>& brick_inject,
                                          const std::map<int, uint32_t>& node_inject) {
  std::vector<uint32_t> words = load_begin_packet(number, frame);
  auto append = [&](const std::vector<uint32_t>& packet) {
    words.insert(words.end(), packet.begin(), packet.end());
  };

  for (int brick = 0; brick < map.brick_count; ++brick) {
    if (brick_inject.count(brick)) append(reg_write_packet(REG_INJECT, brick_inject.at(brick)));
    append({header(OP_MAP_BRICK, 0, 17), uint32_t(brick)});
    for (uint64_t slice : map.brick_data(brick)) append({uint32_t(slice), uint32_t(slice >> 32)});
  }

  int node = 0;
  while (node < map.node_count) {
    if (node_inject.count(node)) append(reg_write_packet(REG_INJECT, node_inject.at(node)));
    int end = std::min(node + 64, map.node_count);
    for (int next = node + 1; next < end; ++next)
      if (node_inject.count(next)) end = next;
    append({header(OP_MAP_NODES, 0, uint16_t(1 + end - node)), uint32_t(node)});
    for (; node < end; ++node) words.push_back(map.node_data(node));
  }

  append({header(OP_MAP_COMMIT, 0, 2), uint32_t(map.brick_count), uint32_t(map.node_count)});
  return words;
}

std::array<BoxRecord, POSE_BOXES> fill_pose(const std::vector<BoxRecord>& boxes) {
  std::array<BoxRecord, POSE_BOXES> pose;
  for (int n = 0; n < POSE_BOXES; ++n) pose[n] = boxes[size_t(n) % boxes.size()];
  return pose;
}

BoxRecord cube(const Frame& frame, std::array<double, 3> centre, double half, const Quaternion& q) {
  return make_box(frame, centre, {half, half, half}, q).record();
}

// Occupied voxel of bit in word
std::array<int, 3> word_voxel(const MapBuilder& builder, const Word& word, int bit) {
  for (int bz = 0; bz < 64; ++bz)
    for (int by = 0; by < 64; ++by)
      for (int bx = 0; bx < 64; ++bx)
        if (builder.brick_index(bx, by, bz) == word.brick)
          return {8 * bx + (bit & 7), 8 * by + (bit >> 3), 8 * bz + word.slice};
  return {-1, -1, -1};
}

// Trace registers with capture left idle. A stop in the idle state is
// ignored, and a write to a read-only register has no effect.
void trace_register_requests(CaseWriter& writer) {
  writer.send(reg_write_packet(REG_TRACE_CONTROL, 0xFFFFFFF2u));
  writer.send(reg_write_packet(REG_TRACE_PATTERN, 0x5A5A0F0Fu));
  writer.send(reg_write_packet(REG_TRACE_MASK, 0x00FF00FFu));
  writer.send(reg_write_packet(REG_TRACE_SEQUENCE, 0xC0FFEE01u));
  writer.send(reg_write_packet(REG_TRACE_POST_COUNT, 0xAB123456u));
  writer.send(reg_write_packet(REG_TRACE_STATUS, 0x12345678u));
  writer.send(reg_write_packet(REG_TRACE_DROPPED, 0x12345678u));
  for (uint32_t address = REG_TRACE_CONTROL; address <= REG_LAST; ++address) writer.send(reg_read_packet(address));
}

int cases(const std::string& directory) {
  std::remove((directory + "/cases.txt").c_str());
  CaseWriter writer(directory);
  bool ok = true;
  const Frame frame = make_frame(0.03, -1.5, -2.25, -0.75);
  const Quaternion level = identity_rotation();
  const Quaternion turned = axis_rotation(1, 2, 3, 0.7);

  // Registers and malformed requests
  writer.begin("registers", "register access, bad packets, trace and sync before any map");
  for (uint32_t address : {REG_ID, REG_VERSION, REG_STATUS, REG_CONTROL, REG_PACKET_TIMEOUT,
                           REG_DRAIN_TIMEOUT, REG_MAP_INV_PITCH, REG_MAP_ORIGIN_X, REG_INJECT,
                           REG_BRICKS_LOADED, REG_NODES_LOADED})
    writer.send(reg_read_packet(address));
  for (uint32_t n = 0; n < LINK_MARGINS; ++n) writer.send(reg_read_packet(REG_LINK_MARGIN0 + n));
  writer.send(reg_write_packet(REG_PACKET_TIMEOUT, 1000));
  writer.send(reg_write_packet(REG_DRAIN_TIMEOUT, 20000));
  writer.send(reg_read_packet(REG_PACKET_TIMEOUT));
  writer.send(reg_read_packet(REG_DRAIN_TIMEOUT));
  trace_register_requests(writer);
  writer.send(reg_read_packet(0x029));
  writer.send(reg_write_packet(0x029, 5));
  writer.send({header(0x55, 0, 3), 1, 2, 3});
  writer.send({header(OP_REG_READ, 0, 2), REG_ID, REG_ID});
  writer.send({header(OP_MAP_NODES, 0, 66)});
  writer.send(std::vector<uint32_t>(66, 0));
  std::vector<uint32_t> stray = {header(OP_MAP_BRICK, 0, 17)};
  stray.resize(18, 0x12345678u);
  writer.send(stray);
  writer.send({header(OP_MAP_COMMIT, 0, 2), 0, 0});
  writer.send(trace_read_packet(0, 4));
  writer.send({header(OP_SYNC, 0, 0)});
  writer.send(pose_packet(0, 1, fill_pose({cube(frame, {100, 100, 100}, 3, level)})));
  writer.send(reg_read_packet(REG_ID));
  ok &= writer.finish();

  // Map with one cluster and one lone brick
  MapBuilder builder;
  for (int bz = 10; bz <= 14; ++bz)
    for (int by = 10; by <= 14; ++by)
      for (int bx = 10; bx <= 14; ++bx) builder.allocate_brick(bx, by, bz);
  builder.allocate_brick(50, 3, 41);
  builder.set_voxel(50 * 8 + 3, 3 * 8 + 4, 41 * 8 + 5);
  builder.set_voxel(81, 81, 81);
  Map map = builder.build();

  const BoxRecord clear = cube(frame, {96.3, 96.7, 84.2}, 6, turned);
  const BoxRecord lone = cube(frame, {50 * 8 + 4.5, 3 * 8 + 4.5, 41 * 8 + 4.5}, 2, level);
  const BoxRecord corner = cube(frame, {83, 83, 83}, 2, turned);
  const BoxRecord empty = cube(frame, {300, 300, 300}, 10, turned);
  BoxRecord wide = cube(frame, {100, 100, 100}, 12, axis_rotation(0, 0, 1, M_PI / 4));
  wide.half = {half_for_cap(frame), half_for_cap(frame), half_for_cap(frame)};
  BoxRecord over = wide;
  over.half[2] = uint16_t((HALF_CAP << 14) / (frame.inv_pitch & 0x3FFFF) + 1);
  const BoxRecord outside = cube(frame, {3, 100, 100}, 6, level);

  // Hits in the first and in the last word of a box
  const BoxRecord probe = cube(frame, {100.2, 101.4, 99.6}, 7, turned);
  Walk walk = walk_box(map, frame, probe);
  MapBuilder first_builder = builder, last_builder = builder;
  auto first_voxel = word_voxel(builder, walk.words.front(), __builtin_ctzll(walk.words.front().mask));
  auto last_voxel = word_voxel(builder, walk.words.back(), 63 - __builtin_clzll(walk.words.back().mask));
  first_builder.set_voxel(first_voxel[0], first_voxel[1], first_voxel[2]);
  last_builder.set_voxel(last_voxel[0], last_voxel[1], last_voxel[2]);

  writer.begin("poses", "map load, clear, hit, oversize, outside, mismatch and invalid poses");
  writer.send(map_load_packets(map, 1, frame));
  writer.send(reg_read_packet(REG_STATUS));
  writer.send(reg_read_packet(REG_BRICKS_LOADED));
  writer.send(reg_read_packet(REG_NODES_LOADED));
  writer.send(reg_read_packet(REG_MAP_INV_PITCH));
  writer.send(reg_read_packet(REG_MAP_ORIGIN_Z));
  writer.send(pose_packet(1, 10, {clear, lone, empty, wide, over, outside, clear, lone}));
  writer.send(pose_packet(1, 11, fill_pose({clear, empty, wide, corner})));
  writer.send(pose_packet(2, 12, fill_pose({clear})));
  writer.send(map_load_packets(first_builder.build(), 2, frame));
  writer.send(pose_packet(2, 13, {probe, clear, probe, empty, probe, wide, lone, probe}));
  writer.send(map_load_packets(last_builder.build(), 3, frame));
  writer.send(pose_packet(3, 14, {probe, clear, probe, empty, probe, wide, lone, probe}));
  writer.send(pose_packet(2, 15, fill_pose({probe})));

  // A commit with a wrong count leaves the map invalid
  std::vector<uint32_t> bad_load = map_load_packets(map, 4, frame);
  bad_load[bad_load.size() - 2] += 1;
  writer.send(bad_load);
  writer.send(reg_read_packet(REG_STATUS));
  writer.send(pose_packet(4, 16, fill_pose({clear})));
  writer.send(map_load_packets(map, 4, frame));
  writer.send(pose_packet(4, 17, fill_pose({clear, lone})));
  ok &= writer.finish();

  // Load barrier: poses before a load that clears a region see the old map
  MapBuilder cleared = builder;
  MapBuilder occupied = builder;
  for (int z = 96; z < 100; ++z)
    for (int y = 96; y < 100; ++y)
      for (int x = 96; x < 100; ++x) occupied.set_voxel(x, y, z);
  const BoxRecord region = cube(frame, {98, 98, 98}, 3, turned);

  writer.begin("barrier", "poses queued ahead of a load that clears an occupied region");
  writer.send(map_load_packets(occupied.build(), 7, frame));
  for (uint32_t sequence = 20; sequence < 36; ++sequence)
    writer.send(pose_packet(7, sequence, fill_pose({region, clear, empty})));
  writer.send(map_load_packets(cleared.build(), 8, frame));
  writer.send(pose_packet(7, 36, fill_pose({region})));
  for (uint32_t sequence = 37; sequence < 45; ++sequence)
    writer.send(pose_packet(8, sequence, fill_pose({region, clear, empty})));
  ok &= writer.finish();

  // Injected errors
  const Word target = walk.words[walk.words.size() / 2];
  const Word other = walk.words[walk.words.size() / 3];
  std::map<int, uint32_t> brick_inject = {
      {target.brick, inject_value(false, 7, 68, target.slice)},
      {other.brick == target.brick ? target.brick + 1 : other.brick,
       inject_value(false, __builtin_ctzll(other.mask), -1, other.slice)}};
  const int lone_node = walk_box(map, frame, lone).nodes.back();
  std::map<int, uint32_t> node_inject = {{lone_node, inject_value(true, 3, 30, 0)},
                                         {walk.nodes[2], inject_value(true, 12, -1, 0)}};
  MapBuilder hit_builder = builder;
  auto hit_voxel = word_voxel(builder, walk.words.back(), 63 - __builtin_clzll(walk.words.back().mask));
  hit_builder.set_voxel(hit_voxel[0], hit_voxel[1], hit_voxel[2]);

  writer.begin("ecc", "single and double errors injected into brick words and nodes");
  writer.send(load_with_injection(map, 5, frame, brick_inject, node_inject));
  writer.send(reg_read_packet(REG_INJECT));
  writer.send(pose_packet(5, 50, {probe, clear, lone, empty, probe, lone, wide, clear}));
  writer.send(load_with_injection(hit_builder.build(), 6, frame, brick_inject, {}));
  writer.send(pose_packet(6, 51, {probe, clear, lone, empty, probe, lone, wide, clear}));
  ok &= writer.finish();

  // Random boxes on a cluttered map at an inexact pitch
  std::mt19937_64 random(99);
  std::uniform_real_distribution<double> unit(0.0, 1.0);
  MapBuilder clutter;
  for (int bz = 30; bz < 36; ++bz)
    for (int by = 30; by < 36; ++by)
      for (int bx = 30; bx < 36; ++bx) clutter.allocate_brick(bx, by, bz);
  for (int i = 0; i < 120; ++i)
    clutter.set_voxel(240 + int(unit(random) * 48), 240 + int(unit(random) * 48), 240 + int(unit(random) * 48));

  writer.begin("random", "random boxes on a cluttered map at a 3 cm pitch");
  writer.send(map_load_packets(clutter.build(), 9, frame));
  for (uint32_t sequence = 100; sequence < 132; ++sequence) {
    std::array<BoxRecord, POSE_BOXES> pose;
    for (BoxRecord& box : pose) {
      std::array<double, 3> centre, half;
      for (int k = 0; k < 3; ++k) {
        centre[k] = 244 + 40 * unit(random);
        half[k] = 0.5 + 8 * unit(random);
      }
      Quaternion q = unit(random) < 0.25 ? identity_rotation() : random_rotation(random);
      box = make_box(frame, centre, half, q).record();
    }
    writer.send(pose_packet(9, sequence, pose));
  }
  ok &= writer.finish();

  return ok ? 0 : 1;
}

// ----------------------------------------------------------------------------
// Pose file
// ----------------------------------------------------------------------------

// Poses of the random-orientation rate workload on the scene of the seed. The
// draw starts where 4,000 axis-aligned boxes end, as in the rate runs, so
// seed 2024 gives the boxes of the model's figures.
int pose_file(const char* seed_text, const char* count_text, const std::string& path) {
  char* end = nullptr;
  const unsigned long long seed = std::strtoull(seed_text, &end, 0);
  if (*end || !*seed_text) {
    std::fprintf(stderr, "pose-file: bad seed %s\n", seed_text);
    return 2;
  }
  const long count = std::strtol(count_text, &end, 0);
  if (*end || count <= 0 || count > 1000000) {
    std::fprintf(stderr, "pose-file: pose count %s is not 1 to 1,000,000\n", count_text);
    return 2;
  }

  std::mt19937_64 random(seed);
  const Scene scene = make_scene(random);
  draw_boxes(scene, random, false, RATE_BOXES);
  const std::vector<BoxRecord> boxes = draw_boxes(scene, random, true, size_t(count) * POSE_BOXES);

  std::ofstream out(path);
  out << "# vcc_model pose-file " << seed << " " << count << ": random-orientation rate workload, "
      << "24-voxel cubes, every margin zero\n";
  char word_text[16];
  for (long pose = 0; pose < count; ++pose) {
    const char* separator = "";
    for (int n = 0; n < POSE_BOXES; ++n)
      for (uint32_t word : pack_box(boxes[size_t(pose * POSE_BOXES + n)])) {
        std::snprintf(word_text, sizeof word_text, "%s%08x", separator, word);
        out << word_text;
        separator = " ";
      }
    out << "\n";
  }
  out.close();
  if (!out) {
    std::fprintf(stderr, "pose-file: cannot write %s\n", path.c_str());
    return 1;
  }
  return 0;
}

// ----------------------------------------------------------------------------
// Map file
// ----------------------------------------------------------------------------

// The scene that the rate workloads draw from the same seed (2024 for the
// rate runs), as a map file of the host library
int map_file(const char* seed_text, const std::string& path) {
  char* end = nullptr;
  const unsigned long long seed = std::strtoull(seed_text, &end, 0);
  if (*end || !*seed_text) {
    std::fprintf(stderr, "map-file: bad seed %s\n", seed_text);
    return 2;
  }

  std::mt19937_64 random(seed);
  const Scene scene = make_scene(random);

  FILE* file = std::fopen(path.c_str(), "w");
  if (!file) {
    std::perror(path.c_str());
    return 1;
  }
  std::fprintf(file, "# rate scene of seed %llu: %d bricks, %d nodes\n", seed, scene.map.brick_count, scene.map.node_count);
  std::fprintf(file, "frame %08X %08X %08X %08X\n", scene.frame.inv_pitch, uint32_t(scene.frame.origin[0]),
               uint32_t(scene.frame.origin[1]), uint32_t(scene.frame.origin[2]));
  for (int brick = 0; brick < scene.map.brick_count; ++brick) {
    std::fprintf(file, "brick %03X", brick);
    for (uint64_t slice : scene.map.brick_data(brick)) std::fprintf(file, " %016llX", (unsigned long long)slice);
    std::fprintf(file, "\n");
  }
  for (int node = 0; node < scene.map.node_count; ++node)
    std::fprintf(file, "node %04X %08X\n", node, scene.map.node_data(node));

  if (std::ferror(file) | std::fclose(file)) {
    std::fprintf(stderr, "%s: write failed\n", path.c_str());
    return 1;
  }
  return 0;
}

}  // namespace

int main(int argc, char** argv) {
  if (argc >= 2 && !std::strcmp(argv[1], "rates")) return rates();
  if (argc >= 3 && !std::strcmp(argv[1], "cases")) return cases(argv[2]);
  if (argc == 5 && !std::strcmp(argv[1], "pose-file")) return pose_file(argv[2], argv[3], argv[4]);
  if (argc == 4 && !std::strcmp(argv[1], "map-file")) return map_file(argv[2], argv[3]);
  std::fprintf(stderr,
               "usage: vcc_model rates | vcc_model cases DIRECTORY | vcc_model pose-file SEED COUNT FILE |\n"
               "       vcc_model map-file SEED FILE\n");
  return 2;
}
