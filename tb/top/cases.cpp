// ----------------------------------------------------------------------------
// cases.cpp: top-level test cases
// ----------------------------------------------------------------------------
#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <fstream>

#include "scenario.h"

namespace {

using vcc::header;

constexpr uint8_t kMapA = 1;
constexpr uint8_t kMapB = 2;

Boxes random_boxes(Context& ctx, const vcc::Frame& frame, int lo, int hi) {
  return ::random_boxes(ctx.random, frame, lo, hi);
}

// Brick index of an allocated brick in a built map
int brick_of(const vcc::Map& map, int bx, int by, int bz) {
  int node = leaf_parent_node(map, bx, by, bz);
  if (node < 0) return -1;
  uint32_t payload = map.node_data(node);
  int      octant  = (bx & 1) | (by & 1) << 1 | (bz & 1) << 2;
  uint8_t  mask    = vcc::node_child_mask(payload);
  if (!(mask >> octant & 1)) return -1;
  return static_cast<int>(vcc::node_first_child(payload)) +
         __builtin_popcount(mask & ((1u << octant) - 1));
}

// Every brick of a box's brick range allocated, empty
void allocate_range(vcc::MapBuilder& builder, const vcc::Frame& frame, const vcc::BoxRecord& box) {
  vcc::Transform transform = vcc::rasterize_box(frame, box);
  for (int64_t bx = transform.lo[0] >> 3; bx <= transform.hi[0] >> 3; ++bx)
    for (int64_t by = transform.lo[1] >> 3; by <= transform.hi[1] >> 3; ++by)
      for (int64_t bz = transform.lo[2] >> 3; bz <= transform.hi[2] >> 3; ++bz)
        builder.allocate_brick(static_cast<int>(bx), static_cast<int>(by), static_cast<int>(bz));
}

}  // namespace

Expectation either_state(const vcc::Checker& before, const std::vector<uint32_t>& packet,
                         bool allow_in_reset) {
  Expectation  expectation;
  vcc::Checker old_state = before;
  vcc::Checker fresh;
  for (vcc::Response& response : old_state.run(packet)) expectation.alternatives.push_back(response);
  for (vcc::Response& response : fresh.run(packet)) expectation.alternatives.push_back(response);

  // Only a trace read is sent before it has wholly crossed, so only it can be
  // cut after its OK header and completed with filler words
  bool trace_read = (packet[0] >> 24) == vcc::OP_TRACE_READ;
  if (allow_in_reset && trace_read && !expectation.alternatives.empty()) {
    vcc::Response cut = expectation.alternatives.front();
    for (size_t index = 1; index < cut.words.size(); ++index) {
      cut.words[index]    = vcc::FILLER_WORD;
      cut.dontcare[index] = 0;
    }
    cut.dontcare[0] = 0;
    if (cut.words.size() > 1) expectation.alternatives.push_back(cut);
  }
  if (allow_in_reset) {
    vcc::Response in_reset;
    in_reset.words    = {header(static_cast<uint8_t>(packet[0] >> 24), vcc::ST_IN_RESET, 0)};
    in_reset.dontcare = {0};
    expectation.alternatives.push_back(in_reset);
  }
  expectation.what = describe_packet(packet, 3) + " near a reset";
  return expectation;
}

