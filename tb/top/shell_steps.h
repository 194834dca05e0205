// ----------------------------------------------------------------------------
// shell_steps.h: echo, shell register and memory test steps
// ----------------------------------------------------------------------------
#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "scenario.h"

namespace shell_steps {

// ----------------------------------------------------------------------------
// Shell addresses and fields
// ----------------------------------------------------------------------------

constexpr uint8_t  kOpEcho  = 0x50;
constexpr uint16_t kEchoMax = 64;

constexpr uint32_t kShellVersion     = 0x100;
constexpr uint32_t kLinkState        = 0x101;
constexpr uint32_t kHostLockLosses   = 0x102;
constexpr uint32_t kCoreLockLosses   = 0x103;
constexpr uint32_t kSdramLockLosses  = 0x104;
constexpr uint32_t kTestControl      = 0x108;
constexpr uint32_t kTestStart        = 0x109;
constexpr uint32_t kTestCount        = 0x10A;
constexpr uint32_t kTestSeed         = 0x10B;
constexpr uint32_t kTestStatus       = 0x10C;
constexpr uint32_t kTestMask         = 0x10D;
constexpr uint32_t kTestErrors       = 0x10E;
constexpr uint32_t kTestFirstAddress = 0x10F;
constexpr uint32_t kTestExpected     = 0x110;
constexpr uint32_t kTestRead         = 0x111;
constexpr uint32_t kTestWriteCycles  = 0x112;
constexpr uint32_t kTestReadCycles   = 0x113;
constexpr uint32_t kSdramPhase       = 0x118;
constexpr uint32_t kSdramPhaseSteps  = 0x119;

constexpr uint32_t kVersionValue = 0x00010003;

// LINK_STATE
constexpr uint32_t kHostLockHeld     = 1u << 0;
constexpr uint32_t kCoreSideUp       = 1u << 1;
constexpr uint32_t kSdramInitialized = 1u << 2;
constexpr uint32_t kTestRunning      = 1u << 3;

// SDRAM_TEST_STATUS
constexpr uint32_t kRunning = 1u << 0;
constexpr uint32_t kDone    = 1u << 1;
constexpr uint32_t kFailed  = 1u << 2;
constexpr uint32_t kAborted = 1u << 3;
constexpr uint32_t kRefused = 1u << 4;
inline int         test_pass(uint32_t status) { return status >> 5 & 3; }

// SDRAM_TEST_CONTROL patterns and the SDRAM's size in words
constexpr uint32_t kPatternAddress = 0;
constexpr uint32_t kPatternRandom  = 1;
constexpr uint32_t kPatternWalking = 2;
constexpr uint32_t kPatternRefused = 3;
constexpr uint32_t kRandomTaps     = 0x80200003;
constexpr uint32_t kSdramWords     = 1u << 24;
constexpr uint32_t kValidFirst     = 1u << 31;

// Phase trim
constexpr uint32_t kPhaseSteps      = sdram_timing::kPhaseSteps;
constexpr uint32_t kPhaseConfigured = sdram_timing::kConfiguredPhase;

// ----------------------------------------------------------------------------
// Requests outside the model
// ----------------------------------------------------------------------------

vcc::Response         answer(uint8_t opcode, uint8_t status, const std::vector<uint32_t>& words = {});
void                  send_expecting(Context& ctx, const std::vector<uint32_t>& packet, const vcc::Response& response,
                                     const std::string& what);
std::vector<uint32_t> echo_packet(const std::vector<uint32_t>& payload);
std::vector<uint32_t> random_payload(Context& ctx, size_t length);
void                  send_echo(Context& ctx, const std::vector<uint32_t>& payload);

// Shell registers, a read with the value it must carry or with any value
void     send_shell_read(Context& ctx, uint32_t address, uint32_t value);
void     send_shell_read_any(Context& ctx, uint32_t address);
void     send_shell_write(Context& ctx, uint32_t address, uint32_t value);
uint32_t read_shell(Context& ctx, uint32_t address, double timeout_us = 400);
void     write_shell(Context& ctx, uint32_t address, uint32_t value, double timeout_us = 400);

// Polls LINK_STATE until the SDRAM side shows initialized
bool wait_sdram_initialized(Context& ctx, double timeout_us);

// The reset button held for the given time, and the link taken up again
void press_button(Context& ctx, double hold_ns);

// ----------------------------------------------------------------------------
// Memory test
// ----------------------------------------------------------------------------

struct TestRange {
  uint32_t pattern = kPatternAddress;
  uint32_t start   = 0;
  uint32_t count   = 1024;
  uint32_t seed    = 1;
};

struct TestResult {
  uint32_t status        = 0;
  uint32_t mask          = 0;
  uint32_t errors        = 0;
  uint32_t first_address = 0;
  uint32_t expected      = 0;
  uint32_t read          = 0;
  uint32_t write_cycles  = 0;
  uint32_t read_cycles   = 0;
  uint64_t activates     = 0;   // seen by the SDRAM chip model during the test
  uint64_t refreshes     = 0;
  bool     ended         = false;
};

std::string describe(const TestRange& range);
std::string describe_status(uint32_t status);

// Words of the range in address order, as the patterns define them
std::vector<uint32_t> pattern_words(const TestRange& range);

// Writes the range registers, then the start with a status read right
// behind it, and returns that status
uint32_t start_test(Context& ctx, const TestRange& range);

// Polls SDRAM_TEST_STATUS until running clears and reads every result
TestResult wait_test(Context& ctx, double timeout_us);
TestResult read_result(Context& ctx);

// Done without a failure, cycles within their bound, and the chip holding
// the pattern
void check_clean(Context& ctx, const TestRange& range, const TestResult& result);
void check_storage(Context& ctx, const TestRange& range);

// A whole test that must pass, from the start to the checks
TestResult run_clean_test(Context& ctx, const TestRange& range);

}  // namespace shell_steps
