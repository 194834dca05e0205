// ----------------------------------------------------------------------------
// bringup_cases.cpp: chattering PLL locks and host lock loss
// ----------------------------------------------------------------------------
#include <functional>
#include <string>
#include <utility>
#include <vector>

#include "scenario.h"
#include "trace_registers.h"
#include "trace_steps.h"

namespace {

using vcc::header;
using namespace trace_registers;
using trace_steps::random_between;

constexpr uint8_t kMap = 1;

// Lock qualification, in oscillator cycles for the core and SDRAM locks and
// in host_pin_clock cycles for the host lock
constexpr uint64_t kHoldCycles     = 1024;
constexpr uint64_t kHostHoldCycles = 4096;

// Oscillator period with room for its offset, for time-outs only
constexpr double kOscPeriodNs = 40.01;

// Two synchronizer flops, the hold counter's flag and the ready flop in the
// oscillator domain, and the release synchronizer of the domain
constexpr uint64_t kReleaseSlack = 8;

// Pins set at this host edge after the lock falls, and at every later one,
// must show no strobe. The chip samples them at the edge after.
constexpr uint64_t kStrobeEdge = 4;

// Two host and two core synchronizer flops, the link state and the FIFO
// state, each with a cycle of phase, stay below this many core cycles
constexpr uint64_t kLossCycles = 12;

// ----------------------------------------------------------------------------
// Expectations
// ----------------------------------------------------------------------------

Expectation in_reset_only(const std::vector<uint32_t>& packet, const std::string& when) {
  Expectation   expectation;
  vcc::Response in_reset;
  in_reset.words    = {header(static_cast<uint8_t>(packet[0] >> 24), vcc::ST_IN_RESET, 0)};
  in_reset.dontcare = {0};
  expectation.what  = describe_packet(packet, 3) + " " + when;
  expectation.alternatives.push_back(in_reset);
  return expectation;
}

// The answer of the checker as it stood, or IN_RESET. The copy advances with
// each packet.
Expectation running_or_in_reset(vcc::Checker& running, const std::vector<uint32_t>& packet) {
  Expectation expectation = in_reset_only(packet, "across a core reset");
  for (vcc::Response& response : running.run(packet)) expectation.alternatives.push_back(response);
  return expectation;
}

// ----------------------------------------------------------------------------
// Lock chatter
// ----------------------------------------------------------------------------

// Drives one PLL lock through the harness and watches the reset of its
// domain. Once the first fall has reset the domain, any release before the
// lock has been high for the whole hold is a failure.
class LockChatter {
 public:
  LockChatter(Context& ctx, const std::string& domain, std::function<bool()> in_reset)
      : ctx_(ctx), harness_(ctx.harness()), domain_(domain), in_reset_(std::move(in_reset)) {}

  void fall() {
    harness_.reset_domain(domain_, true);
    lock_ = false;
    if (!armed_) {
      uint64_t start = harness_.osc_cycles();
      armed_ = harness_.run_until([&] { return in_reset_(); }, 20 * kOscPeriodNs);
      ctx_.check(armed_, domain_ + " domain not in reset 20 oscillator cycles after its lock fell");
      if (armed_) ctx_.note(domain_ + " domain in reset " + std::to_string(harness_.osc_cycles() - start) +
                            " oscillator cycles after its lock fell");
    }
  }

  void rise() {
    harness_.reset_domain(domain_, false);
    lock_ = true;
    rise_ = harness_.osc_cycles();
  }

  // Runs for the given oscillator cycles with the domain held in reset
  void hold(uint64_t cycles) {
    uint64_t end = harness_.osc_cycles() + cycles;
    harness_.run_until(
        [&] {
          watch();
          return harness_.osc_cycles() >= end;
        },
        (cycles + 2) * kOscPeriodNs);
  }

  // Lock low and high for less than the hold, several times, ending low
  void chatter(int rounds, const std::function<void()>& each_round) {
    fall();
    for (int round = 0; round < rounds; ++round) {
      hold(random_between(ctx_, 5, 75));
      rise();
      if (each_round) each_round();
      hold(random_between(ctx_, 50, kHoldCycles - 24));
      fall();
    }
    hold(random_between(ctx_, 5, 75));
  }

