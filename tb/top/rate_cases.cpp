// ----------------------------------------------------------------------------
// rate_cases.cpp: pose rate at the top-level ports
// ----------------------------------------------------------------------------
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <string>
#include <vector>

#include "../rate/rate_plans.h"
#include "scenario.h"
#include "workload.h"

namespace {

constexpr double  kPoseBar     = 50000;   // poses a second
constexpr uint8_t kMapNumber   = 1;
constexpr size_t  kPoses       = 2000;
constexpr size_t  kWindowFirst = 32;      // steady state leaves out the fill
constexpr size_t  kWindowTail  = 8;       // and the drain

// USB service of both directions in 512-byte packets (128 host cycles) with
// 3 to 15 us between them, and no service at all for 125 us in every 1 ms
// frame, about 44 MB/s a direction in all. The chip buffers 256 words in and
// 16 out, so RXF_N and TXE_N both rise in the long gaps.
constexpr double kFrameNs      = 1e6;
constexpr double kServiceGapNs = 125e3;

std::string figure(const char* format, double value) {
  char text[64];
  std::snprintf(text, sizeof text, format, value);
  return text;
}

}  // namespace

// ============================================================================
// Host
// ============================================================================

BridgeChip::Config usb_host(bool slow) {
  BridgeChip::Config chip;
  chip.rx_capacity = 256;
  chip.tx_capacity = 16;
  chip.burst_min   = 128;
  chip.burst_max   = 128;
  chip.gap_min     = 300;
  chip.gap_max     = 1500;

  // Planted slow host, about 27,000 poses a second
  if (slow) {
    chip.gap_min = 4000;
    chip.gap_max = 6000;
  }
  return chip;
}

void serve_usb(Harness& harness) {
  bool serviced             = std::fmod(harness.now_ns(), kFrameNs) < kFrameNs - kServiceGapNs;
  harness.chip.host_writes = serviced;
  harness.chip.host_reads  = serviced;
}

size_t env_count(const char* name, size_t fallback) {
  const char* text = std::getenv(name);
  return text ? std::strtoul(text, nullptr, 0) : fallback;
}

// ============================================================================
// Pose stream
// ============================================================================

bool stream_poses(Context& ctx, uint8_t map, const std::vector<vcc::BoxRecord>& boxes, PortRun& run,
                  const std::function<void()>& during, bool plant_wrong) {
  Harness&    harness = ctx.harness();
  HostDriver& host    = ctx.host();
  BridgeChip& chip    = harness.chip;
  run.read_before     = chip.words_read;
  run.written_before  = chip.words_written;
  run.rxf_before      = chip.rxf_toggles;
  run.txe_before      = chip.txe_toggles;
  run.refused_before  = chip.words_lost;

  for (size_t pose = 0; pose < run.poses; ++pose) {
    Boxes record;
    std::copy_n(boxes.begin() + pose * vcc::POSE_BOXES, vcc::POSE_BOXES, record.begin());
    std::vector<uint32_t> packet = vcc::pose_packet(map, uint32_t(pose), record);
    if (!plant_wrong || pose != 3) {
      host.send(packet);
      continue;
    }
    for (uint32_t word : packet)
      for (vcc::Response& response : ctx.checker().push(word)) {
        response.words[1] ^= 1;
        host.expect({"planted pose 3", {response}, nullptr});
      }
    host.send_raw(packet);
  }

  // Port times: first pose word read from the chip, and each result word
  // written into it
  uint64_t written    = run.written_before;
  double   timeout_ns = double(run.poses) * 100e3 + 20e6;
  bool     done       = harness.run_until(
      [&] {
        if (run.first_in_ns < 0 && chip.words_read > run.read_before) run.first_in_ns = harness.now_ns();
        for (; written < chip.words_written; ++written)
          if ((written - run.written_before) % 3 == 2) run.result_out_ns.push_back(harness.now_ns());
        host.poll();
        if (during) during();
        return host.outstanding() == 0;
      },
      timeout_ns);
  ctx.check(done, std::to_string(host.outstanding()) + " responses missing after " +
                      figure("%.0f", timeout_ns / 1e6) + " ms");
  return done;
}

double check_port_rate(Context& ctx, const PortRun& run) {
  HostDriver&       host  = ctx.host();
  const BridgeChip& chip  = ctx.harness().chip;
  const size_t      poses = run.poses;
  size_t answered = 0;
  for (size_t pose = 0; pose < poses; ++pose) answered += host.pose_answers.count(uint32_t(pose)) == 1 &&
                                                          host.pose_answers.at(uint32_t(pose)) == 1;
  ctx.check(answered == poses && run.result_out_ns.size() == poses,
            std::to_string(answered) + " of " + std::to_string(poses) + " poses answered once, " +
                std::to_string(run.result_out_ns.size()) + " results written into the chip");
  if (run.result_out_ns.size() != poses || poses <= kWindowFirst + kWindowTail + 1) {
    ctx.fail("too few poses for a rate");
    return 0;
  }

  // Rates
  const std::vector<double>& result_out = run.result_out_ns;
  double span_ns = result_out.back() - run.first_in_ns;
  double rate    = double(poses) * 1e9 / span_ns;
  size_t first   = kWindowFirst - 1;
  size_t last    = poses - 1 - kWindowTail;
  double steady  = double(last - first) * 1e9 / (result_out[last] - result_out[first]);

  ctx.note("ports: first pose word in at " + figure("%.3f", run.first_in_ns / 1e6) + " ms, last result word out at " +
           figure("%.3f", result_out.back() / 1e6) + " ms, " + figure("%.3f", span_ns / 1e6) + " ms");
  ctx.note("pose rate at the ports " + figure("%.0f", rate) + " poses/s (bar " + figure("%.0f", kPoseBar) +
           "), steady state " + figure("%.0f", steady) + " poses/s between results " +
           std::to_string(first + 1) + " and " + std::to_string(last + 1));
  uint64_t rxf_toggles = chip.rxf_toggles - run.rxf_before;
  uint64_t txe_toggles = chip.txe_toggles - run.txe_before;
  ctx.note("flags: RXF_N toggled " + std::to_string(rxf_toggles) + " times, TXE_N " +
           std::to_string(txe_toggles) + ", " + std::to_string(chip.words_read - run.read_before) +
           " words read by the FPGA, " + std::to_string(chip.words_written - run.written_before) + " written, " +
           std::to_string(chip.words_lost - run.refused_before) + " writes refused with TXE_N high");
  ctx.check(rate >= kPoseBar, "pose rate " + figure("%.0f", rate) + " poses/s below the bar");
  ctx.check(txe_toggles > 0 && rxf_toggles > 0, "TXE_N or RXF_N never toggled under the poses");
  return rate;
}

