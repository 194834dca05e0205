// ----------------------------------------------------------------------------
// selftest_cases.cpp: link echo and shell register cases
// ----------------------------------------------------------------------------
#include <algorithm>
#include <cstdio>
#include <string>
#include <vector>

#include "scenario.h"
#include "shell_steps.h"
#include "trace_steps.h"

namespace shell_steps {

using vcc::header;

vcc::Response answer(uint8_t opcode, uint8_t status, const std::vector<uint32_t>& words) {
  vcc::Response response;
  response.words = {header(opcode, status, static_cast<uint16_t>(words.size()))};
  response.words.insert(response.words.end(), words.begin(), words.end());
  response.dontcare.assign(response.words.size(), 0);
  return response;
}

void send_expecting(Context& ctx, const std::vector<uint32_t>& packet, const vcc::Response& response,
                    const std::string& what) {
  Expectation expectation;
  expectation.what = what;
  expectation.alternatives.push_back(response);
  ctx.host().expect(expectation);
  ctx.host().send_raw(packet);
}

std::vector<uint32_t> echo_packet(const std::vector<uint32_t>& payload) {
  std::vector<uint32_t> packet = {header(kOpEcho, 0, static_cast<uint16_t>(payload.size()))};
  packet.insert(packet.end(), payload.begin(), payload.end());
  return packet;
}

// Random words with idle fill and filler among them, which an echo must
// carry like any other data
std::vector<uint32_t> random_payload(Context& ctx, size_t length) {
  std::vector<uint32_t> payload(length);
  for (uint32_t& word : payload) {
    uint32_t kind = trace_steps::random_between(ctx, 0, 15);
    word          = kind == 0 ? vcc::SYNC_WORD : kind == 1 ? vcc::FILLER_WORD
                                                           : static_cast<uint32_t>(ctx.random());
  }
  return payload;
}

void send_echo(Context& ctx, const std::vector<uint32_t>& payload) {
  send_expecting(ctx, echo_packet(payload), answer(kOpEcho, vcc::ST_OK, payload),
                 "ECHO of " + std::to_string(payload.size()) + " words");
}

void send_shell_read(Context& ctx, uint32_t address, uint32_t value) {
  send_expecting(ctx, vcc::reg_read_packet(address), answer(vcc::OP_REG_READ, vcc::ST_OK, {value}),
                 "shell REG_READ " + hex(address));
}

void send_shell_read_any(Context& ctx, uint32_t address) {
  vcc::Response response = answer(vcc::OP_REG_READ, vcc::ST_OK, {0});
  response.dontcare[1]   = ~0u;
  send_expecting(ctx, vcc::reg_read_packet(address), response, "shell REG_READ " + hex(address));
}

void send_shell_write(Context& ctx, uint32_t address, uint32_t value) {
  send_expecting(ctx, vcc::reg_write_packet(address, value), answer(vcc::OP_REG_WRITE, vcc::ST_OK),
                 "shell REG_WRITE " + hex(address) + " " + hex(value));
}

uint32_t read_shell(Context& ctx, uint32_t address, double timeout_us) {
  send_shell_read_any(ctx, address);
  if (!ctx.wait("shell read of " + hex(address), timeout_us) || ctx.host().last.size() < 2) return 0xFFFFFFFFu;
  return ctx.host().last[1];
}

void write_shell(Context& ctx, uint32_t address, uint32_t value, double timeout_us) {
  send_shell_write(ctx, address, value);
  ctx.wait("shell write of " + hex(address), timeout_us);
}

bool wait_sdram_initialized(Context& ctx, double timeout_us) {
  double end = ctx.harness().now_ns() + timeout_us * 1000;
  while (ctx.harness().now_ns() < end) {
    if (read_shell(ctx, kLinkState) & kSdramInitialized) return true;
    ctx.harness().run_ns(5000);
  }
  ctx.fail("LINK_STATE shows the SDRAM side not initialized " + std::to_string(static_cast<int>(timeout_us)) +
           " us on");
  return false;
}

void press_button(Context& ctx, double hold_ns) {
  Harness& harness = ctx.harness();
  harness.reset_domain("board", true);
  harness.run_ns(hold_ns);
  ctx.host().link_lost();
  ctx.checker().reset();
  ctx.checker().link_lost();
  harness.chip.purge();
  harness.reset_domain("board", false);
  bool up = harness.run_until([&] { return (harness.leds() >> 2) & 1; }, 300000);
  ctx.check(up, "link not up again within 300 us of the button");
  ctx.host().sync();
  ctx.wait("SYNC after the button", 500);
}

}  // namespace shell_steps

