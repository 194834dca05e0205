// ----------------------------------------------------------------------------
// memtest_cases.cpp: SDRAM memory test and phase sweep cases
// ----------------------------------------------------------------------------
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <string>
#include <vector>

#include "scenario.h"
#include "sdram_budget.h"
#include "shell_steps.h"
#include "trace_registers.h"
#include "trace_steps.h"

namespace shell_steps {

// SDRAM clock period and the bus width, for the bandwidth figure
constexpr double kSdramPeriodNs = 7.5;
constexpr double kWordBytes     = 4;

// A pass of n words on open rows with no refresh takes n + 6 cycles for the
// writes and n + 13 for the reads. A row change adds at most tRAS or tWR,
// tRP and tRCD (under 16 cycles), and a refresh at most its wait for the
// open rows and tRFC (under 32).
constexpr uint64_t kWriteExtraCycles = 6;
constexpr uint64_t kReadExtraCycles  = 13;
constexpr uint64_t kRowChangeCycles  = 16;
constexpr uint64_t kRefreshCycles    = 32;

namespace {
uint64_t activates_at_start = 0;
uint64_t refreshes_at_start = 0;
}  // namespace

std::string describe(const TestRange& range) {
  static const char* names[] = {"address", "random", "walking", "refused"};
  char text[96];
  std::snprintf(text, sizeof text, "%s test of %u words from %u, seed %s", names[range.pattern & 3], range.count,
                range.start, hex(range.seed).c_str());
  return text;
}

std::string describe_status(uint32_t status) {
  std::string text = hex(status) + " (";
  const char* names[] = {"running", "done", "failed", "aborted", "refused"};
  for (int bit = 0; bit < 5; ++bit)
    if (status >> bit & 1) text += std::string(names[bit]) + " ";
  return text + "pass " + std::to_string(test_pass(status)) + ")";
}

// ----------------------------------------------------------------------------
// Patterns
// ----------------------------------------------------------------------------

uint32_t address_word(uint32_t address) { return (address & 0xFF) << 24 | (address & 0xFFFFFF); }

std::vector<uint32_t> pattern_words(const TestRange& range) {
  std::vector<uint32_t> words(range.count);
  uint32_t              state = range.seed ? range.seed : 1;
  for (uint32_t index = 0; index < range.count; ++index) {
    uint32_t address = range.start + index;
    if (range.pattern == kPatternAddress)
      words[index] = address_word(address);
    else if (range.pattern == kPatternWalking)
      words[index] = 1u << (address % 32);
    else {
      words[index] = state;
      state        = (state >> 1) ^ (state & 1 ? kRandomTaps : 0);
    }
  }
  return words;
}

// ----------------------------------------------------------------------------
// Steps
// ----------------------------------------------------------------------------

uint32_t start_test(Context& ctx, const TestRange& range) {
  send_shell_write(ctx, kTestStart, range.start);
  send_shell_write(ctx, kTestCount, range.count);
  send_shell_write(ctx, kTestSeed, range.seed);
  ctx.wait("range of the " + describe(range), 400);
  activates_at_start = ctx.harness().sdram.activates;
  refreshes_at_start = ctx.harness().sdram.refreshes;
  send_shell_write(ctx, kTestControl, range.pattern);
  send_shell_read_any(ctx, kTestStatus);
  if (!ctx.wait("start of the " + describe(range), 400) || ctx.host().last.size() < 2) return 0xFFFFFFFFu;
  return ctx.host().last[1];
}

TestResult read_result(Context& ctx) {
  TestResult result;
  result.status        = read_shell(ctx, kTestStatus);
  result.mask          = read_shell(ctx, kTestMask);
  result.errors        = read_shell(ctx, kTestErrors);
  result.first_address = read_shell(ctx, kTestFirstAddress);
  result.expected      = read_shell(ctx, kTestExpected);
  result.read          = read_shell(ctx, kTestRead);
  result.write_cycles  = read_shell(ctx, kTestWriteCycles);
  result.read_cycles   = read_shell(ctx, kTestReadCycles);
  result.activates     = ctx.harness().sdram.activates - activates_at_start;
  result.refreshes     = ctx.harness().sdram.refreshes - refreshes_at_start;
  return result;
}

// The passes seen while running must not go back
TestResult wait_test(Context& ctx, double timeout_us) {
  double   end      = ctx.harness().now_ns() + timeout_us * 1000;
  double   interval = std::max(5000.0, timeout_us * 1000 / 200);
  int      pass     = 0;
  uint32_t status   = 0;
  while (ctx.harness().now_ns() < end) {
    status = read_shell(ctx, kTestStatus);
    if (!(status & kRunning)) break;
    ctx.check(test_pass(status) >= pass && test_pass(status) != 3,
              "SDRAM_TEST_STATUS " + describe_status(status) + " after pass " + std::to_string(pass));
    pass = test_pass(status);
    ctx.harness().run_ns(interval);
  }
  TestResult result = read_result(ctx);
  result.ended      = !(result.status & kRunning);
  ctx.check(result.ended, "memory test still running " + std::to_string(static_cast<int>(timeout_us)) +
                              " us on, status " + describe_status(result.status));
  return result;
}

void check_cycles(Context& ctx, const char* pass, uint32_t cycles, uint64_t extra, const TestRange& range,
                  const TestResult& result) {
  uint64_t least = range.count + extra;
  uint64_t most  = least + kRowChangeCycles * result.activates + kRefreshCycles * result.refreshes;
  ctx.check(cycles >= least && cycles <= most,
            std::string(pass) + " pass of " + std::to_string(range.count) + " words took " + std::to_string(cycles) +
                " cycles, outside " + std::to_string(least) + " to " + std::to_string(most) + " with " +
                std::to_string(result.activates) + " activates and " + std::to_string(result.refreshes) +
                " refreshes");
}

void check_clean(Context& ctx, const TestRange& range, const TestResult& result) {
  std::string what = describe(range);
  ctx.check((result.status & 0x1F) == kDone, what + " ended with status " + describe_status(result.status));
  ctx.check(result.mask == 0 && result.errors == 0,
            what + " found " + std::to_string(result.errors) + " failing words, mask " + hex(result.mask));
  ctx.check(result.first_address == 0 && result.expected == 0 && result.read == 0,
            what + " left first failure " + hex(result.first_address) + ", expected " + hex(result.expected) +
                ", read " + hex(result.read));
  check_cycles(ctx, "write", result.write_cycles, kWriteExtraCycles, range, result);
  check_cycles(ctx, "read", result.read_cycles, kReadExtraCycles, range, result);
}

// Word address to bank, row and column as the controller maps a record
// address
void check_storage(Context& ctx, const TestRange& range) {
  std::vector<uint32_t> words   = pattern_words(range);
  uint32_t              missing = 0, wrong = 0;
  for (uint32_t index = 0; index < range.count; ++index) {
    uint32_t address = range.start + index;
    uint32_t stored  = 0;
    if (!ctx.harness().sdram.peek(address >> 9 & 3, address >> 11, address & 511, &stored)) {
      ++missing;
    } else if (stored != words[index]) {
      if (wrong++ == 0)
        ctx.fail(describe(range) + ": chip holds " + hex(stored) + " at word " + hex(address) + ", pattern " +
                 hex(words[index]));
    }
  }
  ctx.check(missing == 0 && wrong == 0, describe(range) + ": " + std::to_string(missing) + " words never written, " +
                                            std::to_string(wrong) + " differ from the pattern");
}

TestResult run_clean_test(Context& ctx, const TestRange& range) {
  uint32_t status = start_test(ctx, range);
  ctx.check((status & 0x1F) == kRunning, describe(range) + ": status " + describe_status(status) +
                                             " right behind the start, expected running alone");
  if (range.count >= 2048) {
    uint32_t state = read_shell(ctx, kLinkState);
    ctx.check(state & kTestRunning, "LINK_STATE " + hex(state) + " shows no test running behind the start");
  }
  double     expected_us = 2.0 * range.count * kSdramPeriodNs / 1000;
  TestResult result      = wait_test(ctx, 200 + 2 * expected_us);
  check_clean(ctx, range, result);
  check_storage(ctx, range);
  uint32_t state = read_shell(ctx, kLinkState);
  ctx.check(!(state & kTestRunning), "LINK_STATE " + hex(state) + " shows a test running after it ended");
  return result;
}

}  // namespace shell_steps

