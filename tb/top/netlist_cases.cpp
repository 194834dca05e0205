// ----------------------------------------------------------------------------
// netlist_cases.cpp: trace capture checked from ports and models
// ----------------------------------------------------------------------------
#include <algorithm>
#include <array>
#include <memory>

#include "scenario.h"
#include "trace_registers.h"

namespace {

using vcc::header;

using namespace trace_registers;

constexpr uint8_t  kMap             = 1;
constexpr int      kBanks           = 8;
constexpr int      kLanes           = 4;
constexpr uint32_t kPostCount       = 200;

// Block of allocated bricks whose voxels are all clear, and one occupied
// brick far from every box, so that no box stops early on a hit
constexpr int      kBlockLow        = 28;
constexpr int      kBlockHigh       = 34;
constexpr int      kFarBrick        = 10;

// ----------------------------------------------------------------------------
// Requests outside the model, which has no trace unit
// ----------------------------------------------------------------------------

// Any answer of the given opcode and length is taken, and its words kept
std::shared_ptr<std::vector<uint32_t>> send_kept(Context& ctx, const std::string& what,
                                                 const std::vector<uint32_t>& packet, size_t length) {
  auto        kept = std::make_shared<std::vector<uint32_t>>();
  Expectation expectation;
  expectation.what = what;
  uint8_t opcode   = packet[0] >> 24;
  expectation.rule = [kept, opcode, length](const std::vector<uint32_t>& answer, std::string& reason) {
    *kept = answer;
    if (answer.size() == length && answer[0] >> 24 == opcode) return true;
    reason = "answer of " + std::to_string(answer.size()) + " words, expected " + std::to_string(length);
    return false;
  };
  ctx.host().expect(expectation);
  ctx.host().send_raw(packet);
  return kept;
}

uint8_t status_of(uint32_t word) { return word >> 16 & 0xFF; }

uint32_t read_register(Context& ctx, uint32_t address) {
  auto answer = send_kept(ctx, "REG_READ " + hex(address), vcc::reg_read_packet(address), 2);
  ctx.wait("register read " + hex(address), 400);
  bool ok = answer->size() == 2 && status_of((*answer)[0]) == vcc::ST_OK;
  ctx.check(ok, "REG_READ " + hex(address) + " not answered OK");
  return ok ? (*answer)[1] : 0xFFFFFFFFu;
}

void write_register(Context& ctx, uint32_t address, uint32_t value) {
  auto answer = send_kept(ctx, "REG_WRITE " + hex(address), vcc::reg_write_packet(address, value), 1);
  ctx.wait("register write " + hex(address), 400);
  ctx.check(answer->size() == 1 && status_of((*answer)[0]) == vcc::ST_OK,
            "REG_WRITE " + hex(address) + " not answered OK");
}

int capture_state(Context& ctx) { return read_register(ctx, kTraceStatus) & 3; }

// ----------------------------------------------------------------------------
// SDRAM initialization seen at the link
// ----------------------------------------------------------------------------

// One-record reads every 5 us until one is answered OK. An OK answer before
// the SDRAM model has seen its initialization completed is a failure.
bool wait_trace_service(Context& ctx, double timeout_us) {
  Harness& harness = ctx.harness();
  double   end     = harness.now_ns() + timeout_us * 1000;
  int      refused = 0;
  while (harness.now_ns() < end) {
    auto answer = send_kept(ctx, "TRACE_READ 0 of 1", vcc::trace_read_packet(0, 1), 2);
    if (!ctx.wait("TRACE_READ during initialization", 400)) return false;
    uint8_t status = answer->empty() ? 0xFF : status_of((*answer)[0]);
    if (status == vcc::ST_OK) {
      ctx.check(harness.sdram.initialized(), "TRACE_READ answered OK before the SDRAM was initialized");
      ctx.note("SDRAM initialized and trace read served at " + std::to_string(static_cast<int>(harness.now_ns() / 1000)) +
               " us, after " + std::to_string(refused) + " reads answered IN_RESET");
      return true;
    }
    ctx.check(status == vcc::ST_IN_RESET && (*answer)[1] == vcc::FILLER_WORD,
              "TRACE_READ before initialization answered " + hex((*answer)[0]) + " " + hex((*answer)[1]));
    ++refused;
    harness.run_ns(5000);
  }
  ctx.fail("TRACE_READ not served within " + std::to_string(static_cast<int>(timeout_us)) + " us");
  return false;
}

// ----------------------------------------------------------------------------
// Map and boxes
// ----------------------------------------------------------------------------

vcc::MapBuilder clear_block() {
  vcc::MapBuilder builder;
  for (int x = kBlockLow; x < kBlockHigh; ++x)
    for (int y = kBlockLow; y < kBlockHigh; ++y)
      for (int z = kBlockLow; z < kBlockHigh; ++z) builder.allocate_brick(x, y, z);
  builder.allocate_brick(kFarBrick, kFarBrick, kFarBrick);
  for (int voxel = 0; voxel < 512; voxel += 37)
    builder.set_voxel(8 * kFarBrick + (voxel & 7), 8 * kFarBrick + (voxel >> 3 & 7), 8 * kFarBrick + (voxel >> 6));
  return builder;
}

// Centres at least 12 voxels inside the block, half extents up to 10 voxels
Boxes block_boxes(Context& ctx, const vcc::Frame& frame) {
  std::uniform_real_distribution<double> position(8.0 * kBlockLow + 12, 8.0 * kBlockHigh - 12);
  std::uniform_real_distribution<double> half(1.0, 10.0);
  Boxes                                  boxes;
  for (vcc::BoxRecord& box : boxes)
    box = make_box(frame, {position(ctx.random), position(ctx.random), position(ctx.random)},
                   {half(ctx.random), half(ctx.random), half(ctx.random)}, random_rotation(ctx.random));
  return boxes;
}

// ----------------------------------------------------------------------------
// Record checks
// ----------------------------------------------------------------------------

int bank_code(uint32_t record, int bank) { return record >> (3 * bank) & 7; }
int lane_state(uint32_t record, int lane) { return record >> (24 + 2 * lane) & 3; }

// Grants against lane states, as the bank codes and lane states are defined
std::string record_conflict(uint32_t record) {
  std::string fault = record_fault(record, false);
  if (!fault.empty()) return fault;
  std::array<bool, kLanes> granted{};
  bool                     conflict = false;
  for (int bank = 0; bank < kBanks; ++bank) {
    int code = bank_code(record, bank);
    if (code >= 1 && code <= 4) granted[code - 1] = true;
    conflict |= code == 5;
  }
  int offering = 0;
  for (int lane = 0; lane < kLanes; ++lane) {
    int state = lane_state(record, lane);
    offering += state >= 2;
    if (granted[lane] && state != 2) return "lane " + std::to_string(lane) + " granted in state " + std::to_string(state);
    if (state == 2 && !granted[lane] && !conflict)
      return "lane " + std::to_string(lane) + " in state 2 with no grant or conflict";
    if (state == 3 && !conflict) return "lane " + std::to_string(lane) + " refused with no conflict";
  }
  if (conflict && offering < 2) return "conflict with " + std::to_string(offering) + " lanes offering";
  return "";
}

bool stored_record(const Harness& harness, uint32_t address, uint32_t* value) {
  return harness.sdram.peek(address >> 9 & 3, address >> 11, address & 511, value);
}

// ----------------------------------------------------------------------------
// Case
// ----------------------------------------------------------------------------

// A register-triggered capture around poses whose every word is gathered,
// read back in full. Every record must match the SDRAM model and be well
// formed, each bank's grants must add up to the words that the bit-exact
// model issues on that bank, and the records from the trigger on are idle.
void case_netlist_trace(Context& ctx) {
  ctx.start();
  if (!wait_trace_service(ctx, 600)) return;
  vcc::Frame frame = default_frame();
  ctx.load(clear_block(), kMap, frame);

  // Arm, then note the drops of the start marker before any pose is sent
  write_register(ctx, kTracePostCount, kPostCount);
  write_register(ctx, kTraceControl, kEnableRegister | kArm);
  ctx.check(capture_state(ctx) == kArmed, "capture not armed");
  uint32_t dropped_armed = read_register(ctx, kTraceDropped);

  // Poses answered in full before the trigger
  std::array<uint64_t, kBanks> words{};
  const vcc::Map&              map = ctx.checker().map();
  for (uint32_t sequence = 0; sequence < 3; ++sequence) {
    Boxes boxes = block_boxes(ctx, frame);
    for (const vcc::BoxRecord& box : boxes) {
      ctx.check(!vcc::check_box(map, frame, box).hit, "a box of the capture hits the map");
      for (const vcc::Word& word : vcc::words_for_box(map, frame, box)) ++words[word.slice];
    }
    ctx.pose(kMap, sequence, boxes);
  }
  ctx.wait("poses in capture");

  write_register(ctx, kTraceControl, kEnableRegister | kFire);
  double end = ctx.harness().now_ns() + 200000;
  while (capture_state(ctx) != kStopped && ctx.harness().now_ns() < end) ctx.harness().run_ns(2000);

  // Registers of the stopped capture
  uint32_t status = read_register(ctx, kTraceStatus);
  ctx.check((status & 3) == kStopped, "TRACE_STATUS " + hex(status) + " not stopped");
  ctx.check((status >> 4 & 15) == kSourceRegister && !(status >> 2 & 1),
            "TRACE_STATUS " + hex(status) + ", expected the register source and no wrap");
  uint32_t trigger = read_register(ctx, kTraceTriggerAddr);
  uint32_t written = read_register(ctx, kTraceWriteAddr);
  uint32_t dropped = read_register(ctx, kTraceDropped);
  ctx.check((trigger & kValid) && !(trigger & kTriggerDropped), "TRACE_TRIGGER_ADDR " + hex(trigger));
  ctx.check(dropped == dropped_armed, "TRACE_DROPPED " + std::to_string(dropped) + " at the stop, " +
                                          std::to_string(dropped_armed) + " before the poses");
  trigger &= kAddressMask;
  ctx.check(written == trigger + 1 + kPostCount, "TRACE_WRITE_ADDR " + std::to_string(written) +
                                                     ", trigger record at " + std::to_string(trigger));
  if (ctx.failures().any() || written > 20000) return;

  // Readback in reads of 256 records
  std::vector<std::shared_ptr<std::vector<uint32_t>>> answers;
  for (uint32_t first = 0; first < written; first += 256) {
    uint32_t count = std::min<uint32_t>(256, written - first);
    answers.push_back(send_kept(ctx, "TRACE_READ " + std::to_string(first) + " of " + std::to_string(count),
                                vcc::trace_read_packet(first, count), 1 + count));
  }
  ctx.wait("readback", 200 + written * 0.2);
  std::vector<uint32_t> records;
  for (const auto& answer : answers) {
    ctx.check(!answer->empty() && status_of((*answer)[0]) == vcc::ST_OK, "TRACE_READ not answered OK");
    if (answer->size() > 1) records.insert(records.end(), answer->begin() + 1, answer->end());
  }
  if (records.size() != written) {
    ctx.fail(std::to_string(records.size()) + " records read back of " + std::to_string(written));
    return;
  }

  // Record by record
  std::array<uint64_t, kBanks> grants{};
  std::array<uint64_t, kLanes> busy{};
  uint64_t                     conflicts = 0, faults = 0;
  for (uint32_t address = 0; address < written; ++address) {
    uint32_t record = records[address];
    uint32_t stored = 0;
    bool     known  = stored_record(ctx.harness(), address, &stored);
    std::string fault = !known ? "never written to the SDRAM"
                        : stored != record ? "SDRAM holds " + hex(stored)
                        : address >= trigger && record != 0 ? "not idle after the poses were answered"
                        : record_conflict(record);
    if (!fault.empty() && faults++ < 5) ctx.fail("record " + std::to_string(address) + " " + hex(record) + ": " + fault);
    for (int bank = 0; bank < kBanks; ++bank) {
      grants[bank] += bank_code(record, bank) != 0;
      conflicts += bank_code(record, bank) == 5;
    }
    for (int lane = 0; lane < kLanes; ++lane) busy[lane] += lane_state(record, lane) != 0;
  }
  ctx.check(records.front() == 0, "first record " + hex(records.front()) + " not idle");

  // Grants of each bank against the model's words
  uint64_t total = 0;
  for (int bank = 0; bank < kBanks; ++bank) {
    total += words[bank];
    ctx.check(grants[bank] == words[bank], "bank " + std::to_string(bank) + " granted " + std::to_string(grants[bank]) +
                                               " words, the model issues " + std::to_string(words[bank]));
  }
  ctx.check(total > 0, "the poses gathered no words");
  ctx.note(std::to_string(written) + " records, trigger at " + std::to_string(trigger) + ", " + std::to_string(total) +
           " grants as the model, " + std::to_string(conflicts) + " of them in conflict, lanes busy " +
           std::to_string(busy[0]) + " " + std::to_string(busy[1]) + " " + std::to_string(busy[2]) + " " +
           std::to_string(busy[3]) + " cycles, " + std::to_string(dropped) + " dropped");
}

}  // namespace

// ----------------------------------------------------------------------------
// Registry
// ----------------------------------------------------------------------------

std::vector<CaseInfo> netlist_cases() {
  return {
      {"netlist_trace", "trace capture and readback on the netlist", "netlist", case_netlist_trace},
  };
}
