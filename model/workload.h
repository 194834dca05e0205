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
// to the nearest 2^-12 m can send.
uint16_t half_for_cap(const Frame& frame);

// ----------------------------------------------------------------------------
// Exact comparison and workload maps
// ----------------------------------------------------------------------------

struct Comparison {
  long misses       = 0;
  long false_voxels = 0;
  long true_voxels  = 0;
};

// Tests every voxel in the union of the lane's AABB and the exact one, as if
// every brick were allocated. A limit axis >= 0 keeps only voxels whose
// coordinate on that axis lies in limit_first..limit_last.
void compare_box(const Frame& frame, const ExactBox& box, Comparison& out, int axis = -1,
                 int limit_first = 0, int limit_last = 0);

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

// A 24-voxel cube whose AABB stays among the allocated bricks
ExactBox place_box(const Scene& scene, std::mt19937_64& random, const Quaternion& rotation);

bool collides(const Scene& scene, const ExactBox& box);

// Collision-free boxes in the order the model draws them
std::vector<BoxRecord> draw_boxes(const Scene& scene, std::mt19937_64& random, bool turned, size_t count);

// Scene of seed 2024 and both workloads of the rate runs. The turned draw
// starts where the model's axis-aligned draw of 4,000 boxes ends, so the
// first 4,000 boxes of each workload are those of the model's figures.
constexpr uint64_t RATE_SEED  = 2024;
constexpr int      RATE_BOXES = 4000;

struct RateWorkloads {
  Scene                  scene;
  std::vector<BoxRecord> axis;
  std::vector<BoxRecord> turned;
};

RateWorkloads rate_workloads(size_t boxes);

}  // namespace vcc
