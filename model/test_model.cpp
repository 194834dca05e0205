// ----------------------------------------------------------------------------
// test_model.cpp: unit tests of the checker model
// ----------------------------------------------------------------------------
#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <set>
#include <stdexcept>
#include <string>

#include "text_format.h"
#include "workload.h"

using namespace vcc;

namespace {

int passed = 0, failed = 0;
double random_seconds = 60.0;
int    margin_rounds  = 100;

void report(const std::string& name, bool ok, const std::string& detail) {
  std::printf("%s %s%s%s\n", ok ? "PASS" : "FAIL", name.c_str(), detail.empty() ? "" : ": ",
              detail.c_str());
  (ok ? passed : failed)++;
}

// The first few failures by name
void report_failures(const std::string& name, const std::vector<std::string>& failures) {
  std::string detail = failures.empty() ? "" : std::to_string(failures.size()) + " failed";
  for (size_t index = 0; index < failures.size() && index < 6; ++index) detail += "; " + failures[index];
  report(name, failures.empty(), detail);
}

// Brick lookup through the tree, ignoring check bits
int find_brick(const Map& map, int bx, int by, int bz) {
  int node = 0;
  for (int level = 0; level < NODE_LEVELS; ++level) {
    uint32_t payload = map.node_data(node);
    int shift = NODE_LEVELS - level - 1;
    int k = (bx >> shift & 1) | (by >> shift & 1) << 1 | (bz >> shift & 1) << 2;
    uint8_t mask = node_child_mask(payload);
    if (!(mask >> k & 1)) return -1;
    node = int(node_first_child(payload)) + __builtin_popcount(mask & ((1u << k) - 1));
  }
  return node;
}

// ----------------------------------------------------------------------------
// SECDED
// ----------------------------------------------------------------------------

void test_secded() {
  std::mt19937_64 random(1);
  long wrong = 0, words = 0;

  for (int trial = 0; trial < 64; ++trial) {
    uint64_t data = trial == 0 ? 0 : trial == 1 ? ~uint64_t(0) : random();
    uint8_t check = secded72_check(data);
    words++;
    Decoded clean = secded72_decode(data, check);
    if (clean.status != Ecc::clean || clean.data != data) wrong++;

    // Every single error
    for (int bit = 0; bit < 72; ++bit) {
      uint64_t d = bit < 64 ? data ^ (uint64_t(1) << bit) : data;
      uint8_t c = bit < 64 ? check : uint8_t(check ^ (1u << (bit - 64)));
      Decoded read = secded72_decode(d, c);
      if (read.status != Ecc::corrected || read.data != data) wrong++;
    }

    // Double errors, all pairs on the first words and sampled afterwards
    for (int a = 0; a < 72; ++a)
      for (int b = a + 1; b < 72; ++b) {
        if (trial >= 4 && (random() & 7)) continue;
        uint64_t d = data;
        uint8_t c = check;
        for (int bit : {a, b}) {
          if (bit < 64)
            d ^= uint64_t(1) << bit;
          else
            c ^= uint8_t(1u << (bit - 64));
        }
        if (secded72_decode(d, c).status != Ecc::uncorrectable) wrong++;
      }
  }
  report("secded72", wrong == 0, format("%ld wrong decodes over %ld words", wrong, words));

  wrong = 0;
  words = 0;
  for (int trial = 0; trial < 64; ++trial) {
    uint32_t payload = trial == 0 ? 0 : trial == 1 ? 0x1FFFFFFFu : uint32_t(random()) & 0x1FFFFFFFu;
    uint64_t stored = node_encode(payload);
    words++;
    Decoded clean = node_decode(stored);
    if (clean.status != Ecc::clean || clean.data != payload) wrong++;
    for (int bit = 0; bit < 36; ++bit) {
      Decoded read = node_decode(stored ^ (uint64_t(1) << bit));
      if (read.status != Ecc::corrected || read.data != payload) wrong++;
    }
    for (int a = 0; a < 36; ++a)
      for (int b = a + 1; b < 36; ++b)
        if (node_decode(stored ^ (uint64_t(1) << a) ^ (uint64_t(1) << b)).status !=
            Ecc::uncorrectable)
          wrong++;
  }
  report("secded36", wrong == 0, format("%ld wrong decodes over %ld words", wrong, words));
}

// ----------------------------------------------------------------------------
// Grazing faces at inexact pitches
// ----------------------------------------------------------------------------

void test_grazing() {
  const double pitches[] = {0.03, 0.007, 0.0123};
  const Quaternion rotations[] = {identity_rotation(), axis_rotation(0, 0, 1, 0.5236),
                                  axis_rotation(1, 2, 3, 0.6981)};
  Comparison axis_faces, box_faces;
  long cases = 0;

  for (double pitch : pitches) {
    const Frame frame = make_frame(pitch, -1.2345, 0.377, -2.5);
    const std::array<double, 3> half = {5.3, 7.1, 3.2};

    for (const Quaternion& q : rotations) {
      ExactBox probe = make_box(frame, {200, 200, 200}, half, q);

      // Box extreme grazing a voxel face plane
      for (int axis = 0; axis < 3; ++axis)
        for (int sign : {-1, 1}) {
          double reach = 0;
          for (int i = 0; i < 3; ++i)
            reach += box_half_voxels(frame, probe)[i] * std::fabs(rotation_entry(probe, axis, i));
          const int plane = 237;
          std::array<double, 3> centre = {230.3, 231.6, 229.8};
          centre[axis] = plane - sign * reach;
          ExactBox box = make_box(frame, centre, half, q);
          for (int offset = -64; offset <= 64; ++offset) {
            ExactBox moved = box;
            moved.centre[axis] = box.centre[axis] + offset;
            int near = sign > 0 ? plane : plane - 1;
            compare_box(frame, moved, axis_faces, axis, near - 1, near + 1);
            cases++;
          }
        }

      // Box face through a voxel corner
      for (int j = 0; j < 3; ++j) {
        std::array<double, 3> u;
        for (int k = 0; k < 3; ++k) u[k] = rotation_entry(probe, k, j);
        const std::array<double, 3> corner = {240, 250, 260};
        for (int offset = -32; offset <= 32; ++offset) {
          double distance = box_half_voxels(frame, probe)[j] + offset * 0.001;
          std::array<double, 3> centre;
          for (int k = 0; k < 3; ++k) centre[k] = corner[k] - distance * u[k];
          ExactBox box = make_box(frame, centre, half, q);
          int axis = std::fabs(u[0]) >= std::fabs(u[1]) && std::fabs(u[0]) >= std::fabs(u[2]) ? 0
                     : std::fabs(u[1]) >= std::fabs(u[2])                                   ? 1
                                                                                            : 2;
          compare_box(frame, box, box_faces, axis, int(corner[axis]) - 2, int(corner[axis]) + 1);
          cases++;
        }
      }
    }
  }

  report("grazing voxel faces", axis_faces.misses == 0,
         format("%ld misses, %ld touching voxels", axis_faces.misses, axis_faces.true_voxels));
  report("grazing box faces", box_faces.misses == 0,
         format("%ld misses, %ld touching voxels, %ld boxes in all", box_faces.misses,
                box_faces.true_voxels, cases));
}

// ----------------------------------------------------------------------------
// Random boxes against exact overlap
// ----------------------------------------------------------------------------

void test_random() {
  std::mt19937_64 random(7);
  std::uniform_real_distribution<double> unit(0.0, 1.0);
  const double pitches[] = {0.03, 0.007, 0.01, 0.0049, 0.05};
  Comparison total;
  long boxes = 0;
  const auto start = std::chrono::steady_clock::now();

  while (std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count() <
         random_seconds) {
    for (int batch = 0; batch < 16; ++batch) {
      double pitch = pitches[boxes % 5];
      Frame frame = make_frame(pitch, -3 + 6 * unit(random), -3 + 6 * unit(random), -1 + 2 * unit(random));
      std::array<double, 3> half, centre;
      for (int i = 0; i < 3; ++i) {
        double choice = unit(random);
        half[i] = choice < 0.2 ? 12.03 : choice < 0.3 ? 0.1 + unit(random) : 0.5 + 11.5 * unit(random);
        centre[i] = 40 + 430 * unit(random);
      }
      Quaternion q = unit(random) < 0.1 ? identity_rotation() : random_rotation(random);
      compare_box(frame, make_box(frame, centre, half, q), total);
      boxes++;
    }
  }

  report("random boxes against exact overlap", total.misses == 0 && boxes > 0,
         format("%ld boxes, %ld misses, %ld touching voxels, %ld extra voxels", boxes, total.misses,
                total.true_voxels, total.false_voxels));
}

}  // namespace

