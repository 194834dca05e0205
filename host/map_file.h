// ----------------------------------------------------------------------------
// map_file.h: map image and its text file
// ----------------------------------------------------------------------------
#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <utility>
#include <vector>

#include "error.h"
#include "vcc_model.h"

namespace dunbar::host {

struct MapImage {
  uint32_t                inverse_pitch = 0;   // LOAD_BEGIN payload words 1 to 4
  std::array<uint32_t, 3> origin{};
  std::vector<std::pair<uint32_t, std::array<uint64_t, 8>>> bricks;   // brick index, slices 0 to 7
  std::vector<std::pair<uint32_t, uint32_t>>                nodes;    // node index, payload
};

// Lines of the file, hex fields, '#' starts a comment:
//   frame INV_PITCH ORIGIN_X ORIGIN_Y ORIGIN_Z
//   brick INDEX S0 S1 S2 S3 S4 S5 S6 S7
//   node  INDEX PAYLOAD
// Both throw Error with the file name and line number.
MapImage read_map_file(const std::string& path);
void     write_map_file(const std::string& path, const MapImage& map);

MapImage parse_map_text(const std::string& text, const std::string& source = "map");
std::string format_map_text(const MapImage& map);

// Every brick and node that the model's map holds, in index order
MapImage map_image(const vcc::Map& map, const vcc::Frame& frame);

}  // namespace dunbar::host
