// ----------------------------------------------------------------------------
// trace_cases.cpp: trace capture and readback cases
// ----------------------------------------------------------------------------
#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <memory>

#include "scenario.h"
#include "trace_registers.h"
#include "trace_steps.h"
#include "workload.h"

namespace trace_steps {

using vcc::header;

using namespace trace_registers;

static_assert(kAddressMask == TraceBuffer::kRecords - 1, "buffer size differs from the address field");

constexpr uint8_t  kMap         = 1;

// Initialization takes 200 us from the release of the SDRAM side
constexpr double   kTraceUpUs   = 400;

Status decode_status(uint32_t value) {
  return {static_cast<int>(value & 3), static_cast<bool>(value >> 2 & 1), static_cast<bool>(value >> 3 & 1),
          static_cast<int>(value >> 4 & 15)};
}

// ----------------------------------------------------------------------------
// Requests outside the model, which has no trace unit
// ----------------------------------------------------------------------------

vcc::Response single(uint8_t opcode, uint8_t status) {
  vcc::Response response;
  response.words    = {header(opcode, status, 0)};
  response.dontcare = {0};
  return response;
}

void send_read_register(Context& ctx, uint32_t address) {
  Expectation expectation;
  expectation.what = "REG_READ " + hex(address);
  vcc::Response ok;
  ok.words    = {header(vcc::OP_REG_READ, vcc::ST_OK, 1), 0};
  ok.dontcare = {0, ~0u};
  expectation.alternatives.push_back(ok);
  ctx.host().expect(expectation);
  ctx.host().send_raw(vcc::reg_read_packet(address));
}

uint32_t read_register(Context& ctx, uint32_t address) {
  send_read_register(ctx, address);
  if (!ctx.wait("trace register read " + hex(address), 400) || ctx.host().last.size() < 2) return 0xFFFFFFFFu;
  return ctx.host().last[1];
}

void send_write_register(Context& ctx, uint32_t address, uint32_t value) {
  Expectation expectation;
  expectation.what = "REG_WRITE " + hex(address) + " " + hex(value);
  expectation.alternatives.push_back(single(vcc::OP_REG_WRITE, vcc::ST_OK));
  ctx.host().expect(expectation);
  ctx.host().send_raw(vcc::reg_write_packet(address, value));
}

// The write has taken effect when its response arrives
void write_register(Context& ctx, uint32_t address, uint32_t value) {
  send_write_register(ctx, address, value);
  ctx.wait("trace register write " + hex(address), 400);
}

Status read_status(Context& ctx) { return decode_status(read_register(ctx, kTraceStatus)); }

// ----------------------------------------------------------------------------
// TRACE_READ answers
// ----------------------------------------------------------------------------

vcc::Response filled(uint8_t status, uint32_t count) {
  vcc::Response response;
  response.words.assign(1 + count, vcc::FILLER_WORD);
  response.words[0] = header(vcc::OP_TRACE_READ, status, static_cast<uint16_t>(count));
  response.dontcare.assign(1 + count, 0);
  return response;
}

// Planted fault: the record at this address is expected with bit 0 flipped
int64_t planted_record = -1;

// Records as the buffer must hold them; a word it does not know is free
vcc::Response from_buffer(uint32_t first, uint32_t count, int* unknown) {
  vcc::Response response = filled(vcc::ST_OK, count);
  for (uint32_t index = 0; index < count; ++index) {
    uint32_t value = 0;
    if (trace_probe.buffer.record(first + index, &value)) {
      if (((first + index) & kAddressMask) == planted_record) value ^= 1;
      response.words[1 + index] = value;
    } else {
      response.dontcare[1 + index] = ~0u;
      if (unknown) ++*unknown;
    }
  }
  return response;
}

std::string status_name(uint32_t word) {
  switch (word >> 16 & 0xFF) {
    case vcc::ST_OK:       return "OK";
    case vcc::ST_IN_RESET: return "IN_RESET";
    case vcc::ST_ABORTED:  return "ABORTED";
    case vcc::ST_UNBUILT:  return "UNBUILT";
    default:               return "status " + std::to_string(word >> 16 & 0xFF);
  }
}

void send_trace_read(Context& ctx, uint32_t first, uint32_t count, Expectation expectation) {
  char text[64];
  std::snprintf(text, sizeof text, "TRACE_READ %u of %u", first, count);
  expectation.what = text + (expectation.what.empty() ? "" : ", " + expectation.what);
  ctx.host().expect(expectation);
  ctx.host().send_raw(vcc::trace_read_packet(first, count));
}

// Names the first word that differs, for the failure report
bool first_difference(const vcc::Response& expected, const std::vector<uint32_t>& packet, std::string& reason) {
  for (size_t index = 0; index < packet.size() && index < expected.words.size(); ++index)
    if ((packet[index] ^ expected.words[index]) & ~expected.dontcare[index]) {
      reason = "word " + std::to_string(index) + " is " + hex(packet[index]) + ", expected " +
               hex(expected.words[index]);
      return false;
    }
  return false;
}

// Every record compared where the buffer knows it
void read_exact(Context& ctx, uint32_t first, uint32_t count) {
  Expectation   expectation;
  vcc::Response records = from_buffer(first, count);
  expectation.what      = "records from the buffer";
  expectation.alternatives.push_back(records);
  expectation.rule = [records](const std::vector<uint32_t>& packet, std::string& reason) {
    return first_difference(records, packet, reason);
  };
  send_trace_read(ctx, first, count, expectation);
}

void read_status_only(Context& ctx, uint32_t first, uint32_t count, uint8_t status) {
  Expectation expectation;
  expectation.what = "answered " + status_name(header(0, status, 0)) + " with filler";
  expectation.alternatives.push_back(filled(status, count));
  send_trace_read(ctx, first, count, expectation);
}

// A read cut by a reset: an OK header with the leading records and filler
// after them, or, if the header had not been sent, the given status and
// filler only. The number of records passed on is kept.
void read_cut(Context& ctx, uint32_t first, uint32_t count, uint8_t unsent_status,
              std::shared_ptr<int> passed) {
  Expectation   expectation;
  vcc::Response records = from_buffer(first, count);
  expectation.what      = "cut by a reset";
  expectation.alternatives.push_back(filled(unsent_status, count));
  expectation.rule = [records, count, passed](const std::vector<uint32_t>& packet, std::string& reason) {
    if (packet.size() != 1 + count || packet[0] != records.words[0]) return false;
    uint32_t index = 1;
    while (index <= count && packet[index] != vcc::FILLER_WORD) {
      if ((packet[index] ^ records.words[index]) & ~records.dontcare[index]) {
        reason = "record " + std::to_string(index - 1) + " is " + hex(packet[index]) + ", expected " +
                 hex(records.words[index]);
        return false;
      }
      ++index;
    }
    *passed = static_cast<int>(index - 1);
    for (; index <= count; ++index)
      if (packet[index] != vcc::FILLER_WORD) {
        reason = "record after the first filler word at " + std::to_string(index - 1);
        return false;
      }
    return true;
  };
  send_trace_read(ctx, first, count, expectation);
}

}  // namespace trace_steps

using namespace trace_steps;

