// ----------------------------------------------------------------------------
// rate_plans.h: rate workloads, margin writes and margin witness
// ----------------------------------------------------------------------------
#pragma once

#include <array>
#include <random>
#include <string>
#include <vector>

#include "workload.h"

namespace rate {

// Sequence number of the witness pose, apart from the numbered poses
constexpr uint32_t WITNESS_SEQUENCE = 0xFFFF0000;

struct RatePlan {
  std::string     key;
  std::string     name;
  bool            turned = false;
  vcc::MarginPlan margins;
};

// The release workloads come first, with every margin zero. The others bring
// smaller cubes to the cap through their margins.
inline std::vector<RatePlan> rate_plans() {
  struct Size {
    double      edge;
    uint32_t    margin;
    const char* key;
    const char* name;
  };
  const Size sizes[] = {{24, 0, "", ""},
                        {20, 0x200, "-20", ", 20 voxels, margin 0x200"},
                        {16, 0xFFF, "-16", ", 16 voxels, margin 0xFFF"}};

  std::vector<RatePlan> plans;
  for (const Size& size : sizes)
    for (bool turned : {false, true}) {
      RatePlan plan;
      plan.key           = std::string(turned ? "random" : "axis") + size.key;
      plan.name          = std::string(turned ? "random rotation" : "axis-aligned") + size.name;
      plan.turned        = turned;
      plan.margins.edge  = size.edge;
      plan.margins.margins.fill(size.margin);
      plans.push_back(plan);
    }
  return plans;
}

// LINK_MARGIN0-7 written and read back, zero included, because the reset
// value would inflate every box of the release workloads
inline std::vector<std::vector<uint32_t>> margin_packets(const vcc::MarginPlan& plan) {
  std::vector<std::vector<uint32_t>> packets;
  for (int n = 0; n < vcc::LINK_MARGINS; ++n)
    packets.push_back(vcc::reg_write_packet(vcc::REG_LINK_MARGIN0 + n, plan.margins[n]));
  for (int n = 0; n < vcc::LINK_MARGINS; ++n)
    packets.push_back(vcc::reg_read_packet(vcc::REG_LINK_MARGIN0 + n));
  return packets;
}

// Planted fault: the model alone takes this value for link 0, after the
// read-back, so that only pose results can catch it
inline uint32_t planted_margin(const vcc::MarginPlan& plan) {
  return plan.margins[0] ? 0 : vcc::MARGIN_RESET;
}

// ============================================================================
// Witness pose
// ============================================================================

// Box n takes link n. It is a 16-voxel cube placed near an occupied voxel so
// that its result with LINK_MARGINn as planned differs from its result with
// the planted value (zero, or the reset value for a zero margin). Each box
// therefore shows that its link's margin is in force in the lanes and in the
// model alike. Returns false if no such placement was found.
inline bool witness_pose(const vcc::Scene& scene, const vcc::MarginPlan& plan,
                         std::array<vcc::BoxRecord, vcc::POSE_BOXES>& boxes, uint8_t& hits) {
  std::mt19937_64                        random(vcc::RATE_SEED + 7);
  std::uniform_real_distribution<double> gap(0.3, 1.7), slide(-6.0, 6.0);
  const double                           half = 8;

  hits = 0;
  for (int n = 0; n < vcc::POSE_BOXES; ++n) {
    const uint32_t planned = plan.margins[n];
    const uint32_t other   = planned ? 0 : vcc::MARGIN_RESET;
    bool           found   = false;
    for (int attempt = 0; attempt < 20000 && !found; ++attempt) {
      const auto& voxel = scene.occupied[random() % scene.occupied.size()];
      const int   axis  = int(random() % 3);
      const bool  below = random() & 1;

      // Near face of the cube a gap away from the voxel on one axis
      std::array<double, 3> centre;
      for (int k = 0; k < 3; ++k) centre[k] = voxel[k] + 0.5 + slide(random);
      centre[axis] = below ? voxel[axis] - gap(random) - half : voxel[axis] + 1 + gap(random) + half;

      vcc::BoxRecord record =
          vcc::make_box(scene.frame, centre, {half, half, half}, vcc::identity_rotation()).record();
      record.link = uint8_t(n);
      const vcc::BoxResult as_planned = vcc::check_box(scene.map, scene.frame, record, planned);
      const vcc::BoxResult as_planted = vcc::check_box(scene.map, scene.frame, record, other);
      if (as_planned.error_allowed || as_planted.error_allowed || as_planned.hit == as_planted.hit) continue;
      boxes[n] = record;
      hits |= uint8_t(as_planned.hit) << n;
      found = true;
    }
    if (!found) return false;
  }
  return true;
}

}  // namespace rate
