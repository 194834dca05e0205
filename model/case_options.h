// ----------------------------------------------------------------------------
// case_options.h: command line of the case runners
// ----------------------------------------------------------------------------
#pragma once

#include <cerrno>
#include <cstdint>
#include <cstdlib>
#include <map>
#include <set>
#include <string>

namespace case_runner {

struct CaseOptions {
  std::string                        list;       // suite to list
  std::string                        name;       // case to run
  uint64_t                           seed = 1;
  std::map<std::string, std::string> values;     // further options, by name
};

// --list SUITE, --case NAME, --seed N and every option of extra, each with a
// value. An argument that starts with skipped (a simulator's own plusarg)
// is passed over. False on any other argument or a bad seed.
inline bool parse_case_options(int argc, char** argv, const std::set<std::string>& extra, CaseOptions& options,
                               const std::string& skipped = "") {
  for (int index = 1; index < argc; ++index) {
    const std::string option = argv[index];
    if (!skipped.empty() && option.rfind(skipped, 0) == 0) continue;
    if (index + 1 >= argc) return false;
    const std::string value = argv[++index];

    if (option == "--list") {
      options.list = value;
    } else if (option == "--case") {
      options.name = value;
    } else if (option == "--seed") {
      char* end = nullptr;
      errno = 0;
      options.seed = std::strtoull(value.c_str(), &end, 0);
      if (value.empty() || *end || errno) return false;
    } else if (extra.count(option)) {
      options.values[option] = value;
    } else {
      return false;
    }
  }
  return true;
}

}  // namespace case_runner
