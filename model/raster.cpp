// ----------------------------------------------------------------------------
// raster.cpp: pose transform, row spans, brick culling and walk
// ----------------------------------------------------------------------------
#include <algorithm>
#include <cstdlib>

#include "vcc_model.h"

namespace vcc {

namespace {

// Building with VCC_FAULT_DROP_E removes the error bound. It exists only to
// show that the miss tests catch a rasterizer that is not conservative.
#ifdef VCC_FAULT_DROP_E
constexpr int64_t error_bound = 0;
#else
constexpr int64_t error_bound = ERROR_BOUND;
#endif

// Building with VCC_FAULT_MARGIN_CAP caps the inflated half extent at
// MARGIN_CAP, which shrinks a record already above the cap. The margin
// no-miss test must catch it.
int64_t margin_added(int64_t record_h, int64_t margin) {
#ifdef VCC_FAULT_MARGIN_CAP
  return std::min(record_h + margin, MARGIN_CAP) - record_h;
#else
  return record_h < MARGIN_CAP ? std::min(margin, MARGIN_CAP - record_h) : 0;
#endif
}

constexpr int64_t W_LIMIT = (int64_t(1) << 20) - 1;

int64_t floor_div(int64_t a, int64_t b) {
  int64_t q = a / b;
  return (a % b != 0 && ((a < 0) != (b < 0))) ? q - 1 : q;
}

int64_t ceil_div(int64_t a, int64_t b) { return -floor_div(-a, b); }

int64_t saturate(int64_t value, int64_t low, int64_t high) {
  return value < low ? low : value > high ? high : value;
}

}  // namespace

// ----------------------------------------------------------------------------
// Transform
// ----------------------------------------------------------------------------

Transform rasterize_box(const Frame& frame, const BoxRecord& box, uint32_t margin) {
  Transform t;
  const int64_t S = frame.inv_pitch & 0x3FFFF;
  const int64_t m = margin & MARGIN_MASK;
  t.e = error_bound;

  // Centre and inflated half extents
  for (int k = 0; k < 3; ++k) {
    int64_t offset = int64_t(box.centre[k]) - int64_t(frame.origin[k]);
    t.c[k] = saturate(floor_div(offset * S, int64_t(1) << 18), -(int64_t(1) << 19),
                      (int64_t(1) << 19) - 1);
    t.record_h[k] = ceil_div(int64_t(box.half[k]) * S, int64_t(1) << 14);
    t.d[k] = margin_added(t.record_h[k], m);
    t.h[k] = t.record_h[k] + t.d[k];
  }

  // AABB
  for (int k = 0; k < 3; ++k) {
    t.W[k] = t.e;
    for (int i = 0; i < 3; ++i)
      t.W[k] += ceil_div(t.h[i] * std::abs(int64_t(box.rotation[k][i])), 1 << 14);
    t.lo[k] = floor_div(t.c[k] - t.W[k], 256);
    t.hi[k] = floor_div(t.c[k] + t.W[k], 256);
  }

  // Size cap on the record, then map edge
  for (int i = 0; i < 3; ++i)
    if (t.record_h[i] > HALF_CAP) t.oversize = true;
  if (!t.oversize)
    for (int k = 0; k < 3; ++k)
      if (t.lo[k] < 0 || t.hi[k] > MAP_VOXELS - 1) t.outside = true;

  // Slabs
  for (int j = 0; j < 3; ++j) {
    Slab& s = t.slab[j];
    for (int k = 0; k < 3; ++k) s.normal[k] = box.rotation[k][j];
    const int64_t ux = s.normal[0], uy = s.normal[1], uz = s.normal[2];
    const int64_t ax = std::abs(ux), ay = std::abs(uy), az = std::abs(uz);

    s.r = ceil_div(ax + ay + az, 1 << 7);
    s.H = t.h[j] + s.r + t.e;

    if (8 * ax > ay && 8 * ax > az) {
      s.mode = SlabMode::span;
      s.ky = (-uy * (1 << 14)) / ux;
      s.kz = (-uz * (1 << 14)) / ux;
      s.b = t.c[0] - 128;
      s.w = ceil_div(s.H * (1 << 14), ax) + 1;
    } else {
      s.mode = SlabMode::gate;
      s.ky = uy;
      s.kz = uz;
      s.b = 0;
      s.w = s.H + ceil_div(ax * (t.W[0] + 256), 1 << 14);
    }
    s.w = saturate(s.w, 0, W_LIMIT);
  }
  return t;
}

// ----------------------------------------------------------------------------
// Row spans and bricks
// ----------------------------------------------------------------------------

Span row_span(const Transform& t, int64_t y, int64_t z) {
  Span span;
  if (y < t.lo[1] || y > t.hi[1] || z < t.lo[2] || z > t.hi[2]) return span;

  span.first = t.lo[0];
  span.last = t.hi[0];
  const int64_t dy = 256 * y + 128 - t.c[1];
  const int64_t dz = 256 * z + 128 - t.c[2];

  for (const Slab& s : t.slab) {
    const int64_t v = s.b * (1 << 14) + s.ky * dy + s.kz * dz;
    const int64_t reach = s.w * (1 << 14);
    if (s.mode == SlabMode::span) {
      int64_t first = ceil_div(v - reach, int64_t(1) << 22);
      int64_t last = floor_div(v + reach, int64_t(1) << 22);
      if (first > span.first) span.first = first;
      if (last < span.last) span.last = last;
    } else if (std::abs(v) > reach) {
      return Span{};
    }
  }
  if (span.empty()) return Span{};
  return span;
}

bool brick_in_range(const Transform& t, int bx, int by, int bz) {
  const int brick[3] = {bx, by, bz};
  for (int k = 0; k < 3; ++k)
    if (brick[k] < (t.lo[k] >> 3) || brick[k] > (t.hi[k] >> 3)) return false;
  return true;
}

bool brick_passes(const Transform& t, int bx, int by, int bz) {
  const int64_t brick[3] = {bx, by, bz};
  for (const Slab& s : t.slab) {
    int64_t projection = 0, norm = 0;
    for (int k = 0; k < 3; ++k) {
      projection += s.normal[k] * (2048 * brick[k] + 1024 - t.c[k]);
      norm += std::abs(s.normal[k]);
    }
    if (std::abs(projection) > s.H * (1 << 14) + 896 * norm) return false;
  }
  return true;
}

uint64_t slice_mask(const Transform& t, int bx, int by, int bz, int slice) {
  uint64_t mask = 0;
  const int64_t z = 8 * bz + slice;
  for (int row = 0; row < 8; ++row) {
    Span span = row_span(t, 8 * by + row, z);
    for (int i = 0; i < 8; ++i) {
      int64_t x = 8 * bx + i;
      if (x >= span.first && x <= span.last) mask |= uint64_t(1) << (8 * row + i);
    }
  }
  return mask;
}

bool voxel_covered(const Transform& t, int x, int y, int z) {
  if (!t.rasterized()) return false;
  if (!brick_in_range(t, x >> 3, y >> 3, z >> 3)) return false;
  if (!brick_passes(t, x >> 3, y >> 3, z >> 3)) return false;
  Span span = row_span(t, y, z);
  return x >= span.first && x <= span.last;
}

// ----------------------------------------------------------------------------
// Walk
// ----------------------------------------------------------------------------

namespace {

struct Walker {
  const Map& map;
  Walk&      walk;

