// ----------------------------------------------------------------------------
// reset_cases.cpp: resets alone, first access after each, register check
// ----------------------------------------------------------------------------
#include <algorithm>
#include <cstdio>
#include <string>
#include <vector>

#include "scenario.h"
#include "svdpi.h"

namespace {

using vcc::header;

// ----------------------------------------------------------------------------
// Reset probe
// ----------------------------------------------------------------------------

struct PortOpen {
  std::string port;
  uint64_t    cycle     = 0;   // core cycles, as counted by the core probe
  bool        presented = false;
};

struct ResetProbe {
  std::vector<std::string> transfers;
  uint64_t                 transfer_count = 0;
  std::vector<PortOpen>    opens;

  // Core events since the last release of the core reset
  uint64_t release         = ~0ull;
  uint64_t poses_retired   = 0;
  uint64_t results_written = 0;
};

ResetProbe reset_probe;

}  // namespace

// The first transfer of each port is kept
extern "C" void tb_reset_transfer(const char* port) {
  std::string text = std::string(port) + " took a transfer in reset";
  bool        seen = false;
  for (const std::string& kept : reset_probe.transfers) seen |= kept.rfind(text, 0) == 0;
  if (!seen) reset_probe.transfers.push_back(text + " at core cycle " + std::to_string(core_probe.cycles));
  ++reset_probe.transfer_count;
}

extern "C" void tb_reset_open(const char* port, svBit presented) {
  reset_probe.opens.push_back({port, core_probe.cycles, static_cast<bool>(presented)});
}

extern "C" void tb_reset_core_event(svBit pose_retired, svBit result_written) {
  if (reset_probe.release != core_probe.reset_release) {
    reset_probe.release         = core_probe.reset_release;
    reset_probe.poses_retired   = 0;
    reset_probe.results_written = 0;
  }
  reset_probe.poses_retired += pose_retired;
  reset_probe.results_written += result_written;
}

std::vector<std::string> reset_transfer_faults() {
  std::vector<std::string> faults = reset_probe.transfers;
  if (reset_probe.transfer_count > faults.size())
    faults.push_back(std::to_string(reset_probe.transfer_count) + " transfers in reset in all");
  return faults;
}

// ----------------------------------------------------------------------------
// Register map across a core reset
// ----------------------------------------------------------------------------

