// ----------------------------------------------------------------------------
// map_file.cpp: map image text reader and writer
// ----------------------------------------------------------------------------
#include "map_file.h"

#include <cinttypes>
#include <cstdio>
#include <fstream>
#include <set>
#include <sstream>

namespace dunbar::host {

namespace {

// Whole field as hex of at most digits digits, with an optional 0x
bool parse_hex(const std::string& field, int digits, uint64_t& value) {
  size_t start = field.rfind("0x", 0) == 0 || field.rfind("0X", 0) == 0 ? 2 : 0;
  if (field.size() == start || field.size() - start > size_t(digits)) return false;
  value = 0;
  for (size_t i = start; i < field.size(); ++i) {
    const char c = field[i];
    int digit;
    if (c >= '0' && c <= '9') digit = c - '0';
    else if (c >= 'a' && c <= 'f') digit = c - 'a' + 10;
    else if (c >= 'A' && c <= 'F') digit = c - 'A' + 10;
    else return false;
    value = (value << 4) | uint64_t(digit);
  }
  return true;
}

}  // namespace

MapImage parse_map_text(const std::string& text, const std::string& source) {
  MapImage map;
  bool have_frame = false;
  std::set<uint32_t> bricks, nodes;
  std::istringstream input(text);
  std::string line;
  int number = 0;

  while (std::getline(input, line)) {
    ++number;
    const std::string where = source + ":" + std::to_string(number) + ": ";
    line = line.substr(0, line.find('#'));
    std::istringstream words(line);
    std::vector<std::string> fields;
    for (std::string field; words >> field;) fields.push_back(field);
    if (fields.empty()) continue;

    std::vector<uint64_t> values(fields.size() - 1);
    auto field_at = [&](size_t i, int digits, uint64_t limit) {
      if (!parse_hex(fields[i], digits, values[i - 1]) || values[i - 1] > limit)
        throw Error(where + "bad field '" + fields[i] + "'");
    };

    if (fields[0] == "frame") {
      if (fields.size() != 5) throw Error(where + "frame takes four fields");
      if (have_frame) throw Error(where + "second frame line");
      for (size_t i = 1; i < 5; ++i) field_at(i, 8, UINT32_MAX);
      map.inverse_pitch = uint32_t(values[0]);
      map.origin = {uint32_t(values[1]), uint32_t(values[2]), uint32_t(values[3])};
      have_frame = true;
    } else if (fields[0] == "brick") {
      if (fields.size() != 10) throw Error(where + "brick takes an index and eight slices");
      field_at(1, 3, 2047);
      for (size_t i = 2; i < 10; ++i) field_at(i, 16, UINT64_MAX);
      if (!bricks.insert(uint32_t(values[0])).second) throw Error(where + "brick given twice");
      std::array<uint64_t, 8> slices;
      for (int s = 0; s < 8; ++s) slices[s] = values[1 + s];
      map.bricks.emplace_back(uint32_t(values[0]), slices);
    } else if (fields[0] == "node") {
      if (fields.size() != 3) throw Error(where + "node takes an index and a payload");
      field_at(1, 4, 8191);
      field_at(2, 8, (1u << 29) - 1);
      if (!nodes.insert(uint32_t(values[0])).second) throw Error(where + "node given twice");
      map.nodes.emplace_back(uint32_t(values[0]), uint32_t(values[1]));
    } else {
      throw Error(where + "unknown line '" + fields[0] + "'");
    }
  }

  if (!have_frame) throw Error(source + ": no frame line");
  return map;
}

std::string format_map_text(const MapImage& map) {
  std::string text;
  char line[256];
  std::snprintf(line, sizeof line, "frame %08X %08X %08X %08X\n", map.inverse_pitch, map.origin[0],
                map.origin[1], map.origin[2]);
  text += line;
  for (const auto& [index, slices] : map.bricks) {
    int length = std::snprintf(line, sizeof line, "brick %03X", index);
    for (uint64_t slice : slices)
      length += std::snprintf(line + length, sizeof line - size_t(length), " %016" PRIX64, slice);
    text += line;
    text += '\n';
  }
  for (const auto& [index, payload] : map.nodes) {
    std::snprintf(line, sizeof line, "node %04X %08X\n", index, payload);
    text += line;
  }
  return text;
}

MapImage read_map_file(const std::string& path) {
  std::ifstream file(path);
  if (!file) throw Error(path + ": cannot open");
  std::ostringstream text;
  text << file.rdbuf();
  return parse_map_text(text.str(), path);
}

void write_map_file(const std::string& path, const MapImage& map) {
  std::ofstream file(path);
  if (!file) throw Error(path + ": cannot create");
  file << "# map image: frame, bricks and nodes in hex\n" << format_map_text(map);
  if (!file.flush()) throw Error(path + ": write failed");
}

MapImage map_image(const vcc::Map& map, const vcc::Frame& frame) {
  MapImage image;
  image.inverse_pitch = frame.inv_pitch;
  for (int k = 0; k < 3; ++k) image.origin[k] = uint32_t(frame.origin[k]);
  for (int brick = 0; brick < map.brick_count; ++brick)
    image.bricks.emplace_back(uint32_t(brick), map.brick_data(brick));
  for (int node = 0; node < map.node_count; ++node) image.nodes.emplace_back(uint32_t(node), map.node_data(node));
  return image;
}

}  // namespace dunbar::host