  // Final rise, then the release must come within the hold and its slack.
  // The callback runs before the release, the given cycles ahead of the
  // earliest legal one.
  bool release(uint64_t lead, const std::function<void()>& before) {
    rise();
    hold(kHoldCycles - lead);
    if (before) before();
    bool released = harness_.run_until([&] { return !in_reset_(); }, (lead + kReleaseSlack + 200) * kOscPeriodNs);
    uint64_t after = harness_.osc_cycles() - rise_;
    ctx_.check(released, domain_ + " domain still in reset " + std::to_string(after) +
                             " oscillator cycles after its lock returned");
    if (!released) return false;
    ctx_.note(domain_ + " domain released " + std::to_string(after) +
              " oscillator cycles after its lock returned");
    ctx_.check(after >= kHoldCycles, domain_ + " domain released " + std::to_string(after) +
                                         " oscillator cycles after its lock returned, before the hold of " +
                                         std::to_string(kHoldCycles));
    ctx_.check(after <= kHoldCycles + kReleaseSlack,
               domain_ + " domain released " + std::to_string(after) +
                   " oscillator cycles after its lock returned, later than the hold and " +
                   std::to_string(kReleaseSlack) + " cycles");
    return true;
  }

 private:
  void watch() {
    if (!armed_ || early_ || in_reset_()) return;
    early_ = true;
    uint64_t after = harness_.osc_cycles() - rise_;
    ctx_.fail(domain_ + " domain left reset " +
              (lock_ ? std::to_string(after) + " oscillator cycles after its lock returned, before the hold of " +
                           std::to_string(kHoldCycles)
                     : std::string("with its lock low")));
  }