// A read whose status follows trace_up while the dispatcher could have taken
// it: IN_RESET with filler, or OK with records compared where known.
void trace_read_any(Context& ctx, uint32_t first, uint32_t count) {
  Expectation   expectation;
  vcc::Response records = from_buffer(first, count);
  uint64_t      sent    = core_probe.cycles;
  expectation.what      = "status as trace_up";
  expectation.rule = [records, count, sent](const std::vector<uint32_t>& packet, std::string& reason) {
    if (packet.size() != 1 + count) return false;
    bool in_reset = packet[0] == filled(vcc::ST_IN_RESET, count).words[0];
    bool ok       = packet[0] == records.words[0];
    if (in_reset) {
      for (size_t index = 1; index < packet.size(); ++index)
        if (packet[index] != vcc::FILLER_WORD) return false;
      if (!trace_probe.up_during(sent, core_probe.cycles, false) && core_probe.rst_n) {
        reason = "IN_RESET while trace_up was high throughout";
        return false;
      }
      return true;
    }
    if (!ok) return false;
    if (!records.matches(packet)) {
      reason = "records differ from the buffer";
      return false;
    }
    if (!trace_probe.up_during(sent, core_probe.cycles, true)) {
      reason = "OK while trace_up was low throughout";
      return false;
    }
    return true;
  };
  send_trace_read(ctx, first, count, expectation);
}

namespace trace_steps {

// ----------------------------------------------------------------------------
// Steps
// ----------------------------------------------------------------------------

// Core cycles at which the trigger_out pin rose, counted as the probe counts
std::vector<uint64_t> pin_rises;

std::function<void()> watch_pin(Harness& harness) {
  return [&harness, level = false]() mutable {
    if (harness.trigger_out() && !level) pin_rises.push_back(core_probe.cycles);
    level = harness.trigger_out();
  };
}

// A solid block of allocated bricks with sparse voxels, so that nearly every
// box gathers words and every lane is granted some
constexpr int kBlockLow  = 28;
constexpr int kBlockHigh = 34;

void load_workload(Context& ctx, Workload& work) {
  vcc::MapBuilder                        builder;
  std::uniform_real_distribution<double> chance(0.0, 1.0);
  for (int x = kBlockLow; x < kBlockHigh; ++x)
    for (int y = kBlockLow; y < kBlockHigh; ++y)
      for (int z = kBlockLow; z < kBlockHigh; ++z) {
        builder.allocate_brick(x, y, z);
        for (int voxel = 0; voxel < 512; ++voxel)
          if (chance(ctx.random) < 0.002)
            builder.set_voxel(8 * x + (voxel & 7), 8 * y + (voxel >> 3 & 7), 8 * z + (voxel >> 6));
      }
  ctx.load(builder, kMap, work.frame);
}

void send_poses(Context& ctx, Workload& work, int count) {
  for (int index = 0; index < count; ++index) {
    work.sent.push_back(work.sequence);
    ctx.pose(kMap, work.sequence++, random_boxes(ctx.random, work.frame, kBlockLow + 1, kBlockHigh - 1));
  }
}

bool wait_trace_up(Context& ctx, double timeout_us) {
  bool up = ctx.harness().run_until(
      [&] {
        ctx.host().poll();
        return trace_probe.trace_up;
      },
      timeout_us * 1000);
  ctx.check(up, "trace_up not high within " + std::to_string(static_cast<int>(timeout_us)) + " us");
  return up;
}

// Polls TRACE_STATUS until the state is reached
bool wait_state(Context& ctx, int state, double timeout_us) {
  double end = ctx.harness().now_ns() + timeout_us * 1000;
  while (ctx.harness().now_ns() < end) {
    if (read_status(ctx).state == state) return true;
    ctx.harness().run_ns(4000);
  }
  ctx.check(false, "TRACE_STATUS state " + std::to_string(state) + " not reached within " +
                       std::to_string(static_cast<int>(timeout_us)) + " us");
  return false;
}

uint32_t random_between(Context& ctx, uint32_t lo, uint32_t hi) {
  return std::uniform_int_distribution<uint32_t>(lo, hi)(ctx.random);
}

// Arms with the given control bits and checks the armed state
void arm(Context& ctx, uint32_t control, uint32_t post_count) {
  trace_probe.pose_marks = control & kPoseMarks;
  write_register(ctx, kTracePostCount, post_count);
  write_register(ctx, kTraceControl, control | kArm);
  uint32_t readback = read_register(ctx, kTraceControl);
  ctx.check(readback == (control & 0x1F0), "TRACE_CONTROL reads " + hex(readback) + " after writing " +
                                                hex(control | kArm) + ", expected bits 8:4 only");
  Status status = read_status(ctx);
  ctx.check(status.state == kArmed || status.state == 2 || status.state == kStopped,
            "TRACE_STATUS state " + std::to_string(status.state) + " after arming");
  ctx.check(!trace_probe.trigger_out || status.state != kArmed, "trigger_out high while armed");
}

Capture view_capture(Context& ctx) {
  Capture                          capture;
  const std::vector<CaptureOffer>& offers = trace_probe.offers;
  bool starts = !offers.empty() && (offers.front().entry & kEntryStart) && offers.front().taken;
  bool ends   = offers.size() > 1 && (offers.back().entry & kEntryEnd) && offers.back().taken;
  ctx.check(starts && ends, "capture offers do not run from a start marker to an end marker (" +
                                std::to_string(offers.size()) + " offers)");
  capture.complete = starts && ends;
  if (!capture.complete) return capture;

  int flags = 0;
  for (size_t index = 0; index < offers.size(); ++index) {
    const CaptureOffer& offer = offers[index];
    if (offer.entry & kEntryRecord) ++capture.records;
    if ((offer.entry & kEntryTrigger) && offer.taken) {
      ++flags;
      capture.trigger   = index;
      capture.triggered = true;
    }
  }
  ctx.check(flags <= 1, std::to_string(flags) + " trigger flags taken in one capture");

  // Back to the trigger record itself where the flag moved off dropped ones
  while (capture.triggered && capture.trigger > 1) {
    const CaptureOffer& before = offers[capture.trigger - 1];
    if (!(before.entry & kEntryTrigger) || before.taken || !(before.entry & kEntryRecord)) break;
    --capture.trigger;
  }
  for (size_t index = capture.trigger + 1; capture.triggered && index < offers.size(); ++index)
    if (offers[index].entry & kEntryRecord) ++capture.after_trigger;
  return capture;
}

// Registers and offers of a stopped capture against section 8
Capture check_stopped(Context& ctx, int source, bool post_check, uint32_t post_count) {
  Capture            capture = view_capture(ctx);
  const TraceBuffer& buffer  = trace_probe.buffer;
  Status             status  = read_status(ctx);
  ctx.check(status.state == kStopped, "TRACE_STATUS state " + std::to_string(status.state) + ", expected stopped");
  ctx.check(status.source == source, "TRACE_STATUS source bits " + std::to_string(status.source) +
                                         ", expected " + std::to_string(source));
  ctx.check(status.wrapped == buffer.wrapped, "TRACE_STATUS wrapped bit " + std::to_string(status.wrapped));
  ctx.check(!status.reading, "TRACE_STATUS shows a readback in progress with none sent");

  uint32_t trigger_address = read_register(ctx, kTraceTriggerAddr);
  if (source != 0) {
    ctx.check(capture.triggered, "no trigger flag taken in a triggered capture");
    ctx.check(trigger_address == (kValid | buffer.trigger_address),
              "TRACE_TRIGGER_ADDR " + hex(trigger_address) + ", expected " + hex(kValid | buffer.trigger_address));
  } else {
    ctx.check(!(trigger_address & kValid), "TRACE_TRIGGER_ADDR " + hex(trigger_address) + " valid without a trigger");
  }

  uint32_t write_address = read_register(ctx, kTraceWriteAddr);
  ctx.check(write_address == buffer.write_address,
            "TRACE_WRITE_ADDR " + std::to_string(write_address) + ", expected " + std::to_string(buffer.write_address));

  // Records formed while the start marker waited are dropped unseen
  uint32_t dropped = read_register(ctx, kTraceDropped);
  uint64_t seen    = trace_probe.refused_records + trace_probe.marker_wait_cycles;
  ctx.check(dropped == seen,
            "TRACE_DROPPED " + std::to_string(dropped) + ", expected " + std::to_string(seen) + " refused at the port");

  if (post_check && capture.triggered)
    ctx.check(capture.after_trigger == post_count, std::to_string(capture.after_trigger) +
                                                       " records formed after the trigger record, TRACE_POST_COUNT " +
                                                       std::to_string(post_count));
  ctx.check(trace_probe.gaps == 0, std::to_string(trace_probe.gaps) + " cycles of capture without a record offered");
  // trigger_out rises in the cycle in which the trigger record is offered
  if (source != 0) {
    ctx.check(trace_probe.trigger_out, "core trigger_out low after the trigger");
    ctx.check(ctx.harness().trigger_out(), "trigger_out pin low after the trigger");
    const std::vector<uint64_t>& rises = trace_probe.trigger_out_rises;
    if (capture.triggered && trace_probe.offers[capture.trigger].taken)
      ctx.check(!rises.empty() && rises.back() == trace_probe.offers[capture.trigger].cycle,
                "trigger_out rose at core cycle " + std::to_string(rises.empty() ? 0 : rises.back()) +
                    ", trigger record offered at " + std::to_string(trace_probe.offers[capture.trigger].cycle));

    // The pin follows one core cycle later through its I/O register
    ctx.check(!rises.empty() && !pin_rises.empty() && pin_rises.back() == rises.back(),
              "trigger_out pin rose at core cycle " + std::to_string(pin_rises.empty() ? 0 : pin_rises.back()) +
                  ", one cycle after the core output rising at " + std::to_string(rises.empty() ? 0 : rises.back()) +
                  " expected");
  }
  // The records also came from the crossbar and lanes of their cycles
  ctx.check(trace_probe.records_compared >= capture.records && capture.records > 0,
            std::to_string(trace_probe.records_compared) + " records compared with the crossbar, " +
                std::to_string(capture.records) + " offered");
  ctx.note(std::to_string(capture.records) + " records offered, " + std::to_string(trace_probe.refused_records) +
           " refused, write address " + std::to_string(buffer.write_address) + ", trigger at " +
           std::to_string(buffer.trigger_address) + ", " + std::to_string(trace_probe.records_compared) +
           " records of the case compared with the crossbar, capture FIFO at most " +
           std::to_string(trace_probe.fifo_peak) + " places");
  std::string tally = "bank codes 0 to 5:";
  for (int code = 0; code < 6; ++code) tally += " " + std::to_string(trace_probe.codes_compared[code]);
  tally += ", lane states 0 to 3:";
  for (int state = 0; state < 4; ++state) tally += " " + std::to_string(trace_probe.states_compared[state]);
  ctx.note(tally);
  return capture;
}

// Reads [first, first + count) back in random pieces of 1 to 256 records
void read_back(Context& ctx, uint32_t first, uint32_t count) {
  int unknown = 0;
  from_buffer(first, count, &unknown);
  ctx.check(unknown == 0, std::to_string(unknown) + " records of the range read back are not in the buffer");
  uint32_t done = 0;
  while (done < count) {
    uint32_t piece = std::min(count - done, random_between(ctx, 1, 256));
    read_exact(ctx, (first + done) & kAddressMask, piece);
    done += piece;
  }
  ctx.wait("readback", 200 + count * 0.2);
}

// Records on either side of the trigger, at most about 1,500
void read_around_trigger(Context& ctx) {
  const TraceBuffer& buffer = trace_probe.buffer;
  uint32_t           first  = buffer.trigger_address > 300 ? buffer.trigger_address - 300 : 0;
  uint32_t           last   = std::min(buffer.write_address, buffer.trigger_address + 1200);
  if (buffer.wrapped || last <= first) {
    ctx.fail("capture wrapped or empty, no readback range");
    return;
  }
  read_back(ctx, first, last - first);
}

// A capture triggered by the register, stopped and checked
void register_capture(Context& ctx, Workload& work, uint32_t post_count) {
  arm(ctx, kEnableRegister, post_count);
  send_poses(ctx, work, 3);
  ctx.harness().run_ns(random_between(ctx, 1000, 6000));
  write_register(ctx, kTraceControl, kEnableRegister | kFire);
  if (!wait_state(ctx, kStopped, 400)) return;
  check_stopped(ctx, kSourceRegister, true, post_count);
}

void start_with_trace(Context& ctx, Workload& work) {
  ctx.start();
  ctx.harness().on_core_edge = watch_pin(ctx.harness());
  load_workload(ctx, work);
  wait_trace_up(ctx, kTraceUpUs);
}

}  // namespace trace_steps