namespace {

int count_in_reset(const std::vector<uint32_t>& packet) {
  return packet.size() == 1 && ((packet[0] >> 16) & 0xFF) == vcc::ST_IN_RESET;
}

// ----------------------------------------------------------------------------
// Map load and random poses
// ----------------------------------------------------------------------------

void poses_against_random_map(Context& ctx, int poses, int clumps) {
  vcc::Frame      frame   = default_frame();
  vcc::MapBuilder builder = random_map(ctx.random, clumps, 0.01, 24, 40);
  ctx.load(builder, kMapA, frame);

  for (int sequence = 0; sequence < poses; ++sequence) {
    ctx.pose(kMapA, sequence, random_boxes(ctx, frame, 24, 40));
    if (sequence % 6 == 5) ctx.host().send(vcc::reg_read_packet(vcc::REG_STATUS));
  }
  ctx.wait("random poses", 4000 + 100.0 * poses);

  int hits = 0, clears = 0;
  for (const auto& entry : ctx.host().pose_results)
    for (int box = 0; box < 8; ++box) ((entry.second >> box) & 1 ? hits : clears)++;
  ctx.note(std::to_string(builder.brick_count()) + " bricks, " + std::to_string(hits) +
           " boxes hit, " + std::to_string(clears) + " clear");
  ctx.check(hits > 0 && clears > 0, "random poses gave no mix of hits and clears");
}

void case_map_poses_random(Context& ctx) {
  ctx.start();
  poses_against_random_map(ctx, 48, 14);
}

void case_smoke(Context& ctx) {
  ctx.start();
  ctx.read(vcc::REG_VERSION);
  poses_against_random_map(ctx, 6, 4);
}

// ----------------------------------------------------------------------------
// Word streams written by the model
// ----------------------------------------------------------------------------

bool read_hex_words(const std::string& path, std::vector<uint32_t>& words) {
  std::ifstream in(path);
  std::string   line;
  while (in && std::getline(in, line)) {
    if (line.empty() || line.rfind("//", 0) == 0) continue;
    size_t used = 0;
    words.push_back(static_cast<uint32_t>(std::stoul(line, &used, 16)));
    if (used != line.size()) return false;
  }
  return in.eof();
}

// Every case of the folder, each after a core reset as the model starts each
// from reset, with every response compared outside its mask. The folder is
// tests/cases unless TB_WORD_CASES names another.
void case_word_streams(Context& ctx) {
  ctx.start();
  const char*   folder    = std::getenv("TB_WORD_CASES");
  std::string   directory = folder ? folder : "tests/cases";
  std::ifstream list(directory + "/cases.txt");
  ctx.check(list.good(), "no case list " + directory + "/cases.txt");

  std::string name;
  size_t      request_count = 0, response_count = 0, word_count = 0;
  int         cases = 0;
  while (list >> name >> request_count >> response_count >> word_count) {
    std::vector<uint32_t> requests, responses, masks;
    std::string           base = directory + "/" + name;
    bool read = read_hex_words(base + ".req.hex", requests) && read_hex_words(base + ".rsp.hex", responses) &&
                read_hex_words(base + ".mask.hex", masks);
    if (!read || requests.size() != request_count || responses.size() != word_count || masks.size() != word_count) {
      ctx.fail("word-stream case " + name + " unreadable or not as long as its list entry");
      return;
    }

    ctx.harness().reset_domain("core", true);
    ctx.harness().run_ns(2000);
    ctx.harness().reset_domain("core", false);
    ctx.harness().wait_core_release();

    // Responses split by their length fields
    size_t expected = 0;
    for (size_t first = 0; first < responses.size(); ++expected) {
      size_t        end = first + 1 + (responses[first] & 0xFFFFu);
      Expectation   expectation;
      vcc::Response response;
      if (end > responses.size()) break;
      response.words.assign(responses.begin() + first, responses.begin() + end);
      response.dontcare.assign(masks.begin() + first, masks.begin() + end);
      expectation.what = name + " response " + std::to_string(expected) + ", " + describe_packet(response.words, 3);
      expectation.alternatives.push_back(response);
      ctx.host().expect(expectation);
      first = end;
    }
    if (expected != response_count) {
      ctx.fail("word-stream case " + name + " splits into " + std::to_string(expected) + " responses, not " +
               std::to_string(response_count));
      return;
    }
    ctx.host().send_raw(requests);
    ctx.wait(name + " word stream", 20000);
    ++cases;
  }
  ctx.check(cases > 0 && list.eof(), "case list " + directory + "/cases.txt read as " + std::to_string(cases) +
                                         " cases");
  ctx.note(std::to_string(cases) + " word-stream cases from " + directory);
}

// ----------------------------------------------------------------------------
// Short and malformed packets
// ----------------------------------------------------------------------------

void case_short_packets(Context& ctx) {
  ctx.start();
  HostDriver& host = ctx.host();

  // Malformed headers are answered and their counted words skipped
  host.send({header(0x55, 0, 3), 1, 2, 3});
  host.send({header(vcc::OP_REG_READ, 0, 2), vcc::REG_ID, 0});
  host.send({header(vcc::OP_SYNC, 0, 1), 0});
  std::vector<uint32_t> short_pose(81, 0x21000002u);
  short_pose[0] = header(vcc::OP_POSE, kMapA, 80);
  host.send(short_pose);
  host.send(vcc::trace_read_packet(0, 0));
  host.send(vcc::trace_read_packet(0, 257));

  // Map data outside a load, unknown and read-only registers
  host.send({header(vcc::OP_MAP_BRICK, 0, 17), 3, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0});
  host.send({header(vcc::OP_MAP_NODES, 0, 2), 0, 0});
  host.send({header(vcc::OP_MAP_COMMIT, 0, 2), 0, 0});
  host.send(vcc::reg_read_packet(0x1FF));
  host.send(vcc::reg_write_packet(0x1FF, 5));
  host.send(vcc::reg_write_packet(vcc::REG_ID, 5));
  host.send(vcc::reg_read_packet(vcc::REG_ID));
  ctx.wait("malformed packets");

  // A commit whose counts do not match
  vcc::MapBuilder builder;
  builder.allocate_brick(30, 30, 30);
  vcc::Map              map   = builder.build();
  std::vector<uint32_t> words = vcc::map_load_packets(map, kMapA, default_frame());
  words[words.size() - 2] += 1;
  host.send(words);
  ctx.read(vcc::REG_STATUS);

  // A packet cut short ends in a packet timeout and a link loss
  ctx.write(vcc::REG_PACKET_TIMEOUT, 2000);
  std::vector<uint32_t> pose = vcc::pose_packet(kMapA, 7, idle_boxes(default_frame()));
  pose.resize(30);
  uint64_t resets = ctx.harness().chip.resets;
  host.send(pose);
  bool lost = ctx.wait_chip_reset(400, resets);
  ctx.check(lost, "no link loss within 400 us of a packet cut short");
  if (!lost) return;
  ctx.reconnect();
  uint32_t dropped = ctx.read(vcc::REG_PACKETS_DROPPED);
  ctx.check(dropped >= 1, "PACKETS_DROPPED is " + std::to_string(dropped) + " after a cut packet");
  uint32_t losses = ctx.read(vcc::REG_LINK_LOSSES);
  ctx.check(losses == 1, "LINK_LOSSES is " + std::to_string(losses) + ", expected 1");
  ctx.read(vcc::REG_PACKET_TIMEOUT);
}

// ----------------------------------------------------------------------------
// R9: random TXE and RXF stalls
// ----------------------------------------------------------------------------

void case_stalls_txe_rxf(Context& ctx) {
  BridgeChip::Config& chip = ctx.config.chip;
  chip.stall       = true;
  chip.rx_capacity = 24;
  chip.tx_capacity = 6;
  chip.burst_min   = 1;
  chip.burst_max   = 12;
  chip.gap_min     = 0;
  chip.gap_max     = 40;
  ctx.start();
  poses_against_random_map(ctx, 40, 6);

  for (int round = 0; round < 40; ++round) {
    ctx.host().send(vcc::reg_read_packet(round % 0x18));
    if (round % 8 == 0) trace_read_any(ctx, round, 256);
  }
  ctx.wait("register and trace reads under stalls");

  BridgeChip& model = ctx.harness().chip;
  ctx.note("TXE_N toggled " + std::to_string(model.txe_toggles) + " times, RXF_N " +
           std::to_string(model.rxf_toggles) + ", words written into a full chip " +
           std::to_string(model.words_lost));
  ctx.check(model.txe_toggles > 100 && model.rxf_toggles > 100, "stalls too rare to test R9");
}

// ----------------------------------------------------------------------------
// SECDED errors injected through INJECT
// ----------------------------------------------------------------------------

void ecc_case(Context& ctx, bool node, bool two_bits) {
  ctx.start();
  vcc::Frame      frame = default_frame();
  vcc::MapBuilder builder;
  builder.allocate_brick(32, 32, 32);
  builder.allocate_brick(40, 40, 40);
  builder.set_voxel(8 * 40 + 7, 8 * 40 + 7, 8 * 40 + 7);
  vcc::Map map    = builder.build();
  int      target = brick_of(map, 32, 32, 32);
  int      parent = leaf_parent_node(map, 32, 32, 32);
  ctx.check(target >= 0 && parent >= 0, "target brick not found in the built map");

  std::uniform_int_distribution<int> pick(0, node ? 35 : 71);
  int first  = pick(ctx.random);
  int second = first;
  while (two_bits && second == first) second = pick(ctx.random);
  int slice  = std::uniform_int_distribution<int>(0, 7)(ctx.random);
  uint32_t inject = vcc::inject_value(node, first, two_bits ? second : -1, slice);

  // Inject just ahead of the target word
  for (const LoadPacket& packet : load_stream(map, kMapA, frame, node ? 1 : 64)) {
    bool is_target = node ? (packet.nodes && packet.first_index == parent)
                          : (!packet.nodes && packet.words.size() == 18 && packet.first_index == target);
    if (is_target) ctx.host().send(vcc::reg_write_packet(vcc::REG_INJECT, inject));
    ctx.host().send(packet.words);
  }
  ctx.wait("map load with injection");
  ctx.read(vcc::REG_INJECT);

  // The whole target brick, then a brick elsewhere
  vcc::BoxRecord over_target = make_box(frame, {260, 260, 260}, {3.8, 3.8, 3.8}, identity_rotation());
  vcc::BoxRecord elsewhere   = make_box(frame, {300, 300, 300}, {3.0, 3.0, 3.0}, yaw_rotation(20));
  Boxes          boxes       = idle_boxes(frame);
  boxes[2]                   = over_target;
  boxes[5]                   = elsewhere;
  ctx.pose(kMapA, 1, boxes);
  ctx.pose(kMapA, 2, idle_boxes(frame));
  ctx.wait("poses over the injected word");

  uint32_t result = ctx.host().pose_results[1];
  if (two_bits)
    ctx.check((result >> 2 & 1) && (result >> 10 & 1) && (result >> 24 & vcc::REASON_DATA),
              "uncorrectable word did not give box 2 a hit with an error, result " + hex(result));
  else
    ctx.check((result & 0xFFFF) == 0, "corrected word changed the result, " + hex(result));

  // Counters
  uint32_t corrected     = ctx.read(node ? vcc::REG_NODE_CORRECTED : vcc::REG_BANK_CORRECTED);
  uint32_t uncorrectable = ctx.read(node ? vcc::REG_NODE_UNCORRECTABLE : vcc::REG_BANK_UNCORRECTABLE);
  uint32_t last_fail     = ctx.read(node ? vcc::REG_NODE_LAST_FAIL : vcc::REG_BANK_LAST_FAIL);
  ctx.note("corrected " + std::to_string(corrected) + ", uncorrectable " +
           std::to_string(uncorrectable) + ", last fail " + hex(last_fail));
  if (two_bits) {
    ctx.check(uncorrectable >= 1, "uncorrectable count not raised");
  } else {
    ctx.check(corrected >= 1, "corrected count not raised");
    ctx.check(uncorrectable == 0, "single flip counted as uncorrectable");
  }
  ctx.check(last_fail >> 31 & 1, "last failing address not marked valid");
  if (node)
    ctx.check((last_fail & 0x1FFF) == static_cast<uint32_t>(parent),
              "NODE_LAST_FAIL names node " + std::to_string(last_fail & 0x1FFF) + ", expected " +
                  std::to_string(parent));
  else
    ctx.check((last_fail & 0x7FF) == static_cast<uint32_t>(target) &&
                  ((last_fail >> 11) & 7) == static_cast<uint32_t>(slice),
              "BANK_LAST_FAIL is " + hex(last_fail) + ", expected brick " + std::to_string(target) +
                  " bank " + std::to_string(slice));

  // Counters clear through CONTROL
  ctx.write(vcc::REG_CONTROL, 1);
  uint32_t cleared = ctx.read(node ? vcc::REG_NODE_CORRECTED : vcc::REG_BANK_CORRECTED);
  ctx.check(cleared == 0, "CONTROL bit 0 left the corrected count at " + std::to_string(cleared));
}

void case_ecc_bank_single(Context& ctx) { ecc_case(ctx, false, false); }
void case_ecc_bank_double(Context& ctx) { ecc_case(ctx, false, true); }
void case_ecc_node_single(Context& ctx) { ecc_case(ctx, true, false); }
void case_ecc_node_double(Context& ctx) { ecc_case(ctx, true, true); }

// ----------------------------------------------------------------------------
// R3: hits in the first and last word, deep descent, lane reuse
// ----------------------------------------------------------------------------

// Occupies one voxel of the first or last issued word of a box
void hit_in_word(Context& ctx, bool last_word) {
  ctx.start();
  vcc::Frame     frame = default_frame();
  vcc::BoxRecord box   = make_box(frame, {260.3, 259.7, 262.1}, {9.0, 7.0, 6.0},
                                  random_rotation(ctx.random));
  vcc::MapBuilder builder;
  allocate_range(builder, frame, box);
  vcc::Map  empty = builder.build();
  vcc::Walk walk  = vcc::walk_box(empty, frame, box);
  ctx.check(walk.words.size() >= 20, "box issues only " + std::to_string(walk.words.size()) + " words");
  if (walk.words.empty()) return;

  const vcc::Word& word  = last_word ? walk.words.back() : walk.words.front();
  int              bit   = last_word ? 63 - __builtin_clzll(word.mask) : __builtin_ctzll(word.mask);
  bool             found = false;
  vcc::Transform   range = walk.transform;
  for (int64_t bx = range.lo[0] >> 3; bx <= range.hi[0] >> 3 && !found; ++bx)
    for (int64_t by = range.lo[1] >> 3; by <= range.hi[1] >> 3 && !found; ++by)
      for (int64_t bz = range.lo[2] >> 3; bz <= range.hi[2] >> 3 && !found; ++bz)
        if (brick_of(empty, bx, by, bz) == word.brick) {
          builder.set_voxel(8 * bx + (bit & 7), 8 * by + (bit >> 3), 8 * bz + word.slice);
          found = true;
        }
  ctx.check(found, "brick of the chosen word not found");

  vcc::Map  occupied = builder.build();
  vcc::Walk again    = vcc::walk_box(occupied, frame, box);
  ctx.check(again.words.size() == walk.words.size(), "walk changed when the voxel was set");
  ctx.check(vcc::check_box(occupied, frame, box).hit, "model does not report the planted voxel");

  ctx.load(builder, kMapA, frame);
  Boxes boxes = idle_boxes(frame);
  boxes[0]    = box;
  ctx.pose(kMapA, 1, boxes);
  boxes[0] = idle_box(frame);
  boxes[7] = box;
  ctx.pose(kMapA, 2, boxes);
  ctx.wait("poses with one occupied word");
  ctx.note(std::to_string(walk.words.size()) + " words issued, voxel in word " +
           std::to_string(last_word ? walk.words.size() : 1));
}

void case_hit_first_word(Context& ctx) { hit_in_word(ctx, false); }
void case_hit_last_word(Context& ctx) { hit_in_word(ctx, true); }

void case_r3_deep_descent(Context& ctx) {
  ctx.start();
  vcc::Frame      frame = default_frame();
  vcc::MapBuilder builder;
  builder.allocate_brick(45, 17, 33);
  builder.set_voxel(8 * 45 + 4, 8 * 17 + 3, 8 * 33 + 5);
  ctx.load(builder, kMapA, frame);

  // Boxes with no brick at all retire at once, the one over the voxel only
  // after the full descent
  Boxes boxes;
  for (int n = 0; n < 8; ++n)
    boxes[n] = make_box(frame, {40.0 + 50 * n, 300, 100}, {10, 10, 10}, random_rotation(ctx.random));
  boxes[3] = make_box(frame, {8 * 45 + 4.5, 8 * 17 + 3.5, 8 * 33 + 5.5}, {1.0, 1.0, 1.0},
                      random_rotation(ctx.random));
  ctx.pose(kMapA, 1, boxes);
  boxes[3] = make_box(frame, {8 * 45 + 4.5, 8 * 17 + 3.5, 8 * 33 + 5.5 + 30}, {1, 1, 1},
                      identity_rotation());
  ctx.pose(kMapA, 2, boxes);
  ctx.wait("deep descent poses");
  ctx.check(ctx.host().pose_results[1] >> 3 & 1, "box over the lone voxel not reported as a hit");
}

void case_r3_hit_then_same_lane(Context& ctx) {
  ctx.start();
  vcc::Frame      frame = default_frame();
  vcc::MapBuilder builder;

  // Full region for box 0, allocated empty region for the slow clear boxes
  for (int x = 8 * 20; x < 8 * 23; ++x)
    for (int y = 8 * 20; y < 8 * 23; ++y)
      for (int z = 8 * 20; z < 8 * 23; ++z) builder.set_voxel(x, y, z);
  vcc::BoxRecord hitting = make_box(frame, {8 * 21.5, 8 * 21.5, 8 * 21.5}, {11.5, 11.5, 11.5},
                                    yaw_rotation(30));
  Boxes boxes;
  boxes[0] = hitting;
  for (int n = 1; n < 8; ++n) {
    boxes[n] = make_box(frame, {8 * 34.0 + 3 * n, 8 * 34.0, 8 * 34.0}, {11.5, 10.5, 9.0},
                        random_rotation(ctx.random));
    allocate_range(builder, frame, boxes[n]);
  }
  boxes[4] = make_box(frame, {8 * 34.0, 8 * 34.0 + 2, 8 * 34.0}, {4, 4, 4}, yaw_rotation(10));
  ctx.load(builder, kMapA, frame);

  ctx.pose(kMapA, 1, boxes);
  std::swap(boxes[0], boxes[3]);
  ctx.pose(kMapA, 2, boxes);
  ctx.read(vcc::REG_POSES_DONE);
  ctx.check((ctx.host().pose_results[1] & 0xFF) == 0x01,
            "pose 1 result " + hex(ctx.host().pose_results[1]) + ", expected only box 0 hit");
}

// ----------------------------------------------------------------------------
// R2 and S5: the size cap
// ----------------------------------------------------------------------------

void case_r2_size_cap(Context& ctx) {
  ctx.start();
  vcc::Frame frame = default_frame();

  // 24-voxel cube yawed 45 degrees over a brick corner, among allocated
  // bricks whose every voxel outside the tested set is occupied
  vcc::BoxRecord cube = make_box(frame, {256, 256, 256}, {12, 12, 12}, yaw_rotation(45));
  vcc::BoxRecord limit = cube;
  limit.half = {2464, 2464, 2464};   // half extent exactly 3,080
  vcc::BoxRecord over = cube;
  over.half = {2464, 2465, 2464};     // 3,082, over the cap
  vcc::MapBuilder builder;
  allocate_range(builder, frame, limit);
  vcc::Transform tested = vcc::rasterize_box(frame, limit);
  for (int x = 8 * (tested.lo[0] >> 3); x < 8 * ((tested.hi[0] >> 3) + 1); ++x)
    for (int y = 8 * (tested.lo[1] >> 3); y < 8 * ((tested.hi[1] >> 3) + 1); ++y)
      for (int z = 8 * (tested.lo[2] >> 3); z < 8 * ((tested.hi[2] >> 3) + 1); ++z)
        if (!vcc::voxel_covered(tested, x, y, z)) builder.set_voxel(x, y, z);
  vcc::Map map = builder.build();

  vcc::Transform cube_transform = vcc::rasterize_box(frame, cube);
  ctx.check(!cube_transform.oversize && !vcc::check_box(map, frame, cube).hit,
            "model does not find the 24-voxel cube clear");
  ctx.check(!tested.oversize && !vcc::check_box(map, frame, limit).hit,
            "model does not find the cube at the cap clear");
  ctx.check(vcc::rasterize_box(frame, over).oversize, "model does not find the larger cube oversize");
  ctx.note(std::to_string(vcc::walk_box(map, frame, cube).words.size()) + " words for the cube, " +
           std::to_string(builder.brick_count()) + " bricks");

  ctx.load(builder, kMapA, frame);
  Boxes boxes = idle_boxes(frame);
  boxes[0]    = cube;
  boxes[1]    = limit;
  boxes[6]    = over;
  ctx.pose(kMapA, 1, boxes);
  ctx.wait("size cap poses");
  uint32_t result = ctx.host().pose_results[1];
  ctx.check((result & 0x03) == 0, "cube within the cap not clear, result " + hex(result));
  ctx.check((result >> 6 & 1) && (result >> 14 & 1) && (result >> 24 & vcc::REASON_OVERSIZE),
            "cube over the cap not oversize, result " + hex(result));
}

// ----------------------------------------------------------------------------
// R5 and S1: the load barrier
// ----------------------------------------------------------------------------

// Sends 16 poses for map A, then map B and poses for it without waiting
void barrier_case(Context& ctx, bool shift_frame) {
  ctx.start();
  vcc::Frame frame_a = default_frame();
  vcc::Frame frame_b = shift_frame ? shifted_frame(frame_a, 24, 0, 0) : frame_a;

  // Region R occupied in A only, slow clear boxes in an allocated empty region
  vcc::MapBuilder map_a, map_b;
  for (int x = 8 * 30; x < 8 * 32; ++x)
    for (int y = 8 * 30; y < 8 * 32; ++y)
      for (int z = 8 * 30; z < 8 * 31; z += 3) map_a.set_voxel(x, y, z);
  for (int bx = 30; bx < 32; ++bx)
    for (int by = 30; by < 32; ++by) map_b.allocate_brick(bx, by, 30);

  vcc::BoxRecord probe = make_box(frame_a, {8 * 31.0, 8 * 31.0, 8 * 30.5}, {3, 3, 2}, yaw_rotation(15));
  Boxes boxes;
  for (int n = 0; n < 8; ++n) {
    boxes[n] = make_box(frame_a, {8 * 40.0 + 2 * n, 8 * 40.0, 8 * 40.0}, {11, 11, 11},
                        random_rotation(ctx.random));
    allocate_range(map_a, frame_a, boxes[n]);
    allocate_range(map_b, frame_a, boxes[n]);
    if (shift_frame) allocate_range(map_b, frame_b, boxes[n]);
  }
  boxes[0] = probe;

  vcc::Map built_a = map_a.build(), built_b = map_b.build();
  ctx.check(vcc::check_box(built_a, frame_a, probe).hit, "probe box misses R in map A");
  ctx.check(!vcc::check_box(built_b, frame_b, probe).hit, "probe box hits in map B");
  if (shift_frame)
    ctx.check(!vcc::check_box(built_a, frame_b, probe).hit, "probe box hits map A in frame B");

  ctx.load(map_a, kMapA, frame_a);
  ctx.read(vcc::REG_MAP_ORIGIN_X);

  BridgeChip& chip  = ctx.harness().chip;
  uint64_t    start = chip.words_read;
  for (int sequence = 0; sequence < 16; ++sequence) ctx.pose(kMapA, sequence, boxes);
  uint64_t barrier_end = start + 16 * 82 + 5;
  ctx.host().send(vcc::map_load_packets(built_b, kMapB, frame_b));
  ctx.host().send(vcc::reg_read_packet(vcc::REG_MAP_ORIGIN_X));
  for (int sequence = 16; sequence < 20; ++sequence) ctx.pose(kMapB, sequence, boxes);
  ctx.pose(kMapA, 20, boxes);

  // How many poses were still unanswered when LOAD_BEGIN had been read
  ctx.harness().run_until(
      [&] {
        ctx.host().poll();
        return chip.words_read >= barrier_end;
      },
      500000);
  size_t answered = ctx.host().pose_answers.size();
  ctx.wait("poses across the barrier", 4000);
  ctx.note(std::to_string(16 - answered) + " poses still queued when LOAD_BEGIN was read");
  ctx.check(answered < 16, "every pose was answered before LOAD_BEGIN arrived, barrier not tested");
  for (uint32_t sequence = 0; sequence < 16; ++sequence)
    ctx.check(ctx.host().pose_results[sequence] & 1,
              "pose " + std::to_string(sequence) + " sent before the load missed R");
}

void case_r5_load_barrier(Context& ctx) { barrier_case(ctx, false); }
void case_s1_frame_barrier(Context& ctx) { barrier_case(ctx, true); }

// ----------------------------------------------------------------------------
// Link losses: S2, S3, R8 and R1
// ----------------------------------------------------------------------------

}  // namespace

