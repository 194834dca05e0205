// ----------------------------------------------------------------------------
// error.h: exception thrown by the host library
// ----------------------------------------------------------------------------
#pragma once

#include <stdexcept>

namespace dunbar::host {

struct Error : std::runtime_error {
  using std::runtime_error::runtime_error;
};

}  // namespace dunbar::host
