// ----------------------------------------------------------------------------
// core_probe.h: core port events seen by the top-level testbench
// ----------------------------------------------------------------------------
#pragma once

#include <cstdint>

struct CoreProbe {
  uint64_t cycles             = 0;
  bool     rst_n              = false;
  bool     link_up            = false;
  bool     ever_up            = false;
  uint64_t link_drops         = 0;
  uint64_t drop_cycle         = 0;
  uint64_t reset_release      = 0;    // cycle of the first edge with rst_n high
  uint64_t first_accept_after = 0;    // cycles from release to the first request word
  bool     accept_seen        = true;
  uint64_t accepts            = 0;
  uint64_t accepts_in_reset   = 0;
  uint64_t link_faults        = 0;
  uint64_t responses          = 0;
  uint64_t response_offers    = 0;
  int      log_words          = 0;

  void clear_link_history() {
    link_drops = 0;
    ever_up    = link_up;
  }
};

extern CoreProbe core_probe;