namespace {

// ============================================================================
// Run
// ============================================================================

// Margins written and read back through the link, then the witness pose,
// whose result rests on every link's margin. A planted margin reaches the
// model alone, after the read-back.
bool set_margins(Context& ctx, const vcc::Scene& scene, const vcc::MarginPlan& plan, bool plant) {
  Boxes   witness;
  uint8_t hits = 0;
  if (!rate::witness_pose(scene, plan, witness, hits)) {
    ctx.fail("no witness placement found for the margins");
    return false;
  }

  for (const std::vector<uint32_t>& packet : rate::margin_packets(plan)) ctx.host().send(packet);
  if (!ctx.wait("margin writes")) return false;
  if (plant) ctx.checker().run(vcc::reg_write_packet(vcc::REG_LINK_MARGIN0, rate::planted_margin(plan)));

  const std::vector<uint32_t> packet = vcc::pose_packet(kMapNumber, rate::WITNESS_SEQUENCE, witness);
  for (vcc::Response& response : ctx.checker().run(packet)) ctx.host().expect({"margin witness", {response}, nullptr});
  ctx.host().send_raw(packet);
  if (!ctx.wait("margin witness")) return false;

  std::string margins;
  for (uint32_t margin : plan.margins) margins += " " + hex(margin).substr(7);
  ctx.note("LINK_MARGIN0-7" + margins + " written and read back, witness pose hits " + hex(hits).substr(8) +
           " as planned");
  return true;
}

// RATE_TOP_POSES sets the pose count. RATE_TOP_PLANT_SLOW plants the slow
// host, RATE_TOP_PLANT_WRONG alters the sequence number expected of the
// fourth pose, and RATE_TOP_PLANT_MARGIN gives the model another margin for
// link 0.
void rate_at_ports(Context& ctx, const std::string& key) {
  const bool slow   = env_count("RATE_TOP_PLANT_SLOW", 0) != 0;
  const bool wrong  = env_count("RATE_TOP_PLANT_WRONG", 0) != 0;
  const bool margin = env_count("RATE_TOP_PLANT_MARGIN", 0) != 0;
  PortRun    run;
  run.poses = env_count("RATE_TOP_POSES", kPoses);

  rate::RatePlan plan;
  for (const rate::RatePlan& candidate : rate::rate_plans())
    if (candidate.key == key) plan = candidate;

  ctx.config.chip = usb_host(false);
  ctx.start();
  Harness& harness     = ctx.harness();
  harness.on_core_edge = [&harness] { serve_usb(harness); };

  // Map and margins
  vcc::RateWorkloads work = vcc::rate_workloads(vcc::POSE_BOXES * run.poses, plan.margins);
  const vcc::Scene& scene = work.scene;
  const std::vector<vcc::BoxRecord>& boxes = plan.turned ? work.turned : work.axis;
  ctx.host().send(vcc::map_load_packets(scene.map, kMapNumber, scene.frame));
  if (!ctx.wait("map load", 20000) || !set_margins(ctx, scene, plan.margins, margin)) return;
  if (slow) harness.chip.configure(usb_host(true));

  double words = 0;
  for (const vcc::BoxRecord& box : boxes)
    words += double(vcc::walk_box(scene.map, scene.frame, box, plan.margins.margins[box.link]).words.size());
  words /= double(boxes.size());

  bool done = stream_poses(ctx, kMapNumber, boxes, run, nullptr, wrong);
  harness.on_core_edge = nullptr;
  if (!done) return;
  ctx.note(plan.name + ": " + std::to_string(run.poses) +
           " poses, model " + figure("%.1f", words) + " words a box");
  check_port_rate(ctx, run);
}

CaseInfo rate_case(const char* name, const char* covers, const char* key) {
  return {name, covers, "rate", [key](Context& ctx) { rate_at_ports(ctx, key); }, nullptr, 1};
}

}  // namespace

std::vector<CaseInfo> rate_cases() {
  return {
    rate_case("rate_top_axis", "pose rate at the ports, axis-aligned", "axis"),
    rate_case("rate_top_random", "pose rate at the ports, random rotation", "random"),
    rate_case("rate_top_axis_20", "pose rate at the ports, axis-aligned 20-voxel cubes, margin 0x200", "axis-20"),
    rate_case("rate_top_random_20", "pose rate at the ports, random 20-voxel cubes, margin 0x200", "random-20"),
    rate_case("rate_top_axis_16", "pose rate at the ports, axis-aligned 16-voxel cubes, margin 0xFFF", "axis-16"),
    rate_case("rate_top_random_16", "pose rate at the ports, random 16-voxel cubes, margin 0xFFF", "random-16"),
  };
}