  bool cube_in_range(int level, const int origin[3]) const {
    const int size = 1 << (NODE_LEVELS - level);
    for (int k = 0; k < 3; ++k) {
      int first = int(walk.transform.lo[k] >> 3), last = int(walk.transform.hi[k] >> 3);
      if (origin[k] + size - 1 < first || origin[k] > last) return false;
    }
    return true;
  }

  void brick(int index, const int origin[3]) {
    const Transform& t = walk.transform;
    walk.bricks_found++;
    if (!brick_passes(t, origin[0], origin[1], origin[2])) return;
    walk.bricks_examined++;

    for (int slice = 0; slice < SLICES; ++slice) {
      int64_t z = 8 * origin[2] + slice;
      if (z < t.lo[2] || z > t.hi[2]) continue;
      walk.slices_examined++;
      uint64_t mask = slice_mask(t, origin[0], origin[1], origin[2], slice);
      if (mask) walk.words.push_back(Word{uint16_t(index), uint8_t(slice), mask});
    }
  }

  void node(int index, int level, const int origin[3]) {
    walk.nodes.push_back(uint16_t(index));
    Decoded read = node_decode(map.nodes[index]);
    if (read.status == Ecc::uncorrectable) {
      walk.bad_nodes.push_back(uint16_t(index));
      return;
    }

    // Malformed node
    const uint32_t payload = uint32_t(read.data);
    const uint8_t mask = node_child_mask(payload);
    const uint32_t first = node_first_child(payload);
    const bool leaf_parent = level == NODE_LEVELS - 1;
    const uint32_t limit = leaf_parent ? BRICKS : NODES;
    if (node_leaf_parent(payload) != leaf_parent ||
        (mask && first + __builtin_popcount(mask) - 1 >= limit)) {
      walk.bad_nodes.push_back(uint16_t(index));
      return;
    }

    // Children in order of k
    const int half = 1 << (NODE_LEVELS - level - 1);
    for (int k = 0; k < 8; ++k) {
      if (!(mask >> k & 1)) continue;
      int child[3] = {origin[0] + (k & 1) * half, origin[1] + (k >> 1 & 1) * half,
                      origin[2] + (k >> 2 & 1) * half};
      if (!cube_in_range(level + 1, child)) continue;
      int child_index = int(first) + __builtin_popcount(mask & ((1u << k) - 1));
      if (leaf_parent)
        brick(child_index, child);
      else
        node(child_index, level + 1, child);
    }
  }
};

}  // namespace

Walk walk_box(const Map& map, const Frame& frame, const BoxRecord& box, uint32_t margin) {
  Walk walk;
  walk.transform = rasterize_box(frame, box, margin);
  if (!walk.transform.rasterized()) return walk;

  const int root[3] = {0, 0, 0};
  Walker{map, walk}.node(0, 0, root);
  return walk;
}

std::vector<Word> words_for_box(const Map& map, const Frame& frame, const BoxRecord& box,
                                uint32_t margin) {
  return walk_box(map, frame, box, margin).words;
}

// ----------------------------------------------------------------------------
// Box result
// ----------------------------------------------------------------------------

BoxResult check_box(const Map& map, const Frame& frame, const BoxRecord& box, uint32_t margin) {
  BoxResult result;
  Walk walk = walk_box(map, frame, box, margin);
  const Transform& t = walk.transform;

  if (!t.rasterized()) {
    result.hit = result.error_required = result.error_allowed = true;
    result.reason = t.oversize ? REASON_OVERSIZE : REASON_OUTSIDE;
    return result;
  }

  bool clean_hit = false;
  bool error = !walk.bad_nodes.empty();
  for (const Word& word : walk.words) {
    const StoredWord& stored = map.bricks[word.brick][word.slice];
    Decoded read = secded72_decode(stored.data, stored.check);
    if (read.status == Ecc::uncorrectable)
      error = true;
    else if (read.data & word.mask)
      clean_hit = true;
  }

  result.hit = clean_hit || error;
  result.error_allowed = error;
  result.error_required = error && !clean_hit;
  result.reason = result.error_required ? REASON_DATA : 0;
  return result;
}

}  // namespace vcc
