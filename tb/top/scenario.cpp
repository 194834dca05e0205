// ----------------------------------------------------------------------------
// scenario.cpp: test case context, maps and boxes
// ----------------------------------------------------------------------------
#include "scenario.h"

#include <cmath>
#include <cstdio>
#include <cstdlib>

namespace {
constexpr uint32_t kInvPitch = 20 * 1024;   // 20 voxels a metre, 5 cm voxels
constexpr double   kVoxelsPerMetre = kInvPitch / 1024.0;
}

std::string hex(uint32_t value) {
  char text[16];
  std::snprintf(text, sizeof text, "0x%08X", value);
  return text;
}

// ----------------------------------------------------------------------------
// Frames, boxes and maps
// ----------------------------------------------------------------------------

vcc::Frame default_frame() {
  vcc::Frame frame;
  frame.inv_pitch = kInvPitch;
  frame.origin    = {-838861, -838861, -131072};   // -12.8, -12.8, -2.0 m
  return frame;
}

vcc::Frame shifted_frame(const vcc::Frame& frame, double dx, double dy, double dz) {
  vcc::Frame shifted = frame;
  double     metre   = 65536.0 / (frame.inv_pitch / 1024.0);
  shifted.origin[0] += static_cast<int32_t>(std::lround(dx * metre));
  shifted.origin[1] += static_cast<int32_t>(std::lround(dy * metre));
  shifted.origin[2] += static_cast<int32_t>(std::lround(dz * metre));
  return shifted;
}

Rotation identity_rotation() { return {{{1, 0, 0}, {0, 1, 0}, {0, 0, 1}}}; }

Rotation yaw_rotation(double degrees) {
  double angle = degrees * M_PI / 180.0;
  double c = std::cos(angle), s = std::sin(angle);
  return {{{c, -s, 0}, {s, c, 0}, {0, 0, 1}}};
}

Rotation random_rotation(std::mt19937_64& random) {
  std::normal_distribution<double> normal;
  double a = normal(random), b = normal(random), c = normal(random), d = normal(random);
  double norm = std::sqrt(a * a + b * b + c * c + d * d);
  a /= norm, b /= norm, c /= norm, d /= norm;
  return {{{a * a + b * b - c * c - d * d, 2 * (b * c - a * d), 2 * (b * d + a * c)},
           {2 * (b * c + a * d), a * a - b * b + c * c - d * d, 2 * (c * d - a * b)},
           {2 * (b * d - a * c), 2 * (c * d + a * b), a * a - b * b - c * c + d * d}}};
}

vcc::BoxRecord make_box(const vcc::Frame& frame, std::array<double, 3> centre,
                        std::array<double, 3> half, const Rotation& rotation) {
  vcc::BoxRecord box;
  double         scale = frame.inv_pitch / 1024.0;
  for (int k = 0; k < 3; ++k) {
    double metres = centre[k] / scale;
    box.centre[k] = frame.origin[k] + static_cast<int32_t>(std::lround(metres * 65536.0));
    box.half[k]   = static_cast<uint16_t>(std::lround(half[k] / scale * 4096.0));
    for (int i = 0; i < 3; ++i)
      box.rotation[k][i] = static_cast<int16_t>(std::lround(rotation[k][i] * 16384.0));
  }
  return box;
}

vcc::BoxRecord idle_box(const vcc::Frame& frame) {
  return make_box(frame, {6.5, 6.5, 6.5}, {0.5, 0.5, 0.5}, identity_rotation());
}

Boxes idle_boxes(const vcc::Frame& frame) {
  Boxes boxes;
  boxes.fill(idle_box(frame));
  return boxes;
}

Boxes random_boxes(std::mt19937_64& random, const vcc::Frame& frame, int lo, int hi) {
  Boxes boxes;
  for (auto& box : boxes) box = random_box(random, frame, lo, hi);
  return boxes;
}

vcc::MapBuilder random_map(std::mt19937_64& random, int clumps, double density, int brick_lo,
                           int brick_hi) {
  vcc::MapBuilder                        builder;
  std::uniform_int_distribution<int>     corner(brick_lo, brick_hi - 3);
  std::uniform_int_distribution<int>     size(1, 3);
  std::uniform_real_distribution<double> chance(0.0, 1.0);
  for (int clump = 0; clump < clumps; ++clump) {
    int bx = corner(random), by = corner(random), bz = corner(random);
    int sx = size(random), sy = size(random), sz = size(random);
    for (int x = bx; x < bx + sx; ++x)
      for (int y = by; y < by + sy; ++y)
        for (int z = bz; z < bz + sz; ++z) {
          builder.allocate_brick(x, y, z);
          for (int voxel = 0; voxel < 512; ++voxel)
            if (chance(random) < density)
              builder.set_voxel(8 * x + (voxel & 7), 8 * y + (voxel >> 3 & 7), 8 * z + (voxel >> 6));
        }
  }
  return builder;
}

