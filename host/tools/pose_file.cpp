// ----------------------------------------------------------------------------
// pose_file.cpp: pose and result files
// ----------------------------------------------------------------------------
#include "pose_file.h"

#include <algorithm>
#include <cctype>
#include <cstdio>
#include <fstream>
#include <sstream>

namespace dunbar::tools {

using host::Error;

std::vector<host::PoseRecords> read_pose_file(const std::string& path) {
  std::ifstream in(path);
  if (!in) throw Error("cannot read pose file " + path);

  std::vector<host::PoseRecords> poses;
  std::string                    line;
  int                            number = 0;
  while (std::getline(in, line)) {
    ++number;
    const size_t comment = line.find('#');
    if (comment != std::string::npos) line.erase(comment);

    std::istringstream words(line);
    std::string        word;
    host::PoseRecords  pose{};
    size_t             count = 0;
    while (words >> word) {
      const bool digits = word.size() <= 8 &&
                          std::all_of(word.begin(), word.end(), [](char c) { return std::isxdigit(uint8_t(c)); });
      if (!digits) throw Error(path + ":" + std::to_string(number) + ": \"" + word + "\" is not a hex word");
      if (count == pose.size())
        throw Error(path + ":" + std::to_string(number) + ": more than " + std::to_string(pose.size()) + " words");
      pose[count++] = uint32_t(std::stoul(word, nullptr, 16));
    }
    if (count == 0) continue;
    if (count != pose.size())
      throw Error(path + ":" + std::to_string(number) + ": " + std::to_string(count) + " words, a pose has " +
                  std::to_string(pose.size()));
    poses.push_back(pose);
  }
  if (poses.empty()) throw Error("pose file " + path + " holds no pose");
  return poses;
}

void write_result_file(const std::string& path, const std::vector<host::PoseResult>& results) {
  std::ofstream out(path);
  char          text[32];
  for (const host::PoseResult& result : results) {
    std::snprintf(text, sizeof text, "%08x %08x\n", result.sequence, result.word);
    out << text;
  }
  out.close();
  if (!out) throw Error("cannot write result file " + path);
}

}  // namespace dunbar::tools