namespace {

// ----------------------------------------------------------------------------
// Size cap
// ----------------------------------------------------------------------------

void test_size_cap() {
  const Frame frame = make_frame(0.0049, -1.0, -1.0, -0.5);
  const uint16_t cap_half = half_for_cap(frame);

  // 24 voxels at 45 degrees about z, and about a body diagonal
  bool clear = true;
  std::string detail;
  const Quaternion turns[] = {axis_rotation(0, 0, 1, M_PI / 4), axis_rotation(1, 1, 1, M_PI / 4),
                              axis_rotation(1, 0, 0, M_PI / 4)};
  for (const Quaternion& q : turns) {
    ExactBox box = make_box(frame, {256.0, 256.0, 256.0}, {12, 12, 12}, q);
    box.half = {cap_half, cap_half, cap_half};
    Map map = map_around(frame, box, 1.5);
    BoxResult result = check_box(map, frame, box.record());
    Transform t = rasterize_box(frame, box.record());
    if (result.hit || t.oversize) clear = false;
    detail += format("h %lld hit %d; ", (long long)t.h[0], int(result.hit));
  }
  report("24-voxel box at 45 degrees clear", clear, detail);

  // Just over the cap, at a fine pitch and at one coarse enough for h 3081
  bool over_ok = true;
  std::string over_detail;
  for (double pitch : {0.0049, 0.1}) {
    Frame f = make_frame(pitch, -1.0, -1.0, -0.5);
    const int64_t S = f.inv_pitch & 0x3FFFF;
    ExactBox over = make_box(f, {256.0, 256.0, 256.0}, {12, 12, 12}, axis_rotation(0, 0, 1, 0.3));
    over.half[1] = uint16_t((HALF_CAP << 14) / S + 1);
    BoxResult result = check_box(Map{}, f, over.record());
    Transform t = rasterize_box(f, over.record());
    BoxRecord below = over.record();
    below.half[1]--;
    Transform under = rasterize_box(f, below);
    over_ok &= t.oversize && !under.oversize && result.hit && result.error_required &&
               result.reason == REASON_OVERSIZE;
    over_detail += format("h1 %lld oversize, %lld not; ", (long long)t.h[1], (long long)under.h[1]);
  }
  report("box just over the cap is oversize", over_ok, over_detail);
  ExactBox over = make_box(frame, {256.0, 256.0, 256.0}, {12, 12, 12}, axis_rotation(0, 0, 1, 0.3));

  // Host rounding of a 24-voxel edge at every pitch
  long rejected = 0, pitches = 0;
  int64_t worst = 0;
  for (uint32_t inv_pitch = 1024; inv_pitch < (1u << 18); inv_pitch += 97) {
    Frame f = frame;
    f.inv_pitch = inv_pitch;
    BoxRecord box = over.record();
    box.half = {half_for_cap(f), half_for_cap(f), half_for_cap(f)};
    Transform rounded = rasterize_box(f, box);
    worst = std::max(worst, rounded.h[0]);
    if (rounded.oversize) rejected++;
    pitches++;
  }
  report("24-voxel edge rounded to the record unit accepted", rejected == 0,
         format("%ld of %ld pitches rejected, largest h %lld", rejected, pitches, (long long)worst));
}

// ----------------------------------------------------------------------------
// Map building
// ----------------------------------------------------------------------------

void test_map_round_trip() {
  std::mt19937_64 random(3);
  MapBuilder builder;
  std::set<std::array<int, 3>> voxels;
  for (int i = 0; i < 3000; ++i) {
    int x = int(random() % 512), y = int(random() % 512), z = int(random() % 512);
    if (i % 2) x = 100 + int(random() % 40), y = 300 + int(random() % 40), z = 7 + int(random() % 40);
    builder.set_voxel(x, y, z);
    voxels.insert({x, y, z});
  }
  builder.allocate_brick(63, 63, 63);
  Map map = builder.build();

  // Tree lookup of every allocated brick and every voxel
  long wrong = 0;
  for (int bz = 0; bz < 64; ++bz)
    for (int by = 0; by < 64; ++by)
      for (int bx = 0; bx < 64; ++bx) {
        int found = find_brick(map, bx, by, bz);
        if (found != builder.brick_index(bx, by, bz)) wrong++;
        if (found >= 0) {
          auto slices = map.brick_data(found);
          for (int k = 0; k < 8; ++k)
            for (int bit = 0; bit < 64; ++bit) {
              int x = 8 * bx + (bit & 7), y = 8 * by + (bit >> 3), z = 8 * bz + k;
              bool set = slices[k] >> bit & 1;
              if (set != (voxels.count({x, y, z}) != 0)) wrong++;
            }
        }
      }

  // Node fields
  for (int node = 0; node < map.node_count; ++node) {
    Decoded read = node_decode(map.nodes[node]);
    if (read.status != Ecc::clean) wrong++;
  }
  bool sized = map.brick_count == int(builder.brick_count()) && map.node_count <= NODES;
  report("map build and tree lookup", wrong == 0 && sized,
         format("%d bricks, %d nodes, %ld mismatches", map.brick_count, map.node_count, wrong));

  // Load through the packet path
  Checker checker;
  Frame frame = make_frame(0.01, 0, 0, 0);
  auto responses = checker.run(map_load_packets(map, 5, frame));
  bool all_ok = !responses.empty();
  for (const Response& response : responses)
    if (response.words.size() != 1 || (response.words[0] >> 16 & 0xFF) != ST_OK) all_ok = false;
  bool same = checker.map_valid() && checker.map_number() == 5;
  for (int brick = 0; brick < map.brick_count; ++brick)
    for (int k = 0; k < 8; ++k)
      if (checker.map().bricks[brick][k].data != map.bricks[brick][k].data ||
          checker.map().bricks[brick][k].check != map.bricks[brick][k].check)
        same = false;
  for (int node = 0; node < map.node_count; ++node)
    if (checker.map().nodes[node] != map.nodes[node]) same = false;
  report("map load packets round trip", all_ok && same,
         format("%zu responses, map valid %d", responses.size(), int(checker.map_valid())));

  // Full map and one brick too many
  MapBuilder full;
  for (int i = 0; i < BRICKS; ++i) full.allocate_brick(i & 63, (i >> 6) * 2, 5);
  bool built = full.build().brick_count == BRICKS;
  full.allocate_brick(0, 1, 0);
  bool refused = false;
  try {
    full.build();
  } catch (const std::length_error&) {
    refused = true;
  }
  report("map capacity", built && refused, format("2048 built %d, 2049 refused %d", built, refused));
}

// ----------------------------------------------------------------------------
// Walk order and error rules
// ----------------------------------------------------------------------------

void test_walk() {
  std::mt19937_64 random(11);
  const Frame frame = make_frame(0.02, -2, -2, -2);
  long wrong = 0, words = 0;

  for (int trial = 0; trial < 40; ++trial) {
    Quaternion q = random_rotation(random);
    ExactBox box = make_box(frame, {100.0 + trial, 150.0, 90.0}, {3.0 + trial % 9, 7.5, 2.2}, q);
    Map map = map_around(frame, box, 30.0);
    Walk walk = walk_box(map, frame, box.record());
    const Transform& t = walk.transform;

    // Union of the words against the covered set, and the order
    std::set<std::array<int, 3>> from_words;
    std::vector<int> brick_order;
    int last_slice = -1, last_brick = -1;
    for (const Word& word : walk.words) {
      if (word.mask == 0) wrong++;
      if (word.brick == last_brick && word.slice <= last_slice) wrong++;
      if (word.brick != last_brick) brick_order.push_back(word.brick);
      last_brick = word.brick;
      last_slice = word.slice;
      words++;
    }
    std::set<int> seen(brick_order.begin(), brick_order.end());
    if (seen.size() != brick_order.size()) wrong++;

    for (int bz = 0; bz < 64; ++bz)
      for (int by = 0; by < 64; ++by)
        for (int bx = 0; bx < 64; ++bx) {
          int index = find_brick(map, bx, by, bz);
          if (index < 0 || !brick_in_range(t, bx, by, bz)) continue;
          for (int k = 0; k < 8; ++k) {
            uint64_t expected = brick_passes(t, bx, by, bz) ? slice_mask(t, bx, by, bz, k) : 0;
            uint64_t got = 0;
            for (const Word& word : walk.words)
              if (word.brick == index && word.slice == k) got |= word.mask;
            if (got != expected) wrong++;
            for (int bit = 0; bit < 64; ++bit)
              if ((expected >> bit & 1) !=
                  uint64_t(voxel_covered(t, 8 * bx + (bit & 7), 8 * by + (bit >> 3), 8 * bz + k)))
                wrong++;
          }
        }
  }
  report("walk words match the covered voxels", wrong == 0,
         format("%ld words, %ld mismatches", words, wrong));
}

void test_errors() {
  const Frame frame = make_frame(0.02, -2, -2, -2);
  ExactBox box = make_box(frame, {100.5, 150.5, 90.5}, {6, 6, 6}, axis_rotation(0, 0, 1, 0.4));
  const BoxRecord record = box.record();
  Map clear_map = map_around(frame, box, 2.0);
  Walk walk = walk_box(clear_map, frame, record);
  bool ok = true;
  std::string detail;

  auto expect = [&](const char* name, const Map& map, bool hit, bool required, bool allowed) {
    BoxResult result = check_box(map, frame, record);
    bool good = result.hit == hit && result.error_required == required &&
                result.error_allowed == allowed &&
                result.reason == (required ? REASON_DATA : 0);
    if (!good) {
      ok = false;
      detail += format("%s gave hit %d required %d allowed %d; ", name, result.hit,
                       result.error_required, result.error_allowed);
    }
  };

  const Word first = walk.words.front(), last = walk.words.back();
  const int first_bit = __builtin_ctzll(first.mask);
  expect("clear", clear_map, false, false, false);

  // Single errors are corrected
  Map single = clear_map;
  single.flip_brick_bit(first.brick, first.slice, first_bit);
  single.flip_brick_bit(last.brick, last.slice, 70);
  expect("corrected", single, false, false, false);

  // Uncorrectable word, alone and with a clean hit
  Map twice = clear_map;
  twice.flip_brick_bit(last.brick, last.slice, 3);
  twice.flip_brick_bit(last.brick, last.slice, 40);
  expect("uncorrectable", twice, true, true, true);
  Map both = twice;
  both.write_brick(first.brick, [&] {
    auto slices = both.brick_data(first.brick);
    slices[first.slice] |= uint64_t(1) << first_bit;
    return slices;
  }());
  expect("uncorrectable and hit", both, true, false, true);

  // Uncorrectable and malformed nodes
  Map node = clear_map;
  node.flip_node_bit(walk.nodes[3], 0);
  node.flip_node_bit(walk.nodes[3], 1);
  expect("uncorrectable node", node, true, true, true);
  Map malformed = clear_map;
  malformed.write_node(walk.nodes[2], clear_map.node_data(walk.nodes[2]) | (1u << 21));
  expect("malformed node", malformed, true, true, true);

  // A word with an empty mask is never read
  Map unread = clear_map;
  for (int slice = 0; slice < 8; ++slice) {
    bool issued = false;
    for (const Word& word : walk.words)
      if (word.brick == last.brick && word.slice == slice) issued = true;
    if (!issued) {
      unread.flip_brick_bit(last.brick, slice, 1);
      unread.flip_brick_bit(last.brick, slice, 2);
    }
  }
  expect("unread word", unread, false, false, false);

  report("error flag rules", ok, detail);
}

// ----------------------------------------------------------------------------
// Packet-level checker
// ----------------------------------------------------------------------------

void test_checker() {
  const Frame frame = make_frame(0.02, -2, -2, -2);
  ExactBox box = make_box(frame, {100.5, 150.5, 90.5}, {6, 6, 6}, axis_rotation(0, 0, 1, 0.4));
  Map map = map_around(frame, box, 2.0);
  Walk walk = walk_box(map, frame, box.record());
  const Word hit_word = walk.words[walk.words.size() / 2];

  std::array<BoxRecord, POSE_BOXES> boxes;
  boxes.fill(box.record());
  boxes[7].half[0] = 0xFFFF;

  Checker checker;
  std::vector<std::string> failures;
  auto expect = [&](const char* name, const std::vector<uint32_t>& request,
                    const std::vector<std::vector<uint32_t>>& expected) {
    auto responses = checker.run(request);
    bool good = responses.size() == expected.size();
    for (size_t i = 0; good && i < expected.size(); ++i)
      good = responses[i].matches(expected[i]);
    if (!good) failures.push_back(name);
  };
  auto status = [](uint8_t opcode, uint8_t code, uint16_t length) {
    return header(opcode, code, length);
  };

  // Registers at reset
  expect("id", reg_read_packet(REG_ID), {{status(OP_REG_READ, ST_OK, 1), 0x564F5843u}});
  expect("version", reg_read_packet(REG_VERSION), {{status(OP_REG_READ, ST_OK, 1), 0x00010001u}});
  expect("bad address", reg_read_packet(0x123), {{status(OP_REG_READ, ST_BAD_ADDRESS, 1), 0}});
  expect("past the trace registers", reg_read_packet(0x029),
         {{status(OP_REG_READ, ST_BAD_ADDRESS, 1), 0}});
  for (uint32_t n = 0; n < LINK_MARGINS; ++n) {
    expect("margin at reset", reg_read_packet(REG_LINK_MARGIN0 + n),
           {{status(OP_REG_READ, ST_OK, 1), MARGIN_RESET}});
    expect("margin zero", reg_write_packet(REG_LINK_MARGIN0 + n, 0), {{status(OP_REG_WRITE, ST_OK, 0)}});
  }
  expect("timeout", reg_write_packet(REG_PACKET_TIMEOUT, 1234), {{status(OP_REG_WRITE, ST_OK, 0)}});
  expect("timeout back", reg_read_packet(REG_PACKET_TIMEOUT), {{status(OP_REG_READ, ST_OK, 1), 1234}});

  // Pose before any map
  expect("pose, no map", pose_packet(0, 41, boxes),
         {{status(OP_POSE, ST_OK, 2), 41, 0xFF | 0xFF00 | (uint32_t(REASON_INVALID) << 24)}});

  // Map data outside a load, bad packets
  expect("not loading", {header(OP_MAP_COMMIT, 0, 2), 0, 0}, {{status(OP_MAP_COMMIT, ST_NOT_LOADING, 0)}});
  expect("unknown opcode", {header(0x55, 0, 3), 1, 2, 3}, {{status(0x55, ST_BAD_PACKET, 0)}});
  expect("bad length", {header(OP_REG_READ, 0, 2), 1, 2}, {{status(OP_REG_READ, ST_BAD_PACKET, 0)}});

  // Load map 3 with a bad count, then properly
  auto load = map_load_packets(map, 3, frame);
  auto bad_commit = load;
  bad_commit[bad_commit.size() - 1] += 1;
  auto loaded = checker.run(bad_commit);
  if (loaded.back().words[0] != status(OP_MAP_COMMIT, ST_BAD_COUNT, 0) || checker.map_valid())
    failures.push_back("bad count");
  loaded = checker.run(load);
  if (loaded.back().words[0] != status(OP_MAP_COMMIT, ST_OK, 0) || !checker.map_valid())
    failures.push_back("commit");
  expect("pitch", reg_read_packet(REG_MAP_INV_PITCH), {{status(OP_REG_READ, ST_OK, 1), frame.inv_pitch}});
  expect("bricks loaded", reg_read_packet(REG_BRICKS_LOADED),
         {{status(OP_REG_READ, ST_OK, 1), uint32_t(map.brick_count)}});
  expect("status", reg_read_packet(REG_STATUS), {{status(OP_REG_READ, ST_OK, 1), 0x00010301u}});

  // Clear pose, mismatched pose
  const uint32_t oversize = (0x80u | 0x8000u | (uint32_t(REASON_OVERSIZE) << 24));
  expect("pose clear", pose_packet(3, 42, boxes), {{status(OP_POSE, ST_OK, 2), 42, oversize | (3u << 16)}});
  expect("pose mismatch", pose_packet(4, 43, boxes),
         {{status(OP_POSE, ST_OK, 2), 43, 0xFFFF | (4u << 16) | (uint32_t(REASON_MISMATCH) << 24)}});

  // Reload with one occupied word, and a double error injected into brick 0
  auto reload = map_load_packets(map, 9, frame);
  const size_t brick_packet = 5 + size_t(hit_word.brick) * 18;
  reload[brick_packet + 2 + 2 * hit_word.slice] |= uint32_t(hit_word.mask & 0xFFFFFFFFu);
  reload[brick_packet + 3 + 2 * hit_word.slice] |= uint32_t(hit_word.mask >> 32);
  const uint32_t inject = inject_value(false, 5, 66, hit_word.slice);
  checker.run(reg_write_packet(REG_INJECT, inject));
  checker.run(reload);
  expect("inject cleared", reg_read_packet(REG_INJECT),
         {{status(OP_REG_READ, ST_OK, 1), inject & ~(1u << 31)}});
  Decoded corrupted = secded72_decode(checker.map().bricks[0][hit_word.slice].data,
                                      checker.map().bricks[0][hit_word.slice].check);
  if (corrupted.status != Ecc::uncorrectable) failures.push_back("inject applied");

  auto responses = checker.run(pose_packet(9, 44, boxes));
  const uint32_t result = responses.at(0).words.at(2);
  if ((result & 0x7F) != 0x7F || !(result & 0x80)) failures.push_back("pose hit");

  // Resynchronization
  checker.run({header(OP_POSE, 9, 81), 1, 2});
  checker.link_lost();
  std::vector<uint32_t> resync = {1, 2, header(OP_SYNC, 0, 0)};
  auto run = sync_packet();
  resync.insert(resync.end(), run.begin() + 1, run.end());
  resync.insert(resync.end(), run.begin(), run.end());
  expect("sync", resync, {{status(OP_SYNC, ST_OK, 0)}});
  expect("after sync", reg_read_packet(REG_ID), {{status(OP_REG_READ, ST_OK, 1), 0x564F5843u}});

  // A sync run without a link loss is idle fill and a SYNC answer
  expect("sync while up", sync_packet(), {{status(OP_SYNC, ST_OK, 0)}});
  expect("after idle fill", reg_read_packet(REG_ID), {{status(OP_REG_READ, ST_OK, 1), 0x564F5843u}});

  report_failures("packet-level checker", failures);
}

// ----------------------------------------------------------------------------
// Trace registers, link loss in a load, TRACE_READ
// ----------------------------------------------------------------------------

// Read-write trace registers as the register bus keeps them, and the
// read-only ones left free
void test_trace_registers() {
  Checker checker;
  std::vector<std::string> failures;
  const uint32_t read_write[] = {REG_TRACE_CONTROL, REG_TRACE_PATTERN, REG_TRACE_MASK, REG_TRACE_SEQUENCE,
                                 REG_TRACE_POST_COUNT};
  const uint32_t read_only[] = {REG_TRACE_STATUS, REG_TRACE_TRIGGER_ADDR, REG_TRACE_WRITE_ADDR,
                                REG_TRACE_DROPPED};

  auto read = [&](uint32_t address, uint32_t* dontcare) -> uint32_t {
    auto responses = checker.run(reg_read_packet(address));
    if (responses.size() != 1 || responses[0].words.size() != 2 ||
        responses[0].words[0] != header(OP_REG_READ, ST_OK, 1) || responses[0].dontcare[0] != 0) {
      failures.push_back(format("read of 0x%03X not answered OK", address));
      return 0;
    }
    *dontcare = responses[0].dontcare[1];
    return responses[0].words[1];
  };
  auto write = [&](uint32_t address, uint32_t value) {
    auto responses = checker.run(reg_write_packet(address, value));
    if (responses.size() != 1 || !responses[0].matches({header(OP_REG_WRITE, ST_OK, 0)}))
      failures.push_back(format("write of 0x%03X not answered OK", address));
  };
  auto expect_values = [&](const char* step, const std::array<uint32_t, 5>& values) {
    for (int n = 0; n < 5; ++n) {
      uint32_t dontcare = 0;
      const uint32_t value = read(read_write[n], &dontcare);
      if (value != values[n] || dontcare != 0)
        failures.push_back(format("%s: 0x%03X reads 0x%08X mask 0x%08X, expected 0x%08X", step, read_write[n],
                                  value, dontcare, values[n]));
    }
    for (uint32_t address : read_only) {
      uint32_t dontcare = 0;
      read(address, &dontcare);
      if (dontcare != ~0u) failures.push_back(format("%s: 0x%03X mask 0x%08X", step, address, dontcare));
    }
  };

  expect_values("reset", {0, 0, 0, 0, 0});

  // Every address of the block takes a write, the read-only ones without effect
  write(REG_TRACE_CONTROL, 0xFFFFFFFFu);
  write(REG_TRACE_PATTERN, 0x5A5A0F0Fu);
  write(REG_TRACE_MASK, 0x00FF00FFu);
  write(REG_TRACE_SEQUENCE, 0xC0FFEE01u);
  write(REG_TRACE_POST_COUNT, 0xAB123456u);
  for (uint32_t address : read_only) write(address, 0x12345678u);
  expect_values("written", {0x1F0, 0x5A5A0F0F, 0x00FF00FF, 0xC0FFEE01, 0x123456});
  auto past = checker.run(reg_write_packet(REG_LAST + 1, 1));
  if (past.size() != 1 || !past[0].matches({header(OP_REG_WRITE, ST_BAD_ADDRESS, 0)}))
    failures.push_back("write past the trace registers not answered BAD_ADDRESS");

  // Arm, stop and fire read as zero, and each write replaces bits 8:4
  write(REG_TRACE_CONTROL, 0x0000010Fu);
  expect_values("arm, stop and fire with pose marks", {0x100, 0x5A5A0F0F, 0x00FF00FF, 0xC0FFEE01, 0x123456});
  write(REG_TRACE_CONTROL, 0x00000004u);
  expect_values("fire alone", {0, 0x5A5A0F0F, 0x00FF00FF, 0xC0FFEE01, 0x123456});
  write(REG_TRACE_CONTROL, 0x000000B1u);

  // A link loss keeps them, a core reset clears them
  checker.link_lost();
  checker.run(sync_packet());
  expect_values("after a link loss", {0xB0, 0x5A5A0F0F, 0x00FF00FF, 0xC0FFEE01, 0x123456});
  checker.reset();
  expect_values("after a core reset", {0, 0, 0, 0, 0});

  report_failures("trace registers", failures);
}

// The bridge's own answers: ECHO, and the shell block, which no reset of the
// core touches
void test_shell_registers() {
  Checker checker;
  std::vector<std::string> failures;
  auto answer = [&](const std::vector<uint32_t>& packet) {
    auto responses = checker.run(packet);
    if (responses.size() != 1) {
      failures.push_back(format("%zu answers to %08X", responses.size(), packet[0]));
      return Response{};
    }
    return responses[0];
  };
  auto expect_read = [&](const char* step, uint32_t address, uint32_t value, uint32_t mask) {
    const Response response = answer(reg_read_packet(address));
    if (!response.matches({header(OP_REG_READ, ST_OK, 1), value}) || response.dontcare[1] != mask)
      failures.push_back(format("%s: 0x%03X reads %08X mask %08X, expected %08X mask %08X", step, address,
                                response.words.size() > 1 ? response.words[1] : 0,
                                response.dontcare.size() > 1 ? response.dontcare[1] : 0, value, mask));
  };
  auto expect_write = [&](uint32_t address, uint32_t value, uint8_t status) {
    if (!answer(reg_write_packet(address, value)).matches({header(OP_REG_WRITE, status, 0)}))
      failures.push_back(format("write of 0x%03X not answered status %u", address, status));
  };

  // Configuration values, and the read-only registers under a full mask
  expect_read("configured", SHELL_VERSION, 0x00010003, 0);
  expect_read("configured", SHELL_TEST_COUNT, 0x01000000, 0);
  expect_read("configured", SHELL_TEST_SEED, 1, 0);
  expect_read("configured", SHELL_SDRAM_PHASE, 18, 0);
  expect_read("configured", SHELL_SDRAM_PHASE_STEPS, 0, 0);
  for (uint32_t address : {0x101u, 0x104u, 0x10Cu, 0x113u}) expect_read("configured", address, 0, ~0u);

  // Kept bits, a write to a read-only register ignored, unlisted addresses
  expect_write(SHELL_TEST_CONTROL, 0x12345671, ST_OK);
  expect_write(SHELL_TEST_START, 0xFF123456, ST_OK);
  expect_write(SHELL_TEST_COUNT, 0xFFFFFFFF, ST_OK);
  expect_write(SHELL_TEST_SEED, 0, ST_OK);
  expect_write(SHELL_VERSION, 0, ST_OK);
  expect_read("written", SHELL_TEST_CONTROL, 0x12345671, 0);
  expect_read("written", SHELL_TEST_START, 0x123456, 0);
  expect_read("written", SHELL_TEST_COUNT, 0x1FFFFFF, 0);
  expect_read("written", SHELL_TEST_SEED, 0, 0);
  expect_read("written", SHELL_VERSION, 0x00010003, 0);
  for (uint32_t address : {0x105u, 0x114u, 0x11Au, 0x11Fu}) {
    expect_write(address, 1, ST_BAD_ADDRESS);
    if (!answer(reg_read_packet(address)).matches({header(OP_REG_READ, ST_BAD_ADDRESS, 1), 0}))
      failures.push_back(format("read of unlisted 0x%03X not answered BAD_ADDRESS", address));
  }
  expect_write(0x120, 1, ST_BAD_ADDRESS);

  // Phase steps forward from the present phase, modulo 40
  expect_write(SHELL_SDRAM_PHASE, 35, ST_OK);
  expect_write(SHELL_SDRAM_PHASE, 2, ST_OK);
  expect_write(SHELL_SDRAM_PHASE, 2, ST_OK);
  expect_write(SHELL_SDRAM_PHASE, 40, ST_OK);
  expect_read("phase", SHELL_SDRAM_PHASE, 2, 0);
  expect_read("phase", SHELL_SDRAM_PHASE_STEPS, 17 + 7, 0);

  // Kept through a link loss and a core reset
  checker.link_lost();
  checker.run(sync_packet());
  checker.reset();
  expect_read("after a core reset", SHELL_SDRAM_PHASE, 2, 0);
  expect_read("after a core reset", SHELL_TEST_START, 0x123456, 0);
  expect_read("after a core reset", SHELL_SDRAM_PHASE_STEPS, 24, 0);

  // ECHO of 1 and 64 words, and lengths 0 and 65 refused with the payload
  // discarded
  for (uint32_t length : {1u, 64u}) {
    std::vector<uint32_t> payload(length);
    for (uint32_t n = 0; n < length; ++n) payload[n] = 0x9E3779B9u * (n + 1);
    std::vector<uint32_t> expected = echo_packet(payload);
    expected[0] = header(OP_ECHO, ST_OK, uint16_t(length));
    if (!answer(echo_packet(payload)).matches(expected)) failures.push_back(format("ECHO of %u words", length));
  }
  for (uint32_t length : {0u, 65u}) {
    std::vector<uint32_t> packet(1 + length, 0x20000000u);
    packet[0] = header(OP_ECHO, 0, uint16_t(length));
    auto responses = checker.run(packet);
    responses.push_back(answer(reg_read_packet(SHELL_VERSION)));
    if (responses.size() != 2 || !responses[0].matches({header(OP_ECHO, ST_BAD_PACKET, 0)}) ||
        !responses[1].matches({header(OP_REG_READ, ST_OK, 1), 0x00010003}))
      failures.push_back(format("ECHO of %u words not refused with its payload discarded", length));
  }

  report_failures("shell registers and ECHO", failures);
}

// The loader's counts and the frame stay, the load is closed and map-data
// packets are refused until the next LOAD_BEGIN
void test_link_loss_load() {
  const Frame frame = make_frame(0.02, -2, -2, -2);
  ExactBox box = make_box(frame, {100.5, 150.5, 90.5}, {6, 6, 6}, axis_rotation(0, 0, 1, 0.4));
  Map map = map_around(frame, box, 2.0);
  std::array<BoxRecord, POSE_BOXES> boxes;
  boxes.fill(box.record());

  Checker checker;
  std::vector<std::string> failures;
  auto expect = [&](const char* name, const std::vector<uint32_t>& request,
                    const std::vector<uint32_t>& expected) {
    auto responses = checker.run(request);
    if (responses.size() != 1 || !responses[0].matches(expected)) failures.push_back(name);
  };
  auto reconnect = [&] {
    checker.link_lost();
    expect("sync", sync_packet(), {header(OP_SYNC, ST_OK, 0)});
  };

  // Loss with a valid map and no load open changes nothing
  checker.run(map_load_packets(map, 2, frame));
  reconnect();
  expect("valid map kept", reg_read_packet(REG_STATUS), {header(OP_REG_READ, ST_OK, 1), 0x00010201u});

  // Loss inside a load of map 5 after its first brick
  auto load = map_load_packets(map, 5, frame);
  const size_t first_brick_end = 5 + 18;
  checker.run(std::vector<uint32_t>(load.begin(), load.begin() + first_brick_end));
  expect("load open", reg_read_packet(REG_STATUS), {header(OP_REG_READ, ST_OK, 1), 0x00010502u});
  reconnect();
  if (checker.loading() || checker.map_valid()) failures.push_back("load still open after the loss");
  expect("load closed", reg_read_packet(REG_STATUS), {header(OP_REG_READ, ST_OK, 1), 0x00010500u});
  expect("bricks counted", reg_read_packet(REG_BRICKS_LOADED), {header(OP_REG_READ, ST_OK, 1), 1});
  expect("pitch kept", reg_read_packet(REG_MAP_INV_PITCH), {header(OP_REG_READ, ST_OK, 1), frame.inv_pitch});

  // The rest of the load is refused and poses see no map
  std::vector<uint32_t> brick(load.begin() + first_brick_end, load.begin() + first_brick_end + 18);
  if (map.brick_count < 2 || (brick[0] >> 24) != OP_MAP_BRICK) failures.push_back("second brick not found");
  expect("brick refused", brick, {header(OP_MAP_BRICK, ST_NOT_LOADING, 0)});
  expect("commit refused", {header(OP_MAP_COMMIT, 0, 2), uint32_t(map.brick_count), uint32_t(map.node_count)},
         {header(OP_MAP_COMMIT, ST_NOT_LOADING, 0)});
  expect("pose after the loss", pose_packet(5, 7, boxes),
         {header(OP_POSE, ST_OK, 2), 7, 0xFFFF | (5u << 16) | (uint32_t(REASON_INVALID) << 24)});

  // A whole reload makes the map valid again
  checker.run(load);
  expect("reloaded", reg_read_packet(REG_STATUS), {header(OP_REG_READ, ST_OK, 1), 0x00010501u});

  report_failures("link loss in a load", failures);
}

// The answer gives opcode and length and leaves status and records free
void test_trace_read() {
  Checker checker;
  std::vector<std::string> failures;
  for (uint32_t count : {1u, 3u, 256u}) {
    auto responses = checker.run(trace_read_packet(0xFFFFF0, count));
    if (responses.size() != 1) {
      failures.push_back(format("%u records: %zu responses", count, responses.size()));
      continue;
    }
    const Response& response = responses[0];
    bool shape = !response.contents_known && response.words.size() == 1 + count &&
                 response.dontcare.size() == 1 + count && response.dontcare[0] == 0x00FF0000u &&
                 response.words[0] == header(OP_TRACE_READ, 0, uint16_t(count));
    for (uint32_t index = 1; shape && index <= count; ++index)
      shape = response.dontcare[index] == ~0u && response.words[index] == 0;
    if (!shape) failures.push_back(format("%u records: answer not marked as outside the model", count));

    // Every status of the trace unit with any records, and nothing else
    for (uint8_t status : {ST_OK, ST_ABORTED, ST_IN_RESET}) {
      std::vector<uint32_t> actual(1 + count, FILLER_WORD);
      actual[0] = header(OP_TRACE_READ, status, uint16_t(count));
      if (count > 1) actual[1] = 0x01000009u;
      if (!response.matches(actual)) failures.push_back(format("%u records: status %u refused", count, unsigned(status)));
    }
    std::vector<uint32_t> shorter(count, FILLER_WORD);
    shorter[0] = header(OP_TRACE_READ, ST_OK, uint16_t(count - 1));
    if (response.matches(shorter)) failures.push_back(format("%u records: shorter answer taken", count));
    std::vector<uint32_t> other(1 + count, 0);
    other[0] = header(OP_REG_READ, ST_OK, uint16_t(count));
    if (response.matches(other)) failures.push_back(format("%u records: other opcode taken", count));
  }

  // A bad count and every other answer stay exact
  for (uint32_t count : {0u, 257u}) {
    auto responses = checker.run(trace_read_packet(0, count));
    if (responses.size() != 1 || !responses[0].contents_known ||
        !responses[0].matches({header(OP_TRACE_READ, ST_BAD_PACKET, 0)}))
      failures.push_back(format("count %u not answered BAD_PACKET", count));
  }
  auto id = checker.run(reg_read_packet(REG_ID));
  if (id.size() != 1 || !id[0].contents_known) failures.push_back("register answer marked as outside the model");

  report_failures("trace read outside the model", failures);
}

// ----------------------------------------------------------------------------
// Per-link inflation margin
// ----------------------------------------------------------------------------

// Smallest record half extent whose q_i is exactly q, or 0 when the pitch
// steps over q
uint16_t half_for_q(const Frame& frame, int64_t q) {
  const int64_t S = frame.inv_pitch & 0x3FFFF;
  for (int64_t half = std::max<int64_t>(0, (q - 1) * 16384 / S - 1); half < 65536; ++half) {
    const int64_t found = (half * S + 16383) / 16384;
    if (found == q) return uint16_t(half);
    if (found > q) break;
  }
  return 0;
}

void test_margin_cap() {
  // Inflated half extent for each margin, 0 for an oversize record
  struct Row {
    int64_t q;
    int64_t h[4];
  };
  const uint32_t margins[4] = {0, 1, 256, 0xFFF};
  const Row rows[] = {{3071, {3071, 3072, 3072, 3072}}, {3072, {3072, 3072, 3072, 3072}},
                      {3073, {3073, 3073, 3073, 3073}}, {3080, {3080, 3080, 3080, 3080}},
                      {3081, {0, 0, 0, 0}}};
  long checked = 0, wrong = 0;
  std::string detail;

  for (double pitch : {0.0625, 0.1}) {
    const Frame frame = make_frame(pitch, -1.0, -1.0, -0.5);
    for (const Row& row : rows)
      for (int axis = 0; axis < 3; ++axis)
        for (int column = 0; column < 4; ++column) {
          ExactBox box = make_box(frame, {256.0, 256.0, 256.0}, {4, 5, 6}, axis_rotation(1, 2, 3, 0.4));
          box.half[axis] = half_for_q(frame, row.q);
          const BoxRecord record = box.record();
          const uint32_t m = margins[column];
          const Transform t = rasterize_box(frame, record, m);
          const BoxResult result = check_box(Map{}, frame, record, m);
          const bool oversize = row.h[column] == 0;
          const int64_t h = oversize ? row.q : row.h[column];
          bool good = box.half[axis] != 0 && t.record_h[axis] == row.q && t.h[axis] == h &&
                      t.d[axis] == h - row.q && t.oversize == oversize &&
                      result.hit == oversize && result.reason == (oversize ? REASON_OVERSIZE : 0);

          // The small axes take the whole margin up to the cap
          for (int other = 0; other < 3; ++other)
            if (other != axis)
              good &= t.d[other] == std::min<int64_t>(m, MARGIN_CAP - t.record_h[other]) &&
                      t.h[other] == t.record_h[other] + t.d[other];
          if (!good && wrong++ < 4)
            detail += format("pitch %g q %lld m 0x%X axis %d gave h %lld d %lld oversize %d; ", pitch,
                             (long long)row.q, m, axis, (long long)t.h[axis], (long long)t.d[axis],
                             int(t.oversize));
          checked++;
        }
  }
  report("margin cap", wrong == 0, format("%ld of %ld cases wrong", wrong, checked) + (detail.empty() ? "" : "; ") + detail);
}

// A 4-voxel half extent with faces at 204.5, and voxel 206 occupied 1.5
// voxels beyond. A 2-voxel margin reaches it and a 1-voxel margin does not.
void test_margin_binding() {
  const Frame frame = make_frame(0.0625, 0, 0, 0);
  MapBuilder builder;
  for (int b = 23; b <= 27; ++b)
    for (int c = 23; c <= 27; ++c)
      for (int a = 23; a <= 27; ++a) builder.allocate_brick(a, b, c);
  builder.set_voxel(206, 200, 200);
  const Map map = builder.build();

  auto graze = [&](uint8_t link) {
    BoxRecord box = make_box(frame, {200.5, 200.5, 200.5}, {4, 4, 4}, identity_rotation()).record();
    box.link = link;
    return box;
  };
  auto pose_of = [&](uint32_t sequence, const std::array<uint8_t, POSE_BOXES>& links) {
    std::array<BoxRecord, POSE_BOXES> boxes;
    for (int n = 0; n < POSE_BOXES; ++n) boxes[n] = graze(links[n]);
    return pose_packet(1, sequence, boxes);
  };
  auto hits = [](const Response& response) { return uint8_t(response.words.at(2)); };

  Checker checker;
  std::vector<std::string> failures;
  auto margins_read = [&](const char* name, const std::array<uint32_t, LINK_MARGINS>& expected) {
    for (uint32_t n = 0; n < LINK_MARGINS; ++n) {
      auto responses = checker.run(reg_read_packet(REG_LINK_MARGIN0 + n));
      if (responses.size() != 1 || !responses[0].matches({header(OP_REG_READ, ST_OK, 1), expected[n]}))
        failures.push_back(format("%s margin %u", name, n));
    }
  };
  std::array<uint32_t, LINK_MARGINS> at_reset;
  at_reset.fill(MARGIN_RESET);
  margins_read("power-up", at_reset);
  checker.run(map_load_packets(map, 1, frame));

  // Link 0 two voxels, the rest one voxel, upper bits ignored
  checker.run(reg_write_packet(REG_LINK_MARGIN0, 0xFFFFF200u));
  for (uint32_t n = 1; n < LINK_MARGINS; ++n) checker.run(reg_write_packet(REG_LINK_MARGIN0 + n, 0x0ABCD100u));
  margins_read("written", {0x200, 0x100, 0x100, 0x100, 0x100, 0x100, 0x100, 0x100});

  auto first = checker.run(pose_of(1, {0, 1, 2, 7, 8, 9, 128, 255}));
  if (first.size() != 1 || hits(first[0]) != 0xF1)
    failures.push_back(format("links 0-7 and above 7 gave hits 0x%02X", first.empty() ? 0 : hits(first[0])));

  // A pose before a write keeps the old margin, one after it takes the new
  std::vector<uint32_t> stream = pose_of(2, {0, 0, 0, 0, 8, 8, 8, 8});
  for (uint32_t word : reg_write_packet(REG_LINK_MARGIN0, 0x100)) stream.push_back(word);
  for (uint32_t word : pose_of(3, {0, 0, 0, 0, 8, 8, 8, 8})) stream.push_back(word);
  auto ordered = checker.run(stream);
  if (ordered.size() != 3 || hits(ordered[0]) != 0xFF || hits(ordered[2]) != 0x00)
    failures.push_back("pose before and after a margin write");

  // A link loss keeps the margins, a reset restores 0xC00
  checker.link_lost();
  checker.run(sync_packet());
  margins_read("after link loss", {0x100, 0x100, 0x100, 0x100, 0x100, 0x100, 0x100, 0x100});
  int kept = 0;
  for (int link = 0; link < 256; ++link) kept += checker.margin_for_link(uint8_t(link)) == 0x100;
  if (kept != 256) failures.push_back(format("%d of 256 links kept their margin", kept));
  checker.reset();
  margins_read("after reset", at_reset);

  report_failures("margin registers and binding", failures);
}

// Random boxes whose q_i lie around the cap, and smaller ones, with random
// margins written through the register path and every link number. Each
// voxel of the exact inflated box and of the host's box must be covered.
void test_margin_no_miss() {
  std::mt19937_64 random(13);
  std::uniform_real_distribution<double> unit(0.0, 1.0);
  const double pitches[] = {0.03, 0.1, 0.0123, 0.05, 0.0625};
  Checker checker;
  Comparison total, graze;
  long boxes = 0, capped = 0, oversize = 0, wrong_links = 0, wrong_d = 0;
  std::array<long, 256> per_link{};

  for (int round = 0; round < margin_rounds; ++round) {
    // Margins with random upper bits
    std::array<uint32_t, LINK_MARGINS> margins;
    for (uint32_t n = 0; n < LINK_MARGINS; ++n) {
      double choice = unit(random);
      uint32_t value = choice < 0.15 ? 0 : choice < 0.3 ? 0xFFF : choice < 0.4 ? 1 : uint32_t(random()) & 0xFFF;
      margins[n] = value;
      checker.run(reg_write_packet(REG_LINK_MARGIN0 + n, value | (uint32_t(random()) & 0xFFFFF000u)));
    }
    const uint32_t largest = *std::max_element(margins.begin(), margins.end());
    for (int link = 0; link < 256; ++link)
      if (checker.margin_for_link(uint8_t(link)) != (link < LINK_MARGINS ? margins[link] : largest))
        wrong_links++;

    const Frame frame = make_frame(pitches[round % 5], -2 + 4 * unit(random), -2 + 4 * unit(random),
                                   -1 + 2 * unit(random));
    for (int n = 0; n < 16; ++n, ++boxes) {
      const uint8_t link = uint8_t(boxes % 256);
      const uint32_t margin = checker.margin_for_link(link);
      per_link[link]++;

      // Half extents near the cap, or smaller
      std::array<double, 3> half, centre;
      for (int i = 0; i < 3; ++i) {
        half[i] = 0.3 + 11 * unit(random);
        centre[i] = 40 + 430 * unit(random);
      }
      Quaternion q = unit(random) < 0.2 ? identity_rotation() : random_rotation(random);
      ExactBox box = make_box(frame, centre, half, q);
      const bool near_cap = unit(random) < 0.75;
      if (near_cap)
        for (int i = 0; i < 3; ++i)
          if (i == 0 || unit(random) < 0.5) {
            uint16_t at = half_for_q(frame, 3060 + int64_t(random() % 31));
            box.half[i] = at ? at : half_for_q(frame, 3070);
            if (!box.half[i]) box.half[i] = uint16_t((3072 << 14) / (frame.inv_pitch & 0x3FFFF));
          }

      const Transform t = rasterize_box(frame, box.record(), margin);
      const auto added = margin_added(frame, box.record(), margin);
      for (int i = 0; i < 3; ++i) {
        if (t.d[i] != added[i] || t.h[i] != t.record_h[i] + added[i]) wrong_d++;
        if (t.h[i] == MARGIN_CAP && t.d[i] > 0) capped++;
      }
      if (t.oversize) {
        oversize++;
        continue;
      }
      compare_box(frame, box, total, -1, 0, 0, margin);

      // Inflated face grazing a voxel plane, swept across it
      if (n % 4 == 0) {
        const int axis = int(random() % 3);
        const int sign = random() & 1 ? 1 : -1;
        const ExactBox grown = inflated(frame, box, margin);
        const double S = (frame.inv_pitch & 0x3FFFF) / 1024.0;
        double reach = 0;
        for (int i = 0; i < 3; ++i)
          reach += (box.half[i] / 4096.0 * S + grown.inflation[i] / 256.0) *
                   std::fabs(rotation_entry(box, axis, i));
        const int plane = 256;
        std::array<double, 3> at = box_centre_voxels(frame, box);
        at[axis] = plane - sign * reach;
        ExactBox placed = make_box(frame, at, {1, 1, 1}, q);
        placed.half = box.half;
        const int near = sign > 0 ? plane : plane - 1;
        for (int offset = -6; offset <= 6; ++offset) {
          ExactBox moved = placed;
          moved.centre[axis] += offset;
          compare_box(frame, moved, graze, axis, near - 1, near + 1, margin);
        }
      }
    }
  }

  long unused = std::count(per_link.begin(), per_link.end(), 0L);
  bool ok = total.misses == 0 && total.host_misses == 0 && graze.misses == 0 && graze.host_misses == 0 &&
            wrong_links == 0 && wrong_d == 0 && unused == 0 && capped > 0 && oversize > 0;
  report("margin no-miss", ok,
         format("%ld boxes (%ld oversize, %ld axes at the cap), %ld misses against the inflated box "
                "and %ld against the host's box in %ld touching voxels, %ld extra voxels; grazing "
                "faces %ld and %ld misses in %ld voxels; %ld wrong link margins, %ld wrong d, %ld "
                "links unused",
                boxes, oversize, capped, total.misses, total.host_misses, total.true_voxels,
                total.false_voxels, graze.misses, graze.host_misses, graze.true_voxels, wrong_links,
                wrong_d, unused));
}

}  // namespace

int main(int argc, char** argv) {
  for (int i = 1; i < argc; ++i)
    if (!std::strcmp(argv[i], "--seconds") && i + 1 < argc)
      random_seconds = std::atof(argv[++i]);
    else if (!std::strcmp(argv[i], "--margin-rounds") && i + 1 < argc)
      margin_rounds = std::atoi(argv[++i]);

  test_secded();
  test_size_cap();
  test_map_round_trip();
  test_walk();
  test_errors();
  test_checker();
  test_trace_registers();
  test_shell_registers();
  test_link_loss_load();
  test_trace_read();
  test_margin_cap();
  test_margin_binding();
  test_grazing();
  test_random();
  test_margin_no_miss();

  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
