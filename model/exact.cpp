// ----------------------------------------------------------------------------
// exact.cpp: exact box-voxel overlap by separating axes
// ----------------------------------------------------------------------------
#include "vcc_model.h"

namespace vcc {

namespace {

using wide = __int128;
using Vector = std::array<wide, 3>;

wide magnitude(wide value) { return value < 0 ? -value : value; }

wide dot(const Vector& a, const Vector& b) { return a[0] * b[0] + a[1] * b[1] + a[2] * b[2]; }

Vector cross(const Vector& a, const Vector& b) {
  return {a[1] * b[2] - a[2] * b[1], a[2] * b[0] - a[0] * b[2], a[0] * b[1] - a[1] * b[0]};
}

wide gcd(wide a, wide b) {
  a = magnitude(a);
  b = magnitude(b);
  while (b != 0) {
    wide r = a % b;
    a = b;
    b = r;
  }
  return a;
}

// Divide out the common factor so that face normals of an exact rotation
// stay near the size of its entries.
Vector reduce(Vector v) {
  wide g = gcd(gcd(v[0], v[1]), v[2]);
  if (g > 1)
    for (wide& component : v) component /= g;
  return v;
}

int64_t round_nearest(int64_t numerator, int64_t denominator) {
  wide twice = wide(numerator) * 2 * (1 << 14);
  wide scaled = twice >= 0 ? (twice + denominator) / (2 * wide(denominator))
                           : -((-twice + denominator) / (2 * wide(denominator)));
  return int64_t(scaled);
}

}  // namespace

ExactBox ExactBox::from_quaternion(const std::array<int64_t, 3>& centre,
                                   const std::array<int64_t, 3>& half,
                                   const std::array<int64_t, 4>& q) {
  ExactBox box;
  box.centre = centre;
  box.half = half;
  const int64_t a = q[0], b = q[1], c = q[2], d = q[3];
  box.denominator = a * a + b * b + c * c + d * d;
  box.axis = {{{a * a + b * b - c * c - d * d, 2 * (b * c - a * d), 2 * (b * d + a * c)},
               {2 * (b * c + a * d), a * a - b * b + c * c - d * d, 2 * (c * d - a * b)},
               {2 * (b * d - a * c), 2 * (c * d + a * b), a * a - b * b - c * c + d * d}}};
  return box;
}

ExactBox ExactBox::from_record(const BoxRecord& record) {
  ExactBox box;
  for (int k = 0; k < 3; ++k) {
    box.centre[k] = record.centre[k];
    box.half[k] = record.half[k];
    for (int i = 0; i < 3; ++i) box.axis[k][i] = record.rotation[k][i];
  }
  box.denominator = 1 << 14;
  return box;
}

BoxRecord ExactBox::record() const {
  BoxRecord record;
  for (int k = 0; k < 3; ++k) {
    record.centre[k] = int32_t(centre[k]);
    record.half[k] = uint16_t(half[k]);
    for (int i = 0; i < 3; ++i) {
      int64_t entry = round_nearest(axis[k][i], denominator);
      if (entry > 32767) entry = 32767;
      if (entry < -32768) entry = -32768;
      record.rotation[k][i] = int16_t(entry);
    }
  }
  return record;
}

// Everything is scaled to units of 2^-26 voxel and multiplied through by the
// rotation denominator, so the test is exact. A half extent A x S x 2^-14 in
// Q.8 is A x S x 2^4 of these units, and the Q.8 inflation is shifted up by
// 18. Touching counts as overlap.
ExactTester::ExactTester(const Frame& frame, const ExactBox& box) {
  const wide S = frame.inv_pitch & 0x3FFFF;
  const wide n = box.denominator;

  Vector centre, axis[3];
  wide half[3];
  for (int k = 0; k < 3; ++k) {
    centre[k] = (wide(box.centre[k]) - frame.origin[k]) * S;
    half[k] = wide(box.half[k]) * S * 16 + wide(box.inflation[k]) * (1 << 18);
    for (int i = 0; i < 3; ++i) axis[i][k] = box.axis[k][i];
  }

  // Box faces, voxel faces, edge pairs
  std::vector<Vector> normals;
  for (int i = 0; i < 3; ++i) normals.push_back(reduce(cross(axis[(i + 1) % 3], axis[(i + 2) % 3])));
  for (int k = 0; k < 3; ++k) {
    Vector e = {0, 0, 0};
    e[k] = 1;
    normals.push_back(e);
    for (int i = 0; i < 3; ++i) normals.push_back(reduce(cross(e, axis[i])));
  }

  for (const Vector& l : normals) {
    if (l[0] == 0 && l[1] == 0 && l[2] == 0) continue;
    Axis a;
    a.reach = wide(1 << 25) * n * (magnitude(l[0]) + magnitude(l[1]) + magnitude(l[2]));
    for (int i = 0; i < 3; ++i) a.reach += half[i] * magnitude(dot(l, axis[i]));
    a.centre = n * dot(l, centre);
    for (int k = 0; k < 3; ++k) a.step[k] = n * l[k] * (1 << 25);
    axes_.push_back(a);
  }
}

bool ExactTester::overlaps(int x, int y, int z) const {
  const wide twice[3] = {2 * x + 1, 2 * y + 1, 2 * z + 1};
  for (const Axis& a : axes_) {
    wide projection = a.centre - a.step[0] * twice[0] - a.step[1] * twice[1] - a.step[2] * twice[2];
    if (magnitude(projection) > a.reach) return false;
  }
  return true;
}

bool exact_overlap(const Frame& frame, const ExactBox& box, int x, int y, int z) {
  return ExactTester(frame, box).overlaps(x, y, z);
}

}  // namespace vcc