namespace {

struct RegisterRule {
  uint32_t    address;
  const char* name;
  uint32_t    reset;
  uint32_t    kept;    // bits that a core reset leaves as they were
};

// A core reset clears every register of the core. ID and VERSION are
// constants, and the link-up bit of STATUS follows the link, which a core
// reset leaves up.
const std::vector<RegisterRule> kRegisterRules = {
    {0x000, "ID", 0x564F5843, ~0u},
    {0x001, "VERSION", 0x00010001, ~0u},
    {0x002, "STATUS", 0, 1u << 16},
    {0x003, "CONTROL", 0, 0},
    {0x004, "PACKET_TIMEOUT", 50000, 0},
    {0x005, "DRAIN_TIMEOUT", 500000, 0},
    {0x006, "MAP_INV_PITCH", 0, 0},
    {0x007, "MAP_ORIGIN_X", 0, 0},
    {0x008, "MAP_ORIGIN_Y", 0, 0},
    {0x009, "MAP_ORIGIN_Z", 0, 0},
    {0x00A, "BANK_CORRECTED", 0, 0},
    {0x00B, "BANK_UNCORRECTABLE", 0, 0},
    {0x00C, "BANK_LAST_FAIL", 0, 0},
    {0x00D, "NODE_CORRECTED", 0, 0},
    {0x00E, "NODE_UNCORRECTABLE", 0, 0},
    {0x00F, "NODE_LAST_FAIL", 0, 0},
    {0x010, "POSES_DONE", 0, 0},
    {0x011, "RESULTS_WRITTEN", 0, 0},
    {0x012, "LINK_LOSSES", 0, 0},
    {0x013, "RESULTS_DROPPED", 0, 0},
    {0x014, "PACKETS_DROPPED", 0, 0},
    {0x015, "INJECT", 0, 0},
    {0x016, "BRICKS_LOADED", 0, 0},
    {0x017, "NODES_LOADED", 0, 0},
    {0x018, "LINK_MARGIN0", 0xC00, 0},
    {0x019, "LINK_MARGIN1", 0xC00, 0},
    {0x01A, "LINK_MARGIN2", 0xC00, 0},
    {0x01B, "LINK_MARGIN3", 0xC00, 0},
    {0x01C, "LINK_MARGIN4", 0xC00, 0},
    {0x01D, "LINK_MARGIN5", 0xC00, 0},
    {0x01E, "LINK_MARGIN6", 0xC00, 0},
    {0x01F, "LINK_MARGIN7", 0xC00, 0},
    {0x020, "TRACE_CONTROL", 0, 0},
    {0x021, "TRACE_STATUS", 0, 0},
    {0x022, "TRACE_PATTERN", 0, 0},
    {0x023, "TRACE_MASK", 0, 0},
    {0x024, "TRACE_SEQUENCE", 0, 0},
    {0x025, "TRACE_POST_COUNT", 0, 0},
    {0x026, "TRACE_TRIGGER_ADDR", 0, 0},
    {0x027, "TRACE_WRITE_ADDR", 0, 0},
    {0x028, "TRACE_DROPPED", 0, 0},
};

// Writable registers that the model does not hold, with a value that leaves
// capture and injection idle
const std::vector<std::pair<uint32_t, uint32_t>> kTraceSettings = {
    {0x020, 0x1F0}, {0x022, 0x5A5A0F0F}, {0x023, 0x00FF00FF}, {0x024, 0x00C0FFEE}, {0x025, 0x123456},
};

vcc::Response single(uint8_t opcode, uint8_t status) {
  vcc::Response response;
  response.words    = {header(opcode, status, 0)};
  response.dontcare = {0};
  return response;
}

vcc::Response any_read_data() {
  vcc::Response response;
  response.words    = {header(vcc::OP_REG_READ, vcc::ST_OK, 1), 0};
  response.dontcare = {0, ~0u};
  return response;
}

// Register read outside the model, which has no trace registers and leaves
// the counters free
uint32_t read_raw(Context& ctx, uint32_t address) {
  Expectation expectation;
  expectation.what = "REG_READ " + hex(address);
  expectation.alternatives.push_back(any_read_data());
  ctx.host().expect(expectation);
  ctx.host().send_raw(vcc::reg_read_packet(address));
  if (!ctx.wait("register read " + hex(address), 400) || ctx.host().last.size() < 2) return 0xFFFFFFFFu;
  return ctx.host().last[1];
}

void write_raw(Context& ctx, uint32_t address, uint32_t value) {
  Expectation expectation;
  expectation.what = "REG_WRITE " + hex(address);
  expectation.alternatives.push_back(single(vcc::OP_REG_WRITE, vcc::ST_OK));
  ctx.host().expect(expectation);
  ctx.host().send_raw(vcc::reg_write_packet(address, value));
  ctx.wait("register write " + hex(address), 400);
}

}  // namespace

std::vector<uint32_t> prepare_core_reset(Context& ctx) {
  // Writable registers away from their reset values
  if (ctx.read(vcc::REG_PACKET_TIMEOUT) == 50000) ctx.write(vcc::REG_PACKET_TIMEOUT, 60000);
  if (ctx.read(vcc::REG_DRAIN_TIMEOUT) == 500000) ctx.write(vcc::REG_DRAIN_TIMEOUT, 600000);
  ctx.write(vcc::REG_INJECT, 0x00050102);
  for (uint32_t link = 0; link < vcc::LINK_MARGINS; ++link)
    if (ctx.read(vcc::REG_LINK_MARGIN0 + link) == vcc::MARGIN_RESET)
      ctx.write(vcc::REG_LINK_MARGIN0 + link, 0x3A5 + 0x111 * link);
  for (const auto& setting : kTraceSettings) write_raw(ctx, setting.first, setting.second);

  std::vector<uint32_t> before;
  for (const RegisterRule& rule : kRegisterRules) before.push_back(read_raw(ctx, rule.address));
  return before;
}

