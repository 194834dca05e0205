// ----------------------------------------------------------------------------
// map.cpp: map memories, tree building and host packets
// ----------------------------------------------------------------------------
#include <set>
#include <stdexcept>

#include "vcc_model.h"

namespace vcc {

// ----------------------------------------------------------------------------
// Memories
// ----------------------------------------------------------------------------

uint32_t node_payload(uint8_t child_mask, uint32_t first_child, bool leaf_parent) {
  return child_mask | ((first_child & 0x1FFFu) << 8) | (uint32_t(leaf_parent) << 21);
}

Map::Map() : bricks(BRICKS), nodes(NODES, 0) {}

void Map::write_brick(int brick, const std::array<uint64_t, SLICES>& slices) {
  for (int slice = 0; slice < SLICES; ++slice)
    bricks[brick][slice] = StoredWord{slices[slice], secded72_check(slices[slice])};
}

void Map::write_node(int node, uint32_t payload) { nodes[node] = node_encode(payload); }

void Map::flip_brick_bit(int brick, int slice, int bit) {
  StoredWord& word = bricks[brick][slice];
  if (bit < 64)
    word.data ^= uint64_t(1) << bit;
  else if (bit < 72)
    word.check ^= uint8_t(1u << (bit - 64));
}

void Map::flip_node_bit(int node, int bit) {
  if (bit < 36) nodes[node] ^= uint64_t(1) << bit;
}

std::array<uint64_t, SLICES> Map::brick_data(int brick) const {
  std::array<uint64_t, SLICES> slices;
  for (int slice = 0; slice < SLICES; ++slice) slices[slice] = bricks[brick][slice].data;
  return slices;
}

uint32_t Map::node_data(int node) const { return uint32_t(nodes[node] & 0x1FFFFFFFu); }

// ----------------------------------------------------------------------------
// Map building
// ----------------------------------------------------------------------------

void MapBuilder::allocate_brick(int bx, int by, int bz) {
  bricks_.emplace(key(bx, by, bz), std::array<uint64_t, SLICES>{});
}

void MapBuilder::set_voxel(int x, int y, int z) {
  auto& slices = bricks_[key(x >> 3, y >> 3, z >> 3)];
  slices[z & 7] |= uint64_t(1) << (8 * (y & 7) + (x & 7));
}

bool MapBuilder::occupied(int x, int y, int z) const {
  auto found = bricks_.find(key(x >> 3, y >> 3, z >> 3));
  return found != bricks_.end() && (found->second[z & 7] >> (8 * (y & 7) + (x & 7)) & 1);
}

bool MapBuilder::allocated(int bx, int by, int bz) const {
  return bricks_.count(key(bx, by, bz)) != 0;
}

int MapBuilder::brick_index(int bx, int by, int bz) const {
  auto found = index_.find(key(bx, by, bz));
  return found == index_.end() ? -1 : found->second;
}

Map MapBuilder::build() const {
  if (bricks_.size() > size_t(BRICKS)) throw std::length_error("more than 2048 bricks");

  // Occupied cubes per level, level 6 being the bricks
  std::set<uint32_t> present[NODE_LEVELS + 1];
  for (const auto& entry : bricks_) {
    int bx = entry.first & 63, by = entry.first >> 6 & 63, bz = entry.first >> 12;
    for (int level = 0; level <= NODE_LEVELS; ++level) {
      int shift = NODE_LEVELS - level;
      present[level].insert(key(bx >> shift, by >> shift, bz >> shift));
    }
  }

  // Breadth first, one level at a time
  Map map;
  index_.clear();
  std::vector<uint32_t> level_nodes = {key(0, 0, 0)};
  int next_node = 1, next_brick = 0, node = 0;
  for (int level = 0; level < NODE_LEVELS; ++level) {
    const bool leaf_parent = level == NODE_LEVELS - 1;
    std::vector<uint32_t> children;
    for (uint32_t cube : level_nodes) {
      int x = cube & 63, y = cube >> 6 & 63, z = cube >> 12;
      uint8_t mask = 0;
      for (int k = 0; k < 8; ++k) {
        uint32_t child = key(2 * x + (k & 1), 2 * y + (k >> 1 & 1), 2 * z + (k >> 2 & 1));
        if (present[level + 1].count(child)) {
          mask |= uint8_t(1u << k);
          children.push_back(child);
        }
      }
      int first = mask == 0 ? 0 : leaf_parent ? next_brick : next_node;
      (leaf_parent ? next_brick : next_node) += __builtin_popcount(mask);
      map.write_node(node++, node_payload(mask, uint32_t(first), leaf_parent));
    }
    if (leaf_parent) {
      for (size_t brick = 0; brick < children.size(); ++brick) {
        map.write_brick(int(brick), bricks_.at(children[brick]));
        index_[children[brick]] = int(brick);
      }
    }
    level_nodes = children;
  }
  map.node_count = node;
  map.brick_count = next_brick;
  return map;
}

// ----------------------------------------------------------------------------
// Packets
// ----------------------------------------------------------------------------

std::vector<uint32_t> load_begin_packet(uint8_t map_number, const Frame& frame) {
  return {header(OP_LOAD_BEGIN, map_number, 4), frame.inv_pitch & 0x3FFFFu,
          uint32_t(frame.origin[0]), uint32_t(frame.origin[1]), uint32_t(frame.origin[2])};
}

std::vector<uint32_t> map_load_packets(const Map& map, uint8_t map_number, const Frame& frame) {
  std::vector<uint32_t> words = load_begin_packet(map_number, frame);

  // Bricks
  for (int brick = 0; brick < map.brick_count; ++brick) {
    words.push_back(header(OP_MAP_BRICK, 0, 17));
    words.push_back(uint32_t(brick));
    for (uint64_t slice : map.brick_data(brick)) {
      words.push_back(uint32_t(slice));
      words.push_back(uint32_t(slice >> 32));
    }
  }

  // Nodes, 64 to a packet
  for (int first = 0; first < map.node_count; first += 64) {
    int count = std::min(64, map.node_count - first);
    words.push_back(header(OP_MAP_NODES, 0, uint16_t(1 + count)));
    words.push_back(uint32_t(first));
    for (int node = first; node < first + count; ++node) words.push_back(map.node_data(node));
  }

  words.push_back(header(OP_MAP_COMMIT, 0, 2));
  words.push_back(uint32_t(map.brick_count));
  words.push_back(uint32_t(map.node_count));
  return words;
}

std::vector<uint32_t> pose_packet(uint8_t map_number, uint32_t sequence,
                                  const std::array<BoxRecord, POSE_BOXES>& boxes) {
  std::vector<uint32_t> words = {header(OP_POSE, map_number, 1 + POSE_BOXES * BOX_WORDS),
                                 sequence};
  for (const BoxRecord& box : boxes) {
    auto packed = pack_box(box);
    words.insert(words.end(), packed.begin(), packed.end());
  }
  return words;
}

std::vector<uint32_t> reg_read_packet(uint32_t address) {
  return {header(OP_REG_READ, 0, 1), address};
}

std::vector<uint32_t> reg_write_packet(uint32_t address, uint32_t data) {
  return {header(OP_REG_WRITE, 0, 2), address, data};
}

std::vector<uint32_t> trace_read_packet(uint32_t first, uint32_t count) {
  return {header(OP_TRACE_READ, 0, 2), first, count};
}

std::vector<uint32_t> echo_packet(const std::vector<uint32_t>& payload) {
  std::vector<uint32_t> words = {header(OP_ECHO, 0, uint16_t(payload.size()))};
  words.insert(words.end(), payload.begin(), payload.end());
  return words;
}

std::vector<uint32_t> sync_packet() {
  std::vector<uint32_t> words(SYNC_RUN, SYNC_WORD);
  words.push_back(header(OP_SYNC, 0, 0));
  return words;
}

uint32_t inject_value(bool node, int first_bit, int second_bit, int slice) {
  uint32_t value = (1u << 31) | (uint32_t(node) << 30) | (uint32_t(first_bit) & 0x7F) |
                   (uint32_t(slice & 7) << 16);
  if (second_bit >= 0) value |= (1u << 15) | ((uint32_t(second_bit) & 0x7F) << 8);
  return value;
}

// ----------------------------------------------------------------------------
// Box record
// ----------------------------------------------------------------------------

namespace {

uint32_t pair(int16_t low, int16_t high) { return uint16_t(low) | (uint32_t(uint16_t(high)) << 16); }

}  // namespace

std::array<uint32_t, BOX_WORDS> pack_box(const BoxRecord& box) {
  const auto& R = box.rotation;
  return {uint32_t(box.centre[0]),
          uint32_t(box.centre[1]),
          uint32_t(box.centre[2]),
          pair(R[0][0], R[0][1]),
          pair(R[0][2], R[1][0]),
          pair(R[1][1], R[1][2]),
          pair(R[2][0], R[2][1]),
          uint16_t(R[2][2]) | (uint32_t(box.link) << 16) | (uint32_t(box.flags) << 24),
          box.half[0] | (uint32_t(box.half[1]) << 16),
          box.half[2] | (uint32_t(box.reserved) << 16)};
}

BoxRecord unpack_box(const uint32_t* words) {
  BoxRecord box;
  auto low = [](uint32_t word) { return int16_t(word & 0xFFFF); };
  auto high = [](uint32_t word) { return int16_t(word >> 16); };
  auto& R = box.rotation;

  for (int k = 0; k < 3; ++k) box.centre[k] = int32_t(words[k]);
  R[0][0] = low(words[3]);
  R[0][1] = high(words[3]);
  R[0][2] = low(words[4]);
  R[1][0] = high(words[4]);
  R[1][1] = low(words[5]);
  R[1][2] = high(words[5]);
  R[2][0] = low(words[6]);
  R[2][1] = high(words[6]);
  R[2][2] = low(words[7]);
  box.link = uint8_t(words[7] >> 16);
  box.flags = uint8_t(words[7] >> 24);
  box.half[0] = uint16_t(words[8]);
  box.half[1] = uint16_t(words[8] >> 16);
  box.half[2] = uint16_t(words[9]);
  box.reserved = uint16_t(words[9] >> 16);
  return box;
}

}  // namespace vcc