bool stop_host_clock(Context& ctx, double stop_us) {
  uint64_t resets = ctx.harness().chip.resets;
  ctx.harness().stop_host_clock();
  ctx.harness().run_ns(stop_us * 1000);
  ctx.harness().start_host_clock();
  bool lost = ctx.wait_chip_reset(100, resets);
  ctx.check(lost, "no chip reset after the host clock stopped for " + std::to_string(stop_us) + " us");
  return lost;
}

namespace {

void case_s2_map_mismatch(Context& ctx) {
  ctx.start();
  vcc::Frame      frame   = default_frame();
  vcc::MapBuilder builder = random_map(ctx.random, 6, 0.02, 28, 36);
  ctx.load(builder, kMapA, frame);

  std::vector<Boxes> sent;
  for (int sequence = 0; sequence < 8; ++sequence) {
    sent.push_back(random_boxes(ctx, frame, 28, 36));
    ctx.pose(kMapA, sequence, sent.back());
  }
  vcc::MapBuilder other = random_map(ctx.random, 6, 0.02, 28, 36);
  ctx.host().send(vcc::map_load_packets(other.build(), kMapB, frame));
  ctx.wait("poses for A and load of B");

  if (!stop_host_clock(ctx, 10)) return;
  ctx.reconnect();
  ctx.host().discard_duplicates = false;
  ctx.host().pose_results.clear();
  for (int sequence = 0; sequence < 8; ++sequence) ctx.pose(kMapA, sequence, sent[sequence]);
  ctx.read(vcc::REG_STATUS);
  for (const auto& entry : ctx.host().pose_results)
    ctx.check((entry.second & 0xFFFF) == 0xFFFF && (entry.second >> 24 & vcc::REASON_MISMATCH),
              "resent pose " + std::to_string(entry.first) + " for map A gave " + hex(entry.second));
}

void case_s3_drain_sync(Context& ctx) {
  ctx.config.chip.tx_capacity = 16;
  ctx.start();
  vcc::Frame frame = default_frame();
  ctx.load(random_map(ctx.random, 4, 0.02, 28, 36), kMapA, frame);
  ctx.write(vcc::REG_DRAIN_TIMEOUT, 3000);

  // Responses back up once the host stops reading. Three long trace answers
  // fill the bridge's response FIFO, so the poses behind them wait on it.
  BridgeChip& chip   = ctx.harness().chip;
  uint64_t    resets = chip.resets;
  uint64_t    start  = chip.words_read;
  chip.host_reads    = false;
  for (int read = 0; read < 3; ++read) trace_read_any(ctx, 0, 256);
  start = chip.words_read + 3 * 3;
  for (int sequence = 0; sequence < 60; ++sequence)
    ctx.pose(kMapA, sequence, random_boxes(ctx, frame, 28, 36));
  uint64_t taken = 0;
  bool     lost  = ctx.harness().run_until(
      [&] {
        taken = chip.words_read - start;
        return chip.resets > resets;
      },
      1000000);
  ctx.check(lost, "no link loss within 1 ms with results blocked");
  if (!lost) return;
  ctx.note("drain timeout after " + std::to_string(taken) + " pose words, " +
           std::to_string(taken % 82) + " into a packet, " + std::to_string(chip.rx_at_reset.size()) +
           " words left in the chip");
  ctx.check(taken % 82 != 0, "the loss fell on a packet boundary, so no half packet was tested");

  // The rest of the batch still reaches the chip after its reset, and must
  // be discarded until the sync run
  chip.host_reads = true;
  ctx.reconnect(true);
  ctx.read(vcc::REG_ID);
  uint32_t losses = ctx.read(vcc::REG_LINK_LOSSES);
  ctx.check(losses == 1, "LINK_LOSSES is " + std::to_string(losses));
}

void case_r8_resend(Context& ctx) {
  ctx.start();
  vcc::Frame frame = default_frame();
  ctx.load(random_map(ctx.random, 8, 0.01, 26, 38), kMapA, frame);

  std::vector<Boxes> sent;
  BridgeChip&        chip = ctx.harness().chip;
  for (int sequence = 0; sequence < 40; ++sequence) {
    sent.push_back(random_boxes(ctx, frame, 26, 38));
    ctx.pose(kMapA, sequence, sent.back());
  }

  // Some results reach the host, then the rest collect in the chip
  ctx.harness().run_until(
      [&] {
        ctx.host().poll();
        return ctx.host().pose_answers.size() >= 10;
      },
      500000);
  chip.host_reads = false;
  bool backed_up = ctx.harness().run_until([&] { return chip.tx_level() >= 30; }, 500000);
  ctx.check(backed_up, "results never collected in the chip");

  // Host disconnects; the results in the chip are lost with its buffers
  ctx.host().poll();
  if (!stop_host_clock(ctx, 10)) return;
  chip.host_reads = true;
  ctx.reconnect();
  std::vector<uint32_t> missing = ctx.unanswered(0, 40);
  ctx.note(std::to_string(40 - missing.size()) + " answered before the loss, " +
           std::to_string(chip.words_purged) + " words purged in the chip");
  ctx.check(!missing.empty() && missing.size() < 40, "loss did not fall within the batch");

  ctx.host().discard_duplicates = true;
  for (uint32_t sequence = missing.empty() ? 40 : missing.front(); sequence < 40; ++sequence)
    ctx.pose(kMapA, sequence, sent[sequence]);
  ctx.wait("resent poses", 4000);
  for (uint32_t sequence = 0; sequence < 40; ++sequence)
    ctx.check(ctx.host().pose_answers[sequence] == 1,
              "pose " + std::to_string(sequence) + " answered " +
                  std::to_string(ctx.host().pose_answers[sequence]) + " times");
  uint32_t dropped = ctx.read(vcc::REG_RESULTS_DROPPED);
  ctx.note("RESULTS_DROPPED " + std::to_string(dropped));
}

// Light traffic for 2 ms with no link loss allowed
void steady_link(Context& ctx, double host_ppm, bool exact, double run_us) {
  ctx.config.exact     = exact;
  ctx.config.host_ppm  = host_ppm;
  ctx.config.board_ppm = 0;
  ctx.config.drift_ppm = 0;
  ctx.start();
  vcc::Frame frame = default_frame();
  ctx.load(random_map(ctx.random, 3, 0.02, 30, 34), kMapA, frame);
  core_probe.clear_link_history();
  uint64_t resets = ctx.harness().chip.resets;

  double   end      = ctx.harness().now_ns() + run_us * 1000;
  uint32_t sequence = 0;
  while (ctx.harness().now_ns() < end) {
    ctx.pose(kMapA, sequence++, random_boxes(ctx, frame, 30, 34));
    ctx.host().send(vcc::reg_read_packet(vcc::REG_STATUS));
    ctx.harness().run_ns(40000);
    ctx.host().poll();
  }
  ctx.wait("steady traffic");
  uint32_t losses = ctx.read(vcc::REG_LINK_LOSSES);
  ctx.check(losses == 0, "LINK_LOSSES is " + std::to_string(losses) + " on a healthy host clock");
  ctx.check(core_probe.link_drops == 0,
            "link_up fell " + std::to_string(core_probe.link_drops) + " times at the core");
  ctx.check(ctx.harness().chip.resets == resets, "bridge chip was reset during steady traffic");
  ctx.note(std::to_string(sequence) + " poses over " + std::to_string(static_cast<int>(run_us)) +
           " us, host period " + std::to_string(ctx.harness().host_period_ns()) + " ns");
}

void case_r1_clock_exact(Context& ctx) { steady_link(ctx, 0, true, 2000); }
void case_r1_clock_fast(Context& ctx) { steady_link(ctx, 100, false, 2000); }
void case_r1_clock_slow(Context& ctx) { steady_link(ctx, -100, false, 2000); }
void case_r1_clock_long(Context& ctx) { steady_link(ctx, 100, false, 20000); }

void case_r1_clock_stop(Context& ctx) {
  ctx.start();
  ctx.harness().run_ns(20000);
  ctx.check(core_probe.link_up, "link not up at the core before the stop");
  uint64_t stop_cycle = core_probe.cycles;
  uint64_t resets     = ctx.harness().chip.resets;
  ctx.harness().stop_host_clock();
  bool dropped = ctx.harness().run_until([] { return !core_probe.link_up; }, 50000);
  ctx.check(dropped, "host clock stop not detected within 50 us");
  uint64_t cycles = core_probe.drop_cycle - stop_cycle;
  ctx.note("host clock stop detected after " + std::to_string(cycles) + " core cycles");
  ctx.check(cycles <= 64 + 8, "detection took " + std::to_string(cycles) +
                                  " core cycles, watchdog is 64 plus synchronizer");
  ctx.harness().run_ns(5000);
  ctx.check(!((ctx.harness().leds() >> 2) & 1), "link LED still lit with the host clock stopped");

  ctx.harness().start_host_clock();
  bool reset = ctx.wait_chip_reset(100, resets);
  ctx.check(reset, "no chip reset after the host clock came back");
  ctx.reconnect();
  uint32_t losses = ctx.read(vcc::REG_LINK_LOSSES);
  ctx.check(losses == 1, "LINK_LOSSES is " + std::to_string(losses) + ", expected 1");
}

// ----------------------------------------------------------------------------
// Core reset alone: S4 and R7
// ----------------------------------------------------------------------------

void core_reset_pulse(Context& ctx, double hold_ns) {
  ctx.harness().reset_domain("core", true);
  ctx.harness().run_ns(hold_ns);
  ctx.harness().reset_domain("core", false);
  ctx.harness().wait_core_release();
}

void case_s4_core_reset_reads(Context& ctx) {
  ctx.start();
  int in_reset = 0;
  ctx.host().on_packet = [&](const std::vector<uint32_t>& packet) { in_reset += count_in_reset(packet); };
  const uint32_t addresses[3] = {vcc::REG_ID, vcc::REG_VERSION, vcc::REG_PACKET_TIMEOUT};

  std::vector<uint32_t> before;
  for (int offset = 0; offset < 8; ++offset) {
    ctx.write(vcc::REG_PACKET_TIMEOUT, 40000 + offset);
    if (offset == 0) before = prepare_core_reset(ctx);
    for (uint32_t address : addresses) {
      std::vector<uint32_t> packet = vcc::reg_read_packet(address);
      ctx.host().expect(either_state(ctx.checker(), packet, true));
      ctx.host().send_raw(packet);
    }
    ctx.harness().run_ns(60.0 * offset);
    core_reset_pulse(ctx, 2000);
    ctx.checker().reset();
    ctx.harness().run_ns(3000);
    ctx.wait("reads across the core reset");
    if (offset == 0) check_after_core_reset(ctx, before);
    ctx.read(vcc::REG_ID);
    ctx.read(vcc::REG_PACKET_TIMEOUT);
  }
  ctx.note(std::to_string(in_reset) + " IN_RESET answers");
  ctx.check(in_reset > 0, "no request met the core reset, case did not test S4");
}

void case_r7_core_reset_mid_packet(Context& ctx) {
  ctx.start();
  vcc::Frame frame = default_frame();
  ctx.load(random_map(ctx.random, 3, 0.02, 30, 34), kMapA, frame);
  ctx.write(vcc::REG_PACKET_TIMEOUT, 40000);
  ctx.write(vcc::REG_DRAIN_TIMEOUT, 400000);
  std::vector<uint32_t> before = prepare_core_reset(ctx);

  // Payload words that read as REG_WRITE PACKET_TIMEOUT 7 if taken as headers
  std::vector<uint32_t> pose = vcc::pose_packet(kMapA, 5, idle_boxes(frame));
  for (size_t index = 2; index + 2 < pose.size(); index += 10) {
    pose[index]     = header(vcc::OP_REG_WRITE, 0, 2);
    pose[index + 1] = vcc::REG_PACKET_TIMEOUT;
    pose[index + 2] = 7;
  }
  std::vector<uint32_t> first_half(pose.begin(), pose.begin() + 41);
  std::vector<uint32_t> second_half(pose.begin() + 41, pose.end());

  BridgeChip& chip = ctx.harness().chip;
  ctx.host().expect(either_state(ctx.checker(), pose, true));
  ctx.host().send_raw(first_half);
  ctx.harness().run_until([&] { return chip.host_to_chip.empty() && chip.rx_level() == 0; }, 100000);
  ctx.harness().run_ns(200);

  ctx.harness().reset_domain("core", true);
  ctx.host().send_raw(second_half);
  ctx.harness().run_ns(3000);

  // The next request waits in the chip, so it is offered as the reset ends
  vcc::Checker fresh;
  ctx.host().expect(either_state(fresh, vcc::reg_read_packet(vcc::REG_PACKET_TIMEOUT), true));
  ctx.host().send_raw(vcc::reg_read_packet(vcc::REG_PACKET_TIMEOUT));
  ctx.harness().reset_domain("core", false);
  ctx.harness().wait_core_release();
  ctx.checker().reset();
  ctx.wait("requests across the core reset");
  ctx.note("first request word accepted " + std::to_string(core_probe.first_accept_after) +
           " core cycles after the reset ended");
  check_after_core_reset(ctx, before);

  // Every register at its reset value
  for (uint32_t address = 0; address < vcc::REG_COUNT; ++address) ctx.host().send(vcc::reg_read_packet(address));
  ctx.wait("register readback");
}

// A core reset while the host has sent half of a MAP_BRICK. The poses ahead
// of LOAD_BEGIN keep the barrier waiting, so they are still listed at the
// reset and their IN_RESET answers reach the host with the packet half sent.
// The host must complete the packet before it waits for the answers, or the
// bridge never lists the brick and the link stalls.
void case_core_reset_mid_map_brick(Context& ctx) {
  ctx.start();
  vcc::Frame      frame   = default_frame();
  vcc::MapBuilder first   = random_map(ctx.random, 4, 0.02, 28, 36);
  vcc::MapBuilder second  = random_map(ctx.random, 4, 0.02, 28, 36);
  ctx.load(first, kMapA, frame);
  std::vector<uint32_t> before = prepare_core_reset(ctx);
  HostDriver& host   = ctx.host();
  BridgeChip& chip   = ctx.harness().chip;
  uint64_t    resets = chip.resets;

  // IN_RESET answers, and those that came with the packet half sent
  int  in_reset = 0, in_reset_mid_packet = 0;
  bool brick_after_reset = false;
  host.on_packet = [&](const std::vector<uint32_t>& packet) {
    bool answer_in_reset = count_in_reset(packet);
    in_reset += answer_in_reset;
    if (answer_in_reset && host.packet_begun()) in_reset_mid_packet++;
    uint8_t status = (packet[0] >> 16) & 0xFF;
    if (in_reset && (packet[0] >> 24) == vcc::OP_MAP_BRICK && status == vcc::ST_OK)
      brick_after_reset = true;
  };

  // Poses, then the reload as map B up to half of its fourth brick
  vcc::Checker            running = ctx.checker();
  std::vector<LoadPacket> stream  = load_stream(second.build(), kMapB, frame);
  std::vector<std::vector<uint32_t>> traffic;
  for (uint32_t sequence = 0; sequence < 6; ++sequence)
    traffic.push_back(vcc::pose_packet(kMapA, sequence, random_boxes(ctx, frame, 28, 36)));
  for (int index = 0; index < 4; ++index) traffic.push_back(stream[index].words);
  ctx.check(!stream[3].nodes && (stream[3].words[0] >> 24) == vcc::OP_MAP_BRICK,
            "fourth load packet is not a MAP_BRICK, case not set up");

  for (size_t index = 0; index + 1 < traffic.size(); ++index) {
    host.expect(either_state(running, traffic[index], true));
    running.run(traffic[index]);
    host.send_raw(traffic[index]);
  }
  Expectation brick_in_reset;
  brick_in_reset.what = describe_packet(stream[3].words, 3) + " completed in reset";
  brick_in_reset.alternatives.push_back({{header(vcc::OP_MAP_BRICK, vcc::ST_IN_RESET, 0)}, {0}});
  host.expect(brick_in_reset);
  host.begin_packet(stream[3].words, stream[3].words.size() / 2);
  ctx.harness().run_until([&] { return chip.host_to_chip.empty() && chip.rx_level() == 0; }, 100000);
  ctx.harness().run_ns(std::uniform_real_distribution<double>(0, 500)(ctx.random));

  // Core held until every answer is in, so the rest of the brick is parsed
  // in reset
  ctx.harness().reset_domain("core", true);
  bool seen = ctx.harness().run_until(
      [&] {
        host.poll();
        return in_reset_mid_packet > 0;
      },
      100000);
  ctx.check(seen, "no IN_RESET reached the host with the MAP_BRICK half sent, case not set up");
  ctx.check(host.packet_begun(), "MAP_BRICK completed before the host had an IN_RESET");
  ctx.harness().run_ns(std::uniform_real_distribution<double>(0, 2000)(ctx.random));
  ctx.wait("answers during the core reset", 1000);
  ctx.check(!host.packet_begun() && chip.host_to_chip.empty(), "MAP_BRICK left half sent");

  // First access as the reset ends
  vcc::Checker fresh;
  std::vector<uint32_t> access = vcc::reg_read_packet(vcc::REG_DRAIN_TIMEOUT);
  host.expect(either_state(fresh, access, true));
  host.send_raw(access);
  ctx.harness().reset_domain("core", false);
  ctx.harness().wait_core_release();
  ctx.checker().reset();
  ctx.wait("access after the core reset");
  check_after_core_reset(ctx, before);
  ctx.check(chip.resets == resets, "link dropped across the core reset");
  ctx.check(!brick_after_reset, "MAP_BRICK answered OK after an IN_RESET");
  ctx.note(std::to_string(in_reset) + " IN_RESET answers, " + std::to_string(in_reset_mid_packet) +
           " with the MAP_BRICK half sent");

  // Resend as the host does after IN_RESET: map A and its unanswered poses,
  // then the whole load of map B and poses against it
  std::vector<uint32_t> resent = ctx.unanswered(0, 6);
  ctx.load(first, kMapA, frame);
  for (uint32_t sequence : resent) host.send(traffic[sequence]);
  ctx.load(second, kMapB, frame);
  for (uint32_t sequence = 6; sequence < 12; ++sequence)
    ctx.pose(kMapB, sequence, random_boxes(ctx, frame, 28, 36));
  ctx.wait("poses after the reload");
  ctx.check(ctx.unanswered(0, 12).empty(), "poses left without a result");
  ctx.check(chip.resets == resets, "link dropped after the core reset");
}

// ----------------------------------------------------------------------------
// Each domain reset alone in mid-traffic
// ----------------------------------------------------------------------------

void domain_reset(Context& ctx, const std::string& domain) {
  ctx.start();
  vcc::Frame      frame   = default_frame();
  vcc::MapBuilder builder = random_map(ctx.random, 4, 0.02, 28, 36);
  ctx.load(builder, kMapA, frame);
  ctx.write(vcc::REG_DRAIN_TIMEOUT, 123456);
  bool                  core_side = domain == "core" || domain == "board";
  std::vector<uint32_t> before;
  if (core_side) before = prepare_core_reset(ctx);

  // Traffic in flight, every response allowed either state or IN_RESET
  std::vector<std::vector<uint32_t>> traffic;
  for (int sequence = 0; sequence < 12; ++sequence) {
    traffic.push_back(vcc::pose_packet(kMapA, sequence, random_boxes(ctx, frame, 28, 36)));
    traffic.push_back(vcc::reg_read_packet(vcc::REG_DRAIN_TIMEOUT));
  }
  if (core_side) {
    for (const auto& packet : traffic) {
      ctx.host().expect(either_state(ctx.checker(), packet, true));
      ctx.host().send_raw(packet);
    }
  } else {
    for (const auto& packet : traffic) ctx.host().send(packet);
  }
  ctx.harness().run_ns(1500);

  uint64_t resets = ctx.harness().chip.resets;
  if (domain == "host") {
    // The host domain alone is reset by a link loss
    ctx.host().send(vcc::reg_write_packet(vcc::REG_PACKET_TIMEOUT, 1000));
    ctx.host().send_raw({vcc::pose_packet(kMapA, 99, idle_boxes(frame))[0]});
    bool lost = ctx.wait_chip_reset(2000, resets);
    ctx.check(lost, "no link loss from the cut packet");
    ctx.reconnect();
  } else if (domain == "board") {
    // Everything restarts, and the link comes up as after a loss
    ctx.harness().reset_domain("board", true);
    ctx.harness().run_ns(2000);
    ctx.host().link_lost();
    ctx.checker().reset();
    ctx.checker().link_lost();
    ctx.harness().chip.purge();
    ctx.harness().reset_domain("board", false);
    bool up = ctx.harness().run_until([&] { return (ctx.harness().leds() >> 2) & 1; }, 300000);
    ctx.check(up, "link not up again within 300 us of the board reset");
    ctx.host().sync();
    ctx.host().send(vcc::reg_read_packet(vcc::REG_DRAIN_TIMEOUT));
    ctx.wait("access after the board reset", 500);
  } else {
    ctx.harness().reset_domain(domain, true);
    ctx.harness().run_ns(2000);
    if (domain == "core") ctx.checker().reset();
    std::vector<uint32_t> access = vcc::reg_read_packet(vcc::REG_DRAIN_TIMEOUT);
    if (domain == "core") {
      ctx.host().expect(either_state(ctx.checker(), access, true));
      ctx.host().send_raw(access);
    } else {
      ctx.host().send(access);
    }
    ctx.harness().reset_domain(domain, false);
    if (domain == "core") ctx.harness().wait_core_release();
  }
  ctx.wait("traffic across the reset", 3000);
  if (core_side) check_after_core_reset(ctx, before);

  // Normal service afterwards
  if (core_side) ctx.load(builder, kMapA, frame);
  for (int sequence = 100; sequence < 106; ++sequence)
    ctx.pose(kMapA, sequence, random_boxes(ctx, frame, 28, 36));
  ctx.read(vcc::REG_DRAIN_TIMEOUT);
  trace_read_any(ctx, 0, 4);
  ctx.wait("traffic after the reset");
}

void case_reset_core_alone(Context& ctx) { domain_reset(ctx, "core"); }
void case_reset_host_alone(Context& ctx) { domain_reset(ctx, "host"); }
void case_reset_sdram_alone(Context& ctx) { domain_reset(ctx, "sdram"); }
void case_reset_board(Context& ctx) { domain_reset(ctx, "board"); }

void case_long_random(Context& ctx) {
  ctx.start();
  poses_against_random_map(ctx, 600, 60);
}

}  // namespace