vcc::BoxRecord random_box(std::mt19937_64& random, const vcc::Frame& frame, int brick_lo,
                          int brick_hi) {
  std::uniform_real_distribution<double> position(8.0 * brick_lo - 8, 8.0 * brick_hi + 8);
  std::uniform_real_distribution<double> half(0.3, 12.0);
  std::uniform_int_distribution<int>     kind(0, 31);
  std::array<double, 3> centre = {position(random), position(random), position(random)};
  std::array<double, 3> extent = {half(random), half(random), half(random)};
  Rotation              rotation = random_rotation(random);
  int                   choice   = kind(random);
  if (choice == 0) extent[0] = 12.5;                              // oversize
  if (choice == 1) centre[0] = 4.0;                               // outside the map
  if (choice >= 2 && choice < 8) rotation = identity_rotation();  // axis-aligned
  return make_box(frame, centre, extent, rotation);
}

int leaf_parent_node(const vcc::Map& map, int bx, int by, int bz) {
  int node = 0;
  for (int level = 0; level < 5; ++level) {
    int      shift   = 5 - level;
    int      octant  = (bx >> shift & 1) | (by >> shift & 1) << 1 | (bz >> shift & 1) << 2;
    uint32_t payload = map.node_data(node);
    uint8_t  mask    = vcc::node_child_mask(payload);
    if (!(mask >> octant & 1)) return -1;
    node = static_cast<int>(vcc::node_first_child(payload)) +
           __builtin_popcount(mask & ((1u << octant) - 1));
  }
  return node;
}

std::vector<LoadPacket> load_stream(const vcc::Map& map, uint8_t number, const vcc::Frame& frame,
                                    int nodes_per_packet) {
  std::vector<LoadPacket> stream;
  LoadPacket              begin;
  begin.words = vcc::load_begin_packet(number, frame);
  stream.push_back(begin);

  for (int brick = 0; brick < map.brick_count; ++brick) {
    LoadPacket packet;
    packet.first_index = brick;
    packet.words       = {vcc::header(vcc::OP_MAP_BRICK, 0, 17), static_cast<uint32_t>(brick)};
    for (uint64_t slice : map.brick_data(brick)) {
      packet.words.push_back(static_cast<uint32_t>(slice));
      packet.words.push_back(static_cast<uint32_t>(slice >> 32));
    }
    stream.push_back(packet);
  }

  for (int first = 0; first < map.node_count; first += nodes_per_packet) {
    LoadPacket packet;
    packet.nodes       = true;
    packet.first_index = first;
    packet.count       = std::min(nodes_per_packet, map.node_count - first);
    packet.words = {vcc::header(vcc::OP_MAP_NODES, 0, static_cast<uint16_t>(1 + packet.count)),
                    static_cast<uint32_t>(first)};
    for (int node = first; node < first + packet.count; ++node)
      packet.words.push_back(map.node_data(node));
    stream.push_back(packet);
  }

  LoadPacket commit;
  commit.words = {vcc::header(vcc::OP_MAP_COMMIT, 0, 2), static_cast<uint32_t>(map.brick_count),
                  static_cast<uint32_t>(map.node_count)};
  stream.push_back(commit);
  return stream;
}

// ----------------------------------------------------------------------------
// Case context
// ----------------------------------------------------------------------------

Context::Context(const std::string& case_name, uint64_t seed) : random(seed), name(case_name) {
  config.seed = seed;
  std::uniform_real_distribution<double> offset(-100.0, 100.0);
  config.host_ppm  = offset(random);
  config.board_ppm = offset(random) / 2;
}

void Context::start() {
  core_probe  = CoreProbe();
  trace_probe = TraceProbe();
  if (const char* words = std::getenv("TB_LOG_CORE_WORDS")) core_probe.log_words = std::atoi(words);
  harness_.reset(new Harness(config));
  host_.reset(new HostDriver(*harness_, checker_, failures_));

  // Board reset, then the link must come up on its own
  harness_->board_reset(true);
  harness_->run_ns(2000);
  harness_->board_reset(false);
  bool up = harness_->run_until([this] { return (harness_->leds() >> 2) & 1; }, 200000);
  check(up, "link up LED not lit within 200 us of the board reset");

  // The bridge starts out hunting for the sync run, as after a link loss
  host_->link_lost();
  host_->sync();
  wait("first SYNC", 200);
  read(vcc::REG_ID);
  if (zero_margins) write_margins(*this, 0);
}

