// ----------------------------------------------------------------------------
// margin_cases.cpp: per-link inflation margin cases
// ----------------------------------------------------------------------------
#include <algorithm>
#include <cstdio>
#include <stdexcept>

#include "scenario.h"

namespace {

using vcc::header;

constexpr uint8_t kMap = 1;

// Specification values, typed in so that the cases do not take them from the
// model they check
constexpr int64_t  kCap        = 3072;   // 12 voxels in Q.8
constexpr int64_t  kOversize   = 3080;
constexpr int64_t  kErrorBound = 4;
constexpr uint32_t kVersion    = 0x00010001;
constexpr uint32_t kReset      = 0xC00;
constexpr uint32_t kVoxel      = 256;

uint32_t margin_address(int link) { return vcc::REG_LINK_MARGIN0 + static_cast<uint32_t>(link); }

int64_t floor_div(int64_t a, int64_t b) {
  int64_t q = a / b;
  return (a % b != 0 && ((a < 0) != (b < 0))) ? q - 1 : q;
}

int64_t ceil_div(int64_t a, int64_t b) { return -floor_div(-a, b); }

int64_t record_half(uint16_t half, uint32_t inv_pitch) {
  return ceil_div(int64_t(half) * inv_pitch, int64_t(1) << 14);
}

int64_t inflated_half(int64_t record, uint32_t margin) {
  int64_t m = margin & 0xFFF;
  return record < kCap ? record + std::min(m, kCap - record) : record;
}

// ----------------------------------------------------------------------------
// Probes
// ----------------------------------------------------------------------------

// A box and the one occupied voxel placed for it, with the outcome worked
// out by hand
struct Probe {
  vcc::BoxRecord     box;
  uint32_t           margin = 0;   // bound margin
  std::array<int, 3> voxel{};
  bool               hit      = false;
  bool               oversize = false;
  bool               occupied = true;    // voxel set in the map
};

// Slot centres 32 voxels apart, so that no box reaches another's voxel
std::array<int, 3> slot_voxel(int slot) {
  return {80 + 32 * (slot % 12), 80 + 32 * (slot / 12 % 12), 80 + 32 * (slot / 144)};
}

// An unrotated box whose transformed centre is exactly centre (Q.8). The
// record centre is rounded up, so the transform's floor gives centre back.
vcc::BoxRecord unrotated_box(const vcc::Frame& frame, const std::array<int64_t, 3>& centre,
                             uint16_t half, uint8_t link) {
  vcc::BoxRecord box;
  for (int k = 0; k < 3; ++k) {
    box.centre[k]      = frame.origin[k] + static_cast<int32_t>(ceil_div(centre[k] << 18, frame.inv_pitch));
    box.half[k]        = half;
    box.rotation[k][k] = 16384;
  }
  box.link = link;
  return box;
}

// For an unrotated box the tested voxels on each axis run from
// floor((c - h - e) / 256) to floor((c + h + e) / 256), because the slabs
// are no narrower than the AABB. The box is moved along the axis so that the
// voxel next to its face on that side is the last one tested (inside) or the
// first one not tested (outside).
Probe edge_probe(const vcc::Frame& frame, int slot, uint16_t half, uint8_t link, uint32_t margin,
                 int axis, int side, bool inside) {
  Probe probe;
  probe.margin   = margin;
  probe.voxel    = slot_voxel(slot);
  int64_t record = record_half(half, frame.inv_pitch);
  int64_t h      = inflated_half(record, margin);
  probe.oversize = record > kOversize;
  probe.hit      = inside || probe.oversize;

  std::array<int64_t, 3> centre;
  for (int k = 0; k < 3; ++k) centre[k] = kVoxel * probe.voxel[k] + 128;
  if (side > 0) {
    int64_t voxel = floor_div(centre[axis] + h + kErrorBound, kVoxel) + 1;
    centre[axis]  = kVoxel * voxel - h - kErrorBound - (inside ? 0 : 1);
    probe.voxel[axis] = static_cast<int>(voxel);
  } else {
    int64_t voxel = floor_div(centre[axis] - h - kErrorBound, kVoxel) - 1;
    centre[axis]  = kVoxel * (voxel + 1) + h + kErrorBound - (inside ? 1 : 0);
    probe.voxel[axis] = static_cast<int>(voxel);
  }
  probe.box = unrotated_box(frame, centre, half, link);
  return probe;
}

// A voxel whose near face is exactly 1.5 voxels beyond the face of an
// unrotated box of about three voxels' half extent. Centre and half extent
// are exact in Q.8, so the distance holds without rounding. The voxel must
// be hit when the added margin d reaches it (d >= 384, touching counts), and
// is clear by the error bound when d + e < 384.
Probe graze_probe(const vcc::Frame& frame, int slot, uint8_t link, uint32_t margin, int axis, int side) {
  Probe    probe;
  uint32_t pitch = frame.inv_pitch;
  uint16_t half  = static_cast<uint16_t>((3 * kVoxel << 14) / pitch);
  while ((int64_t(half) * pitch) % (1 << 14) != 0) ++half;
  int64_t q = (int64_t(half) * pitch) >> 14;
  int64_t d = inflated_half(q, margin) - q;

  probe.margin = margin;
  probe.voxel  = slot_voxel(slot);
  std::array<int64_t, 3> centre;
  for (int k = 0; k < 3; ++k) centre[k] = kVoxel * probe.voxel[k] + 128;
  int64_t voxel = probe.voxel[axis] + side * 5;
  while (true) {
    int64_t face = side > 0 ? kVoxel * voxel : kVoxel * (voxel + 1);
    centre[axis] = face - side * (384 + q);
    if ((centre[axis] << 18) % pitch == 0) break;
    voxel += side;
  }
  probe.voxel[axis] = static_cast<int>(voxel);
  probe.box         = unrotated_box(frame, centre, half, link);
  probe.hit         = d >= 384;
  if (d < 384 && d + kErrorBound >= 384) throw std::logic_error("graze margin between hit and clear");
  return probe;
}

// Idle box at a slot of its own, clear under any margin
Probe clear_probe(const vcc::Frame& frame, int slot) {
  Probe probe;
  probe.voxel = slot_voxel(slot);
  std::array<int64_t, 3> centre;
  for (int k = 0; k < 3; ++k) centre[k] = kVoxel * probe.voxel[k] + 128;
  probe.box      = unrotated_box(frame, centre, 200, 0);
  probe.occupied = false;
  return probe;
}

vcc::MapBuilder probe_map(const std::vector<Probe>& probes) {
  vcc::MapBuilder builder;
  for (const Probe& probe : probes)
    if (probe.occupied) builder.set_voxel(probe.voxel[0], probe.voxel[1], probe.voxel[2]);
  return builder;
}

// Result word worked out by hand: hit 7:0, error 15:8, map 23:16, reason 28:24
uint32_t expected_result(const std::vector<Probe>& pose) {
  uint32_t result = uint32_t(kMap) << 16;
  for (size_t box = 0; box < pose.size(); ++box) {
    if (pose[box].hit) result |= 1u << box;
    if (pose[box].oversize) result |= (1u << (8 + box)) | (uint32_t(vcc::REASON_OVERSIZE) << 24);
  }
  return result;
}

// Model transform and coverage against the hand values
void check_probe_model(Context& ctx, const vcc::Frame& frame, const Probe& probe, int64_t q) {
  vcc::Transform transform = vcc::rasterize_box(frame, probe.box, probe.margin);
  int64_t        h         = inflated_half(q, probe.margin);
  for (int k = 0; k < 3; ++k) {
    ctx.check(transform.record_h[k] == q, "model record half extent " + std::to_string(transform.record_h[k]) +
                                              ", expected " + std::to_string(q));
    ctx.check(transform.h[k] == h, "model inflated half extent " + std::to_string(transform.h[k]) + " for q " +
                                       std::to_string(q) + " and margin " + hex(probe.margin) +
                                       ", expected " + std::to_string(h));
  }
  ctx.check(transform.oversize == probe.oversize, "model oversize flag wrong for q " + std::to_string(q));
  if (!probe.oversize)
    ctx.check(vcc::voxel_covered(transform, probe.voxel[0], probe.voxel[1], probe.voxel[2]) == probe.hit,
              "model covers the voxel of a probe with q " + std::to_string(q) + " and margin " +
                  hex(probe.margin) + " against the hand result");
}

// Probes eight to a pose, idle boxes filling the last, each pose's result
// checked against the hand result as well as the model
uint32_t send_probes(Context& ctx, const vcc::Frame& frame, const std::vector<Probe>& probes,
                     uint32_t first_sequence, int idle_slot, std::vector<std::vector<Probe>>* poses) {
  uint32_t sequence = first_sequence;
  for (size_t start = 0; start < probes.size(); start += vcc::POSE_BOXES) {
    std::vector<Probe> pose(probes.begin() + start,
                            probes.begin() + std::min(probes.size(), start + vcc::POSE_BOXES));
    while (pose.size() < vcc::POSE_BOXES) pose.push_back(clear_probe(frame, idle_slot));
    Boxes boxes;
    for (int box = 0; box < vcc::POSE_BOXES; ++box) boxes[box] = pose[box].box;
    ctx.pose(kMap, sequence++, boxes);
    poses->push_back(pose);
  }
  return sequence;
}

void check_results(Context& ctx, const std::vector<std::vector<Probe>>& poses, uint32_t first_sequence,
                   const std::string& what) {
  for (size_t index = 0; index < poses.size(); ++index) {
    uint32_t sequence = first_sequence + static_cast<uint32_t>(index);
    uint32_t want     = expected_result(poses[index]);
    auto     found    = ctx.host().pose_results.find(sequence);
    if (found == ctx.host().pose_results.end()) {
      ctx.fail(what + ": pose " + std::to_string(sequence) + " not answered");
      continue;
    }
    ctx.check(found->second == want, what + ": pose " + std::to_string(sequence) + " gave " + hex(found->second) +
                                         ", worked out by hand " + hex(want));
  }
}

void write_all(Context& ctx, const std::array<uint32_t, 8>& margins) {
  for (int link = 0; link < 8; ++link) ctx.write(margin_address(link), margins[link]);
}

std::vector<int> shuffled_slots(Context& ctx) {
  std::vector<int> slots;
  for (int slot = 0; slot < 12 * 12 * 12; ++slot) slots.push_back(slot);
  std::shuffle(slots.begin(), slots.end(), ctx.random);
  return slots;
}

int random_axis(Context& ctx) { return std::uniform_int_distribution<int>(0, 2)(ctx.random); }
int random_side(Context& ctx) { return std::uniform_int_distribution<int>(0, 1)(ctx.random) ? 1 : -1; }

// The same eight grazes on link 0, once under each margin
std::vector<std::vector<Probe>> graze_poses(Context& ctx, const vcc::Frame& frame,
                                            const std::vector<uint32_t>& margins) {
  std::vector<int>                slots = shuffled_slots(ctx);
  std::vector<std::vector<Probe>> poses(margins.size());
  for (int box = 0; box < 8; ++box) {
    int axis = random_axis(ctx), side = random_side(ctx);
    for (size_t index = 0; index < margins.size(); ++index)
      poses[index].push_back(graze_probe(frame, slots[box], 0, margins[index], axis, side));
  }
  return poses;
}

// ----------------------------------------------------------------------------
// Registers
// ----------------------------------------------------------------------------

void case_margin_registers(Context& ctx) {
  ctx.zero_margins = false;
  ctx.start();
  uint32_t version = ctx.read(vcc::REG_VERSION);
  ctx.check(version == kVersion, "VERSION reads " + hex(version));
  for (int link = 0; link < 8; ++link) {
    uint32_t value = ctx.read(margin_address(link));
    ctx.check(value == kReset, "LINK_MARGIN" + std::to_string(link) + " reads " + hex(value) + " after power-up");
  }

  // Every bit of every register alone, then with the upper bits set
  std::uniform_int_distribution<uint32_t> any;
  for (int link = 0; link < 8; ++link)
    for (int bit = 0; bit < 32; ++bit) {
      uint32_t value = 1u << bit;
      ctx.write(margin_address(link), value);
      uint32_t read = ctx.read(margin_address(link));
      ctx.check(read == (value & 0xFFF), "LINK_MARGIN" + std::to_string(link) + " written " + hex(value) +
                                             " reads " + hex(read));
    }
  for (uint32_t value : {0xFFFFFFFFu, 0xFFFFF000u, 0x00000FFFu, 0x80000C01u}) {
    int link = std::uniform_int_distribution<int>(0, 7)(ctx.random);
    ctx.write(margin_address(link), value);
    uint32_t read = ctx.read(margin_address(link));
    ctx.check(read == (value & 0xFFF), "LINK_MARGIN" + std::to_string(link) + " written " + hex(value) +
                                           " reads " + hex(read));
  }

  // Eight different values, so that no two registers share a flop
  std::array<uint32_t, 8> written;
  for (int link = 0; link < 8; ++link) {
    written[link] = any(ctx.random);
    ctx.write(margin_address(link), written[link]);
  }
  for (int link = 0; link < 8; ++link) {
    uint32_t read = ctx.read(margin_address(link));
    ctx.check(read == (written[link] & 0xFFF), "LINK_MARGIN" + std::to_string(link) + " reads " + hex(read) +
                                                   " after " + hex(written[link]) + " was written");
  }

  // Neighbours of the block
  ctx.read(vcc::REG_NODES_LOADED);
  ctx.read(0x029);
  ctx.check(ctx.host().last.size() == 2 && (ctx.host().last[0] >> 16 & 0xFF) == vcc::ST_BAD_ADDRESS,
            "0x029 not answered BAD_ADDRESS");
}

// ----------------------------------------------------------------------------
// The cap
// ----------------------------------------------------------------------------

void case_margin_cap(Context& ctx) {
  ctx.zero_margins = false;
  ctx.start();

  // A pitch a little above 16 voxels a metre, so that q is rounded up
  const uint32_t pitches[] = {16400, 16384, 16416, 16448, 17000};
  vcc::Frame     frame     = default_frame();
  frame.inv_pitch          = pitches[ctx.config.seed % 5];

  const int64_t           targets[] = {3071, 3072, 3073, 3080, 3081};
  const uint32_t          margins[] = {0, 1, 256, 0xFFF};
  std::array<uint32_t, 8> registers = {0, 1, 256, 0xFFF, 0x123, 0x800, 0xFFF, 0x005};
  write_all(ctx, registers);

  std::vector<int>   slots = shuffled_slots(ctx);
  std::vector<Probe> probes;
  std::vector<int64_t> records;
  for (int64_t q : targets) {
    uint16_t half = static_cast<uint16_t>((q << 14) / frame.inv_pitch - 2);
    while (record_half(half, frame.inv_pitch) < q) ++half;
    ctx.check(record_half(half, frame.inv_pitch) == q,
              "no half extent gives q " + std::to_string(q) + " at pitch " + std::to_string(frame.inv_pitch));
    for (int link = 0; link < 4; ++link)
      for (bool inside : {true, false}) {
        probes.push_back(edge_probe(frame, slots[probes.size()], half, static_cast<uint8_t>(link), margins[link],
                                    random_axis(ctx), random_side(ctx), inside));
        records.push_back(q);
      }
  }
  for (size_t index = 0; index < probes.size(); ++index) {
    check_probe_model(ctx, frame, probes[index], records[index]);
    ctx.check(ctx.checker().margin_for_link(probes[index].box.link) == probes[index].margin,
              "model margin for link " + std::to_string(probes[index].box.link));
  }

  ctx.load(probe_map(probes), kMap, frame);
  std::vector<std::vector<Probe>> poses;
  send_probes(ctx, frame, probes, 1, slots.back(), &poses);
  ctx.wait("poses at the cap", 4000);
  check_results(ctx, poses, 1, "cap");
  ctx.note("pitch " + std::to_string(frame.inv_pitch) + ", " + std::to_string(probes.size()) + " probes");
}

// ----------------------------------------------------------------------------
// Link select
// ----------------------------------------------------------------------------

void case_margin_links(Context& ctx) {
  ctx.zero_margins = false;
  ctx.start();
  vcc::Frame frame = default_frame();

  // Distinct margins below the cap for a two-voxel box, largest on any link
  std::array<uint32_t, 8>                 margins;
  std::uniform_int_distribution<uint32_t> pick(0, 2400);
  for (int link = 0; link < 8; ++link) {
    do margins[link] = pick(ctx.random);
    while (std::find(margins.begin(), margins.begin() + link, margins[link]) != margins.begin() + link);
    uint32_t upper = std::uniform_int_distribution<uint32_t>(0, 0xFFFFF)(ctx.random) << 12;
    ctx.write(margin_address(link), margins[link] | upper);
  }
  uint32_t largest = *std::max_element(margins.begin(), margins.end());

  std::vector<int>   slots = shuffled_slots(ctx);
  std::vector<Probe> probes;
  uint16_t           half = static_cast<uint16_t>(2 * kVoxel * 16384 / frame.inv_pitch);
  int64_t            q    = record_half(half, frame.inv_pitch);
  uint8_t            far  = static_cast<uint8_t>(std::uniform_int_distribution<int>(9, 254)(ctx.random));
  std::vector<uint8_t> links = {0, 1, 2, 3, 4, 5, 6, 7, 8, 255, far};
  for (uint8_t link : links) {
    uint32_t margin = link < 8 ? margins[link] : largest;
    ctx.check(ctx.checker().margin_for_link(link) == margin, "model margin for link " + std::to_string(link) +
                                                                 " is " + hex(ctx.checker().margin_for_link(link)) +
                                                                 ", expected " + hex(margin));
    for (bool inside : {true, false})
      probes.push_back(edge_probe(frame, slots[probes.size()], half, link, margin, random_axis(ctx),
                                  random_side(ctx), inside));
  }
  std::shuffle(probes.begin(), probes.end(), ctx.random);
  for (const Probe& probe : probes) check_probe_model(ctx, frame, probe, q);

  ctx.load(probe_map(probes), kMap, frame);
  std::vector<std::vector<Probe>> poses;
  send_probes(ctx, frame, probes, 1, slots.back(), &poses);
  ctx.wait("poses on every link", 4000);
  check_results(ctx, poses, 1, "links");
  ctx.note("largest margin " + hex(largest) + ", far link " + std::to_string(far));
}

// ----------------------------------------------------------------------------
// Grazes
// ----------------------------------------------------------------------------

// Two poses of the same boxes, with the margins of links 0 and 1 swapped
// between them
void case_margin_graze(Context& ctx) {
  ctx.zero_margins = false;
  ctx.start();
  vcc::Frame frame = default_frame();

  std::array<uint32_t, 8> first  = {0x200, 0x100, 0x000, 0x180, 0, 0, 0, 0};
  std::array<uint32_t, 8> second = {0x100, 0x200, 0x000, 0x180, 0, 0, 0, 0};
  std::vector<int>        slots  = shuffled_slots(ctx);
  std::vector<Probe>      before, after;
  for (int box = 0; box < 8; ++box) {
    uint8_t link = static_cast<uint8_t>(box % 4);
    int     axis = random_axis(ctx), side = random_side(ctx);
    before.push_back(graze_probe(frame, slots[box], link, first[link], axis, side));
    after.push_back(graze_probe(frame, slots[box], link, second[link], axis, side));
    check_probe_model(ctx, frame, before.back(), record_half(before.back().box.half[0], frame.inv_pitch));
    check_probe_model(ctx, frame, after.back(), record_half(after.back().box.half[0], frame.inv_pitch));
  }
  ctx.check(before[0].hit && !before[1].hit && !before[2].hit && before[3].hit && !after[0].hit && after[1].hit,
            "graze outcomes not as set up");

  ctx.load(probe_map(before), kMap, frame);
  std::vector<std::vector<Probe>> poses;
  write_all(ctx, first);
  send_probes(ctx, frame, before, 1, slots.back(), &poses);
  write_all(ctx, second);
  send_probes(ctx, frame, after, 2, slots.back(), &poses);
  ctx.wait("grazes", 2000);
  check_results(ctx, poses, 1, "graze");
}

// ----------------------------------------------------------------------------
// Binding
// ----------------------------------------------------------------------------

// Poses of grazes on link 0 behind a queue of slow poses, with the margin
// changed between them. Nothing waits for an answer until the end.
void case_margin_write_queued(Context& ctx) {
  ctx.zero_margins = false;
  ctx.start();
  vcc::Frame frame = default_frame();
  write_all(ctx, {0x200, 0, 0, 0, 0, 0, 0, 0});

  // Slow boxes in an allocated empty corner of the map
  std::vector<Boxes> slow;
  int slow_poses = std::uniform_int_distribution<int>(6, 10)(ctx.random);
  for (int pose = 0; pose < slow_poses; ++pose) {
    Boxes boxes;
    for (auto& box : boxes) {
      box      = make_box(frame, {470, 470, 470}, {11.5, 11.5, 11.5}, random_rotation(ctx.random));
      box.link = 1;
    }
    slow.push_back(boxes);
  }

  // The same boxes in every graze pose, each pose under its own margin
  const std::vector<uint32_t>     values = {0x200, 0x100, 0x200, 0x000, 0x180};
  std::vector<std::vector<Probe>> sent   = graze_poses(ctx, frame, values);
  vcc::MapBuilder builder = probe_map(sent[0]);
  for (int bx = 54; bx < 64; ++bx)
    for (int by = 54; by < 64; ++by)
      for (int bz = 54; bz < 64; ++bz) builder.allocate_brick(bx, by, bz);
  ctx.load(builder, kMap, frame);

  uint32_t queued      = 0;
  bool     status_seen = false;
  ctx.host().on_packet = [&](const std::vector<uint32_t>& packet) {
    if (!status_seen && packet.size() == 2 && packet[0] == header(vcc::OP_REG_READ, vcc::ST_OK, 1)) {
      queued      = packet[1] >> 24;
      status_seen = true;
    }
  };

  uint32_t sequence = 1;
  for (const Boxes& boxes : slow) ctx.pose(kMap, sequence++, boxes);
  for (size_t index = 0; index < sent.size(); ++index) {
    Boxes boxes;
    for (int box = 0; box < 8; ++box) boxes[box] = sent[index][box].box;
    ctx.pose(kMap, sequence++, boxes);
    if (index + 1 < sent.size()) ctx.host().send(vcc::reg_write_packet(margin_address(0), values[index + 1]));
    if (index == 0) ctx.host().send(vcc::reg_read_packet(vcc::REG_STATUS));
  }
  ctx.wait("poses behind the queue", 8000);
  check_results(ctx, sent, 1 + slow_poses, "queued");
  ctx.note(std::to_string(slow_poses) + " slow poses ahead, " + std::to_string(queued) +
           " poses in the queue after the first write");

  // Boxes are handed out in queue order and at most four are in the lanes,
  // so with this many slots taken the first graze pose was still waiting
  ctx.check(status_seen && queued >= 6, "only " + std::to_string(queued) +
                                            " poses queued after the first margin write, binding not tested");
}

// ----------------------------------------------------------------------------
// Review findings
// ----------------------------------------------------------------------------

// A response that either checker state may give, or IN_RESET
Expectation near_core_reset(const vcc::Checker& running, const std::vector<uint32_t>& packet) {
  Expectation  expectation;
  vcc::Checker before = running;
  vcc::Checker fresh;
  expectation.what = describe_packet(packet, 3) + " near a core reset";
  for (vcc::Response& response : before.run(packet)) expectation.alternatives.push_back(response);
  for (vcc::Response& response : fresh.run(packet)) expectation.alternatives.push_back(response);
  vcc::Response in_reset;
  in_reset.words    = {header(static_cast<uint8_t>(packet[0] >> 24), vcc::ST_IN_RESET, 0)};
  in_reset.dontcare = {0};
  expectation.alternatives.push_back(in_reset);
  return expectation;
}

// The host sets 2 voxels on link 0 and streams poses, then LOAD_BEGIN, the
// map and a pose with a graze at 1.5 voxels. The core is reset while the
// early poses are in the bridge, so the rest of the stream is taken with the
// margins at their reset value.
void case_n1_margin_core_reset(Context& ctx) {
  ctx.start();
  vcc::Frame frame = default_frame();
  ctx.write(margin_address(0), 0x200);
  std::vector<std::vector<Probe>> poses       = graze_poses(ctx, frame, {0x200, kReset});
  const std::vector<Probe>&       grazes      = poses[0];
  const std::vector<Probe>&       after_reset = poses[1];
  vcc::MapBuilder builder = probe_map(grazes);
  ctx.load(builder, kMap, frame);

  HostDriver&  host    = ctx.host();
  vcc::Checker running = ctx.checker();
  Boxes        boxes;
  for (int box = 0; box < 8; ++box) boxes[box] = grazes[box].box;
  for (uint32_t sequence = 1; sequence <= 8; ++sequence) {
    std::vector<uint32_t> pose = vcc::pose_packet(kMap, sequence, boxes);
    host.expect(near_core_reset(running, pose));
    running.run(pose);
    host.send_raw(pose);
  }
  ctx.harness().run_ns(std::uniform_real_distribution<double>(500, 3000)(ctx.random));
  ctx.harness().reset_domain("core", true);
  ctx.harness().run_ns(3000);
  ctx.harness().reset_domain("core", false);
  ctx.harness().wait_core_release();
  ctx.checker().reset();

  // The rest of the stream, sent before the host has seen an answer
  host.send(vcc::map_load_packets(builder.build(), kMap, frame));
  ctx.pose(kMap, 100, boxes);
  ctx.wait("stream after the core reset", 4000);

  check_results(ctx, {after_reset}, 100, "after the core reset");
  uint32_t margin = ctx.read(margin_address(0));
  ctx.check(margin == kReset, "LINK_MARGIN0 reads " + hex(margin) + " after the core reset");
}

// The host sends POSE 100 with a graze at 1.5 voxels under 2 voxels of
// margin on link 0, then sets the margin to zero and sends POSE 101. Both
// results are lost in the bridge chip with the link. Following the recovery
// rule, the host writes back the margin in force when POSE 100 was first
// sent and resends the requests in their order.
void case_n2_margin_resend(Context& ctx) {
  ctx.start();
  vcc::Frame frame = default_frame();
  ctx.write(margin_address(0), 0x200);
  std::vector<std::vector<Probe>> poses = graze_poses(ctx, frame, {0x200, 0});
  const std::vector<Probe>&       wide  = poses[0];
  ctx.load(probe_map(wide), kMap, frame);

  Boxes boxes;
  for (int box = 0; box < 8; ++box) boxes[box] = wide[box].box;
  std::vector<uint32_t> stream = vcc::pose_packet(kMap, 100, boxes);
  std::vector<uint32_t> write  = vcc::reg_write_packet(margin_address(0), 0);
  std::vector<uint32_t> later  = vcc::pose_packet(kMap, 101, boxes);
  stream.insert(stream.end(), write.begin(), write.end());
  stream.insert(stream.end(), later.begin(), later.end());

  // Every answer reaches the chip and stays there
  BridgeChip& chip = ctx.harness().chip;
  chip.host_reads  = false;
  ctx.host().send(stream);
  bool held = ctx.harness().run_until([&] { return chip.tx_level() >= 7; }, 500000);
  ctx.check(held, "answers to POSE 100, the write and POSE 101 never reached the chip");
  uint64_t resets = chip.resets;
  ctx.harness().stop_host_clock();
  ctx.harness().run_ns(10000);
  ctx.harness().start_host_clock();
  bool lost = ctx.wait_chip_reset(100, resets);
  ctx.check(lost, "no link loss after the host clock stopped");
  if (!lost) return;
  chip.host_reads = true;
  ctx.reconnect();
  ctx.check(ctx.unanswered(100, 2).size() == 2, "a result reached the host before the loss, case not set up");

  // Recovery rule, then the requests again in their order
  ctx.write(margin_address(0), 0x200);
  ctx.host().send(stream);
  ctx.wait("resent stream", 2000);
  check_results(ctx, poses, 100, "resent");
}

// The core is reset while POSE 100, a graze at 1.5 voxels under 2 voxels of
// margin on link 0, is in the bridge, so it is answered IN_RESET. The write
// of zero to LINK_MARGIN0 behind it arrives after the reset and is carried
// out. Before resending, the host writes back the margin in force when
// POSE 100 was first sent and reloads the map.
void case_n2_margin_resend_core_reset(Context& ctx) {
  ctx.start();
  vcc::Frame frame = default_frame();
  ctx.write(margin_address(0), 0x200);
  std::vector<std::vector<Probe>> poses   = graze_poses(ctx, frame, {0x200, 0});
  vcc::MapBuilder                 builder = probe_map(poses[0]);
  ctx.load(builder, kMap, frame);

  Boxes boxes;
  for (int box = 0; box < 8; ++box) boxes[box] = poses[0][box].box;
  std::vector<uint32_t> first = vcc::pose_packet(kMap, 100, boxes);
  std::vector<uint32_t> write = vcc::reg_write_packet(margin_address(0), 0);
  std::vector<uint32_t> later = vcc::pose_packet(kMap, 101, boxes);

  Expectation in_reset;
  in_reset.what = describe_packet(first, 3) + " in a core reset";
  in_reset.alternatives.push_back({{header(vcc::OP_POSE, vcc::ST_IN_RESET, 0)}, {0}});
  ctx.host().expect(in_reset);
  ctx.host().send_raw(first);
  ctx.harness().run_ns(200);
  ctx.harness().reset_domain("core", true);
  ctx.harness().run_ns(3000);
  ctx.harness().reset_domain("core", false);
  ctx.harness().wait_core_release();
  ctx.checker().reset();
  ctx.harness().run_ns(1000);

  // The write behind POSE 100 takes effect after the reset
  ctx.host().send(write);
  ctx.wait("margin write after the core reset");
  uint32_t margin = ctx.read(margin_address(0));
  ctx.check(margin == 0, "LINK_MARGIN0 reads " + hex(margin) + " after the write behind the reset, case not set up");

  // Recovery rule, then the requests again in their order
  ctx.write(margin_address(0), 0x200);
  ctx.load(builder, kMap, frame);
  std::vector<uint32_t> stream = first;
  stream.insert(stream.end(), write.begin(), write.end());
  stream.insert(stream.end(), later.begin(), later.end());
  ctx.host().send(stream);
  ctx.wait("resent stream", 2000);
  check_results(ctx, poses, 100, "resent");
}

}  // namespace

std::vector<CaseInfo> margin_cases() {
  return {
      {"margin_registers", "LINK_MARGIN registers, VERSION", "ci", case_margin_registers},
      {"margin_cap", "N3, margin cap and oversize", "ci", case_margin_cap},
      {"margin_links", "margin link select", "ci", case_margin_links},
      {"margin_write_queued", "margin binding", "ci", case_margin_write_queued},
      {"margin_graze", "graze and margin", "ci", case_margin_graze},
      {"n1_margin_core_reset", "N1", "ci", case_n1_margin_core_reset},
      {"n2_margin_resend", "N2", "ci", case_n2_margin_resend},
      {"n2_margin_resend_core_reset", "link model counterexample M4", "ci", case_n2_margin_resend_core_reset},
  };
}