// ----------------------------------------------------------------------------
// Registry
// ----------------------------------------------------------------------------

std::vector<CaseInfo> rate_cases();

const std::vector<CaseInfo>& all_cases() {
  static const std::vector<CaseInfo> cases = [] {
    std::vector<CaseInfo> list = {
      {"smoke", "link up, map load, a few poses", "smoke", case_smoke},
      {"map_poses_random", "map load and random boxes", "ci", case_map_poses_random},
      {"short_packets", "malformed and cut packets", "ci", case_short_packets},
      {"word_streams", "the model's word-stream cases", "ci", case_word_streams},
      {"stalls_txe_rxf", "R9", "ci", case_stalls_txe_rxf},
      {"ecc_bank_single", "corrected brick word", "ci", case_ecc_bank_single},
      {"ecc_bank_double", "uncorrectable brick word", "ci", case_ecc_bank_double},
      {"ecc_node_single", "corrected node", "ci", case_ecc_node_single},
      {"ecc_node_double", "uncorrectable node", "ci", case_ecc_node_double},
      {"hit_first_word", "R3", "ci", case_hit_first_word},
      {"hit_last_word", "R3", "ci", case_hit_last_word},
      {"r3_deep_descent", "R3", "ci", case_r3_deep_descent},
      {"r3_hit_then_same_lane", "R3", "ci", case_r3_hit_then_same_lane},
      {"r2_size_cap", "R2, S5", "ci", case_r2_size_cap},
      {"r5_load_barrier", "R5", "ci", case_r5_load_barrier},
      {"s1_frame_barrier", "S1", "ci", case_s1_frame_barrier},
      {"s2_map_mismatch", "S2", "ci", case_s2_map_mismatch},
      {"s3_drain_sync", "S3", "ci", case_s3_drain_sync},
      {"s4_core_reset_reads", "S4", "ci", case_s4_core_reset_reads},
      {"r7_core_reset_mid_packet", "R7", "ci", case_r7_core_reset_mid_packet},
      {"r8_resend", "R8", "ci", case_r8_resend},
      {"core_reset_mid_map_brick", "M3", "ci", case_core_reset_mid_map_brick},
      {"r1_clock_exact", "R1", "ci", case_r1_clock_exact},
      {"r1_clock_fast", "R1", "ci", case_r1_clock_fast},
      {"r1_clock_slow", "R1", "ci", case_r1_clock_slow},
      {"r1_clock_stop", "R1", "ci", case_r1_clock_stop},
      {"reset_core_alone", "core reset", "ci", case_reset_core_alone},
      {"reset_host_alone", "host reset", "ci", case_reset_host_alone},
      {"reset_sdram_alone", "SDRAM reset", "ci", case_reset_sdram_alone},
      {"reset_board", "board reset", "ci", case_reset_board},
      {"long_random", "map load and random boxes, long", "long", case_long_random},
      {"r1_clock_long", "R1, 20 ms", "long", case_r1_clock_long},
    };
    for (CaseInfo& info : trace_cases()) list.push_back(info);
    for (CaseInfo& info : link_cases()) list.push_back(info);
    for (CaseInfo& info : reset_cases()) list.push_back(info);
    for (CaseInfo& info : interface_cases()) list.push_back(info);
    for (CaseInfo& info : margin_cases()) list.push_back(info);
    for (CaseInfo& info : bringup_cases()) list.push_back(info);
    for (CaseInfo& info : selftest_cases()) list.push_back(info);
    for (CaseInfo& info : memtest_cases()) list.push_back(info);
    for (CaseInfo& info : rate_cases()) list.push_back(info);
    for (CaseInfo& info : netlist_cases()) list.push_back(info);
    return list;
  }();
  return cases;
}