namespace {

using vcc::header;
using namespace shell_steps;
using trace_steps::random_between;

constexpr uint8_t kMap = 1;

// Words of a pose request
constexpr size_t kPoseWords = 2 + vcc::POSE_BOXES * vcc::BOX_WORDS;

// ----------------------------------------------------------------------------
// Echo
// ----------------------------------------------------------------------------

// Echoes of 1, 17 and 64 words and random lengths between poses and core
// reads, and bad lengths whose payloads hold whole requests that must be
// discarded unseen
void case_echo_between_poses(Context& ctx) {
  ctx.start();
  vcc::Frame      frame   = default_frame();
  vcc::MapBuilder builder = random_map(ctx.random, 4, 0.02, 28, 36);
  ctx.load(builder, kMap, frame);
  HostDriver& host     = ctx.host();
  uint64_t    accepted = core_probe.accepts;

  // Core words counted, to show that no echo reaches the core
  size_t              to_core = 0;
  std::vector<size_t> lengths = {1, 17, 64};
  for (int extra = 0; extra < 9; ++extra) lengths.push_back(random_between(ctx, 1, kEchoMax));
  std::shuffle(lengths.begin() + 3, lengths.end(), ctx.random);
  uint32_t sequence = 0;
  for (size_t length : lengths) {
    ctx.pose(kMap, sequence++, random_boxes(ctx.random, frame, 28, 36));
    to_core += kPoseWords;
    send_echo(ctx, random_payload(ctx, length));
    if (length % 3 == 0) {
      std::vector<uint32_t> read = vcc::reg_read_packet(vcc::REG_POSES_DONE);
      host.send(read);
      to_core += read.size();
    }
  }

  // Bad lengths, each between two poses. The long payloads are register
  // reads, so a payload that is parsed shows as extra answers.
  std::vector<uint32_t> reads;
  for (int index = 0; index < 40; ++index) {
    std::vector<uint32_t> read = vcc::reg_read_packet(vcc::REG_ID);
    reads.insert(reads.end(), read.begin(), read.end());
  }
  for (size_t length : {size_t(0), size_t(65), size_t(random_between(ctx, 66, 80))}) {
    std::vector<uint32_t> packet = {header(kOpEcho, 0, static_cast<uint16_t>(length))};
    packet.insert(packet.end(), reads.begin(), reads.begin() + length);
    send_expecting(ctx, packet, answer(kOpEcho, vcc::ST_BAD_PACKET),
                   "ECHO of length " + std::to_string(length) + ", BAD_PACKET");
    ctx.pose(kMap, sequence++, random_boxes(ctx.random, frame, 28, 36));
    to_core += kPoseWords;
  }
  send_echo(ctx, random_payload(ctx, kEchoMax));
  ctx.wait("echoes between poses", 4000);

  ctx.check(core_probe.accepts - accepted == to_core, "core took " + std::to_string(core_probe.accepts - accepted) +
                                                         " request words, " + std::to_string(to_core) + " sent to it");
  ctx.note(std::to_string(lengths.size() + 1) + " echoes and 3 bad lengths among " + std::to_string(sequence) +
           " poses");
}

// Echoes and shell reads while the core is held in reset are answered OK
// in their turn, while the poses and core reads between them get IN_RESET
void case_echo_core_reset(Context& ctx) {
  ctx.start();
  vcc::Frame      frame   = default_frame();
  vcc::MapBuilder builder = random_map(ctx.random, 4, 0.02, 28, 36);
  ctx.load(builder, kMap, frame);
  HostDriver& host = ctx.host();

  // Poses in flight as the reset comes, each answered or IN_RESET
  uint32_t sequence = 0;
  for (; sequence < 10; ++sequence) {
    std::vector<uint32_t> pose = vcc::pose_packet(kMap, sequence, random_boxes(ctx.random, frame, 28, 36));
    host.expect(either_state(ctx.checker(), pose, true));
    host.send_raw(pose);
    if (sequence % 3 == 1) send_echo(ctx, random_payload(ctx, random_between(ctx, 1, kEchoMax)));
  }
  ctx.harness().run_ns(random_between(ctx, 500, 3000));
  ctx.harness().reset_domain("core", true);
  ctx.harness().run_ns(2000);
  ctx.checker().reset();

  // In reset
  for (int round = 0; round < 6; ++round) {
    std::vector<uint32_t> pose = vcc::pose_packet(kMap, sequence++, random_boxes(ctx.random, frame, 28, 36));
    send_expecting(ctx, pose, answer(vcc::OP_POSE, vcc::ST_IN_RESET), "POSE in the core reset");
    send_echo(ctx, random_payload(ctx, round == 0 ? kEchoMax : random_between(ctx, 1, kEchoMax)));
    send_expecting(ctx, vcc::reg_read_packet(vcc::REG_VERSION), answer(vcc::OP_REG_READ, vcc::ST_IN_RESET),
                   "core REG_READ in the core reset");
    send_shell_read(ctx, kShellVersion, kVersionValue);
    ctx.harness().run_ns(random_between(ctx, 200, 2000));
  }
  bool answered = ctx.wait("echoes in the core reset", 1000);
  ctx.check(answered && !core_probe.rst_n, "core out of reset before the answers came, case not set up");

  // Released, with echoes across the release
  ctx.harness().reset_domain("core", false);
  for (int round = 0; round < 4; ++round) {
    send_echo(ctx, random_payload(ctx, random_between(ctx, 1, kEchoMax)));
    ctx.harness().run_ns(10000);
  }
  ctx.harness().wait_core_release();
  ctx.wait("echoes across the release", 500);
  ctx.load(builder, kMap, frame);
  for (int round = 0; round < 4; ++round) {
    ctx.pose(kMap, sequence++, random_boxes(ctx.random, frame, 28, 36));
    send_echo(ctx, random_payload(ctx, random_between(ctx, 1, kEchoMax)));
  }
  ctx.wait("echoes after the reset", 2000);
}

// ----------------------------------------------------------------------------
// Shell registers
// ----------------------------------------------------------------------------

struct Listed {
  uint32_t address;
  bool     writable;
  uint32_t configured;
};

// LINK_STATE has no single configuration value and is left out of the
// value checks
const std::vector<Listed>& listed() {
  static const std::vector<Listed> registers = {
      {kShellVersion, false, kVersionValue},
      {kHostLockLosses, false, 0},
      {kCoreLockLosses, false, 0},
      {kSdramLockLosses, false, 0},
      {kTestControl, true, 0},
      {kTestStart, true, 0},
      {kTestCount, true, 0x01000000},
      {kTestSeed, true, 1},
      {kTestStatus, false, 0},
      {kTestMask, false, 0},
      {kTestErrors, false, 0},
      {kTestFirstAddress, false, 0},
      {kTestExpected, false, 0},
      {kTestRead, false, 0},
      {kTestWriteCycles, false, 0},
      {kTestReadCycles, false, 0},
      {kSdramPhase, true, kPhaseConfigured},
      {kSdramPhaseSteps, false, 0},
  };
  return registers;
}

bool is_listed(uint32_t address) {
  return address == kLinkState || std::any_of(listed().begin(), listed().end(),
                                              [address](const Listed& entry) { return entry.address == address; });
}

uint32_t link_losses(uint32_t link_state) { return link_state >> 16; }

struct LockCounts {
  uint32_t host = 0, core = 0, sdram = 0, links = 0;
};

LockCounts read_counts(Context& ctx) {
  LockCounts counts;
  counts.host  = read_shell(ctx, kHostLockLosses);
  counts.core  = read_shell(ctx, kCoreLockLosses);
  counts.sdram = read_shell(ctx, kSdramLockLosses);
  counts.links = link_losses(read_shell(ctx, kLinkState));
  return counts;
}

void check_counts(Context& ctx, const LockCounts& counts, const LockCounts& expected, const std::string& when) {
  auto one = [&](const char* name, uint32_t value, uint32_t want) {
    ctx.check(value == want, std::string(name) + " " + std::to_string(value) + " " + when + ", expected " +
                                 std::to_string(want));
  };
  one("HOST_LOCK_LOSSES", counts.host, expected.host);
  one("CORE_LOCK_LOSSES", counts.core, expected.core);
  one("SDRAM_LOCK_LOSSES", counts.sdram, expected.sdram);
  one("LINK_STATE link losses", counts.links, expected.links);
}

// A write of the phase is answered once the stepping is done
void set_phase(Context& ctx, uint32_t phase, uint32_t& steps) {
  uint32_t present = read_shell(ctx, kSdramPhase);
  write_shell(ctx, kSdramPhase, phase);
  if (phase < kPhaseSteps) steps += (phase + kPhaseSteps - present) % kPhaseSteps;
  uint32_t expected = phase < kPhaseSteps ? phase : present;
  uint32_t read     = read_shell(ctx, kSdramPhase);
  ctx.check(read == expected, "SDRAM_PHASE " + std::to_string(read) + " after writing " + std::to_string(phase) +
                                  " at " + std::to_string(present) + ", expected " + std::to_string(expected));
  uint32_t counted = read_shell(ctx, kSdramPhaseSteps);
  ctx.check(counted == steps, "SDRAM_PHASE_STEPS " + std::to_string(counted) + " after writing " +
                                  std::to_string(phase) + " at " + std::to_string(present) + ", expected " +
                                  std::to_string(steps));
}

void case_shell_registers(Context& ctx) {
  ctx.start();
  HostDriver& host = ctx.host();
  wait_sdram_initialized(ctx, 400);

  // Configuration values
  for (const Listed& entry : listed()) {
    uint32_t value = read_shell(ctx, entry.address);
    ctx.check(value == entry.configured, "shell register " + hex(entry.address) + " reads " + hex(value) +
                                             " after configuration, expected " + hex(entry.configured));
  }
  uint32_t state = read_shell(ctx, kLinkState);
  uint32_t up    = kHostLockHeld | kCoreSideUp | kSdramInitialized;
  ctx.check(state == up, "LINK_STATE " + hex(state) + " with the link, core and SDRAM up, expected " + hex(up));

  // Read-write registers read back, and a read right behind a write sees it
  uint32_t start = static_cast<uint32_t>(ctx.random()) & 0x00FFFFFF;
  uint32_t count = random_between(ctx, 1, kSdramWords);
  uint32_t seed  = static_cast<uint32_t>(ctx.random());
  send_shell_write(ctx, kTestStart, start);
  send_shell_read(ctx, kTestStart, start);
  send_shell_write(ctx, kTestCount, count);
  send_shell_write(ctx, kTestSeed, seed);
  send_shell_read(ctx, kTestSeed, seed);
  send_shell_read(ctx, kTestCount, count);
  send_shell_write(ctx, kTestControl, kPatternRefused);
  send_shell_read(ctx, kTestControl, kPatternRefused);
  send_shell_read(ctx, kTestStatus, kRefused);
  ctx.wait("read-write registers", 400);

  // Read-only writes ignored
  std::vector<std::pair<uint32_t, uint32_t>> before;
  for (const Listed& entry : listed())
    if (!entry.writable) before.push_back({entry.address, read_shell(ctx, entry.address)});
  before.push_back({kLinkState, read_shell(ctx, kLinkState)});
  for (const auto& entry : before) send_shell_write(ctx, entry.first, ~entry.second);
  for (const auto& entry : before) send_shell_read(ctx, entry.first, entry.second);
  ctx.wait("read-only writes", 400);

  // Unlisted shell addresses, and the core's answers on either side
  int unlisted = 0;
  for (uint32_t address = 0x100; address < 0x120; ++address) {
    if (is_listed(address)) continue;
    ++unlisted;
    send_expecting(ctx, vcc::reg_read_packet(address), answer(vcc::OP_REG_READ, vcc::ST_BAD_ADDRESS, {0}),
                   "REG_READ " + hex(address) + ", BAD_ADDRESS from the shell");
    send_expecting(ctx, vcc::reg_write_packet(address, static_cast<uint32_t>(ctx.random())),
                   answer(vcc::OP_REG_WRITE, vcc::ST_BAD_ADDRESS), "REG_WRITE " + hex(address) + ", BAD_ADDRESS");
  }
  for (uint32_t address : {0x0FFu, 0x120u, 0x13Fu, 0x200u, 0x80000100u, 0x00010108u}) {
    host.send(vcc::reg_read_packet(address));
    host.send(vcc::reg_write_packet(address, 1));
  }
  ctx.wait("unlisted addresses", 400);
  ctx.check(unlisted == 13, std::to_string(unlisted) + " unlisted shell addresses, expected 13");

  // Shell requests in list order among poses and core requests
  vcc::Frame      frame   = default_frame();
  vcc::MapBuilder builder = random_map(ctx.random, 3, 0.02, 28, 36);
  ctx.load(builder, kMap, frame);
  uint32_t sequence = 0;
  for (int round = 0; round < 8; ++round) {
    ctx.pose(kMap, sequence++, random_boxes(ctx.random, frame, 28, 36));
    uint32_t value = static_cast<uint32_t>(ctx.random());
    send_shell_write(ctx, kTestSeed, value);
    host.send(vcc::reg_read_packet(vcc::REG_POSES_DONE));
    send_shell_read(ctx, kTestSeed, value);
    send_shell_read(ctx, kShellVersion, kVersionValue);
    host.send(vcc::reg_write_packet(vcc::REG_DRAIN_TIMEOUT, 1000 + value % 1000));
  }
  ctx.wait("shell requests among core requests", 2000);

  // Phase moved off its configuration value, within the window that the
  // default corner passes
  uint32_t steps = 0;
  uint32_t phase = random_between(ctx, 0, 1) ? random_between(ctx, 16, 17) : random_between(ctx, 19, 20);
  set_phase(ctx, phase, steps);
  set_phase(ctx, phase, steps);
  set_phase(ctx, random_between(ctx, kPhaseSteps, 63), steps);
  set_phase(ctx, kPhaseConfigured, steps);
  set_phase(ctx, phase, steps);
  LockCounts counts = read_counts(ctx);
  check_counts(ctx, counts, LockCounts(), "before any lock loss");

  // Core lock loss, with shell requests answered while the core is in reset
  ctx.harness().reset_domain("core", true);
  ctx.harness().run_ns(2000);
  ctx.checker().reset();
  uint32_t value = static_cast<uint32_t>(ctx.random());
  send_shell_read(ctx, kCoreLockLosses, 1);
  send_expecting(ctx, vcc::reg_read_packet(vcc::REG_ID), answer(vcc::OP_REG_READ, vcc::ST_IN_RESET),
                 "core REG_READ in the core reset");
  send_shell_write(ctx, kTestSeed, value);
  send_expecting(ctx, vcc::pose_packet(kMap, sequence++, idle_boxes(frame)), answer(vcc::OP_POSE, vcc::ST_IN_RESET),
                 "POSE in the core reset");
  send_shell_read(ctx, kTestSeed, value);
  ctx.wait("shell requests in the core reset", 200);
  state = read_shell(ctx, kLinkState);
  ctx.check(!(state & kCoreSideUp), "LINK_STATE " + hex(state) + " shows the core side up in the core reset");
  ctx.harness().reset_domain("core", false);
  ctx.harness().wait_core_release();
  ctx.harness().run_ns(1000);
  ++counts.core;
  check_counts(ctx, read_counts(ctx), counts, "after one core lock loss");

  // SDRAM lock lost a few times in a row, once the phase writes have let the
  // side initialize. Every fall is long enough for the oscillator to see.
  wait_sdram_initialized(ctx, 400);
  ctx.harness().reset_domain("sdram", true);
  ctx.harness().run_ns(2000);
  state = read_shell(ctx, kLinkState);
  ctx.check(!(state & kSdramInitialized), "LINK_STATE " + hex(state) + " shows the SDRAM side up in its reset");
  uint32_t falls = random_between(ctx, 1, 4);
  for (uint32_t fall = 1; fall < falls; ++fall) {
    ctx.harness().reset_domain("sdram", false);
    ctx.harness().run_ns(random_between(ctx, 400, 1000));
    ctx.harness().reset_domain("sdram", true);
    ctx.harness().run_ns(random_between(ctx, 400, 1000));
  }
  ctx.harness().reset_domain("sdram", false);
  counts.sdram += falls;
  check_counts(ctx, read_counts(ctx), counts, "after " + std::to_string(falls) + " SDRAM lock losses");

  // Host PLL unlock, a link loss too
  uint64_t resets = ctx.harness().chip.resets;
  ctx.harness().set_host_unlock(true);
  bool lost = ctx.wait_chip_reset(100, resets);
  ctx.check(lost, "no link loss within 100 us of the host PLL unlock");
  ctx.harness().run_ns(random_between(ctx, 2000, 8000));
  ctx.harness().set_host_unlock(false);
  ctx.reconnect();
  ++counts.host;
  ++counts.links;
  check_counts(ctx, read_counts(ctx), counts, "after one host PLL unlock");
  state = read_shell(ctx, kLinkState);
  ctx.check(state & kHostLockHeld, "LINK_STATE " + hex(state) + " shows the host lock not held after its return");

  // The button leaves the whole block as it was, and takes the link down
  std::vector<std::pair<uint32_t, uint32_t>> kept;
  for (const Listed& entry : listed()) kept.push_back({entry.address, read_shell(ctx, entry.address)});
  press_button(ctx, random_between(ctx, 1000, 5000));
  for (const auto& entry : kept) {
    uint32_t after = read_shell(ctx, entry.first);
    ctx.check(after == entry.second, "shell register " + hex(entry.first) + " reads " + hex(after) +
                                         " after the button, " + hex(entry.second) + " before");
  }
  ++counts.links;
  check_counts(ctx, read_counts(ctx), counts, "after the button, a link loss");
  ctx.note("phase " + std::to_string(phase) + " kept across the button, " + std::to_string(steps) +
           " steps issued");
}

}  // namespace

std::vector<CaseInfo> selftest_cases() {
  return {
      {"echo_between_poses", "ECHO between poses, bad lengths", "ci", case_echo_between_poses},
      {"echo_core_reset", "ECHO and shell reads during a core reset", "ci", case_echo_core_reset},
      {"shell_registers", "shell register block, C3 lock counts", "ci", case_shell_registers},
  };
}