  Context&              ctx_;
  Harness&              harness_;
  std::string           domain_;
  std::function<bool()> in_reset_;
  bool                  armed_ = false;
  bool                  early_ = false;
  bool                  lock_  = true;
  uint64_t              rise_  = 0;
};

// ----------------------------------------------------------------------------
// Core PLL lock chatter in mid-traffic
// ----------------------------------------------------------------------------

// Poses are in flight when the core lock starts to chatter. Requests sent
// while it chatters must be answered IN_RESET. Register reads wait in the
// chip as the hold ends, so that the first is offered as the core's request
// port opens. The host then recovers as after any IN_RESET: registers at
// their reset values, the map loaded again and every unanswered pose sent
// again.
void case_core_lock_chatter(Context& ctx) {
  ctx.start();
  vcc::Frame      frame   = default_frame();
  vcc::MapBuilder builder = random_map(ctx.random, 4, 0.02, 28, 36);
  ctx.load(builder, kMap, frame);
  std::vector<uint32_t> before = prepare_core_reset(ctx);
  HostDriver&           host   = ctx.host();
  uint64_t              resets = ctx.harness().chip.resets;

  std::vector<Boxes> sent;
  vcc::Checker       running = ctx.checker();
  for (uint32_t sequence = 0; sequence < 16; ++sequence) {
    sent.push_back(random_boxes(ctx.random, frame, 28, 36));
    std::vector<uint32_t> pose = vcc::pose_packet(kMap, sequence, sent.back());
    host.expect(running_or_in_reset(running, pose));
    host.send_raw(pose);
  }
  uint32_t answered = random_between(ctx, 1, 8);
  bool     flowing  = ctx.harness().run_until(
      [&] {
        host.poll();
        return host.pose_answers.size() >= answered;
      },
      200000);
  ctx.check(flowing, std::to_string(answered) + " poses not answered within 200 us, case not set up");

  // Chatter, with a pose and a read sent each time the lock returns
  LockChatter lock(ctx, "core", [] { return !core_probe.rst_n; });
  int         rounds = static_cast<int>(random_between(ctx, 3, 5));
  lock.chatter(rounds, [&] {
    uint32_t sequence = static_cast<uint32_t>(sent.size());
    sent.push_back(random_boxes(ctx.random, frame, 28, 36));
    for (const auto& packet : {vcc::pose_packet(kMap, sequence, sent.back()), vcc::reg_read_packet(vcc::REG_STATUS)}) {
      host.expect(in_reset_only(packet, "during the lock chatter"));
      host.send_raw(packet);
    }
  });
  ctx.checker().reset();
  ctx.note(std::to_string(rounds) + " short returns of the core lock");

  // Reads queued 60 cycles ahead of the release run past it
  uint64_t queued = 0;
  bool released = lock.release(60, [&] {
    queued = core_probe.cycles;
    for (int read = 0; read < 400; ++read) {
      std::vector<uint32_t> packet = vcc::reg_read_packet(vcc::REG_VERSION);
      host.expect(either_state(ctx.checker(), packet, true));
      host.send_raw(packet);
    }
  });
  if (!released) return;
  ctx.wait("reads across the release", 2000);
  check_first_request_word(ctx, queued);
  check_after_core_reset(ctx, before);

  // Recovery: map loaded again and the unanswered poses resent
  uint32_t              count   = static_cast<uint32_t>(sent.size());
  std::vector<uint32_t> missing = ctx.unanswered(0, count);
  ctx.note(std::to_string(count - missing.size()) + " of " + std::to_string(count) +
           " poses answered before the chatter, " + std::to_string(missing.size()) + " resent");
  ctx.check(!missing.empty(), "no pose met the core reset, case not set up");
  ctx.load(builder, kMap, frame);
  for (uint32_t sequence : missing) ctx.pose(kMap, sequence, sent[sequence]);
  ctx.wait("resent poses", 4000);
  for (uint32_t sequence = 0; sequence < count; ++sequence)
    ctx.check(host.pose_answers[sequence] == 1, "pose " + std::to_string(sequence) + " answered " +
                                                    std::to_string(host.pose_answers[sequence]) + " times");
  ctx.check(ctx.harness().chip.resets == resets, "link dropped across the core lock chatter");
}

// ----------------------------------------------------------------------------
// SDRAM PLL lock chatter in mid-capture
// ----------------------------------------------------------------------------

// The bridge turns the FIFO bus round after bursts of up to 64 words, so a
// TRACE_READ queued in the chip can wait 32 core cycles behind the answers
// to those before it
constexpr uint64_t kFirstReadCycles = 40;

// TRACE_READs kept queued in the chip until trace_up has risen, so that the
// dispatcher meets one in its first cycles with trace_up high
bool reads_into_trace_up(Context& ctx, double timeout_us) {
  BridgeChip& chip     = ctx.harness().chip;
  size_t      commands = trace_probe.read_commands.size();
  bool        up       = ctx.harness().run_until(
      [&] {
        ctx.host().poll();
        while (chip.host_to_chip.size() + chip.rx_level() < 60)
          trace_read_any(ctx, random_between(ctx, 0, kAddressMask), 1);
        return trace_probe.trace_up;
      },
      timeout_us * 1000);
  ctx.check(up, "trace_up not high within " + std::to_string(static_cast<int>(timeout_us)) + " us");
  ctx.wait("reads as trace_up rises", 500);
  if (!up || trace_probe.up_changes.empty()) return false;

  uint64_t rose  = trace_probe.up_changes.back();
  uint64_t first = 0;
  for (size_t index = commands; index < trace_probe.read_commands.size() && !first; ++index)
    if (trace_probe.read_commands[index].first >= rose) first = trace_probe.read_commands[index].first;
  ctx.check(first != 0, "no TRACE_READ reached the SDRAM side after trace_up rose");
  if (first == 0) return false;
  ctx.note("first read command " + std::to_string(first - rose) + " core cycles after trace_up rose");
  ctx.check(first - rose <= kFirstReadCycles, "first read command " + std::to_string(first - rose) +
                                                  " core cycles after trace_up rose, case not set up");
  return true;
}

// A capture is running and poses flow when the SDRAM lock starts to
// chatter. The core and the link carry on, so every pose is answered as the
// model answers it. TRACE_READs get IN_RESET until the SDRAM has been
// initialized again, the capture is lost, and a new capture is read back.
void case_sdram_lock_chatter(Context& ctx) {
  trace_steps::Workload work;
  trace_steps::start_with_trace(ctx, work);
  trace_steps::arm(ctx, 0, 0);
  trace_steps::send_poses(ctx, work, 6);
  ctx.harness().run_ns(random_between(ctx, 3000, 15000));
  uint64_t resets  = ctx.harness().chip.resets;
  uint64_t release = core_probe.reset_release;

  LockChatter lock(ctx, "sdram", [] { return sdram_domain_in_reset(); });
  int         rounds = static_cast<int>(random_between(ctx, 3, 5));
  lock.chatter(rounds, [&] {
    trace_steps::send_poses(ctx, work, 2);
    Expectation in_reset;
    in_reset.alternatives.push_back(trace_steps::filled(vcc::ST_IN_RESET, 3));
    trace_steps::send_trace_read(ctx, random_between(ctx, 0, kAddressMask), 3, in_reset);
  });
  ctx.note(std::to_string(rounds) + " short returns of the SDRAM lock");

  // Reads across the release find trace_up low
  bool released = lock.release(50, [&] {
    for (int read = 0; read < 40; ++read) trace_read_any(ctx, random_between(ctx, 0, kAddressMask), 2);
  });
  if (!released) return;
  double release_ns = ctx.harness().now_ns();
  trace_steps::send_poses(ctx, work, 4);
  ctx.wait("poses and reads across the release", 1000);

  // Reads queued from shortly before the SDRAM is initialized
  ctx.harness().run_ns(release_ns + 190000 - ctx.harness().now_ns());
  ctx.check(!trace_probe.trace_up, "trace_up high within 190 us of the SDRAM release, case not set up");
  reads_into_trace_up(ctx, 100);
  trace_steps::Status status = trace_steps::read_status(ctx);
  ctx.check(status.state == kIdle, "capture state " + std::to_string(status.state) +
                                       " after the SDRAM reset, expected idle");

  // Service as before
  trace_steps::register_capture(ctx, work, random_between(ctx, 64, 400));
  trace_steps::read_back(ctx, 0, trace_probe.buffer.write_address);
  ctx.wait("poses", 1000);
  ctx.check(ctx.harness().chip.resets == resets, "link dropped across the SDRAM lock chatter");
  ctx.check(core_probe.reset_release == release, "core reset across the SDRAM lock chatter");
}

// ----------------------------------------------------------------------------
// Host PLL lock loss in mid-batch
// ----------------------------------------------------------------------------

// The host PLL's lock falls while host_clk runs on and results and requests
// cross the pins. No strobe may show from the fourth host edge after the
// fall until the link is back, the loss is declared at once, and the link
// returns only after 4,096 host cycles of steady lock, a short return of the
// lock restarting the count. The host recovers with a sync run and resends
// from its first unanswered pose.
void case_host_lock_loss(Context& ctx) {
  ctx.start();
  vcc::Frame      frame   = default_frame();
  vcc::MapBuilder builder = random_map(ctx.random, 6, 0.01, 26, 38);
  ctx.load(builder, kMap, frame);
  Harness&    harness = ctx.harness();
  HostDriver& host    = ctx.host();
  BridgeChip& chip    = harness.chip;

  std::vector<Boxes> sent;
  for (uint32_t sequence = 0; sequence < 40; ++sequence) {
    sent.push_back(random_boxes(ctx.random, frame, 26, 38));
    ctx.pose(kMap, sequence, sent.back());
  }
  // The fall comes in a read burst with words left in the chip
  uint32_t answered = random_between(ctx, 2, 10);
  bool     busy     = harness.run_until(
      [&] {
        host.poll();
        BridgeChip::Inputs pins = harness.chip_pins();
        return host.pose_answers.size() >= answered && !pins.rd_n && chip.rx_level() >= 32;
      },
      500000);
  ctx.check(busy, "no read burst after " + std::to_string(answered) + " poses were answered, case not set up");
  if (!busy) return;

  // Fall, with the strobes watched until the link is back
  uint64_t fall_edge  = harness.host_cycles();
  uint64_t fall_core  = core_probe.cycles;
  uint64_t resets     = chip.resets;
  size_t   opens      = open_count("host pins");
  uint64_t rise_edge  = 0;
  bool     strobed    = false;
  bool     early_back = false;
  harness.set_host_unlock(true);
  auto run_watching = [&](const std::function<bool()>& done, double timeout_ns) {
    return harness.run_until(
        [&] {
          host.poll();
          bool back = open_count("host pins") > opens;
          if (back && rise_edge == 0 && !early_back) {
            early_back = true;
            ctx.fail("host pins out of reset " + std::to_string(harness.host_cycles() - fall_edge) +
                     " host edges after the host lock fell, before its final return");
          }
          if (!back && !strobed && harness.host_cycles() >= fall_edge + kStrobeEdge) {
            BridgeChip::Inputs pins = harness.chip_pins();
            if (!pins.rd_n || !pins.wr_n || !pins.oe_n) {
              strobed = true;
              ctx.fail("strobe low at the pins " + std::to_string(harness.host_cycles() - fall_edge) +
                       " host edges after the host lock fell (RD_N " + std::to_string(pins.rd_n) + ", WR_N " +
                       std::to_string(pins.wr_n) + ", OE_N " + std::to_string(pins.oe_n) + ")");
            }
          }
          return done();
        },
        timeout_ns);
  };

  // Loss at once, at the core and at the chip's reset pin
  bool lost = run_watching([] { return !core_probe.link_up; }, 4000);
  ctx.check(lost, "link_up still high 4 us after the host lock fell");
  if (!lost) return;
  uint64_t seen = core_probe.drop_cycle - fall_core;
  ctx.note("link_up fell " + std::to_string(seen) + " core cycles after the host lock fell");
  ctx.check(seen <= kLossCycles, "link_up fell " + std::to_string(seen) +
                                     " core cycles after the host lock fell, not at once");
  bool pulsed = run_watching([&] { return chip.resets > resets; }, 4000);
  ctx.check(pulsed, "bridge chip not reset within 4 us of the host lock falling");
  if (!pulsed) return;
  uint64_t pulse = core_probe.cycles - fall_core;
  ctx.check(pulse <= kLossCycles + 1, "chip reset " + std::to_string(pulse) +
                                          " core cycles after the host lock fell, not at once");

  // Lock low a while, back for less than the hold, low again briefly, then
  // steady
  run_watching([] { return false; }, random_between(ctx, 2000, 10000));
  harness.set_host_unlock(false);
  uint64_t short_rise = harness.host_cycles();
  uint64_t short_hold = random_between(ctx, 500, kHostHoldCycles - 500);
  run_watching([&] { return harness.host_cycles() >= short_rise + short_hold; }, short_hold * 12.0);
  harness.set_host_unlock(true);
  run_watching([] { return false; }, random_between(ctx, 200, 2000));
  harness.set_host_unlock(false);
  rise_edge = harness.host_cycles();

  // The host takes the chip back as soon as its reset ends, so the sync run
  // waits at the pins through the hold
  bool released = run_watching([&] { return !chip.in_reset; }, 100000);
  ctx.check(released, "bridge chip reset never released");
  host.link_lost();
  host.sync();
  bool back = run_watching([&] { return open_count("host pins") > opens; }, 200000);
  uint64_t held = harness.host_cycles() - rise_edge;
  ctx.check(back, "link not back within 200 us of the host lock returning");
  if (!back) return;
  ctx.note("host pins out of reset " + std::to_string(held) + " host cycles after the host lock returned, " +
           "the short return lasted " + std::to_string(short_hold));
  ctx.check(held >= kHostHoldCycles, "link back " + std::to_string(held) +
                                         " host cycles after the host lock returned, before the hold of " +
                                         std::to_string(kHostHoldCycles));
  ctx.check(open_count("host pins") == opens + 1, "host pins left reset more than once after the loss");
  ctx.wait("SYNC after the host lock loss", 500);

  // Resend from the first pose without a result
  std::vector<uint32_t> missing = ctx.unanswered(0, 40);
  ctx.note(std::to_string(40 - missing.size()) + " of 40 poses answered before the loss");
  ctx.check(!missing.empty(), "loss did not fall within the batch");
  host.discard_duplicates = true;
  for (uint32_t sequence = missing.empty() ? 40 : missing.front(); sequence < 40; ++sequence)
    ctx.pose(kMap, sequence, sent[sequence]);
  ctx.wait("resent poses", 4000);
  for (uint32_t sequence = 0; sequence < 40; ++sequence)
    ctx.check(host.pose_answers[sequence] == 1, "pose " + std::to_string(sequence) + " answered " +
                                                    std::to_string(host.pose_answers[sequence]) + " times");
  uint32_t losses = ctx.read(vcc::REG_LINK_LOSSES);
  ctx.check(losses == 1, "LINK_LOSSES is " + std::to_string(losses) + " after one host lock loss");
  ctx.note("chip reset " + std::to_string(chip.resets - resets) + " times by the loss and the short return");
}

}  // namespace

std::vector<CaseInfo> bringup_cases() {
  return {
      {"core_lock_chatter", "core PLL lock chatter in mid-traffic", "ci", case_core_lock_chatter},
      {"sdram_lock_chatter", "SDRAM PLL lock chatter in mid-capture", "ci", case_sdram_lock_chatter},
      {"host_lock_loss", "B1, host PLL lock loss in mid-batch", "ci", case_host_lock_loss},
  };
}