void Context::check(bool condition, const std::string& text) {
  if (!condition) {
    char stamp[48];
    std::snprintf(stamp, sizeof stamp, "at %.3f us: ", harness_ ? harness_->now_ns() / 1000 : 0.0);
    failures_.add(stamp + text);
  }
}

void Context::note(const std::string& text) { notes.push_back(text); }

void Context::load(const vcc::MapBuilder& builder, uint8_t number, const vcc::Frame& frame) {
  vcc::Map map = builder.build();
  host_->send(vcc::map_load_packets(map, number, frame));
  wait("map load", 4000);
}

uint32_t Context::read(uint32_t address, double timeout_us) {
  host_->send(vcc::reg_read_packet(address));
  char step[32];
  std::snprintf(step, sizeof step, "read of 0x%03X", address);
  if (!wait(step, timeout_us) || host_->last.size() < 2) return 0xFFFFFFFFu;
  return host_->last[1];
}

void Context::write(uint32_t address, uint32_t value, double timeout_us) {
  host_->send(vcc::reg_write_packet(address, value));
  char step[32];
  std::snprintf(step, sizeof step, "write of 0x%03X", address);
  wait(step, timeout_us);
}

void Context::pose(uint8_t number, uint32_t sequence, const Boxes& boxes) {
  host_->send(vcc::pose_packet(number, sequence, boxes));
}

bool Context::wait(const std::string& step, double timeout_us) {
  return host_->wait_all(timeout_us * 1000, step);
}

bool Context::wait_chip_reset(double timeout_us, uint64_t resets_before) {
  return harness_->run_until(
      [this, resets_before] {
        host_->poll();
        return harness_->chip.resets > resets_before;
      },
      timeout_us * 1000);
}

void Context::reconnect(bool keep_unsent) {
  bool released = harness_->run_until(
      [this] {
        host_->poll();
        return !harness_->chip.in_reset;
      },
      500000);
  check(released, "bridge chip reset never released");
  host_->link_lost(keep_unsent);
  harness_->run_ns(20000);
  host_->sync();
  wait("SYNC after link loss", 500);
}

std::vector<uint32_t> Context::unanswered(uint32_t first, uint32_t count) const {
  std::vector<uint32_t> missing;
  for (uint32_t sequence = first; sequence < first + count; ++sequence)
    if (!host_->pose_answers.count(sequence)) missing.push_back(sequence);
  return missing;
}

void Context::finish() {
  if (!harness_) return;
  host_->poll();
  harness_->run_ns(2000);
  host_->poll();
  const BridgeChip& chip = harness_->chip;
  note("chip: " + std::to_string(chip.words_read) + " words read by the FPGA, " +
       std::to_string(chip.words_written) + " written, " + std::to_string(chip.words_lost) +
       " written while full, " + std::to_string(chip.resets) + " resets; core took " +
       std::to_string(core_probe.accepts) + " request words and gave " +
       std::to_string(core_probe.responses) + " response words in " +
       std::to_string(core_probe.response_offers) + " offered cycles, link_up " +
       std::to_string(core_probe.link_up) + ", LEDs " + std::to_string(harness_->leds()));
  check(host_->outstanding() == 0, std::to_string(host_->outstanding()) + " responses never came");
  check(!harness_->rtl_error(), "an RTL assertion failed");
  for (const std::string& violation : harness_->chip.violations)
    check(false, "bridge chip bus rule broken, " + violation);
  check(core_probe.accepts_in_reset == 0,
        std::to_string(core_probe.accepts_in_reset) + " request words accepted by the core in reset");

  // SDRAM protocol and trace port rules
  const sdram::Chip& memory = harness_->sdram;
  note("SDRAM: " + std::to_string(memory.initializations) + " initializations, " +
       std::to_string(memory.refreshes) + " refreshes, most owed " + std::to_string(memory.refresh_debt_peak) +
       ", " + std::to_string(memory.write_commands) + " WRITE and " + std::to_string(memory.read_commands) +
       " READ commands, " + std::to_string(memory.words_written) + " words written, " +
       std::to_string(memory.words_read) + " read, " + std::to_string(memory.uninitialized_reads) + " of them never written; trace_up " +
       std::to_string(trace_probe.trace_up) + ", " + std::to_string(trace_probe.starts) + " captures, " +
       std::to_string(trace_probe.snapshots_checked) + " end snapshots checked");
  for (const std::string& violation : memory.violations) check(false, violation);
  if (memory.violation_count > memory.violations.size())
    check(false, std::to_string(memory.violation_count) + " SDRAM violations in all");
  for (const std::string& error : trace_probe.errors) check(false, "trace port: " + error);
  for (const std::string& fault : reset_transfer_faults()) check(false, fault);
}