// Read once the reset has ended and its traffic has been answered, before
// any other request
void check_after_core_reset(Context& ctx, const std::vector<uint32_t>& before) {
  bool     counted = reset_probe.release == core_probe.reset_release;
  uint64_t poses   = counted ? reset_probe.poses_retired : 0;
  uint64_t results = counted ? reset_probe.results_written : 0;

  int cleared = 0;
  for (size_t index = 0; index < kRegisterRules.size(); ++index) {
    const RegisterRule& rule  = kRegisterRules[index];
    uint32_t            value = read_raw(ctx, rule.address);
    uint32_t            want  = (before[index] & rule.kept) | (rule.reset & ~rule.kept);
    if (rule.address == vcc::REG_POSES_DONE) want += static_cast<uint32_t>(poses);
    if (rule.address == vcc::REG_RESULTS_WRITTEN) want += static_cast<uint32_t>(results);
    ctx.check(value == want, std::string(rule.name) + " reads " + hex(value) + " after the core reset, " +
                                 hex(before[index]) + " before it, expected " + hex(want));
    cleared += before[index] != value;
  }
  ctx.note(std::to_string(cleared) + " of " + std::to_string(kRegisterRules.size()) +
           " registers changed by the core reset, " + std::to_string(poses) + " poses after it");

  // A first-release case goes on with the margins it started with
  if (ctx.zero_margins) write_margins(ctx, 0);
}

void write_margins(Context& ctx, uint32_t value) {
  for (uint32_t link = 0; link < vcc::LINK_MARGINS; ++link) ctx.write(vcc::REG_LINK_MARGIN0 + link, value);
}

