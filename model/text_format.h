// ----------------------------------------------------------------------------
// text_format.h: printf-style formatting into a string
// ----------------------------------------------------------------------------
#pragma once

#include <cstdarg>
#include <cstdio>
#include <string>

inline std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));

// Texts longer than 511 characters are cut
inline std::string format(const char* pattern, ...) {
  char buffer[512];
  va_list args;
  va_start(args, pattern);
  std::vsnprintf(buffer, sizeof buffer, pattern, args);
  va_end(args);
  return buffer;
}