namespace {

// ----------------------------------------------------------------------------
// Trigger sources
// ----------------------------------------------------------------------------

void case_trace_pattern(Context& ctx) {
  Workload work;
  start_with_trace(ctx, work);

  // One lane offering words and granted: state 2 in its two bits
  uint32_t lane       = random_between(ctx, 0, 3);
  uint32_t mask       = 3u << (24 + 2 * lane);
  uint32_t pattern    = (2u << (24 + 2 * lane)) | (random_between(ctx, 0, 0xFFFFFF) & ~mask);
  uint32_t post_count = random_between(ctx, 64, 1500);
  write_register(ctx, kTracePattern, pattern);
  write_register(ctx, kTraceMask, mask);
  arm(ctx, kEnablePattern, post_count);
  ctx.check(read_register(ctx, kTraceMask) == mask, "TRACE_MASK does not read back");

  send_poses(ctx, work, 6);
  if (!wait_state(ctx, kStopped, 2000)) {
    size_t matching = 0;
    for (const CaptureOffer& offer : trace_probe.offers)
      matching += (offer.entry & kEntryRecord) && (static_cast<uint32_t>(offer.entry) & mask) == (pattern & mask);
    ctx.fail(std::to_string(matching) + " records of lane " + std::to_string(lane) + " matched the pattern of " +
             std::to_string(trace_probe.offers.size()) + " offered");
    return;
  }
  Capture capture = check_stopped(ctx, kSourcePattern, true, post_count);

  // The trigger record is the first record that matches
  const std::vector<CaptureOffer>& offers = trace_probe.offers;
  size_t first_match = offers.size();
  for (size_t index = 0; index < offers.size() && first_match == offers.size(); ++index)
    if ((offers[index].entry & kEntryRecord) && (static_cast<uint32_t>(offers[index].entry) & mask) == (pattern & mask))
      first_match = index;
  if (capture.triggered)
    ctx.check(capture.trigger == first_match, "trigger record at offer " + std::to_string(capture.trigger) +
                                                  ", first matching record at " + std::to_string(first_match));
  ctx.note("lane " + std::to_string(lane) + ", post count " + std::to_string(post_count));
  read_around_trigger(ctx);
}

// Marks name sent poses in dispatch order. Returns their number, with the
// offer of the first sent pose's mark in first_offer where there is one.
size_t check_marks(Context& ctx, const std::vector<uint32_t>& sent, size_t* first_offer) {
  const std::vector<CaptureOffer>& offers = trace_probe.offers;
  size_t next = 0, marks = 0;
  for (size_t index = 0; index < offers.size(); ++index) {
    uint32_t record = static_cast<uint32_t>(offers[index].entry);
    if (!(offers[index].entry & kEntryRecord) || (record & 7) != 7) continue;
    ++marks;
    while (next < sent.size() && (sent[next] & 0xFFFFFF) != record >> 8) ++next;
    ctx.check(next < sent.size(), "mark record " + hex(record) + " names no pose sent after the last mark");
    if (next == 0) *first_offer = index;
    if (next < sent.size()) ++next;
  }
  return marks;
}

void case_trace_sequence(Context& ctx) {
  Workload work;
  start_with_trace(ctx, work);

  // The sequence numbers cross 2^24, and a pose whose low 24 bits equal the
  // target's goes first and must not fire, as all 32 bits are compared
  uint32_t target     = 0x01000000u + random_between(ctx, 0, 3);
  uint32_t post_count = random_between(ctx, 200, 2500);
  write_register(ctx, kTraceSequence, target);
  arm(ctx, kEnableSequence | kPoseMarks, post_count);
  work.sequence = target & 0xFFFFFF;
  send_poses(ctx, work, 1);
  work.sequence = 0x00FFFFFCu;
  send_poses(ctx, work, 10);
  if (!wait_state(ctx, kStopped, 2000)) return;
  Capture capture = check_stopped(ctx, kSourceSequence, true, post_count);

  // The trigger record is the mark of the target pose, not of the earlier
  // one with the same low bits
  const std::vector<CaptureOffer>& offers = trace_probe.offers;
  size_t alias = offers.size();
  size_t marks = check_marks(ctx, work.sent, &alias);
  if (capture.triggered) {
    uint32_t record = static_cast<uint32_t>(offers[capture.trigger].entry);
    ctx.check(record == (((target & 0xFFFFFF) << 8) | 7),
              "trigger record " + hex(record) + ", expected the mark of pose " + hex(target));
    ctx.check(alias == offers.size() || capture.trigger > alias,
              "the pose with the target's low 24 bits fired the trigger");
  }
  ctx.note(std::to_string(marks) + " mark records, target pose " + hex(target));
  read_around_trigger(ctx);
}

void case_trace_pin(Context& ctx) {
  Workload work;
  start_with_trace(ctx, work);
  uint32_t post_count = random_between(ctx, 64, 1500);
  arm(ctx, kEnablePin, post_count);
  send_poses(ctx, work, 4);
  ctx.harness().run_ns(random_between(ctx, 2000, 9000) + random_between(ctx, 0, 19));

  // The pin rises between two core edges and is held 10 core cycles
  uint64_t edges_before = core_probe.cycles;
  size_t   pulses       = trace_probe.trigger_in_cycles.size();
  ctx.harness().set_trigger(true);
  ctx.harness().run_ns(200);
  ctx.harness().set_trigger(false);
  ctx.harness().run_ns(200);
  if (!wait_state(ctx, kStopped, 2000)) return;
  Capture capture = check_stopped(ctx, kSourcePin, true, post_count);

  size_t seen = trace_probe.trigger_in_cycles.size() - pulses;
  ctx.check(seen == 1, "trigger_in high in " + std::to_string(seen) + " core cycles for one pin edge");
  if (seen != 1) return;
  uint64_t pulse = trace_probe.trigger_in_cycles[pulses];

  // Synchronizer and edge detector: high two to three cycles after the pin
  uint64_t delay = pulse - edges_before;
  ctx.check(delay >= 3 && delay <= 4, "trigger_in pulse " + std::to_string(delay - 1) +
                                          " core edges after the pin rose, expected 2 to 3");
  // The record of the pulse's cycle is offered two cycles later
  if (capture.triggered) {
    uint64_t offered = trace_probe.offers[capture.trigger].cycle;
    ctx.note("pin edge seen " + std::to_string(delay - 1) + " edges late, trigger record offered " +
             std::to_string(offered - pulse) + " cycles after the pulse");
    ctx.check(offered == pulse + 2, "trigger record offered " + std::to_string(static_cast<int64_t>(offered - pulse)) +
                                        " cycles after the trigger_in pulse, expected 2");
  }

  // A later edge is ignored until capture is armed again
  uint32_t trigger_address = read_register(ctx, kTraceTriggerAddr);
  ctx.harness().set_trigger(true);
  ctx.harness().run_ns(200);
  ctx.harness().set_trigger(false);
  ctx.harness().run_ns(500);
  Status status = read_status(ctx);
  ctx.check(status.state == kStopped && status.source == kSourcePin, "second pin edge changed TRACE_STATUS");
  ctx.check(read_register(ctx, kTraceTriggerAddr) == trigger_address, "second pin edge moved TRACE_TRIGGER_ADDR");
  read_around_trigger(ctx);
}

// A pin pulse of the given width, starting the given time after a core
// edge, with the core edges that sampled it high and the trigger_in pulses
// that followed
struct PinPulse {
  uint64_t first_edge = 0;
  uint64_t high_edges = 0;
  size_t   seen       = 0;
  uint64_t seen_cycle = 0;
};

PinPulse pin_pulse(Context& ctx, double after_edge_ns, double width_ns) {
  Harness& harness = ctx.harness();
  uint64_t edge    = core_probe.cycles;
  harness.run_until([edge] { return core_probe.cycles > edge; }, 100);
  harness.run_ns(after_edge_ns);

  PinPulse pulse;
  size_t   before  = trace_probe.trigger_in_cycles.size();
  pulse.first_edge = core_probe.cycles + 1;
  harness.set_trigger(true);
  harness.run_ns(width_ns);
  harness.set_trigger(false);
  pulse.high_edges = core_probe.cycles + 1 - pulse.first_edge;

  // Synchronizer and edge detector, then the low level held
  harness.run_ns(10 * harness.core_period_ns());
  pulse.seen = trace_probe.trigger_in_cycles.size() - before;
  if (pulse.seen) pulse.seen_cycle = trace_probe.trigger_in_cycles[before];
  return pulse;
}

std::string describe_pulse(const PinPulse& pulse, double width_ns) {
  char text[96];
  std::snprintf(text, sizeof text, "pin pulse of %.1f ns sampled high by %llu core edges, seen %zu times", width_ns,
                static_cast<unsigned long long>(pulse.high_edges), pulse.seen);
  return text;
}

// A pulse shorter than two core cycles is seen at most once. In a two-state
// simulation the synchronizer is never metastable, so a pulse is seen
// exactly when a core edge samples it high, and trigger_in follows two
// edges after the first such edge.
bool check_short_pulse(Context& ctx, const PinPulse& pulse, double width_ns) {
  std::string what = describe_pulse(pulse, width_ns);
  ctx.check(pulse.seen == (pulse.high_edges ? 1u : 0u), what);
  if (pulse.seen == 1) {
    uint64_t delay = pulse.seen_cycle - pulse.first_edge;
    ctx.check(delay == 2, "trigger_in pulse " + std::to_string(delay) +
                              " core edges after the first edge that sampled the pin, expected 2");
  }
  return pulse.seen == 1;
}

void case_trace_pin_short(Context& ctx) {
  Workload work;
  start_with_trace(ctx, work);
  double   period     = ctx.harness().core_period_ns();
  uint32_t post_count = random_between(ctx, 64, 1500);
  arm(ctx, kEnablePin, post_count);
  send_poses(ctx, work, 4);
  ctx.harness().run_ns(random_between(ctx, 2000, 6000));

  // Pulses between two core edges are never seen and capture stays armed
  std::uniform_real_distribution<double> fraction(0.0, 1.0);
  int unseen = 0;
  for (int index = 0; index < 4; ++index) {
    double   width = 1 + 0.5 * period * fraction(ctx.random);
    PinPulse pulse = pin_pulse(ctx, 0.1 * period, width);
    check_short_pulse(ctx, pulse, width);
    unseen += pulse.seen == 0;
  }
  ctx.check(unseen > 0, "no pulse fell between two core edges");
  Status status = read_status(ctx);
  ctx.check(status.state == kArmed && !trace_probe.trigger_out,
            "pulses that no core edge sampled changed the state to " + std::to_string(status.state));

  // One pulse that an edge samples: shorter than a cycle across an edge, or
  // between one and two cycles long, which one or two edges sample
  bool     across = random_between(ctx, 0, 1);
  PinPulse firing;
  for (int attempt = 0; attempt < 4 && firing.seen == 0; ++attempt) {
    double width  = across ? 0.3 * period + 0.6 * period * fraction(ctx.random)
                           : 1.05 * period + 0.9 * period * fraction(ctx.random);
    // Each attempt starts earlier, because the probe's count of an edge can
    // reach the case a few nanoseconds after the edge itself
    double offset = across ? std::max(0.05 * period, period - (0.2 + 0.25 * attempt) * width) : 0.1 * period;
    firing        = pin_pulse(ctx, offset, width);
    ctx.note(describe_pulse(firing, width));
    check_short_pulse(ctx, firing, width);
  }
  if (firing.seen == 0) {
    ctx.fail("no short pulse sampled by a core edge in four attempts");
    return;
  }
  if (!wait_state(ctx, kStopped, 2000)) return;
  Capture capture = check_stopped(ctx, kSourcePin, true, post_count);
  if (capture.triggered) {
    uint64_t offered = trace_probe.offers[capture.trigger].cycle;
    ctx.check(offered == firing.seen_cycle + 2, "trigger record offered " +
                                                    std::to_string(static_cast<int64_t>(offered - firing.seen_cycle)) +
                                                    " cycles after the trigger_in pulse, expected 2");
  }

  // A later short pulse is seen but ignored
  uint32_t trigger_address = read_register(ctx, kTraceTriggerAddr);
  PinPulse late            = pin_pulse(ctx, 0.9 * period, 0.3 * period);
  check_short_pulse(ctx, late, 0.3 * period);
  status = read_status(ctx);
  ctx.check(status.state == kStopped && status.source == kSourcePin, "a later short pulse changed TRACE_STATUS");
  ctx.check(read_register(ctx, kTraceTriggerAddr) == trigger_address, "a later short pulse moved TRACE_TRIGGER_ADDR");
  read_around_trigger(ctx);
}

void case_trace_register(Context& ctx) {
  Workload work;
  start_with_trace(ctx, work);
  uint32_t post_count = random_between(ctx, 64, 1500);
  arm(ctx, 0, post_count);
  send_poses(ctx, work, 4);

  // Bit 2 without bit 7 must not fire
  write_register(ctx, kTraceControl, kFire);
  ctx.harness().run_ns(3000);
  Status status = read_status(ctx);
  ctx.check(status.state == kArmed, "TRACE_CONTROL bit 2 without bit 7 fired, state " + std::to_string(status.state));

  write_register(ctx, kTraceControl, kEnableRegister | kFire);
  if (!wait_state(ctx, kStopped, 400)) return;
  check_stopped(ctx, kSourceRegister, true, post_count);
  read_around_trigger(ctx);

  // A read across the end of the buffer: the first words were never written
  // in this capture, and the records from address 0 follow them
  uint32_t before = random_between(ctx, 1, 40);
  uint32_t count  = before + random_between(ctx, 1, 100);
  read_exact(ctx, TraceBuffer::kRecords - before, count);
  ctx.wait("read across the end of the buffer");
}

// ----------------------------------------------------------------------------
// Stop, re-arm and reads while armed
// ----------------------------------------------------------------------------

void case_trace_stop_rearm(Context& ctx) {
  Workload work;
  start_with_trace(ctx, work);

  // A zero mask fires on the first record
  write_register(ctx, kTraceMask, 0);
  write_register(ctx, kTracePattern, random_between(ctx, 0, 0xFFFFFFFF));
  uint32_t post_count = random_between(ctx, 20, 300);
  arm(ctx, kEnablePattern, post_count);
  if (!wait_state(ctx, kStopped, 200)) return;
  Capture first = check_stopped(ctx, kSourcePattern, true, post_count);
  ctx.check(first.complete && first.trigger == 1, "zero mask did not fire on the first record");
  read_back(ctx, 0, trace_probe.buffer.write_address);

  // A read followed at once by an arm: the read still sees this capture, and
  // bits 0 and 1 together arm
  uint32_t old_records = trace_probe.buffer.write_address;
  read_exact(ctx, 0, std::min<uint32_t>(old_records, 256));
  send_write_register(ctx, kTraceControl, kArm | kStop);
  ctx.wait("read then arm");
  ctx.check(!trace_probe.trigger_out && !ctx.harness().trigger_out(), "trigger_out still high after arming again");
  Status armed = read_status(ctx);
  ctx.check(armed.state == kArmed && armed.source == 0,
            "state " + std::to_string(armed.state) + " source " + std::to_string(armed.source) + " after arming again");
  uint32_t dropped = read_register(ctx, kTraceDropped);
  ctx.check(dropped <= trace_probe.refused_records + trace_probe.marker_wait_cycles,
            "TRACE_DROPPED " + std::to_string(dropped) + " not cleared by arming");

  // Reads while armed are refused and capture goes on
  read_status_only(ctx, 0, 7, vcc::ST_ABORTED);
  read_status_only(ctx, random_between(ctx, 0, kAddressMask), 256, vcc::ST_ABORTED);
  ctx.wait("reads while armed");
  send_poses(ctx, work, 4);
  ctx.harness().run_ns(random_between(ctx, 5000, 20000));
  ctx.check(read_status(ctx).state == kArmed, "reads while armed ended the capture");

  write_register(ctx, kTraceControl, kStop);
  if (!wait_state(ctx, kStopped, 200)) return;
  check_stopped(ctx, 0, false, 0);
  read_back(ctx, 0, std::min<uint32_t>(trace_probe.buffer.write_address, 1500));
}

// ----------------------------------------------------------------------------
// Reads before and after initialization
// ----------------------------------------------------------------------------

void case_trace_read_early(Context& ctx) {
  ctx.start();
  ctx.check(!trace_probe.trace_up, "trace_up high before the SDRAM could have been initialized");
  read_status_only(ctx, 0, 1, vcc::ST_IN_RESET);
  read_status_only(ctx, 100, 256, vcc::ST_IN_RESET);
  read_status_only(ctx, 5, 17, vcc::ST_IN_RESET);
  ctx.read(vcc::REG_ID);
  if (!wait_trace_up(ctx, kTraceUpUs)) return;

  // Nothing captured yet, so the records are free
  trace_read_any(ctx, 0, 4);
  trace_read_any(ctx, random_between(ctx, 0, kAddressMask), 256);
  ctx.read(vcc::REG_ID);
  ctx.wait("reads after initialization");
  arm(ctx, 0, 0);
  read_status_only(ctx, 0, 3, vcc::ST_ABORTED);
  ctx.wait("read while armed");
  write_register(ctx, kTraceControl, kStop);
  wait_state(ctx, kStopped, 200);
}

// Counts of 0 and above 256, the whole second payload word judged, before
// and after initialization. Each read is answered with the one word
// 0x40020000, and neither its words nor a read command reach the core.
void case_trace_read_counts(Context& ctx) {
  ctx.start();
  const uint32_t refused[] = {0x80000001u, 0x00010001u, 0u, 257u, 0xFFFFFFFFu};
  vcc::Response  refusal;
  refusal.words    = {0x40020000u};
  refusal.dontcare = {0};

  for (bool initialized : {false, true}) {
    if (initialized && !wait_trace_up(ctx, kTraceUpUs)) return;
    uint64_t accepts  = core_probe.accepts;
    size_t   commands = trace_probe.read_commands.size();
    for (uint32_t count : refused) {
      Expectation expectation;
      expectation.what = "refused count " + hex(count);
      expectation.alternatives.push_back(refusal);
      ctx.host().expect(expectation);
      ctx.host().send_raw(vcc::trace_read_packet(0, count));
    }
    ctx.read(vcc::REG_ID);
    ctx.harness().run_ns(20000);
    ctx.host().poll();
    std::string when = initialized ? " after initialization" : " before initialization";
    ctx.check(core_probe.accepts - accepts == 2, "core took " + std::to_string(core_probe.accepts - accepts) +
                                                     " request words, expected the 2 of REG_READ" + when);
    ctx.check(trace_probe.read_commands.size() == commands, "read command sent" + when);
  }
}

// ----------------------------------------------------------------------------
// Resets alone and link loss
// ----------------------------------------------------------------------------

// A stopped capture with records from address 0 and a 256-record read in
// flight, cut once the given number of records has reached the core
// A cut after no record comes as the core takes the last word of the
// request, so that the header may not have been sent
void cut_point(Context& ctx, uint64_t records_before, uint32_t cut_after) {
  uint64_t words   = core_probe.accepts + 3;
  bool     reached = ctx.harness().run_until(
      [&] {
        ctx.host().poll();
        if (cut_after == 0) return core_probe.accepts >= words;
        return trace_probe.records_received >= records_before + cut_after;
      },
      200000);
  ctx.check(reached, "the read never reached its cut point");
}

// A quarter of the cuts come before any record has arrived
uint32_t random_cut(Context& ctx) {
  return random_between(ctx, 0, 3) == 0 ? 0 : random_between(ctx, 1, 200);
}

// One-record reads every half microsecond from 190 us after the release
// until trace_up has risen, so that some are taken as it rises
void reads_across_trace_up(Context& ctx) {
  ctx.harness().run_ns(190000);
  int after = 0;
  double end = ctx.harness().now_ns() + kTraceUpUs * 1000;
  while (after < 6 && ctx.harness().now_ns() < end) {
    trace_read_any(ctx, random_between(ctx, 0, kAddressMask), 1);
    ctx.harness().run_ns(500);
    ctx.host().poll();
    if (trace_probe.trace_up) ++after;
  }
  ctx.check(trace_probe.trace_up, "trace_up not high within " + std::to_string(static_cast<int>(kTraceUpUs)) +
                                      " us of the SDRAM release");
  ctx.wait("reads as the SDRAM side comes back");
}

// A stopped capture and a 256-record read from address 0, run until a random
// number of its records has reached the core
struct CutRead {
  std::shared_ptr<int> passed = std::make_shared<int>(-1);
  uint32_t             cut_after = 0;
  uint32_t             records   = 0;
};

CutRead start_cut_read(Context& ctx, Workload& work, uint8_t unsent_status) {
  start_with_trace(ctx, work);
  register_capture(ctx, work, random_between(ctx, 400, 900));
  CutRead  cut;
  uint64_t before = trace_probe.records_received;
  cut.cut_after   = random_cut(ctx);
  cut.records     = trace_probe.buffer.write_address;

  // An SDRAM reset reaches the core some cycles late, so a cut before the
  // header is made with the header held behind a pose's response, as soon
  // as the read command has reached the SDRAM side
  bool   behind   = cut.cut_after == 0 && unsent_status == vcc::ST_ABORTED;
  size_t commands = trace_probe.read_commands.size();
  if (behind) send_poses(ctx, work, 1);
  read_cut(ctx, 0, 256, unsent_status, cut.passed);
  if (behind) {
    ctx.check(ctx.harness().run_until([&] { return trace_probe.read_commands.size() > commands; }, 100000),
              "read command never reached the SDRAM side");
  } else {
    cut_point(ctx, before, cut.cut_after);
  }
  return cut;
}

std::string describe_cut(const CutRead& cut) {
  std::string answer = *cut.passed < 0 ? "answered without its header sent"
                                       : "passed " + std::to_string(*cut.passed) + " records under OK";
  return "read cut after " + std::to_string(cut.cut_after) + " records reached the core, " + answer;
}

void case_r6_sdram_reset_readback(Context& ctx) {
  Workload work;
  CutRead  cut = start_cut_read(ctx, work, vcc::ST_ABORTED);

  // During the reset: a register read and a trace read
  ctx.harness().reset_domain("sdram", true);
  ctx.read(vcc::REG_ID);
  read_status_only(ctx, 0, 4, vcc::ST_IN_RESET);
  ctx.wait("requests during the SDRAM reset");
  ctx.harness().run_ns(random_between(ctx, 500, 3000));

  // Around the release: the SDRAM is not yet initialized
  read_status_only(ctx, 0, 8, vcc::ST_IN_RESET);
  ctx.harness().reset_domain("sdram", false);
  read_status_only(ctx, 9, 2, vcc::ST_IN_RESET);
  ctx.host().send(vcc::reg_read_packet(vcc::REG_ID));
  send_read_register(ctx, kTraceStatus);
  ctx.wait("requests right after the SDRAM reset");
  ctx.check(decode_status(ctx.host().last[1]).state == kIdle, "capture not idle after the SDRAM reset");
  ctx.note(describe_cut(cut));

  // Service again once initialized, on contents now undefined
  reads_across_trace_up(ctx);
  trace_read_any(ctx, 0, 16);
  register_capture(ctx, work, random_between(ctx, 64, 300));
  read_back(ctx, 0, trace_probe.buffer.write_address);
}

void case_r6_link_loss_readback(Context& ctx) {
  Workload work;
  start_with_trace(ctx, work);
  register_capture(ctx, work, random_between(ctx, 600, 1200));

  uint32_t cut_after = random_cut(ctx);
  uint64_t before    = trace_probe.records_received;
  read_exact(ctx, 0, 256);
  cut_point(ctx, before, cut_after);
  ctx.note("link lost after " + std::to_string(trace_probe.records_received - before) + " records reached the core");

  uint64_t resets = ctx.harness().chip.resets;
  ctx.harness().stop_host_clock();
  ctx.harness().run_ns(10000);
  ctx.harness().start_host_clock();
  ctx.check(ctx.wait_chip_reset(100, resets), "no link loss after the host clock stopped");
  ctx.reconnect();

  // The first read after reconnection starts with its own first record
  uint32_t first = random_between(ctx, 1, 300);
  read_exact(ctx, first, random_between(ctx, 16, 256));
  Status status = read_status(ctx);
  ctx.check(status.state == kStopped, "link loss changed the capture state to " + std::to_string(status.state));
  read_back(ctx, 0, trace_probe.buffer.write_address);
}

void case_trace_sdram_reset_capture(Context& ctx) {
  Workload work;
  start_with_trace(ctx, work);
  arm(ctx, 0, 0);
  send_poses(ctx, work, 6);
  ctx.harness().run_ns(random_between(ctx, 3000, 15000));

  // Mid-capture: records find the capture FIFO in reset and are dropped
  uint64_t refused = trace_probe.refused_records;
  ctx.harness().reset_domain("sdram", true);
  ctx.harness().run_ns(300);
  read_status_only(ctx, 0, 5, vcc::ST_IN_RESET);
  ctx.wait("read during the SDRAM reset");

  // An arm while trace_up is low is ignored
  write_register(ctx, kTraceControl, kArm);
  Status during = read_status(ctx);
  ctx.check(during.state == kIdle, "state " + std::to_string(during.state) + " after arming during the SDRAM reset");
  ctx.harness().run_ns(random_between(ctx, 500, 3000));

  read_status_only(ctx, random_between(ctx, 0, kAddressMask), 3, vcc::ST_IN_RESET);
  ctx.harness().reset_domain("sdram", false);
  read_status_only(ctx, random_between(ctx, 0, kAddressMask), 2, vcc::ST_IN_RESET);
  send_read_register(ctx, kTraceStatus);
  ctx.wait("requests right after the SDRAM reset");
  ctx.check(decode_status(ctx.host().last[1]).state == kIdle, "capture not idle after the SDRAM reset");
  uint32_t dropped = read_register(ctx, kTraceDropped);
  ctx.check(trace_probe.refused_records > refused, "no record refused while the SDRAM side was in reset");
  // Up to two records still in the record stage when the core sees trace_up
  // fall are dropped without being offered
  uint64_t seen = trace_probe.refused_records + trace_probe.marker_wait_cycles;
  ctx.check(dropped >= seen && dropped <= seen + 2,
            "TRACE_DROPPED " + std::to_string(dropped) + ", " + std::to_string(seen) + " refused at the port");

  // Reads in the first cycles after the SDRAM side is back
  reads_across_trace_up(ctx);
  register_capture(ctx, work, random_between(ctx, 64, 400));
  read_back(ctx, 0, trace_probe.buffer.write_address);
}

void core_reset_pulse(Context& ctx, double hold_ns) {
  ctx.harness().reset_domain("core", true);
  ctx.harness().run_ns(hold_ns);
  ctx.harness().reset_domain("core", false);
  ctx.harness().wait_core_release();
}

// Every trace register at its reset value after a core reset
void check_reset_values(Context& ctx) {
  for (uint32_t address = kTraceControl; address <= kTraceDropped; ++address) {
    uint32_t value = read_register(ctx, address);
    ctx.check(value == 0, "trace register " + hex(address) + " reads " + hex(value) + " after a core reset");
  }
  ctx.check(!ctx.harness().trigger_out(), "trigger_out pin high after a core reset");
}

void case_trace_core_reset_capture(Context& ctx) {
  Workload work;
  start_with_trace(ctx, work);
  write_register(ctx, kTraceMask, 7);
  write_register(ctx, kTracePattern, 6);
  arm(ctx, kEnablePattern | kEnablePin, random_between(ctx, 1, 5000));
  send_poses(ctx, work, 6);
  ctx.wait("poses in capture");
  ctx.harness().run_ns(random_between(ctx, 0, 5000));

  // Mid-capture, with a register read in flight
  vcc::Response any_status;
  any_status.words    = {header(vcc::OP_REG_READ, vcc::ST_OK, 1), 0};
  any_status.dontcare = {0, ~0u};
  Expectation in_flight;
  in_flight.what = "TRACE_STATUS across a core reset";
  in_flight.alternatives = {any_status, single(vcc::OP_REG_READ, vcc::ST_IN_RESET)};
  ctx.host().expect(in_flight);
  ctx.host().send_raw(vcc::reg_read_packet(kTraceStatus));
  ctx.harness().run_ns(random_between(ctx, 0, 400));
  ctx.harness().reset_domain("core", true);
  ctx.harness().run_ns(300);
  read_status_only(ctx, 0, 4, vcc::ST_IN_RESET);
  ctx.harness().run_ns(1700);
  ctx.checker().reset();

  // An access offered as the reset ends, then the reset values
  Expectation first_access;
  first_access.what         = "TRACE_STATUS as the core reset ends";
  vcc::Response idle        = any_status;
  idle.dontcare             = {0, 0};
  first_access.alternatives = {idle, single(vcc::OP_REG_READ, vcc::ST_IN_RESET)};
  ctx.host().expect(first_access);
  ctx.host().send_raw(vcc::reg_read_packet(kTraceStatus));
  ctx.harness().reset_domain("core", false);
  ctx.harness().wait_core_release();
  ctx.wait("requests across the core reset");
  check_reset_values(ctx);

  // Capture and readback work again
  trace_read_any(ctx, 0, 8);
  load_workload(ctx, work);
  register_capture(ctx, work, random_between(ctx, 64, 400));
  read_back(ctx, 0, trace_probe.buffer.write_address);
}

void case_trace_core_reset_readback(Context& ctx) {
  Workload work;
  CutRead  cut = start_cut_read(ctx, work, vcc::ST_IN_RESET);
  ctx.harness().reset_domain("core", true);
  ctx.harness().run_ns(2000);
  ctx.checker().reset();

  // A read offered as the reset ends sees the buffer unchanged
  Expectation first_read;
  first_read.alternatives = {from_buffer(100, 32), filled(vcc::ST_IN_RESET, 32)};
  send_trace_read(ctx, 100, 32, first_read);
  ctx.harness().reset_domain("core", false);
  ctx.harness().wait_core_release();
  ctx.wait("read across the core reset");
  ctx.note(describe_cut(cut));

  check_reset_values(ctx);
  read_back(ctx, 0, cut.records);
}

// ----------------------------------------------------------------------------
// Full wrap of the buffer
// ----------------------------------------------------------------------------

void case_trace_wrap_full(Context& ctx) {
  Workload work;
  start_with_trace(ctx, work);
  trace_probe.offers_limit = 4096;
  uint64_t refreshes = ctx.harness().sdram.refreshes;
  uint64_t writes    = ctx.harness().sdram.write_commands;
  arm(ctx, 0, 0);

  // 2^24 records at one a core cycle, and some more
  double run_ns = (TraceBuffer::kRecords + 20000.0) * ctx.harness().core_period_ns();
  double end    = ctx.harness().now_ns() + run_ns;
  while (ctx.harness().now_ns() < end) {
    send_poses(ctx, work, 2);
    ctx.harness().run_ns(500000);
    ctx.host().poll();
  }
  ctx.wait("poses during the wrap");
  write_register(ctx, kTraceControl, kStop);
  if (!wait_state(ctx, kStopped, 400)) return;
  Status status = read_status(ctx);
  ctx.check(status.wrapped && trace_probe.buffer.wrapped, "TRACE_STATUS does not show the wrap");
  uint32_t write_address = read_register(ctx, kTraceWriteAddr);
  ctx.check(write_address == trace_probe.buffer.write_address, "TRACE_WRITE_ADDR " + std::to_string(write_address));

  // One record every core cycle reached the SDRAM with refresh running
  const TraceProbe& probe   = trace_probe;
  uint32_t          dropped = read_register(ctx, kTraceDropped);
  refreshes = ctx.harness().sdram.refreshes - refreshes;
  writes    = ctx.harness().sdram.write_commands - writes;
  ctx.check(dropped == 0, "TRACE_DROPPED " + std::to_string(dropped) + " at the stop of a full wrap");
  ctx.check(probe.refused_records == 0 && probe.marker_wait_cycles == 0 && probe.gaps == 0,
            std::to_string(probe.refused_records) + " records refused, " + std::to_string(probe.marker_wait_cycles) +
                " cycles of start marker wait and " + std::to_string(probe.gaps) + " cycles without a record");
  ctx.check(probe.buffer.records > TraceBuffer::kRecords, std::to_string(probe.buffer.records) + " records written");
  ctx.check(refreshes > 0, "no refresh during the capture");
  ctx.check(probe.fifo_cycles > 0, "capture FIFO probe never sampled");
  ctx.check(probe.fifo_full_offers == 0, "capture FIFO full in " + std::to_string(probe.fifo_full_offers) +
                                             " cycles with an entry offered");
  ctx.note(std::to_string(probe.buffer.records) + " records in " + std::to_string(writes) + " SDRAM writes, " +
           std::to_string(refreshes) + " refreshes during the capture, TRACE_DROPPED " + std::to_string(dropped) +
           ", capture FIFO at most " + std::to_string(probe.fifo_peak) + " of 512 places (" +
           std::to_string(probe.fifo_peak_seen) + " as its write side sees them)");

  // Oldest records, and a read across the end of the buffer
  read_back(ctx, trace_probe.buffer.write_address, 512);
  read_back(ctx, TraceBuffer::kRecords - 300, 600);
}

// ----------------------------------------------------------------------------
// Capture under full pose load
// ----------------------------------------------------------------------------

// Core cycles of capture after the trigger for each pose still to come, fewer
// than a pose takes at 100,000 poses/s, so that capture ends under load
constexpr uint32_t kPostCyclesPerPose = 400;

// The rate scene streamed through the USB host with capture armed from the
// first pose. The sequence trigger fires at the middle pose and pose marks
// are on. TRACE_LOAD_POSES sets the pose count. TRACE_LOAD_PLANT=record
// expects one record of the readback altered, and TRACE_LOAD_PLANT=dropped
// expects TRACE_DROPPED to read 1.
void trace_under_load(Context& ctx, size_t default_poses) {
  const char*       plant_text = std::getenv("TRACE_LOAD_PLANT");
  const std::string plant      = plant_text ? plant_text : "";
  PortRun           run;
  run.poses = env_count("TRACE_LOAD_POSES", default_poses);

  ctx.config.chip = usb_host(false);
  ctx.start();
  Harness& harness     = ctx.harness();
  auto     usb         = std::make_shared<bool>(true);
  harness.on_core_edge = [&harness, usb, pin = watch_pin(harness)]() mutable {
    if (*usb) serve_usb(harness);
    pin();
  };

  vcc::RateWorkloads work = vcc::rate_workloads(vcc::POSE_BOXES * run.poses);
  ctx.host().send(vcc::map_load_packets(work.scene.map, kMap, work.scene.frame));
  if (!ctx.wait("map load", 20000) || !wait_trace_up(ctx, kTraceUpUs)) return;

  // Arm
  const uint32_t trigger_pose = static_cast<uint32_t>(run.poses / 2);
  const uint32_t post_count   = static_cast<uint32_t>(run.poses - trigger_pose) * kPostCyclesPerPose;
  write_register(ctx, kTraceSequence, trigger_pose);
  arm(ctx, kEnableSequence | kPoseMarks, post_count);
  const double   armed_ns  = harness.now_ns();
  const uint64_t refreshes = harness.sdram.refreshes;
  const uint64_t ends      = trace_probe.ends;

  // Poses, noting the results out when the trigger and the end marker pass
  double   end_ns = -1;
  uint64_t end_refreshes = 0;
  size_t   results_at_trigger = 0, results_at_end = 0;
  bool     triggered = false;
  bool done = stream_poses(ctx, kMap, work.axis, run, [&] {
    if (!triggered && trace_probe.trigger_out) {
      triggered          = true;
      results_at_trigger = run.result_out_ns.size();
    }
    if (end_ns < 0 && trace_probe.ends > ends) {
      end_ns         = harness.now_ns();
      end_refreshes  = harness.sdram.refreshes - refreshes;
      results_at_end = run.result_out_ns.size();
    }
  });
  if (!done) return;
  double rate = check_port_rate(ctx, run);
  size_t least = std::min<size_t>(500, run.poses / 4);
  ctx.check(triggered && results_at_trigger >= least,
            "trigger " + std::string(triggered ? "" : "not ") + "seen, " + std::to_string(results_at_trigger) +
                " results out before it, expected at least " + std::to_string(least));
  ctx.check(end_ns > 0 && results_at_end < run.poses, "capture did not end under load, " +
                                                          std::to_string(results_at_end) + " results out before it");
  if (end_ns < 0) return;

  // Readback goes at the default host's pace, since the USB gaps only make
  // it longer to simulate
  *usb = false;
  harness.chip.configure(BridgeChip::Config());
  harness.chip.host_reads  = true;
  harness.chip.host_writes = true;
  if (!wait_state(ctx, kStopped, 400)) return;
  Capture capture = check_stopped(ctx, kSourceSequence, true, post_count);

  // Marks and trigger record
  std::vector<uint32_t> sent(run.poses);
  for (size_t pose = 0; pose < run.poses; ++pose) sent[pose] = static_cast<uint32_t>(pose);
  size_t first_mark = trace_probe.offers.size();
  size_t marks      = check_marks(ctx, sent, &first_mark);
  if (capture.triggered) {
    uint32_t record = static_cast<uint32_t>(trace_probe.offers[capture.trigger].entry);
    ctx.check(record == (trigger_pose << 8 | 7),
              "trigger record " + hex(record) + ", expected the mark of pose " + std::to_string(trigger_pose));
  }

  // Nothing dropped, with refresh running through the capture
  uint32_t dropped  = read_register(ctx, kTraceDropped);
  uint32_t expected = plant == "dropped" ? 1 : 0;
  ctx.check(dropped == expected, "TRACE_DROPPED " + std::to_string(dropped) + " under load, expected " +
                                     std::to_string(expected));
  double   capture_us = (end_ns - armed_ns) / 1000;
  uint64_t owed       = static_cast<uint64_t>(capture_us * 1000 / sdram::kRefreshIntervalNs);
  uint64_t debt       = static_cast<uint64_t>(ctx.config.sdram_refresh_debt);
  ctx.check(end_refreshes > 0 && end_refreshes + debt >= owed,
            std::to_string(end_refreshes) + " refreshes in " + std::to_string(capture_us) + " us of capture");

  // Every record read back
  uint32_t records = trace_probe.buffer.write_address;
  if (plant == "record") planted_record = (trace_probe.buffer.trigger_address + 1) & kAddressMask;
  read_back(ctx, 0, records);
  planted_record = -1;

  char text[240];
  std::snprintf(text, sizeof text,
                "%zu poses at %.0f poses/s, trigger at pose %u with %zu results out, capture of %.0f us ended "
                "with %zu results out",
                run.poses, rate, trigger_pose, results_at_trigger, capture_us, results_at_end);
  ctx.note(text);
  std::snprintf(text, sizeof text,
                "%u records read back and compared, %zu mark records, TRACE_DROPPED %u, %llu refreshes during "
                "the capture with %llu owed at one per %.1f ns",
                records, marks, dropped, static_cast<unsigned long long>(end_refreshes),
                static_cast<unsigned long long>(owed), sdram::kRefreshIntervalNs);
  ctx.note(text);
}

void case_trace_load(Context& ctx) { trace_under_load(ctx, 2000); }
void case_trace_load_short(Context& ctx) { trace_under_load(ctx, 200); }

}  // namespace

