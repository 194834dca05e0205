// ----------------------------------------------------------------------------
// pose_file.h: pose and result files
// ----------------------------------------------------------------------------
#pragma once

#include <string>
#include <vector>

#include "session.h"

namespace dunbar::tools {

// One pose a line as 80 hex words, '#' comments. Throws host::Error with the
// line number on anything else.
std::vector<host::PoseRecords> read_pose_file(const std::string& path);

// One line a pose, sequence number and result word in hex
void write_result_file(const std::string& path, const std::vector<host::PoseResult>& results);

}  // namespace dunbar::tools
