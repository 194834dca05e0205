// ----------------------------------------------------------------------------
// sim_server.h: top level served to the host library
// ----------------------------------------------------------------------------
#pragma once

#include <cstdint>
#include <string>

struct ServeOptions {
  double      latency_us    = 500;        // one way, in simulated time
  size_t      receive_words = 128;        // host's posted receive buffer, words in flight included
  std::string bridge_fault;               // data-line fault of the bridge chip model
  std::string sdram_fault;                // fault of the SDRAM chip model
  std::string sdram_corner  = "late";     // early or late
  std::string sdram_part    = "assumed";  // assumed or slower
  std::string sdram_mode    = "normal";   // sweep: a timing miss corrupts instead of failing
};

// Runs until a client asks for shutdown. Returns the exit code, 0 when the
// end-of-run checks pass.
int serve(const std::string& socket_path, uint64_t seed, const std::string& wave_file,
          const ServeOptions& options);