// ----------------------------------------------------------------------------
// Registry
// ----------------------------------------------------------------------------

std::vector<CaseInfo> trace_cases() {
  return {
      {"trace_pattern", "trace, pattern trigger", "ci", case_trace_pattern},
      {"trace_sequence", "trace, sequence trigger and marks", "ci", case_trace_sequence},
      {"trace_pin", "trace, pin trigger", "ci", case_trace_pin},
      {"trace_pin_short", "trace, pin pulses shorter than two cycles", "ci", case_trace_pin_short},
      {"trace_register", "trace, register trigger, read across the end", "ci", case_trace_register},
      {"trace_stop_rearm", "trace, stop, re-arm, reads while armed", "ci", case_trace_stop_rearm},
      {"trace_read_early", "trace, reads before and after initialization", "ci", case_trace_read_early},
      {"trace_read_counts", "trace, record counts refused by the bridge", "ci", case_trace_read_counts, nullptr, 2},
      {"r6_sdram_reset_readback", "R6", "ci", case_r6_sdram_reset_readback},
      {"r6_link_loss_readback", "R6", "ci", case_r6_link_loss_readback},
      {"trace_sdram_reset_capture", "trace, SDRAM reset in capture", "ci", case_trace_sdram_reset_capture},
      {"trace_core_reset_capture", "trace, core reset in capture", "ci", case_trace_core_reset_capture},
      {"trace_core_reset_readback", "trace, core reset in readback", "ci", case_trace_core_reset_readback},
      {"trace_wrap_full", "trace, full wrap of the buffer", "long", case_trace_wrap_full},
      {"trace_load", "trace, capture under full pose load", "load", case_trace_load, nullptr, 1},
      {"trace_load_short", "trace, capture under full pose load, 200 poses", "ci", case_trace_load_short, nullptr, 3},
  };
}
