// ----------------------------------------------------------------------------
// interface_cases.cpp: requests that meet on one resource
// ----------------------------------------------------------------------------
#include <algorithm>
#include <memory>

#include "scenario.h"
#include "trace_registers.h"
#include "trace_steps.h"

namespace {

using vcc::header;
using namespace trace_registers;
using namespace trace_steps;

constexpr uint8_t kMapA = 1;
constexpr uint8_t kMapB = 2;

// ----------------------------------------------------------------------------
// Boxes and packets
// ----------------------------------------------------------------------------

// A box over the whole brick, and one over a single z-slice of it
vcc::BoxRecord brick_box(const vcc::Frame& frame, int bx, int by, int bz) {
  return make_box(frame, {8.0 * bx + 4, 8.0 * by + 4, 8.0 * bz + 4}, {3.8, 3.8, 3.8}, identity_rotation());
}

Boxes slice_boxes(const vcc::Frame& frame, int bx, int by, int bz) {
  Boxes boxes;
  for (int slice = 0; slice < 8; ++slice)
    boxes[slice] = make_box(frame, {8.0 * bx + 4, 8.0 * by + 4, 8.0 * bz + slice + 0.5}, {3.8, 3.8, 0.3},
                            identity_rotation());
  return boxes;
}

std::vector<uint32_t> brick_packet(uint32_t index, const std::array<uint64_t, vcc::SLICES>& slices) {
  std::vector<uint32_t> words = {header(vcc::OP_MAP_BRICK, 0, 17), index};
  for (uint64_t slice : slices) {
    words.push_back(static_cast<uint32_t>(slice));
    words.push_back(static_cast<uint32_t>(slice >> 32));
  }
  return words;
}

std::vector<uint32_t> nodes_packet(const vcc::Map& map, uint32_t first, int count) {
  std::vector<uint32_t> words = {header(vcc::OP_MAP_NODES, 0, static_cast<uint16_t>(1 + count)), first};
  for (int node = 0; node < count; ++node) words.push_back(map.node_data(static_cast<int>(first) + node));
  return words;
}

std::vector<uint32_t> commit_packet(uint32_t bricks, uint32_t nodes) {
  return {header(vcc::OP_MAP_COMMIT, 0, 2), bricks, nodes};
}

// Hit bits that the model gives for boxes against a map
uint32_t model_hits(const vcc::Map& map, const vcc::Frame& frame, const Boxes& boxes) {
  uint32_t hits = 0;
  for (int box = 0; box < 8; ++box) hits |= uint32_t(vcc::check_box(map, frame, boxes[box]).hit) << box;
  return hits;
}

// An answer of the given opcode that the case does not predict, OK or IN_RESET
Expectation any_answer(const std::vector<uint32_t>& packet) {
  uint8_t     opcode = static_cast<uint8_t>(packet[0] >> 24);
  Expectation expectation;
  expectation.what = describe_packet(packet, 3) + " near a reset and a link loss";
  expectation.rule = [opcode](const std::vector<uint32_t>& answer, std::string& reason) {
    uint8_t status = answer[0] >> 16 & 0xFF;
    if ((answer[0] >> 24) != opcode || (status != vcc::ST_OK && status != vcc::ST_IN_RESET)) {
      reason = "not an OK or IN_RESET answer to the request";
      return false;
    }
    return true;
  };
  return expectation;
}

// STATUS bits 1:0 (map valid, loading) read raw, where the model keeps a load
// open across a link loss
void expect_map_flags(Context& ctx, uint32_t flags, const std::string& step) {
  Expectation expectation;
  expectation.what = "STATUS " + step;
  expectation.rule = [flags](const std::vector<uint32_t>& answer, std::string& reason) {
    if (answer.size() != 2 || answer[0] != header(vcc::OP_REG_READ, vcc::ST_OK, 1)) return false;
    reason = "map valid and loading bits " + std::to_string(answer[1] & 3) + ", expected " + std::to_string(flags);
    return (answer[1] & 3) == flags;
  };
  ctx.host().expect(expectation);
  ctx.host().send_raw(vcc::reg_read_packet(vcc::REG_STATUS));
  ctx.wait("STATUS " + step);
}

// ----------------------------------------------------------------------------
// 5.3: a pose between the packets of a load and right after MAP_COMMIT
// ----------------------------------------------------------------------------

// Each round loads a map and sends a pose after its first brick, one after
// its last node and one right after MAP_COMMIT, all without waiting. The
// maps alternate, so that the probe box hits in one and is clear in the
// other, and every third commit has a wrong count.
void case_pose_after_commit(Context& ctx) {
  ctx.start();
  vcc::Frame      frame = default_frame();
  vcc::MapBuilder occupied, empty;
  for (int bx = 30; bx < 33; ++bx) {
    occupied.allocate_brick(bx, 30, 30);
    empty.allocate_brick(bx, 30, 30);
  }
  occupied.set_voxel(8 * 31 + 3, 8 * 30 + 5, 8 * 30 + 2);
  vcc::Map built[2] = {occupied.build(), empty.build()};
  Boxes    boxes    = idle_boxes(frame);
  boxes[1]          = brick_box(frame, 31, 30, 30);
  boxes[6]          = random_box(ctx.random, frame, 30, 33);
  ctx.check((model_hits(built[0], frame, boxes) & 2) && !(model_hits(built[1], frame, boxes) & 2),
            "probe box does not tell the two maps apart, case not set up");

  uint32_t sequence = 0;
  int      valid_rounds = 0;
  for (int round = 0; round < 9; ++round) {
    const vcc::Map& map     = built[round % 2];
    uint8_t         number  = static_cast<uint8_t>(3 + round);
    bool            bad     = round % 3 == 2;
    std::vector<LoadPacket> stream = load_stream(map, number, frame, 1 + round % 4);
    if (bad) stream.back().words[1] += 1;
    boxes[6] = random_box(ctx.random, frame, 30, 33);

    for (size_t index = 0; index < stream.size(); ++index) {
      ctx.host().send(stream[index].words);
      if (index == 1) ctx.pose(round % 3 ? number : kMapA, sequence++, boxes);
      if (index + 2 == stream.size()) ctx.pose(number, sequence++, boxes);
    }
    uint32_t after = sequence;
    ctx.pose(number, sequence++, boxes);
    ctx.wait("load and poses, round " + std::to_string(round));

    uint32_t result = ctx.host().pose_results[after];
    uint32_t want   = bad ? 0xFF : model_hits(map, frame, boxes);
    ctx.check((result & 0xFF) == want && ((result >> 24 & vcc::REASON_INVALID) != 0) == bad,
              "pose right after MAP_COMMIT in round " + std::to_string(round) + " gave " + hex(result) +
                  ", expected hits " + hex(want) + (bad ? " and map not valid" : " against the new map"));
    valid_rounds += !bad;
  }
  ctx.note(std::to_string(valid_rounds) + " commits with status OK and " + std::to_string(9 - valid_rounds) +
           " with BAD_COUNT, each followed at once by a pose");
}

// ----------------------------------------------------------------------------
// 5.3: LOAD_BEGIN while a load is open
// ----------------------------------------------------------------------------

// The first load writes every brick of the first map and part of its nodes,
// in a frame shifted by 8 voxels. The second LOAD_BEGIN restarts the load in
// the default frame, and only the bricks that differ in the second map are
// sent again. Bricks not sent again keep the first map's words.
void case_load_restart(Context& ctx) {
  ctx.start();
  vcc::Frame      frame   = default_frame();
  vcc::Frame      shifted = shifted_frame(frame, 0.4, 0, 0);
  vcc::MapBuilder first, second;
  const int       bricks[4][3] = {{26, 30, 30}, {30, 30, 30}, {34, 30, 30}, {38, 30, 30}};
  for (const auto& brick : bricks) {
    first.allocate_brick(brick[0], brick[1], brick[2]);
    second.allocate_brick(brick[0], brick[1], brick[2]);
  }

  // Bricks 0 and 2 occupied in the first map only, 1 and 3 in the second
  std::uniform_int_distribution<int> voxel(0, 7);
  for (int index = 0; index < 4; ++index) {
    vcc::MapBuilder& owner = index % 2 ? second : first;
    owner.set_voxel(8 * bricks[index][0] + voxel(ctx.random), 8 * bricks[index][1] + voxel(ctx.random),
                    8 * bricks[index][2] + voxel(ctx.random));
  }
  vcc::Map map_first = first.build(), map_second = second.build();
  Boxes    boxes     = idle_boxes(frame);
  for (int index = 0; index < 4; ++index)
    boxes[index] = brick_box(frame, bricks[index][0], bricks[index][1], bricks[index][2]);

  // Old load up to part of its nodes, with reads of the counts
  std::vector<LoadPacket> old_stream = load_stream(map_first, kMapA, shifted, 3);
  for (size_t index = 0; index + 2 < old_stream.size(); ++index) ctx.host().send(old_stream[index].words);
  for (uint32_t address : {vcc::REG_BRICKS_LOADED, vcc::REG_NODES_LOADED, vcc::REG_STATUS, vcc::REG_MAP_ORIGIN_X})
    ctx.host().send(vcc::reg_read_packet(address));

  // Restart: counts, map number and frame of the new load, then the bricks
  // that differ, every node and a commit counting only this load
  ctx.host().send(vcc::load_begin_packet(kMapB, frame));
  for (uint32_t address : {vcc::REG_BRICKS_LOADED, vcc::REG_NODES_LOADED, vcc::REG_STATUS, vcc::REG_MAP_ORIGIN_X})
    ctx.host().send(vcc::reg_read_packet(address));
  uint32_t resent = 0;
  for (int index = 1; index < 4; index += 2) {
    int brick = second.brick_index(bricks[index][0], bricks[index][1], bricks[index][2]);
    ctx.host().send(brick_packet(brick, map_second.brick_data(brick)));
    ++resent;
  }
  ctx.host().send(nodes_packet(map_second, 0, map_second.node_count));
  ctx.host().send(vcc::reg_read_packet(vcc::REG_BRICKS_LOADED));
  ctx.host().send(commit_packet(resent, map_second.node_count));
  ctx.pose(kMapB, 1, boxes);
  ctx.pose(kMapA, 2, boxes);
  ctx.wait("load restarted while open");

  // Every brick occupied in one of the two maps must hit
  uint32_t result = ctx.host().pose_results[1];
  ctx.check((result & 0x0F) == 0x0F, "pose over the bricks of both loads gave " + hex(result) +
                                         ", expected bricks 0 and 2 kept from the first load");
  ctx.check((model_hits(map_second, frame, boxes) & 0x0F) == 0x0A,
            "second map alone does not leave bricks 0 and 2 clear, case not set up");
}

// ----------------------------------------------------------------------------
// 5.3: repeated bricks and nodes
// ----------------------------------------------------------------------------

// Brick k is sent full and then empty, brick j empty and then full under
// index j + 2,048, and the leaf parent of brick m first as an empty node and
// then as built. The counts include every repeat. A second load commits the
// counts without the repeats and must fail.
void case_repeated_map_words(Context& ctx) {
  ctx.start();
  vcc::Frame      frame = default_frame();
  vcc::MapBuilder full, bare;
  const int       bricks[3][3] = {{20, 36, 30}, {28, 36, 30}, {36, 36, 30}};
  for (const auto& brick : bricks) {
    bare.allocate_brick(brick[0], brick[1], brick[2]);
    for (int z = 0; z < 8; z += 3) full.set_voxel(8 * brick[0] + 4, 8 * brick[1] + 4, 8 * brick[2] + z);
  }
  vcc::Map map_full = full.build(), map_bare = bare.build();
  int      brick_k = full.brick_index(bricks[0][0], bricks[0][1], bricks[0][2]);
  int      brick_j = full.brick_index(bricks[1][0], bricks[1][1], bricks[1][2]);
  int      parent  = leaf_parent_node(map_full, bricks[2][0], bricks[2][1], bricks[2][2]);
  ctx.check(brick_k >= 0 && brick_j >= 0 && parent > 0 && map_full.node_count == map_bare.node_count,
            "bricks or leaf parent not found, case not set up");
  if (ctx.failures().any()) return;

  Boxes boxes = idle_boxes(frame);
  for (int index = 0; index < 3; ++index) boxes[index] = brick_box(frame, bricks[index][0], bricks[index][1], bricks[index][2]);

  for (int round = 0; round < 2; ++round) {
    bool     counted = round == 0;
    uint32_t number  = 4 + round;
    ctx.host().send(vcc::load_begin_packet(number, frame));
    uint32_t brick_packets = 0, node_payloads = 0;
    auto brick = [&](uint32_t index, const vcc::Map& map, int source) {
      ctx.host().send(brick_packet(index, map.brick_data(source)));
      ++brick_packets;
    };
    for (int index = 0; index < map_full.brick_count; ++index) brick(index, map_full, index);
    brick(brick_k, map_bare, brick_k);
    brick(brick_j, map_bare, brick_j);
    brick(brick_j + vcc::BRICKS, map_full, brick_j);

    // Leaf parent first with no children, then the built tree over it
    std::vector<uint32_t> stale = {header(vcc::OP_MAP_NODES, 0, 2), static_cast<uint32_t>(parent),
                                   vcc::node_payload(0, 0, true)};
    ctx.host().send(stale);
    ctx.host().send(nodes_packet(map_full, 0, map_full.node_count));
    node_payloads += 1 + map_full.node_count;
    std::vector<uint32_t> again = nodes_packet(map_full, parent, 1);
    again[1] += vcc::NODES;
    ctx.host().send(again);
    node_payloads += 1;

    ctx.host().send(vcc::reg_read_packet(vcc::REG_BRICKS_LOADED));
    ctx.host().send(vcc::reg_read_packet(vcc::REG_NODES_LOADED));
    uint32_t distinct_bricks = map_full.brick_count, distinct_nodes = map_full.node_count;
    ctx.host().send(counted ? commit_packet(brick_packets, node_payloads) : commit_packet(distinct_bricks, distinct_nodes));
    ctx.pose(number, round, boxes);
    ctx.wait("load with repeated bricks and nodes, round " + std::to_string(round));
    uint32_t result = ctx.host().pose_results[round];
    if (counted)
      ctx.check((result & 0x07) == 0x06, "pose after repeated words gave " + hex(result) +
                                             ", expected brick k clear and bricks j and m hit");
    else
      ctx.check((result >> 24 & vcc::REASON_INVALID) != 0,
                "commit without the repeats was taken, pose gave " + hex(result));
  }
}

// ----------------------------------------------------------------------------
// 5.3 and 5.6: slices of a MAP_BRICK cut short
// ----------------------------------------------------------------------------

// A brick every slice of which holds one voxel, loaded as map A, is
// overwritten by an empty brick whose packet is cut after some slices. The
// next load leaves the brick out, so the pose over its slices shows which
// were written. The slices that reached the loader must read empty and the
// rest as before.
struct CutBrick {
  vcc::Frame      frame = default_frame();
  vcc::MapBuilder old_map, new_map;
  int             index  = -1;
  int             slices = 0;     // slices sent whole
  size_t          sent   = 0;     // words of the packet sent
  std::vector<uint32_t> packet;
};

const int kCutBrick[3] = {30, 30, 30};

void prepare_cut_brick(Context& ctx, CutBrick& cut) {
  for (int bx = 29; bx < 32; ++bx) {
    cut.old_map.allocate_brick(bx, 30, 30);
    cut.new_map.allocate_brick(bx, 30, 30);
  }
  for (int z = 0; z < 8; ++z)
    cut.old_map.set_voxel(8 * kCutBrick[0] + (z * 3) % 8, 8 * kCutBrick[1] + (z * 5) % 8, 8 * kCutBrick[2] + z);
  cut.old_map.build();
  cut.index  = cut.old_map.brick_index(kCutBrick[0], kCutBrick[1], kCutBrick[2]);
  cut.slices = std::uniform_int_distribution<int>(1, 7)(ctx.random);
  cut.sent   = 2 + 2 * cut.slices + std::uniform_int_distribution<int>(0, 1)(ctx.random);
  cut.packet = brick_packet(cut.index, cut.new_map.build().brick_data(cut.index));
  ctx.load(cut.old_map, kMapA, cut.frame);
}

// The memories as they must stand are given to the model, then every brick
// but the cut one is loaded again and the slices are probed
void probe_cut_brick(Context& ctx, CutBrick& cut) {
  vcc::Map                     old_built = cut.old_map.build();
  vcc::Map                     new_built = cut.new_map.build();
  std::array<uint64_t, 8>      mixed     = old_built.brick_data(cut.index);
  for (int slice = 0; slice < cut.slices; ++slice) mixed[slice] = new_built.brick_data(cut.index)[slice];
  vcc::Map memories = old_built;
  memories.write_brick(cut.index, mixed);
  ctx.checker().run(vcc::map_load_packets(memories, kMapA, cut.frame));

  ctx.host().send(vcc::load_begin_packet(kMapB, cut.frame));
  for (int brick = 0; brick < new_built.brick_count; ++brick)
    if (brick != cut.index) ctx.host().send(brick_packet(brick, new_built.brick_data(brick)));
  ctx.host().send(nodes_packet(new_built, 0, new_built.node_count));
  ctx.host().send(commit_packet(new_built.brick_count - 1, new_built.node_count));
  ctx.pose(kMapB, 50, slice_boxes(cut.frame, kCutBrick[0], kCutBrick[1], kCutBrick[2]));
  ctx.wait("poses over the slices of the cut brick");

  uint32_t result = ctx.host().pose_results[50] & 0xFF;
  uint32_t want   = (0xFFu << cut.slices) & 0xFF;
  ctx.check(result == want, "slices of the cut brick read as " + hex(result) + ", expected " + hex(want) + " with " +
                                std::to_string(cut.slices) + " slices written before the cut");
  ctx.note("brick " + std::to_string(cut.index) + " cut after " + std::to_string(cut.sent) + " words, " +
           std::to_string(cut.slices) + " slices whole");
}

void case_cut_brick_link_loss(Context& ctx) {
  ctx.start();
  CutBrick cut;
  prepare_cut_brick(ctx, cut);
  ctx.write(vcc::REG_PACKET_TIMEOUT, 3000);

  ctx.host().send(vcc::load_begin_packet(kMapB, cut.frame));
  ctx.wait("LOAD_BEGIN before the cut brick");
  uint64_t resets = ctx.harness().chip.resets;
  ctx.host().send_raw(std::vector<uint32_t>(cut.packet.begin(), cut.packet.begin() + cut.sent));
  bool lost = ctx.wait_chip_reset(400, resets);
  ctx.check(lost, "no link loss within 400 us of a MAP_BRICK cut short");
  if (!lost) return;
  ctx.reconnect();

  // The load is closed with the map not valid, and the brick is dropped
  expect_map_flags(ctx, 0, "after the link loss");
  uint32_t dropped = ctx.read(vcc::REG_PACKETS_DROPPED);
  ctx.check(dropped == 1, "PACKETS_DROPPED is " + std::to_string(dropped) + " after one cut brick");
  probe_cut_brick(ctx, cut);
}

void case_cut_brick_core_reset(Context& ctx) {
  ctx.start();
  CutBrick cut;
  prepare_cut_brick(ctx, cut);
  ctx.host().send(vcc::load_begin_packet(kMapB, cut.frame));
  ctx.wait("LOAD_BEGIN before the cut brick");

  Expectation in_reset;
  in_reset.what = describe_packet(cut.packet, 3) + " cut by a core reset";
  in_reset.alternatives.push_back({{header(vcc::OP_MAP_BRICK, vcc::ST_IN_RESET, 0)}, {0}});
  ctx.host().expect(in_reset);
  uint64_t accepted = core_probe.accepts;
  ctx.host().send_raw(std::vector<uint32_t>(cut.packet.begin(), cut.packet.begin() + cut.sent));
  bool taken = ctx.harness().run_until([&] { return core_probe.accepts >= accepted + cut.sent; }, 100000);
  ctx.check(taken, "core did not take the first " + std::to_string(cut.sent) + " words of the brick");

  // The last slice's write is under way for at most a few core cycles
  ctx.harness().run_ns(std::uniform_real_distribution<double>(200, 600)(ctx.random));
  ctx.harness().reset_domain("core", true);
  ctx.harness().run_ns(1000);
  ctx.host().send_raw(std::vector<uint32_t>(cut.packet.begin() + cut.sent, cut.packet.end()));
  ctx.harness().run_ns(1500);
  ctx.harness().reset_domain("core", false);
  ctx.harness().wait_core_release();
  ctx.checker().reset();
  ctx.wait("cut brick answered in reset");

  // The bridge passes requests again a few host cycles after the release
  ctx.harness().run_ns(1000);
  ctx.read(vcc::REG_STATUS);

  // The reset leaves every margin at 0xC00, which would cover every slice
  write_margins(ctx, 0);
  probe_cut_brick(ctx, cut);
}

// ----------------------------------------------------------------------------
// 5.4: INJECT against the next access
// ----------------------------------------------------------------------------

// Eight empty bricks, each under its own leaf parent. Double flips go into
// the last slice of a brick, followed at once by a read or a new write of
// INJECT, and into the first node of a packet whose second node must stay
// clean. The model applies every flip to the word the specification names,
// and the pose result shows which words were flipped.
void case_inject_next_access(Context& ctx) {
  ctx.start();
  vcc::Frame      frame = default_frame();
  vcc::MapBuilder builder;
  std::array<std::array<int, 3>, 8> places;
  for (int region = 0; region < 8; ++region) {
    places[region] = {18 + 6 * (region % 4), 18 + 6 * (region / 4), 26};
    builder.allocate_brick(places[region][0], places[region][1], places[region][2]);
  }
  vcc::Map map = builder.build();

  // Regions in the order of their leaf parents, which are consecutive
  std::array<int, 8> parent;
  for (int region = 0; region < 8; ++region)
    parent[region] = leaf_parent_node(map, places[region][0], places[region][1], places[region][2]);
  std::array<int, 8> order = {0, 1, 2, 3, 4, 5, 6, 7};
  std::sort(order.begin(), order.end(), [&](int a, int b) { return parent[a] < parent[b]; });
  int first_parent = parent[order[0]];
  ctx.check(parent[order[7]] == first_parent + 7 && first_parent + 8 == map.node_count && first_parent <= 64,
            "leaf parents not the last eight nodes, case not set up");
  if (ctx.failures().any()) return;

  std::uniform_int_distribution<int> brick_bit(0, 71), node_bit(0, 35);
  auto flip = [&](bool node, int slice) {
    std::uniform_int_distribution<int>& pick = node ? node_bit : brick_bit;
    int first = pick(ctx.random), second = first;
    while (second == first) second = pick(ctx.random);
    return vcc::inject_value(node, first, second, slice);
  };
  auto brick_of_region = [&](int rank) {
    const auto& place = places[order[rank]];
    return builder.brick_index(place[0], place[1], place[2]);
  };
  std::vector<int> flipped_bricks;
  std::vector<bool> brick_sent(map.brick_count, false);
  auto send_brick = [&](int brick) {
    ctx.host().send(brick_packet(brick, map.brick_data(brick)));
    brick_sent[brick] = true;
  };

  // Bricks under leaf parents 4 to 7: a flipped then clean after a read,
  // c flipped and d flipped by a write right after c
  HostDriver& host = ctx.host();
  host.send(vcc::load_begin_packet(kMapA, frame));
  host.send(vcc::reg_write_packet(vcc::REG_INJECT, flip(false, 7)));
  send_brick(brick_of_region(4));
  host.send(vcc::reg_read_packet(vcc::REG_INJECT));
  send_brick(brick_of_region(5));
  host.send(vcc::reg_write_packet(vcc::REG_INJECT, flip(false, 7)));
  send_brick(brick_of_region(6));
  host.send(vcc::reg_write_packet(vcc::REG_INJECT, flip(false, std::uniform_int_distribution<int>(0, 7)(ctx.random))));
  send_brick(brick_of_region(7));
  host.send(vcc::reg_read_packet(vcc::REG_INJECT));
  for (int brick = 0; brick < map.brick_count; ++brick)
    if (!brick_sent[brick]) send_brick(brick);

  // Leaf parents 0 to 3: 0 flipped and 1 clean in one packet, 2 flipped by a
  // write after a read, 3 clean
  host.send(nodes_packet(map, 0, first_parent));
  host.send(vcc::reg_write_packet(vcc::REG_INJECT, flip(true, 0)));
  host.send(nodes_packet(map, first_parent, 2));
  host.send(vcc::reg_read_packet(vcc::REG_INJECT));
  host.send(vcc::reg_write_packet(vcc::REG_INJECT, flip(true, 0)));
  host.send(nodes_packet(map, first_parent + 2, 1));
  host.send(vcc::reg_read_packet(vcc::REG_INJECT));
  host.send(nodes_packet(map, first_parent + 3, 5));
  host.send(commit_packet(map.brick_count, map.node_count));

  Boxes boxes;
  for (int rank = 0; rank < 8; ++rank) boxes[rank] = brick_box(frame, places[order[rank]][0], places[order[rank]][1], places[order[rank]][2]);
  ctx.pose(kMapA, 1, boxes);
  ctx.wait("load with injections next to other accesses");

  // Errors on exactly the flipped words
  uint32_t result = host.pose_results[1];
  ctx.check((result & 0xFF) == 0xD5 && (result >> 8 & 0xFF) == 0xD5 && (result >> 24 & vcc::REASON_DATA),
            "pose over the injected words gave " + hex(result) + ", expected errors on leaf parents 0 and 2 and "
            "on the bricks under 4, 6 and 7");
}

// ----------------------------------------------------------------------------
// 5.5: pattern and mask written one at a time
// ----------------------------------------------------------------------------

// Armed with a pattern that no record can match (bank 7 code 6), the host
// writes a new pattern, reads it back and writes the new mask. With no pose
// running every record is zero, so the new pattern matches under the old
// mask from the cycle in which it takes effect. The trigger record must come
// from a cycle before the mask write had even reached the core.
void case_pattern_then_mask(Context& ctx) {
  Workload work;
  start_with_trace(ctx, work);
  ctx.wait("poses of the workload");
  ctx.harness().run_ns(2000);

  const uint32_t old_mask = 0x00E00000, old_pattern = 0x00C00000;
  const uint32_t new_pattern = 0, new_mask = 0xFFFFFFFF;
  uint32_t       post_count = random_between(ctx, 16, 200);
  write_register(ctx, kTraceMask, old_mask);
  write_register(ctx, kTracePattern, old_pattern);
  arm(ctx, kEnablePattern, post_count);
  ctx.harness().run_ns(random_between(ctx, 1000, 4000));
  Status before = read_status(ctx);
  ctx.check(before.state == kArmed, "old pattern fired or capture not armed, state " + std::to_string(before.state));

  // Core cycles at which the pattern write began and the mask write ended
  uint64_t accepted = core_probe.accepts;
  send_write_register(ctx, kTracePattern, new_pattern);
  Expectation readback;
  readback.what = "TRACE_PATTERN read between the two writes";
  readback.alternatives.push_back({{header(vcc::OP_REG_READ, vcc::ST_OK, 1), new_pattern}, {0, 0}});
  ctx.host().expect(readback);
  ctx.host().send_raw(vcc::reg_read_packet(kTracePattern));
  send_write_register(ctx, kTraceMask, new_mask);
  uint64_t pattern_start = 0, mask_end = 0;
  ctx.harness().run_until(
      [&] {
        ctx.host().poll();
        if (!pattern_start && core_probe.accepts > accepted) pattern_start = core_probe.cycles;
        if (!mask_end && core_probe.accepts >= accepted + 8) mask_end = core_probe.cycles;
        return mask_end && ctx.host().outstanding() == 0;
      },
      200000);
  ctx.check(mask_end != 0, "the three requests were not all taken");
  if (!wait_state(ctx, kStopped, 400)) return;
  Capture capture = check_stopped(ctx, kSourcePattern, true, post_count);
  if (!capture.triggered) return;

  // The record of core cycle t is offered in cycle t + 2
  uint64_t record_cycle = trace_probe.offers[capture.trigger].cycle - 2;
  uint32_t record       = static_cast<uint32_t>(trace_probe.offers[capture.trigger].entry);
  ctx.note("pattern write began at core cycle " + std::to_string(pattern_start) + ", mask write ended at " +
           std::to_string(mask_end) + ", trigger record of cycle " + std::to_string(record_cycle));
  ctx.check(record_cycle > pattern_start, "trigger record from before the new pattern was sent");
  ctx.check(record_cycle < mask_end, "trigger record from core cycle " + std::to_string(record_cycle) +
                                         ", not before the mask write ended at " + std::to_string(mask_end));
  ctx.check((record & old_mask) == new_pattern, "trigger record " + hex(record) + " does not match the new pattern");
  read_back(ctx, 0, trace_probe.buffer.write_address);
}

// ----------------------------------------------------------------------------
// 5.5: TRACE_READ right after a stop
// ----------------------------------------------------------------------------

// The read is sent behind the stop without waiting. It may be answered
// ABORTED with filler, or OK with the records as written, never records
// that the SDRAM did not yet hold.
void case_read_after_stop(Context& ctx) {
  Workload work;
  start_with_trace(ctx, work);
  auto aborted = std::make_shared<int>(0);
  auto ok      = std::make_shared<int>(0);
  for (int round = 0; round < 4; ++round) {
    arm(ctx, 0, 0);
    send_poses(ctx, work, 2);
    ctx.harness().run_ns(random_between(ctx, 2000, 8000));

    uint32_t written = trace_probe.buffer.write_address;
    uint32_t first   = written > 128 ? written - 128 : 0;
    uint32_t count   = 256;
    send_write_register(ctx, kTraceControl, kStop);
    Expectation expectation;
    expectation.what = "right after a stop";
    expectation.rule = [first, count, aborted, ok](const std::vector<uint32_t>& packet, std::string& reason) {
      if (filled(vcc::ST_ABORTED, count).matches(packet)) {
        ++*aborted;
        return true;
      }
      vcc::Response records = from_buffer(first, count);
      if (packet.size() == 1 + count && packet[0] == records.words[0]) {
        if (records.matches(packet)) {
          ++*ok;
          return true;
        }
        reason = "OK with records that differ from the buffer";
      }
      return false;
    };
    send_trace_read(ctx, first, count, expectation);
    ctx.wait("stop and read, round " + std::to_string(round));

    if (!wait_state(ctx, kStopped, 400)) return;
    check_stopped(ctx, 0, false, 0);
    uint32_t end = trace_probe.buffer.write_address;
    read_back(ctx, end > 300 ? end - 300 : 0, std::min<uint32_t>(end, 300));
  }
  ctx.note(std::to_string(*aborted) + " reads right after the stop answered ABORTED, " + std::to_string(*ok) + " OK");
  ctx.check(*aborted > 0, "no read right after a stop was answered ABORTED, the race was not reached");
}

// ----------------------------------------------------------------------------
// 5.6: a core reset and a link loss together
// ----------------------------------------------------------------------------

enum class Order { together, reset_first, loss_first };

const char* order_name(Order order) {
  switch (order) {
    case Order::together:    return "together";
    case Order::reset_first: return "core reset first";
    default:                 return "link loss first";
  }
}

// Poses and reads in flight, then both events. Answers that come before the
// link loss are free, every later one is lost, and the SYNC response must be
// the first word after the sync run.
void reset_and_loss(Context& ctx, const vcc::MapBuilder& builder, Order order) {
  vcc::Frame frame = default_frame();
  ctx.load(builder, kMapA, frame);
  ctx.write(vcc::REG_DRAIN_TIMEOUT, 654321);
  ctx.write(vcc::REG_INJECT, 0x00050102);
  HostDriver& host   = ctx.host();
  BridgeChip& chip   = ctx.harness().chip;
  uint64_t    resets = chip.resets;
  for (uint32_t sequence = 0; sequence < 10; ++sequence) {
    for (const std::vector<uint32_t>& packet :
         {vcc::pose_packet(kMapA, sequence, random_boxes(ctx.random, frame, 28, 36)),
          vcc::reg_read_packet(vcc::REG_DRAIN_TIMEOUT)}) {
      host.expect(any_answer(packet));
      host.send_raw(packet);
    }
  }
  ctx.harness().run_ns(random_between(ctx, 500, 3000));

  double gap = order == Order::together ? 0 : random_between(ctx, 0, 2000);
  if (order == Order::together) {
    ctx.harness().stop_host_clock();
    ctx.harness().reset_domain("core", true);
  } else if (order == Order::reset_first) {
    ctx.harness().reset_domain("core", true);
    ctx.harness().run_ns(gap);
    ctx.harness().stop_host_clock();
  } else {
    ctx.harness().stop_host_clock();
    ctx.harness().run_ns(gap);
    ctx.harness().reset_domain("core", true);
  }
  ctx.harness().run_ns(2000);
  ctx.harness().reset_domain("core", false);
  ctx.checker().reset();
  ctx.harness().run_ns(8000);
  ctx.harness().start_host_clock();
  bool lost = ctx.wait_chip_reset(100, resets);
  ctx.check(lost, std::string("no link loss with the ") + order_name(order));
  if (!lost) return;
  ctx.reconnect();

  // Registers as after the core reset, LINK_LOSSES as the order fell
  for (uint32_t address = 0; address < vcc::REG_COUNT; ++address) host.send(vcc::reg_read_packet(address));
  ctx.wait("registers after the reset and the loss");
  uint32_t losses = ctx.read(vcc::REG_LINK_LOSSES);
  ctx.check(losses <= 1, "LINK_LOSSES is " + std::to_string(losses) + " after one loss and a core reset");
  ctx.check(chip.resets == resets + 1, "link lost more than once");
  ctx.note(std::string(order_name(order)) + ", " + std::to_string(static_cast<int>(gap)) +
           " ns apart, LINK_LOSSES " + std::to_string(losses));

  // Normal service once the map is loaded again
  ctx.load(builder, kMapA, frame);
  for (uint32_t sequence = 100; sequence < 104; ++sequence)
    ctx.pose(kMapA, sequence, random_boxes(ctx.random, frame, 28, 36));
  ctx.wait("poses after the reset and the loss");
}

void case_core_reset_link_loss(Context& ctx) {
  ctx.start();
  vcc::MapBuilder builder = random_map(ctx.random, 4, 0.02, 28, 36);
  for (Order order : {Order::together, Order::reset_first, Order::loss_first, Order::together})
    reset_and_loss(ctx, builder, order);
}

}  // namespace

std::vector<CaseInfo> interface_cases() {
  return {
      {"contend_pose_after_commit", "interface 5.3, pose after MAP_COMMIT", "ci", case_pose_after_commit},
      {"contend_load_restart", "interface 5.3, LOAD_BEGIN during a load", "ci", case_load_restart},
      {"contend_repeated_map_words", "interface 5.3, repeated bricks and nodes", "ci", case_repeated_map_words},
      {"contend_cut_brick_link_loss", "interface 5.3, brick cut by a link loss", "ci", case_cut_brick_link_loss},
      {"contend_cut_brick_core_reset", "interface 5.3, brick cut by a core reset", "ci", case_cut_brick_core_reset},
      {"contend_inject_next_access", "interface 5.4, INJECT clear", "ci", case_inject_next_access},
      {"contend_pattern_then_mask", "interface 5.5, pattern and mask", "ci", case_pattern_then_mask},
      {"contend_read_after_stop", "interface 5.5, TRACE_READ after a stop", "ci", case_read_after_stop},
      {"contend_core_reset_link_loss", "interface 5.6, core reset and link loss", "ci", case_core_reset_link_loss},
  };
}
