// ----------------------------------------------------------------------------
// unit_check.h: check counts of the model unit tests
// ----------------------------------------------------------------------------
#pragma once

#include <cstdio>
#include <string>

namespace unit_check {

inline int checks   = 0;
inline int failures = 0;

inline void expect(bool condition, const std::string& text) {
  ++checks;
  if (!condition) {
    ++failures;
    std::printf("FAIL %s\n", text.c_str());
  }
}

// Prints the counts and gives the exit code
inline int summary() {
  std::printf("%d passed, %d failed\n", checks - failures, failures);
  return failures == 0 ? 0 : 1;
}

}  // namespace unit_check
