// ----------------------------------------------------------------------------
// workload.cpp: frames, rotations and boxes for tests and rates
// ----------------------------------------------------------------------------
#include "workload.h"

#include <algorithm>
#include <cmath>

namespace vcc {

namespace {

double inverse_pitch(const Frame& frame) { return (frame.inv_pitch & 0x3FFFF) / 1024.0; }

}  // namespace

Frame make_frame(double pitch, double origin_x, double origin_y, double origin_z) {
  Frame frame;
  frame.inv_pitch = uint32_t(std::lround(1024.0 / pitch)) & 0x3FFFFu;
  frame.origin = {int32_t(std::lround(origin_x * 65536.0)), int32_t(std::lround(origin_y * 65536.0)),
                  int32_t(std::lround(origin_z * 65536.0))};
  return frame;
}

ExactBox make_box(const Frame& frame, const std::array<double, 3>& centre_voxels,
                  const std::array<double, 3>& half_voxels, const Quaternion& rotation) {
  std::array<int64_t, 3> centre, half;
  const double S = inverse_pitch(frame);
  for (int k = 0; k < 3; ++k) {
    centre[k] = frame.origin[k] + std::llround(centre_voxels[k] / S * 65536.0);
    half[k] = std::llround(half_voxels[k] / S * 4096.0);
  }
  return ExactBox::from_quaternion(centre, half, rotation);
}

std::array<double, 3> box_centre_voxels(const Frame& frame, const ExactBox& box) {
  std::array<double, 3> centre;
  for (int k = 0; k < 3; ++k)
    centre[k] = double(box.centre[k] - frame.origin[k]) / 65536.0 * inverse_pitch(frame);
  return centre;
}

std::array<double, 3> box_half_voxels(const Frame& frame, const ExactBox& box) {
  std::array<double, 3> half;
  for (int k = 0; k < 3; ++k) half[k] = box.half[k] / 4096.0 * inverse_pitch(frame);
  return half;
}

double rotation_entry(const ExactBox& box, int row, int column) {
  return double(box.axis[row][column]) / double(box.denominator);
}

void box_voxel_range(const Frame& frame, const ExactBox& box, double margin,
                     std::array<int, 3>& first, std::array<int, 3>& last) {
  auto centre = box_centre_voxels(frame, box);
  auto half = box_half_voxels(frame, box);
  for (int k = 0; k < 3; ++k) {
    double reach = margin;
    for (int i = 0; i < 3; ++i) reach += half[i] * std::fabs(rotation_entry(box, k, i));
    first[k] = int(std::floor(centre[k] - reach));
    last[k] = int(std::floor(centre[k] + reach));
  }
}

Quaternion identity_rotation() { return {1, 0, 0, 0}; }

Quaternion axis_rotation(double x, double y, double z, double angle) {
  const double length = std::sqrt(x * x + y * y + z * z);
  const double s = std::sin(angle / 2) / length;
  return {std::llround(std::cos(angle / 2) * QUATERNION_SCALE), std::llround(x * s * QUATERNION_SCALE),
          std::llround(y * s * QUATERNION_SCALE), std::llround(z * s * QUATERNION_SCALE)};
}

// A normalized Gaussian 4-vector is uniform on the rotations.
Quaternion random_rotation(std::mt19937_64& random) {
  std::normal_distribution<double> normal;
  double q[4], length = 0;
  do {
    length = 0;
    for (double& component : q) {
      component = normal(random);
      length += component * component;
    }
  } while (length < 1e-6);
  length = std::sqrt(length);

  Quaternion out;
  for (int i = 0; i < 4; ++i) out[i] = std::llround(q[i] / length * QUATERNION_SCALE);
  return out;
}

uint16_t half_for_cap(const Frame& frame) { return half_for_edge(frame, 24); }

uint16_t half_for_edge(const Frame& frame, double edge) {
  const double S = frame.inv_pitch & 0x3FFFF;
  return uint16_t(std::lround(edge / 2 * 4096.0 * 1024.0 / S));
}

std::array<int64_t, 3> margin_added(const Frame& frame, const BoxRecord& record, uint32_t margin) {
  const int64_t S = frame.inv_pitch & 0x3FFFF;
  const int64_t m = margin & MARGIN_MASK;
  std::array<int64_t, 3> added{};
  for (int i = 0; i < 3; ++i) {
    const int64_t product = int64_t(record.half[i]) * S;
    const int64_t q = (product + (1 << 14) - 1) >> 14;
    added[i] = q < MARGIN_CAP ? std::min(m, MARGIN_CAP - q) : 0;
  }
  return added;
}

ExactBox inflated(const Frame& frame, const ExactBox& box, uint32_t margin) {
  ExactBox out = box;
  out.inflation = margin_added(frame, box.record(), margin);
  return out;
}

// ----------------------------------------------------------------------------
// Exact comparison and workload maps
// ----------------------------------------------------------------------------

void compare_box(const Frame& frame, const ExactBox& box, Comparison& out, int axis,
                 int limit_first, int limit_last, uint32_t margin) {
  const Transform t = rasterize_box(frame, box.record(), margin);
  if (!t.rasterized()) return;

  // Inflated and host boxes
  const ExactBox grown = inflated(frame, box, margin);
  ExactBox host = box;
  host.inflation = {0, 0, 0};
  const bool inflating = grown.inflation != host.inflation;
  const int64_t widest = *std::max_element(grown.inflation.begin(), grown.inflation.end());

  std::array<int, 3> first, last;
  box_voxel_range(frame, box, 1.5 + 2.0 * double(widest) / 256, first, last);
  for (int k = 0; k < 3; ++k) {
    first[k] = std::max(0, std::min(first[k], int(t.lo[k])));
    last[k] = std::min(MAP_VOXELS - 1, std::max(last[k], int(t.hi[k])));
  }
  if (axis >= 0) {
    first[axis] = std::max(first[axis], limit_first);
    last[axis] = std::min(last[axis], limit_last);
  }

  const ExactTester exact_box(frame, grown);
  const ExactTester host_box(frame, host);
  std::map<uint32_t, bool> passes;
  auto brick_ok = [&](int x, int y, int z) {
    uint32_t key = (z >> 3) << 12 | (y >> 3) << 6 | (x >> 3);
    auto found = passes.find(key);
    if (found != passes.end()) return found->second;
    bool ok = brick_in_range(t, x >> 3, y >> 3, z >> 3) && brick_passes(t, x >> 3, y >> 3, z >> 3);
    passes[key] = ok;
    return ok;
  };

  for (int z = first[2]; z <= last[2]; ++z)
    for (int y = first[1]; y <= last[1]; ++y) {
      Span span = row_span(t, y, z);
      for (int x = first[0]; x <= last[0]; ++x) {
        bool covered = x >= span.first && x <= span.last && brick_ok(x, y, z);
        bool exact = exact_box.overlaps(x, y, z);
        if (exact && !covered) out.misses++;
        if (!covered && inflating && host_box.overlaps(x, y, z)) out.host_misses++;
        if (covered && !exact) out.false_voxels++;
        if (exact) out.true_voxels++;
      }
    }
}

Map map_around(const Frame& frame, const ExactBox& box, double clearance) {
  MapBuilder builder;
  std::array<int, 3> first, last;
  box_voxel_range(frame, box, 8.0, first, last);
  for (int bz = first[2] >> 3; bz <= last[2] >> 3; ++bz)
    for (int by = first[1] >> 3; by <= last[1] >> 3; ++by)
      for (int bx = first[0] >> 3; bx <= last[0] >> 3; ++bx) builder.allocate_brick(bx, by, bz);

  std::array<int, 3> inner_first, inner_last;
  box_voxel_range(frame, box, clearance, inner_first, inner_last);
  for (int z = inner_first[2]; z <= inner_last[2]; ++z)
    for (int y = inner_first[1]; y <= inner_last[1]; ++y)
      for (int x = inner_first[0]; x <= inner_last[0]; ++x) {
        bool shell = x == inner_first[0] || x == inner_last[0] || y == inner_first[1] ||
                     y == inner_last[1] || z == inner_first[2] || z == inner_last[2];
        if (shell) builder.set_voxel(x, y, z);
      }
  return builder.build();
}

// ----------------------------------------------------------------------------
// Rate scene
// ----------------------------------------------------------------------------

Scene make_scene(std::mt19937_64& random) {
  Scene scene;
  MapBuilder builder;
  for (int bz = SCENE_FIRST_BRICK; bz <= SCENE_LAST_BRICK; ++bz)
    for (int by = SCENE_FIRST_BRICK; by <= SCENE_LAST_BRICK; ++by)
      for (int bx = SCENE_FIRST_BRICK; bx <= SCENE_LAST_BRICK; ++bx) builder.allocate_brick(bx, by, bz);

  std::uniform_real_distribution<double> unit(0.0, 1.0);
  for (int z = 8 * SCENE_FIRST_BRICK; z < 8 * (SCENE_LAST_BRICK + 1); ++z)
    for (int y = 8 * SCENE_FIRST_BRICK; y < 8 * (SCENE_LAST_BRICK + 1); ++y)
      for (int x = 8 * SCENE_FIRST_BRICK; x < 8 * (SCENE_LAST_BRICK + 1); ++x)
        if (unit(random) < SCENE_CLUTTER) {
          builder.set_voxel(x, y, z);
          scene.occupied.push_back({x, y, z});
        }
  scene.map = builder.build();
  return scene;
}

bool MarginPlan::any() const {
  return std::any_of(margins.begin(), margins.end(), [](uint32_t margin) { return margin != 0; });
}

ExactBox place_box(const Scene& scene, std::mt19937_64& random, const Quaternion& rotation, double edge) {
  std::uniform_real_distribution<double> place(8.0 * SCENE_FIRST_BRICK + 22, 8.0 * (SCENE_LAST_BRICK + 1) - 22);
  const double half_voxels = edge / 2;
  ExactBox box = make_box(scene.frame, {place(random), place(random), place(random)},
                          {half_voxels, half_voxels, half_voxels}, rotation);
  const uint16_t half = half_for_edge(scene.frame, edge);
  box.half = {half, half, half};
  return box;
}

bool collides(const Scene& scene, const ExactBox& box) {
  const ExactTester exact(scene.frame, box);
  for (const auto& voxel : scene.occupied)
    if (exact.overlaps(voxel[0], voxel[1], voxel[2])) return true;
  return false;
}

std::vector<ExactBox> draw_exact_boxes(const Scene& scene, std::mt19937_64& random, bool turned,
                                       size_t count, const MarginPlan& plan) {
  std::vector<ExactBox> boxes;
  while (boxes.size() < count) {
    Quaternion q   = turned ? random_rotation(random) : identity_rotation();
    ExactBox   box = inflated(scene.frame, place_box(scene, random, q, plan.edge), plan.margin(boxes.size()));
    if (!collides(scene, box)) boxes.push_back(box);
  }
  return boxes;
}

std::vector<BoxRecord> draw_boxes(const Scene& scene, std::mt19937_64& random, bool turned, size_t count,
                                  const MarginPlan& plan) {
  std::vector<BoxRecord> records;
  for (const ExactBox& box : draw_exact_boxes(scene, random, turned, count, plan)) {
    records.push_back(box.record());
    records.back().link = plan.link(records.size() - 1);
  }
  return records;
}

RateWorkloads rate_workloads(size_t boxes, const MarginPlan& plan) {
  RateWorkloads   work;
  std::mt19937_64 random(RATE_SEED);
  work.scene = make_scene(random);
  work.plan  = plan;

  std::mt19937_64 turned_random = random;
  draw_boxes(work.scene, turned_random, false, RATE_BOXES, plan);

  work.axis   = draw_boxes(work.scene, random, false, boxes, plan);
  work.turned = draw_boxes(work.scene, turned_random, true, boxes, plan);
  return work;
}

}  // namespace vcc