namespace {

using namespace shell_steps;
using namespace trace_registers;
using trace_steps::random_between;

// A range of the given length at a random place that crosses a row
TestRange random_range(Context& ctx, uint32_t pattern, uint32_t count) {
  TestRange range;
  range.pattern = pattern;
  range.count   = count;
  range.start   = random_between(ctx, 0, (kSdramWords - 2 * count) / 512) * 512 + random_between(ctx, 1, 511);
  range.seed    = static_cast<uint32_t>(ctx.random());
  return range;
}

void start_ready(Context& ctx) {
  ctx.start();
  wait_sdram_initialized(ctx, 400);
  ctx.check(trace_steps::wait_trace_up(ctx, 20), "trace_up low with the SDRAM side initialized");
}

std::string cycles_note(const TestRange& range, const TestResult& result) {
  return describe(range) + ": write " + std::to_string(result.write_cycles) + " and read " +
         std::to_string(result.read_cycles) + " cycles, " + std::to_string(result.activates) + " activates, " +
         std::to_string(result.refreshes) + " refreshes";
}

// ----------------------------------------------------------------------------
// Patterns
// ----------------------------------------------------------------------------

void case_memtest_patterns(Context& ctx) {
  start_ready(ctx);
  std::vector<TestRange> ranges = {random_range(ctx, kPatternAddress, random_between(ctx, 1500, 3000)),
                                   random_range(ctx, kPatternRandom, random_between(ctx, 1500, 3000)),
                                   random_range(ctx, kPatternWalking, random_between(ctx, 1500, 3000)),
                                   random_range(ctx, kPatternRandom, random_between(ctx, 200, 600))};
  ranges.back().seed = 0;

  // The last word of the SDRAM, and a single word
  TestRange last;
  last.start = kSdramWords - 700;
  last.count = 700;
  ranges.push_back(last);
  TestRange single = random_range(ctx, kPatternWalking, 1);
  ranges.push_back(single);

  for (const TestRange& range : ranges) {
    TestResult result = run_clean_test(ctx, range);
    ctx.note(cycles_note(range, result));
  }

  // Range registers written during a test act only at the next start
  TestRange running = random_range(ctx, kPatternRandom, 4096);
  TestRange next    = random_range(ctx, kPatternAddress, 1024);
  start_test(ctx, running);
  send_shell_write(ctx, kTestStart, next.start);
  send_shell_write(ctx, kTestCount, next.count);
  send_shell_write(ctx, kTestSeed, next.seed);
  send_shell_read(ctx, kTestCount, next.count);
  ctx.wait("range written during a test", 400);
  TestResult result = wait_test(ctx, 400);
  check_clean(ctx, running, result);
  check_storage(ctx, running);
  start_test(ctx, next);
  result = wait_test(ctx, 400);
  check_clean(ctx, next, result);
  check_storage(ctx, next);
}

// ----------------------------------------------------------------------------
// Faults
// ----------------------------------------------------------------------------

struct Failure {
  uint32_t first, expected, read, errors, mask;
};

void check_failure(Context& ctx, const std::string& fault, const TestRange& range, const Failure& want) {
  uint32_t status = start_test(ctx, range);
  ctx.check(status & kRunning, fault + ": test not running behind its start, status " + describe_status(status));
  TestResult result = wait_test(ctx, 400);
  std::string what  = fault + ", " + describe(range);
  ctx.check((result.status & 0x1F) == (kDone | kFailed), what + " ended with status " + describe_status(result.status));
  ctx.check(result.mask == want.mask, what + ": mask " + hex(result.mask) + ", expected " + hex(want.mask));
  ctx.check(result.errors == want.errors,
            what + ": " + std::to_string(result.errors) + " errors, expected " + std::to_string(want.errors));
  ctx.check(result.first_address == (kValidFirst | want.first),
            what + ": first failure " + hex(result.first_address) + ", expected " + hex(kValidFirst | want.first));
  ctx.check(result.expected == want.expected && result.read == want.read,
            what + ": expected " + hex(result.expected) + " and read " + hex(result.read) + " at the first failure, " +
                hex(want.expected) + " and " + hex(want.read) + " fit the fault");
  ctx.note(what + ": mask " + hex(result.mask) + ", " + std::to_string(result.errors) + " errors, first " +
           hex(result.first_address));
}

// Faults are worked out by hand from the pattern and the address map (column
// 8:0, bank 10:9, row 23:11), each test writing in address order before it
// reads back
void case_memtest_faults(Context& ctx) {
  start_ready(ctx);
  sdram::Chip& chip = ctx.harness().sdram;

  // Stuck low under walking ones: only the words that carry the bit fail,
  // and each reads zero
  {
    uint32_t  bit = random_between(ctx, 0, 31);
    TestRange range;
    range.pattern = kPatternWalking;
    range.start   = random_between(ctx, 0, kSdramWords / 64 - 1) * 32 + random_between(ctx, 0, 31);
    range.count   = 32 * random_between(ctx, 16, 48);
    uint32_t first = range.start + (bit + 32 - range.start % 32) % 32;
    chip.faults = {sdram::parse_fault("stuck_dq:" + std::to_string(bit) + ":0")};
    check_failure(ctx, "DQ" + std::to_string(bit) + " stuck low", range,
                  {first, 1u << bit, 0, range.count / 32, 1u << bit});
    chip.faults.clear();
  }

  // Stuck high under walking ones: every word but those that carry the bit
  // fail, and each reads its own one with the stuck bit
  {
    uint32_t  bit = random_between(ctx, 0, 31);
    TestRange range;
    range.pattern  = kPatternWalking;
    range.start    = random_between(ctx, 0, kSdramWords / 64 - 1) * 32 + random_between(ctx, 0, 31);
    range.count    = 32 * random_between(ctx, 16, 48);
    uint32_t first = range.start % 32 == bit ? range.start + 1 : range.start;
    uint32_t word  = 1u << (first % 32);
    chip.faults = {sdram::parse_fault("stuck_dq:" + std::to_string(bit) + ":1")};
    check_failure(ctx, "DQ" + std::to_string(bit) + " stuck high", range,
                  {first, word, word | 1u << bit, range.count - range.count / 32, 1u << bit});
    chip.faults.clear();
  }

  // Column pin tied low over one row of every bank. The words whose column
  // has the bit clear read their alias with it set, which was written
  // later. Pins 4 and 5 carry the CAS latency of the mode value and are
  // left out.
  {
    static const uint32_t pins[] = {0, 1, 2, 3, 6, 7, 8};
    uint32_t              pin    = pins[random_between(ctx, 0, 6)];
    TestRange             range;
    range.pattern  = kPatternAddress;
    range.start    = (random_between(ctx, 0, 8191) & ~(1u << pin)) * 2048;
    range.count    = 2048;
    uint32_t alias = range.start + (1u << pin);
    uint32_t mask  = address_word(range.start) ^ address_word(alias);
    chip.faults = {sdram::parse_fault("tied_address:" + std::to_string(pin) + ":0")};
    check_failure(ctx, "A" + std::to_string(pin) + " tied low", range,
                  {range.start, address_word(range.start), address_word(alias), 1024, mask});
    chip.faults.clear();
  }

  // Bank pin stuck over one row of every bank. Of each pair of banks that
  // alias, the lower is written first and then overwritten, so its words
  // read those of the higher one, 512 << pin words on.
  {
    uint32_t  pin   = random_between(ctx, 0, 1);
    uint32_t  level = random_between(ctx, 0, 1);
    TestRange range;
    range.pattern   = kPatternAddress;
    range.start     = random_between(ctx, 0, 8191) * 2048;
    range.count     = 2048;
    uint32_t offset = 512u << pin;
    size_t   reported = chip.violations.size();
    uint64_t counted  = chip.violation_count;
    chip.faults = {sdram::parse_fault("bank_address:" + std::to_string(pin) + ":" + std::to_string(level))};
    check_failure(ctx, "BA" + std::to_string(pin) + " stuck at " + std::to_string(level), range,
                  {range.start, address_word(range.start), address_word(range.start + offset), 1024, offset});
    chip.faults.clear();

    // The controller opens the aliased bank while the chip has that bank
    // open already, which the chip reports, and the two disagree on the open
    // banks until the next refresh closes them all. Those reports come from
    // the fault and are dropped, every other report stays.
    ctx.harness().run_ns(2 * 7200);
    auto fault_made = [](const std::string& text) { return text.find("ACTIVE to bank") != std::string::npos; };
    auto first      = chip.violations.begin() + static_cast<std::ptrdiff_t>(reported);
    auto kept       = std::remove_if(first, chip.violations.end(), fault_made);
    size_t dropped  = static_cast<size_t>(chip.violations.end() - kept);
    chip.violations.erase(kept, chip.violations.end());
    chip.violation_count = counted + (chip.violation_count - counted - dropped);
    ctx.note(std::to_string(dropped) + " activates of an open bank reported under the bank pin fault");
  }

  // A sound chip passes again
  run_clean_test(ctx, random_range(ctx, kPatternRandom, 1024));
}

// ----------------------------------------------------------------------------
// Contention with the trace unit
// ----------------------------------------------------------------------------

// A start refused leaves every other register as it was
void check_refused(Context& ctx, const TestRange& range, const TestResult& before, const std::string& why) {
  uint32_t   status = start_test(ctx, range);
  TestResult after  = read_result(ctx);
  ctx.check(status == (before.status | kRefused) && after.status == status,
            "start " + why + ": status " + describe_status(status) + ", expected " +
                describe_status(before.status | kRefused));
  ctx.check(after.mask == before.mask && after.errors == before.errors &&
                after.first_address == before.first_address && after.write_cycles == before.write_cycles &&
                after.read_cycles == before.read_cycles,
            "start " + why + " changed the results");
}

void case_memtest_contention(Context& ctx) {
  trace_steps::Workload work;
  trace_steps::start_with_trace(ctx, work);
  wait_sdram_initialized(ctx, 20);

  // Refused for its pattern or range
  TestResult fresh = read_result(ctx);
  TestRange  range = random_range(ctx, kPatternAddress, 1024);
  range.pattern    = kPatternRefused;
  check_refused(ctx, range, fresh, "with pattern 3");
  range.pattern = kPatternRandom;
  range.count   = 0;
  check_refused(ctx, range, fresh, "of no words");
  range.start = kSdramWords - 100;
  range.count = 101;
  check_refused(ctx, range, fresh, "past the end");
  range.start = 0;
  range.count = kSdramWords + 1;
  check_refused(ctx, range, fresh, "of more words than the SDRAM holds");
  TestResult done = run_clean_test(ctx, random_range(ctx, kPatternRandom, 1024));

  // Refused while a TRACE_READ is in progress. The start waits in the list
  // behind a whole read, and the core has taken the next one by the time
  // the start is carried out.
  auto read_records = [&] {
    uint32_t    first = random_between(ctx, 0, kAddressMask);
    Expectation records;
    records.alternatives.push_back(trace_steps::from_buffer(first, 256));
    trace_steps::send_trace_read(ctx, first, 256, records);
  };
  read_records();
  send_shell_write(ctx, kTestControl, kPatternRandom);
  send_shell_read_any(ctx, kTestStatus);
  for (int read = 0; read < 3; ++read) read_records();
  ctx.wait("start behind a TRACE_READ", 400);
  TestResult during = read_result(ctx);
  ctx.check(during.status == (done.status | kRefused),
            "start during a TRACE_READ: status " + describe_status(during.status) + ", expected refused");

  // Refused while a test runs, which then ends as it would have
  TestRange first = random_range(ctx, kPatternWalking, 4096);
  start_test(ctx, first);
  send_shell_write(ctx, kTestControl, kPatternAddress);
  send_shell_read_any(ctx, kTestStatus);
  ctx.wait("start during a test", 400);
  uint32_t second = ctx.host().last.size() == 2 ? ctx.host().last[1] : 0;
  ctx.check((second & 0x1F) == (kRunning | kRefused),
            "start during a test: status " + describe_status(second) + ", expected running and refused");
  TestResult ended = wait_test(ctx, 400);
  ctx.check((ended.status & 0x1F) == (kDone | kRefused) && ended.errors == 0,
            "test with a start refused in it ended with status " + describe_status(ended.status) + ", " +
                std::to_string(ended.errors) + " errors");
  check_storage(ctx, first);
  done = ended;

  // Refused while a capture is armed, taken once it has stopped
  trace_steps::arm(ctx, kEnableRegister, random_between(ctx, 64, 400));
  check_refused(ctx, random_range(ctx, kPatternAddress, 1024), done, "with a capture armed");
  trace_steps::send_poses(ctx, work, 3);
  ctx.harness().run_ns(random_between(ctx, 1000, 6000));
  trace_steps::write_register(ctx, kTraceControl, kEnableRegister | kFire);
  trace_steps::wait_state(ctx, kStopped, 400);
  ctx.wait("poses", 1000);
  uint64_t starts = trace_probe.starts;

  // Arm and TRACE_READ during a test, which shows trace_up low
  TestRange long_range = random_range(ctx, kPatternAddress, 8192);
  uint32_t  status     = start_test(ctx, long_range);
  ctx.check(status & kRunning, "test behind a stopped capture not running, status " + describe_status(status));
  ctx.harness().run_ns(2000);
  ctx.check(!trace_probe.trace_up, "trace_up high during a memory test");
  trace_steps::write_register(ctx, kTraceControl, kEnableRegister | kArm);
  trace_steps::Status capture = trace_steps::read_status(ctx);
  ctx.check(capture.state == kIdle, "TRACE_STATUS state " + std::to_string(capture.state) +
                                        " after an arm during a memory test, expected idle");
  Expectation in_reset;
  in_reset.alternatives.push_back(trace_steps::filled(vcc::ST_IN_RESET, 5));
  trace_steps::send_trace_read(ctx, random_between(ctx, 0, kAddressMask), 5, in_reset);
  send_shell_read_any(ctx, kTestStatus);
  ctx.wait("arm and TRACE_READ during a test", 400);
  ctx.check(ctx.host().last.size() == 2 && (ctx.host().last[1] & kRunning),
            "memory test over before the arm and TRACE_READ were answered, case not set up");
  TestResult result = wait_test(ctx, 600);
  check_clean(ctx, long_range, result);

  // No capture shown after the test, and the trace unit usable again
  ctx.check(trace_steps::wait_trace_up(ctx, 20), "trace_up not back after the memory test");
  capture = trace_steps::read_status(ctx);
  ctx.check(capture.state == kIdle && !capture.wrapped, "TRACE_STATUS state " + std::to_string(capture.state) +
                                                            " after a memory test, expected idle and not wrapped");
  uint32_t write_address = trace_steps::read_register(ctx, kTraceWriteAddr);
  ctx.check(write_address == 0, "TRACE_WRITE_ADDR " + hex(write_address) + " after a memory test, expected 0");
  ctx.check(trace_probe.starts == starts, "a capture started from the arm during the memory test");
  trace_steps::register_capture(ctx, work, random_between(ctx, 64, 400));
  trace_steps::read_back(ctx, 0, trace_probe.buffer.write_address);
}

// ----------------------------------------------------------------------------
// Resets in mid-test
// ----------------------------------------------------------------------------

// Runs until the test is in the given pass
bool reach_pass(Context& ctx, int pass, double timeout_us) {
  double end = ctx.harness().now_ns() + timeout_us * 1000;
  while (ctx.harness().now_ns() < end) {
    uint32_t status = read_shell(ctx, kTestStatus);
    if ((status & kRunning) && test_pass(status) == pass) return true;
    if (!(status & kRunning)) break;
    ctx.harness().run_ns(random_between(ctx, 1000, 4000));
  }
  ctx.fail("memory test never seen running in pass " + std::to_string(pass));
  return false;
}

void check_aborted(Context& ctx, const std::string& reset, double trace_up_us) {
  TestResult result = wait_test(ctx, 100);
  ctx.check((result.status & (kRunning | kDone | kFailed | kAborted)) == kAborted,
            "memory test ended by " + reset + " with status " + describe_status(result.status));
  uint32_t state = read_shell(ctx, kLinkState);
  ctx.check(!(state & kTestRunning), "LINK_STATE " + hex(state) + " shows the test running after " + reset);
  ctx.check(trace_steps::wait_trace_up(ctx, trace_up_us), "trace_up not back after " + reset);
  ctx.note(reset + " in pass " + std::to_string(test_pass(result.status)) + ", status " +
           describe_status(result.status));
}

void case_memtest_resets(Context& ctx) {
  start_ready(ctx);
  Harness& harness = ctx.harness();

  // Core reset
  TestRange range = random_range(ctx, kPatternRandom, 16384);
  start_test(ctx, range);
  reach_pass(ctx, random_between(ctx, 1, 2), 400);
  harness.reset_domain("core", true);
  harness.run_ns(random_between(ctx, 500, 3000));
  ctx.checker().reset();
  harness.reset_domain("core", false);
  harness.wait_core_release();
  check_aborted(ctx, "a core reset", 50);
  run_clean_test(ctx, random_range(ctx, kPatternWalking, 1024));

  // SDRAM reset
  range = random_range(ctx, kPatternAddress, 16384);
  start_test(ctx, range);
  reach_pass(ctx, random_between(ctx, 1, 2), 400);
  harness.reset_domain("sdram", true);
  harness.run_ns(random_between(ctx, 500, 3000));
  harness.reset_domain("sdram", false);
  harness.run_ns(random_between(ctx, 5000, 100000));
  check_refused(ctx, random_range(ctx, kPatternRandom, 1024), read_result(ctx),
                "while the SDRAM is initialized again");
  check_aborted(ctx, "an SDRAM reset", 400);
  run_clean_test(ctx, random_range(ctx, kPatternAddress, 1024));

  // Button
  range = random_range(ctx, kPatternWalking, 16384);
  start_test(ctx, range);
  reach_pass(ctx, random_between(ctx, 1, 2), 400);
  press_button(ctx, random_between(ctx, 1000, 5000));
  check_aborted(ctx, "the button", 400);
  run_clean_test(ctx, random_range(ctx, kPatternRandom, 1024));
}

// ----------------------------------------------------------------------------
// Phase sweeps
// ----------------------------------------------------------------------------

using sdram_timing::Corner;
using sdram_timing::Part;

struct Edges {
  int hold  = 0;   // lowest passing step
  int setup = 0;   // highest passing step
};

// The budget's hold edge is its first passing step at the early corner, and
// its setup edge its last at the late corner
Edges predicted_edges(Part part) {
  Edges edges{sdram_budget::hold_edge(part), sdram_budget::setup_edge(part)};

  // Planted fault: the prediction moved by two steps, which the sweeps must
  // report
  if (std::getenv("TB_SWEEP_PLANT")) {
    edges.hold += 2;
    edges.setup += 2;
  }
  return edges;
}

struct Step {
  uint32_t phase  = 0;
  bool     passed = false;
  uint32_t mask   = 0;
  uint32_t errors = 0;
};

// One step: the phase written and seen at the PLL, the SDRAM side
// initialized again and a test on a region
Step sweep_step(Context& ctx, uint32_t phase) {
  Step step;
  step.phase = phase;
  write_shell(ctx, kSdramPhase, phase);
  int pll = ctx.harness().sdram_phase();
  ctx.check(pll == static_cast<int>(phase),
            "PLL at step " + std::to_string(pll) + " after SDRAM_PHASE " + std::to_string(phase) + " was answered");
  wait_sdram_initialized(ctx, 400);
  TestRange range = random_range(ctx, kPatternRandom, 1024);
  uint32_t  status = start_test(ctx, range);
  ctx.check(status & kRunning, "test at step " + std::to_string(phase) + " not running behind its start, status " +
                                   describe_status(status));
  TestResult result = wait_test(ctx, 400);
  step.passed       = (result.status & 0x1F) == kDone;
  step.mask         = result.mask;
  step.errors       = result.errors;
  ctx.check(step.passed || (result.status & 0x1F) == (kDone | kFailed),
            "test at step " + std::to_string(phase) + " ended with status " + describe_status(result.status));
  return step;
}

std::string describe_steps(const std::vector<Step>& steps) {
  std::string text;
  for (const Step& step : steps) {
    char item[48];
    std::snprintf(item, sizeof item, " %u:%s", step.phase, step.passed ? "pass" : hex(step.mask).c_str());
    text += item;
  }
  return text;
}

// SDRAM_PHASE names the PLL's phase, and the steps issued since
// configuration lead there from the configured phase
void check_phase_state(Context& ctx, const std::string& when) {
  uint32_t phase = read_shell(ctx, kSdramPhase);
  uint32_t steps = read_shell(ctx, kSdramPhaseSteps);
  int      pll   = ctx.harness().sdram_phase();
  ctx.check(static_cast<int>(phase) == pll,
            "SDRAM_PHASE " + std::to_string(phase) + " " + when + " with the PLL at step " + std::to_string(pll));
  ctx.check((kPhaseConfigured + steps) % kPhaseSteps == phase,
            "SDRAM_PHASE_STEPS " + std::to_string(steps) + " " + when + " does not lead from step 18 to " +
                std::to_string(phase));
}

void check_edge(Context& ctx, const char* edge, int found, int predicted, const std::string& corner,
                const std::vector<Step>& steps) {
  ctx.check(found >= 0 && std::abs(found - predicted) <= 1,
            std::string(edge) + " edge at step " + std::to_string(found) + " at the " + corner + " corner, " +
                std::to_string(predicted) + " predicted," + describe_steps(steps));
  ctx.note(std::string(edge) + " edge at the " + corner + " corner: step " + std::to_string(found) + ", " +
           std::to_string(predicted) + " predicted");
}

// Every step of one cycle, and the longest passing run taken circularly
void sweep_corner(Context& ctx, Corner corner, Part part) {
  ctx.harness().set_sdram_timing(corner, part);
  std::vector<Step> steps;
  for (uint32_t phase = 0; phase < kPhaseSteps; ++phase) steps.push_back(sweep_step(ctx, phase));

  int best_first = -1, best_length = 0;
  for (int first = 0; first < static_cast<int>(kPhaseSteps); ++first) {
    if (!steps[first].passed || steps[(first + kPhaseSteps - 1) % kPhaseSteps].passed) continue;
    int length = 0;
    while (length < static_cast<int>(kPhaseSteps) && steps[(first + length) % kPhaseSteps].passed) ++length;
    if (length > best_length) best_first = first, best_length = length;
  }
  std::string name  = sdram_timing::name(corner, part);
  Edges       edges = predicted_edges(part);
  int         last  = best_first < 0 ? -1 : (best_first + best_length - 1) % kPhaseSteps;
  ctx.note(name + " corner passes steps " + std::to_string(best_first) + " to " + std::to_string(last) + ";" +
           describe_steps(steps));
  if (corner == Corner::early)
    check_edge(ctx, "hold", best_first, edges.hold, name, steps);
  else
    check_edge(ctx, "setup", last, edges.setup, name, steps);
}

// Two steps either side of the predicted edge. The edge found is the end of
// the passing run that reaches the far side of the span.
void sweep_near_edge(Context& ctx, Corner corner, Part part) {
  ctx.harness().set_sdram_timing(corner, part);
  Edges             edges   = predicted_edges(part);
  int               edge    = corner == Corner::early ? edges.hold : edges.setup;
  std::vector<Step> steps;
  for (int phase = edge - 2; phase <= edge + 2; ++phase) steps.push_back(sweep_step(ctx, phase));

  int found = -1;
  if (corner == Corner::early) {
    for (int index = 4; index >= 0 && steps[index].passed; --index) found = edge - 2 + index;
    check_edge(ctx, "hold", found, edge, sdram_timing::name(corner, part), steps);
  } else {
    for (int index = 0; index <= 4 && steps[index].passed; ++index) found = edge - 2 + index;
    check_edge(ctx, "setup", found, edge, sdram_timing::name(corner, part), steps);
  }
}

void start_sweep(Context& ctx) {
  ctx.config.sdram_sweep = true;
  start_ready(ctx);
}

// Back at the configured phase with the default timing, a test must pass
// with no miss anywhere
void end_sweep(Context& ctx) {
  ctx.harness().set_sdram_timing(ctx.config.sdram_corner, ctx.config.sdram_part);
  write_shell(ctx, kSdramPhase, kPhaseConfigured);
  wait_sdram_initialized(ctx, 400);
  ctx.harness().set_sdram_sweep(false);
  run_clean_test(ctx, random_range(ctx, kPatternRandom, 1024));
  check_phase_state(ctx, "after the sweep");
  ctx.note(std::to_string(ctx.harness().sdram.setup_hold_violations) + " setup and hold misses at the chip, " +
           std::to_string(ctx.harness().dq_captures_corrupted) + " words corrupted at the input flop");
}

void case_sweep_edges(Context& ctx) {
  start_sweep(ctx);
  for (Part part : {Part::assumed, Part::slower}) {
    sweep_near_edge(ctx, Corner::early, part);
    sweep_near_edge(ctx, Corner::late, part);
  }
  end_sweep(ctx);
}

void case_sweep_corners(Context& ctx) {
  start_sweep(ctx);
  for (Part part : {Part::assumed, Part::slower}) {
    sweep_corner(ctx, Corner::early, part);
    sweep_corner(ctx, Corner::late, part);
  }
  end_sweep(ctx);
}

// The button during a sweep leaves the PLL where it was, and SDRAM_PHASE
// must say so. The sweep runs at the default corner, one step beyond the
// window first, then two steps inside it, and the button comes in the test
// at the last. A second press comes right behind a write of the phase.
void case_sweep_button(Context& ctx) {
  start_sweep(ctx);
  sdram_budget::Steps window = sdram_budget::passing(ctx.config.sdram_corner, ctx.config.sdram_part);
  uint32_t            beyond = random_between(ctx, window.last + 2, window.last + 8);
  uint32_t            first  = random_between(ctx, window.first + 1, window.last - 1);
  uint32_t            second = first;
  while (second == first) second = random_between(ctx, window.first + 1, window.last - 1);

  Step outside = sweep_step(ctx, beyond);
  ctx.check(!outside.passed, "test passed at step " + std::to_string(beyond) + ", beyond the last passing step " +
                                 std::to_string(window.last));
  ctx.check(sweep_step(ctx, first).passed, "test failed at step " + std::to_string(first) + ", inside the window");

  // Button in mid-test
  write_shell(ctx, kSdramPhase, second);
  wait_sdram_initialized(ctx, 400);
  start_test(ctx, random_range(ctx, kPatternAddress, 16384));
  ctx.harness().run_ns(random_between(ctx, 10000, 100000));
  press_button(ctx, random_between(ctx, 1000, 5000));
  check_phase_state(ctx, "after the button in mid-test");
  uint32_t status = read_shell(ctx, kTestStatus);
  ctx.check((status & 0x1F) == kAborted, "test status " + describe_status(status) + " after the button");
  wait_sdram_initialized(ctx, 400);
  uint32_t reported = read_shell(ctx, kSdramPhase);
  run_clean_test(ctx, random_range(ctx, kPatternRandom, 2048));
  ctx.note("button in the test at step " + std::to_string(second) + ", SDRAM_PHASE reads " +
           std::to_string(reported));

  // Button right behind a phase write
  send_shell_write(ctx, kSdramPhase, beyond);
  ctx.harness().run_ns(random_between(ctx, 50, 3000));
  press_button(ctx, random_between(ctx, 1000, 5000));
  check_phase_state(ctx, "after the button behind a phase write");
  ctx.note("button behind the write of step " + std::to_string(beyond) + ", SDRAM_PHASE reads " +
           std::to_string(read_shell(ctx, kSdramPhase)));

  // A later write of the configured phase moves the clock there
  wait_sdram_initialized(ctx, 400);
  end_sweep(ctx);
}

// ----------------------------------------------------------------------------
// Whole SDRAM
// ----------------------------------------------------------------------------

// Specification section 8.4 assumes 70% of the peak rate once refresh and
// row changes are paid
constexpr double kAssumedEfficiency = 0.70;

void case_memtest_full(Context& ctx) {
  start_ready(ctx);
  TestRange range;
  range.pattern = kPatternAddress;
  range.start   = 0;
  range.count   = static_cast<uint32_t>(env_count("TB_MEMTEST_WORDS", kSdramWords));
  TestResult result = run_clean_test(ctx, range);

  double efficiency = static_cast<double>(range.count) / result.write_cycles;
  double rate       = range.count * kWordBytes / (result.write_cycles * kSdramPeriodNs * 1e-9) / 1e6;
  double read_rate  = range.count * kWordBytes / (result.read_cycles * kSdramPeriodNs * 1e-9) / 1e6;
  char   text[160];
  std::snprintf(text, sizeof text, "write pass %.1f MB/s, %.1f%% of the peak, read pass %.1f MB/s", rate,
                100 * efficiency, read_rate);
  ctx.note(cycles_note(range, result));
  ctx.note(text);

  // Planted fault: a bar above the peak rate, which no run can meet
  double bar = std::getenv("TB_MEMTEST_PLANT") ? 1.01 : kAssumedEfficiency;
  ctx.check(efficiency >= bar, std::string(text) + ", below the bar of " + std::to_string(std::lround(100 * bar)) + "%");
}

}  // namespace

std::vector<CaseInfo> memtest_cases() {
  return {
      {"memtest_patterns", "memory test patterns and pass cycles", "ci", case_memtest_patterns},
      {"memtest_faults", "stuck DQ, tied address and bank pins", "ci", case_memtest_faults},
      {"memtest_contention", "memory test against capture and readback", "ci", case_memtest_contention},
      {"memtest_resets", "C4, resets in mid-test", "ci", case_memtest_resets},
      {"sweep_edges", "C2, phase steps around the budget's edges", "ci", case_sweep_edges, nullptr, 3},
      {"sweep_button", "C3, button during a sweep", "ci", case_sweep_button, nullptr, 5},
      {"sweep_corners", "C2, every phase step at both corners", "long", case_sweep_corners, nullptr, 1},
      {"memtest_full", "whole SDRAM and write bandwidth", "long", case_memtest_full, nullptr, 1},
  };
}
