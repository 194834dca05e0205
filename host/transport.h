// ----------------------------------------------------------------------------
// transport.h: word stream to the checker with a link state
// ----------------------------------------------------------------------------
#pragma once

#include <cstddef>
#include <cstdint>
#include <limits>
#include <vector>

namespace dunbar::host {

enum class LinkState { up, lost };

class Transport {
 public:
  virtual ~Transport() = default;

  // Words to the chip in stream order
  virtual void write(const std::vector<uint32_t>& words) = 0;

  // Takes the whole request or refuses it and takes nothing, so the caller
  // never waits in a write while answers wait to be read
  virtual bool offer(const std::vector<uint32_t>& request) {
    if (request.size() > room()) return false;
    write(request);
    return true;
  }

  // Words that offer() takes now without waiting
  virtual size_t room() { return std::numeric_limits<size_t>::max(); }

  // Appends up to max_words received words and waits at most timeout_us of
  // link time (wall time on a board, simulated time on the RTL transport).
  // Returns the count.
  virtual size_t read(std::vector<uint32_t>& words, size_t max_words, double timeout_us) = 0;

  // lost from the moment the FPGA resets the bridge chip (host_reset_n pulse)
  // or force_link_loss() was called, until acknowledge_link_loss(). While
  // lost, write() discards and read() returns nothing.
  virtual LinkState link_state() = 0;

  // The host has seen the loss. The chip's buffers in both directions are
  // empty and the link is usable again, and the sync run must follow.
  virtual void acknowledge_link_loss() = 0;

  // Makes the FPGA declare a link loss (board: stop the chip's clock or reset
  // it, RTL transport: stop host_clk long enough for the bridge's watchdog)
  virtual void force_link_loss() = 0;

  // false when TRACE_READ contents are not real (model transport)
  virtual bool trace_contents() const = 0;
};

}  // namespace dunbar::host
