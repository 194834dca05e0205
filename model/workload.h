// ----------------------------------------------------------------------------
// workload.h: frames, rotations and boxes for tests and rates
// ----------------------------------------------------------------------------
#pragma once

#include <random>

#include "vcc_model.h"

namespace vcc {

using Quaternion = std::array<int64_t, 4>;

constexpr int64_t QUATERNION_SCALE = 32767;

// Frame with inverse pitch round(1024 / pitch), origin in metres.
Frame make_frame(double pitch, double origin_x, double origin_y, double origin_z);

// Box from a centre and half extents in voxels of the frame.
ExactBox make_box(const Frame& frame, const std::array<double, 3>& centre_voxels,
                  const std::array<double, 3>& half_voxels, const Quaternion& rotation);

// Centre of an exact box in voxels, and its rotation in floating point.
std::array<double, 3> box_centre_voxels(const Frame& frame, const ExactBox& box);
std::array<double, 3> box_half_voxels(const Frame& frame, const ExactBox& box);
double rotation_entry(const ExactBox& box, int row, int column);

// AABB of the exact box in voxels, widened by margin.
void box_voxel_range(const Frame& frame, const ExactBox& box, double margin,
                     std::array<int, 3>& first, std::array<int, 3>& last);

Quaternion identity_rotation();
Quaternion axis_rotation(double x, double y, double z, double angle);
Quaternion random_rotation(std::mt19937_64& random);

// Largest half extent, in record units, that a host rounding a 24-voxel edge
// to the nearest 2^-12 m can send, and the same for any edge in voxels.
uint16_t half_for_cap(const Frame& frame);
uint16_t half_for_edge(const Frame& frame, double edge);

// The margin d_i that the specification adds to each half extent of the
// record, worked out here apart from the transform, and the box with it.
std::array<int64_t, 3> margin_added(const Frame& frame, const BoxRecord& record, uint32_t margin);
ExactBox inflated(const Frame& frame, const ExactBox& box, uint32_t margin);

// ----------------------------------------------------------------------------
// Exact comparison and workload maps
// ----------------------------------------------------------------------------

// Voxels are counted against the exact inflated box. host_misses counts the
// voxels of the host's box as sent that the lane leaves out.
struct Comparison {
  long misses       = 0;
  long false_voxels = 0;
  long true_voxels  = 0;
  long host_misses  = 0;
};

// Tests every voxel in the union of the lane's AABB and the exact inflated
// one, as if every brick were allocated. The lane takes box's record with
// margin. A limit axis >= 0 keeps only voxels whose coordinate on that axis
// lies in limit_first..limit_last.
void compare_box(const Frame& frame, const ExactBox& box, Comparison& out, int axis = -1,
                 int limit_first = 0, int limit_last = 0, uint32_t margin = 0);

// Every brick within 8 voxels of the box's AABB is allocated, and the voxels
// on a shell clearance voxels outside that AABB are occupied.
Map map_around(const Frame& frame, const ExactBox& box, double clearance);

// ----------------------------------------------------------------------------
// Rate scene
// ----------------------------------------------------------------------------

// 12 x 12 x 12 allocated bricks at a 1 cm pitch, one voxel in 20,000 occupied
constexpr int    SCENE_FIRST_BRICK = 20;
constexpr int    SCENE_LAST_BRICK  = 31;
constexpr double SCENE_CLUTTER     = 1.0 / 20000;

struct Scene {
  Frame                           frame = make_frame(0.01, 0, 0, 0);
  Map                             map;
  std::vector<std::array<int, 3>> occupied;
};

Scene make_scene(std::mt19937_64& random);

// Cube edge and margins of a rate workload. Box i of a workload takes link
// i mod 8 and that link's margin. With every margin zero the links stay zero,
// so the records are those of the first release.
struct MarginPlan {
  double                             edge = 24;   // voxels
  std::array<uint32_t, LINK_MARGINS> margins{};

  bool     any() const;
  uint8_t  link(size_t box) const { return any() ? uint8_t(box % LINK_MARGINS) : 0; }
  uint32_t margin(size_t box) const { return margins[box % LINK_MARGINS]; }
};

// A cube of the given edge whose AABB stays among the allocated bricks. An
// edge of 24 voxels takes half_for_cap.
ExactBox place_box(const Scene& scene, std::mt19937_64& random, const Quaternion& rotation,
                   double edge = 24);

// Exact test of the box with its inflation against the occupied voxels
bool collides(const Scene& scene, const ExactBox& box);

// Collision-free boxes in the order the model draws them, each inflated by
// its own margin and tested as such
std::vector<ExactBox> draw_exact_boxes(const Scene& scene, std::mt19937_64& random, bool turned,
                                       size_t count, const MarginPlan& plan = {});
std::vector<BoxRecord> draw_boxes(const Scene& scene, std::mt19937_64& random, bool turned, size_t count,
                                  const MarginPlan& plan = {});

// Scene of seed 2024 and both workloads of the rate runs. The turned draw
// starts where the model's axis-aligned draw of 4,000 boxes ends, so the
// first 4,000 boxes of each workload are those of the model's figures.
constexpr uint64_t RATE_SEED  = 2024;
constexpr int      RATE_BOXES = 4000;

struct RateWorkloads {
  Scene                  scene;
  MarginPlan             plan;
  std::vector<BoxRecord> axis;
  std::vector<BoxRecord> turned;
};

// A host running these writes plan.margins to LINK_MARGIN0-7 before the
// first pose.
RateWorkloads rate_workloads(size_t boxes, const MarginPlan& plan = {});

}  // namespace vcc
