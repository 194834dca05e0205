// ----------------------------------------------------------------------------
// workload.cpp: frames, rotations and boxes for tests and rates
// ----------------------------------------------------------------------------
#include "workload.h"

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

uint16_t half_for_cap(const Frame& frame) {
  const double S = frame.inv_pitch & 0x3FFFF;
  return uint16_t(std::lround(12.0 * 4096.0 * 1024.0 / S));
}

}  // namespace vcc
