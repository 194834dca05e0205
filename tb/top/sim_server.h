// ----------------------------------------------------------------------------
// sim_server.h: top level served to the host library
// ----------------------------------------------------------------------------
#pragma once

#include <cstdint>
#include <string>

// Runs until a client asks for shutdown. Returns the exit code, 0 when the
// end-of-run checks pass.
int serve(const std::string& socket_path, uint64_t seed, const std::string& wave_file);