namespace {

// ----------------------------------------------------------------------------
// Cases
// ----------------------------------------------------------------------------

constexpr uint8_t kMap = 1;

const PortOpen* last_open(const std::string& port) {
  for (auto open = reset_probe.opens.rbegin(); open != reset_probe.opens.rend(); ++open)
    if (open->port == port) return &*open;
  return nullptr;
}

// Every request word that meets the reset is a register read, answered with
// data or IN_RESET
Expectation read_near_reset(uint32_t address) {
  Expectation expectation;
  expectation.what = "REG_READ " + hex(address) + " near a core reset";
  expectation.alternatives.push_back(any_read_data());
  expectation.alternatives.push_back(single(vcc::OP_REG_READ, vcc::ST_IN_RESET));
  return expectation;
}

// The host keeps register reads coming across the release, so that the
// bridge offers a word as soon as its request FIFO leaves reset. That is
// later than the core's request port opens, because the FIFO waits for its
// host side to be seen in reset, so the core-level bench presents the word
// in the port's first cycle instead.
void case_reset_core_first_word(Context& ctx) {
  ctx.start();
  vcc::Frame frame = default_frame();
  ctx.load(random_map(ctx.random, 3, 0.02, 30, 34), kMap, frame);
  std::vector<uint32_t> before = prepare_core_reset(ctx);

  for (uint32_t sequence = 0; sequence < 8; ++sequence) {
    std::vector<uint32_t> pose = vcc::pose_packet(kMap, sequence, random_boxes(ctx.random, frame, 30, 34));
    Expectation           expectation;
    vcc::Checker          running = ctx.checker();
    vcc::Checker          fresh;
    expectation.what = "POSE near a core reset";
    for (vcc::Response& response : running.run(pose)) expectation.alternatives.push_back(response);
    for (vcc::Response& response : fresh.run(pose)) expectation.alternatives.push_back(response);
    expectation.alternatives.push_back(single(vcc::OP_POSE, vcc::ST_IN_RESET));
    ctx.host().expect(expectation);
    ctx.host().send_raw(pose);
  }
  ctx.harness().run_ns(std::uniform_real_distribution<double>(300, 1500)(ctx.random));

  // The reads go out 3 us before the lock hold of 1,024 oscillator cycles
  // ends, so that they span the release
  ctx.harness().reset_domain("core", true);
  ctx.harness().run_ns(2000);
  uint64_t asserted = core_probe.cycles;
  ctx.harness().reset_domain("core", false);
  ctx.harness().run_ns(1024 * 40.0 - 3000);
  for (int read = 0; read < 400; ++read) {
    ctx.host().expect(read_near_reset(vcc::REG_VERSION));
    ctx.host().send_raw(vcc::reg_read_packet(vcc::REG_VERSION));
  }
  ctx.checker().reset();
  ctx.wait("reads across the core reset", 2000);

  // First edge with req_ready high, and first edge with a word offered
  const PortOpen* port = last_open("core request port");
  const PortOpen* word = last_open("core request word");
  ctx.check(port && port->cycle > asserted, "core request port never opened after the reset");
  ctx.check(word && word->cycle > asserted, "no request word reached the core after the reset");
  if (port && word) {
    ctx.note("request port ready " + std::to_string(port->cycle - core_probe.reset_release) +
             " core cycles after the release, first word offered after " +
             std::to_string(word->cycle - core_probe.reset_release));
    ctx.check(word->presented, "first request word after the reset not taken in the cycle it was offered");
  }
  check_after_core_reset(ctx, before);
  ctx.load(random_map(ctx.random, 3, 0.02, 30, 34), kMap, frame);
  ctx.pose(kMap, 100, random_boxes(ctx.random, frame, 30, 34));
  ctx.wait("pose after the core reset");
}

enum class LinkReset { host, board, start_lock };

// Board reset, link loss, or a board reset whose start-up hold is broken by
// each PLL lock in turn. The sync run and an access are placed in the chip
// once its own reset has ended, while the host domain is still held, so
// RXF_N is low at the first host edge after the release.
void first_word_after_link_reset(Context& ctx, LinkReset kind) {
  ctx.start();
  vcc::Frame      frame   = default_frame();
  vcc::MapBuilder builder = random_map(ctx.random, 3, 0.02, 30, 34);
  ctx.load(builder, kMap, frame);
  std::vector<uint32_t> before = prepare_core_reset(ctx);
  for (uint32_t sequence = 0; sequence < 10; ++sequence)
    ctx.pose(kMap, sequence, random_boxes(ctx.random, frame, 30, 34));
  ctx.harness().run_ns(std::uniform_real_distribution<double>(500, 3000)(ctx.random));

  BridgeChip& chip     = ctx.harness().chip;
  uint64_t    resets   = chip.resets;
  uint64_t    lock_end = 0;
  bool        board    = kind != LinkReset::host;
  if (board) {
    ctx.harness().reset_domain("board", true);
    ctx.harness().run_ns(2000);
    ctx.host().link_lost();
    ctx.checker().reset();
    chip.purge();
    ctx.harness().reset_domain("board", false);
  } else {
    ctx.harness().stop_host_clock();
    ctx.harness().run_ns(5000);
    ctx.harness().start_host_clock();
  }

  // Each lock lost for 3 us within the 41 us hold restarts the hold
  if (kind == LinkReset::start_lock) {
    for (const char* domain : {"core", "sdram"}) {
      ctx.harness().run_ns(20000);
      ctx.harness().reset_domain(domain, true);
      ctx.harness().run_ns(3000);
      ctx.harness().reset_domain(domain, false);
    }
    lock_end = core_probe.cycles;
  }

  bool chip_reset = ctx.harness().run_until([&] { return chip.resets > resets; }, 100000);
  ctx.check(chip_reset, "bridge chip not reset by the board reset or link loss");
  bool released = ctx.harness().run_until([&] { return !chip.in_reset; }, 200000);
  ctx.check(released, "bridge chip reset never released");
  ctx.host().link_lost();

  uint64_t queued = core_probe.cycles;
  ctx.host().sync();
  ctx.host().send(vcc::reg_read_packet(vcc::REG_DRAIN_TIMEOUT));
  ctx.wait("sync and first access", 500);

  const PortOpen* open = last_open("host pins");
  ctx.check(open && open->cycle > queued, "host domain left reset before the access was placed in the chip");
  if (open) ctx.check(open->presented, "RXF_N high at the first host edge after the release");

  // The hold of 1,024 oscillator cycles and the chip reset of 1,024 core
  // cycles both follow the last lock
  if (open && kind == LinkReset::start_lock) {
    double after_us = (open->cycle - lock_end) * ctx.harness().core_period_ns() / 1000;
    ctx.note("host domain released " + std::to_string(after_us) + " us after the last lock returned");
    ctx.check(after_us > 40.96 + 20.48, "host domain released " + std::to_string(after_us) +
                                            " us after the last lock, the start-up hold was not restarted");
  }

  if (board) {
    check_after_core_reset(ctx, before);
  } else {
    uint32_t losses = ctx.read(vcc::REG_LINK_LOSSES);
    ctx.check(losses == 1, "LINK_LOSSES is " + std::to_string(losses) + " after one link loss");
  }
  if (board) ctx.load(builder, kMap, frame);
  for (uint32_t sequence = 20; sequence < 24; ++sequence)
    ctx.pose(kMap, sequence, random_boxes(ctx.random, frame, 30, 34));
  ctx.wait("poses after the reset");
}

void case_reset_host_first_word(Context& ctx) { first_word_after_link_reset(ctx, LinkReset::host); }
void case_reset_board_first_word(Context& ctx) { first_word_after_link_reset(ctx, LinkReset::board); }
void case_reset_start_lock(Context& ctx) { first_word_after_link_reset(ctx, LinkReset::start_lock); }

// ----------------------------------------------------------------------------
// Margins across resets
// ----------------------------------------------------------------------------

void expect_margins(Context& ctx, const std::vector<uint32_t>& want, const std::string& when) {
  for (uint32_t link = 0; link < vcc::LINK_MARGINS; ++link) {
    uint32_t value = ctx.read(vcc::REG_LINK_MARGIN0 + link);
    ctx.check(value == want[link], "LINK_MARGIN" + std::to_string(link) + " reads " + hex(value) + " " +
                                       when + ", expected " + hex(want[link]));
  }
}

// Distinct values, none of them the reset value
std::vector<uint32_t> set_margins(Context& ctx) {
  std::vector<uint32_t> values;
  std::uniform_int_distribution<uint32_t> pick(0, 0xFFF);
  while (values.size() < vcc::LINK_MARGINS) {
    uint32_t value = pick(ctx.random);
    if (value != vcc::MARGIN_RESET && std::find(values.begin(), values.end(), value) == values.end())
      values.push_back(value);
  }
  for (uint32_t link = 0; link < vcc::LINK_MARGINS; ++link)
    ctx.write(vcc::REG_LINK_MARGIN0 + link, values[link]);
  return values;
}

void case_margin_after_resets(Context& ctx) {
  ctx.zero_margins = false;
  ctx.start();
  const std::vector<uint32_t> reset(vcc::LINK_MARGINS, vcc::MARGIN_RESET);
  expect_margins(ctx, reset, "after power-up");
  std::vector<uint32_t> values = set_margins(ctx);
  expect_margins(ctx, values, "after the writes");

  // Link loss
  BridgeChip& chip   = ctx.harness().chip;
  uint64_t    resets = chip.resets;
  ctx.harness().stop_host_clock();
  ctx.harness().run_ns(10000);
  ctx.harness().start_host_clock();
  bool lost = ctx.wait_chip_reset(100, resets);
  ctx.check(lost, "no link loss after the host clock stopped");
  if (!lost) return;
  ctx.reconnect();
  uint32_t losses = ctx.read(vcc::REG_LINK_LOSSES);
  ctx.check(losses == 1, "LINK_LOSSES is " + std::to_string(losses) + " after one link loss");
  expect_margins(ctx, values, "after a link loss");

  // SDRAM side alone
  ctx.harness().reset_domain("sdram", true);
  ctx.harness().run_ns(2000);
  ctx.harness().reset_domain("sdram", false);
  ctx.harness().run_ns(2000);
  expect_margins(ctx, values, "after an SDRAM reset");

  // Core alone
  ctx.harness().reset_domain("core", true);
  ctx.harness().run_ns(2000);
  ctx.harness().reset_domain("core", false);
  ctx.harness().wait_core_release();
  ctx.checker().reset();
  ctx.harness().run_ns(3000);
  expect_margins(ctx, reset, "after a core reset");

  // Board
  values = set_margins(ctx);
  ctx.harness().reset_domain("board", true);
  ctx.harness().run_ns(2000);
  ctx.host().link_lost();
  ctx.checker().reset();
  ctx.checker().link_lost();
  chip.purge();
  ctx.harness().reset_domain("board", false);
  bool up = ctx.harness().run_until([&] { return (ctx.harness().leds() >> 2) & 1; }, 300000);
  ctx.check(up, "link not up again within 300 us of the board reset");
  ctx.host().sync();
  ctx.wait("SYNC after the board reset", 500);
  expect_margins(ctx, reset, "after a board reset");
}

// Writes and reads met by a held core reset are answered IN_RESET and leave
// no trace once it ends
void case_margin_write_in_reset(Context& ctx) {
  ctx.zero_margins = false;
  ctx.start();
  std::vector<uint32_t> values = set_margins(ctx);
  expect_margins(ctx, values, "before the core reset");

  ctx.harness().reset_domain("core", true);
  ctx.harness().run_ns(2000);
  for (uint32_t link = 0; link < vcc::LINK_MARGINS; ++link) {
    Expectation expectation;
    expectation.what = "REG_WRITE LINK_MARGIN" + std::to_string(link) + " in a core reset";
    expectation.alternatives.push_back(single(vcc::OP_REG_WRITE, vcc::ST_IN_RESET));
    ctx.host().expect(expectation);
    ctx.host().send_raw(vcc::reg_write_packet(vcc::REG_LINK_MARGIN0 + link, values[link] ^ 0x5A5));
  }
  Expectation in_reset;
  in_reset.what = "REG_READ LINK_MARGIN0 in a core reset";
  in_reset.alternatives.push_back(single(vcc::OP_REG_READ, vcc::ST_IN_RESET));
  ctx.host().expect(in_reset);
  ctx.host().send_raw(vcc::reg_read_packet(vcc::REG_LINK_MARGIN0));
  ctx.wait("margin writes in the core reset", 100);
  ctx.check(!core_probe.rst_n, "core reset ended before the writes were answered, case not set up");

  ctx.harness().reset_domain("core", false);
  ctx.harness().wait_core_release();
  ctx.checker().reset();
  ctx.harness().run_ns(3000);
  expect_margins(ctx, std::vector<uint32_t>(vcc::LINK_MARGINS, vcc::MARGIN_RESET), "after writes in reset");

  // Writes take effect again
  values = set_margins(ctx);
  expect_margins(ctx, values, "after the core reset");
}

}  // namespace

std::vector<CaseInfo> reset_cases() {
  return {
      {"reset_core_first_word", "core reset, first request word", "ci", case_reset_core_first_word},
      {"reset_host_first_word", "host reset, first word at the pins", "ci", case_reset_host_first_word},
      {"reset_board_first_word", "board reset, first word at the pins", "ci", case_reset_board_first_word},
      {"reset_start_lock", "both PLL locks lost in the start-up hold", "ci", case_reset_start_lock},
      {"margin_write_in_reset", "margin write in a core reset", "ci", case_margin_write_in_reset},
      {"margin_after_resets", "N1, margins after each reset", "ci", case_margin_after_resets},
  };
}
