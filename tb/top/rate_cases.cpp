// ----------------------------------------------------------------------------
// rate_cases.cpp: pose rate at the top-level ports
// ----------------------------------------------------------------------------
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <string>
#include <vector>

#include "scenario.h"
#include "workload.h"

namespace {

constexpr double  kPoseBar     = 50000;   // poses a second
constexpr uint8_t kMapNumber   = 1;
constexpr size_t  kPoses       = 2000;
constexpr size_t  kWindowFirst = 32;      // steady state leaves out the fill
constexpr size_t  kWindowTail  = 8;       // and the drain

// ============================================================================
// Host
// ============================================================================

// USB service of both directions in 512-byte packets (128 host cycles) with
// 3 to 15 us between them, and no service at all for 125 us in every 1 ms
// frame, about 44 MB/s a direction in all. The chip buffers 256 words in and
// 16 out, so RXF_N and TXE_N both rise in the long gaps.
constexpr double kFrameNs      = 1e6;
constexpr double kServiceGapNs = 125e3;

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

size_t env_count(const char* name, size_t fallback) {
  const char* text = std::getenv(name);
  return text ? std::strtoul(text, nullptr, 0) : fallback;
}

std::string figure(const char* format, double value) {
  char text[64];
  std::snprintf(text, sizeof text, format, value);
  return text;
}

// ============================================================================
// Run
// ============================================================================

// RATE_TOP_POSES sets the pose count. RATE_TOP_PLANT_SLOW plants the slow
// host, and RATE_TOP_PLANT_WRONG alters the sequence number expected of the
// fourth pose.
void rate_at_ports(Context& ctx, bool turned) {
  const size_t poses = env_count("RATE_TOP_POSES", kPoses);
  const bool   slow  = env_count("RATE_TOP_PLANT_SLOW", 0) != 0;
  const bool   wrong = env_count("RATE_TOP_PLANT_WRONG", 0) != 0;

  ctx.config.chip = usb_host(false);
  ctx.start();
  Harness&    harness = ctx.harness();
  HostDriver& host    = ctx.host();
  BridgeChip& chip    = harness.chip;

  harness.on_core_edge = [&harness, &chip] {
    bool serviced    = std::fmod(harness.now_ns(), kFrameNs) < kFrameNs - kServiceGapNs;
    chip.host_writes = serviced;
    chip.host_reads  = serviced;
  };

  // Map
  vcc::RateWorkloads work = vcc::rate_workloads(vcc::POSE_BOXES * poses);
  const vcc::Scene& scene = work.scene;
  const std::vector<vcc::BoxRecord>& boxes = turned ? work.turned : work.axis;
  host.send(vcc::map_load_packets(scene.map, kMapNumber, scene.frame));
  if (!ctx.wait("map load", 20000)) return;
  if (slow) chip.configure(usb_host(true));

  double words = 0;
  for (const vcc::BoxRecord& box : boxes) words += double(vcc::walk_box(scene.map, scene.frame, box).words.size());
  words /= double(boxes.size());

  // Every pose queued at once, the host's USB service pacing them
  const uint64_t read_before    = chip.words_read;
  const uint64_t written_before = chip.words_written;
  const uint64_t rxf_before     = chip.rxf_toggles;
  const uint64_t txe_before     = chip.txe_toggles;
  const uint64_t refused_before = chip.words_lost;
  for (size_t pose = 0; pose < poses; ++pose) {
    Boxes record;
    std::copy_n(boxes.begin() + pose * vcc::POSE_BOXES, vcc::POSE_BOXES, record.begin());
    std::vector<uint32_t> packet = vcc::pose_packet(kMapNumber, uint32_t(pose), record);
    if (!wrong || pose != 3) {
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
  double              first_in = -1;
  uint64_t            written  = written_before;
  std::vector<double> result_out;
  double timeout_ns = double(poses) * 100e3 + 20e6;
  bool   done       = harness.run_until(
      [&] {
        if (first_in < 0 && chip.words_read > read_before) first_in = harness.now_ns();
        for (; written < chip.words_written; ++written)
          if ((written - written_before) % 3 == 2) result_out.push_back(harness.now_ns());
        host.poll();
        return host.outstanding() == 0;
      },
      timeout_ns);
  harness.on_core_edge = nullptr;
  ctx.check(done, std::to_string(host.outstanding()) + " responses missing after " +
                      figure("%.0f", timeout_ns / 1e6) + " ms");
  if (!done) return;

  size_t answered = 0;
  for (size_t pose = 0; pose < poses; ++pose) answered += host.pose_answers.count(uint32_t(pose)) == 1 &&
                                                          host.pose_answers.at(uint32_t(pose)) == 1;
  ctx.check(answered == poses && result_out.size() == poses,
            std::to_string(answered) + " of " + std::to_string(poses) + " poses answered once, " +
                std::to_string(result_out.size()) + " results written into the chip");
  if (result_out.size() != poses || poses <= kWindowFirst + kWindowTail + 1) {
    ctx.fail("too few poses for a rate");
    return;
  }

  // Rates
  double span_ns = result_out.back() - first_in;
  double rate    = double(poses) * 1e9 / span_ns;
  size_t first   = kWindowFirst - 1;
  size_t last    = poses - 1 - kWindowTail;
  double steady  = double(last - first) * 1e9 / (result_out[last] - result_out[first]);

  ctx.note(std::string(turned ? "random rotation" : "axis-aligned") + ": " + std::to_string(poses) +
           " poses, model " + figure("%.1f", words) + " words a box");
  ctx.note("ports: first pose word in at " + figure("%.3f", first_in / 1e6) + " ms, last result word out at " +
           figure("%.3f", result_out.back() / 1e6) + " ms, " + figure("%.3f", span_ns / 1e6) + " ms");
  ctx.note("pose rate at the ports " + figure("%.0f", rate) + " poses/s (bar " + figure("%.0f", kPoseBar) +
           "), steady state " + figure("%.0f", steady) + " poses/s between results " +
           std::to_string(first + 1) + " and " + std::to_string(last + 1));
  uint64_t rxf_toggles = chip.rxf_toggles - rxf_before;
  uint64_t txe_toggles = chip.txe_toggles - txe_before;
  ctx.note("flags: RXF_N toggled " + std::to_string(rxf_toggles) + " times, TXE_N " +
           std::to_string(txe_toggles) + ", " + std::to_string(chip.words_read - read_before) +
           " words read by the FPGA, " + std::to_string(chip.words_written - written_before) + " written, " +
           std::to_string(chip.words_lost - refused_before) + " writes refused with TXE_N high");
  ctx.check(rate >= kPoseBar, "pose rate " + figure("%.0f", rate) + " poses/s below the bar");
  ctx.check(txe_toggles > 0 && rxf_toggles > 0, "TXE_N or RXF_N never toggled under the poses");
}

void case_rate_top_axis(Context& ctx) { rate_at_ports(ctx, false); }
void case_rate_top_random(Context& ctx) { rate_at_ports(ctx, true); }

}  // namespace

std::vector<CaseInfo> rate_cases() {
  return {
    {"rate_top_axis", "pose rate at the ports, axis-aligned", "rate", case_rate_top_axis, nullptr, 1},
    {"rate_top_random", "pose rate at the ports, random rotation", "rate", case_rate_top_random, nullptr, 1},
  };
}
