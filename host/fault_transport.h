// ----------------------------------------------------------------------------
// fault_transport.h: model transport with planted link losses and resets
// ----------------------------------------------------------------------------
#pragma once

#include <deque>

#include "model_transport.h"

namespace dunbar::host {

// Counts whole request packets on their way to the model and plants a fault
// after a given count. Answers are held here until read, and a core reset
// turns every held answer that has not started to leave into IN_RESET, as
// the bridge does with the answers that the core still owed.
class FaultTransport : public Transport {
 public:
  explicit FaultTransport(ModelTransport& model) : model_(model) {}

  void      write(const std::vector<uint32_t>& words) override;
  size_t    read(std::vector<uint32_t>& words, size_t max_words, double timeout_us) override;
  LinkState link_state() override { return model_.link_state(); }
  void      acknowledge_link_loss() override;
  void      force_link_loss() override { lose_link(); }
  bool      trace_contents() const override { return model_.trace_contents(); }

  // The FPGA declares a loss after packets more packets, words_into_next
  // words into the one after them
  void link_loss_after(size_t packets, size_t words_into_next = 0);

  // The core is reset after packets more packets and stays in reset for
  // packets_in_reset further packets, which are answered IN_RESET
  void core_reset_after(size_t packets, size_t packets_in_reset = 2);

  // Answers stop after packets more packets, until the next link loss
  void stall_after(size_t packets);

  int    link_losses() const { return link_losses_; }
  size_t most_held() const { return most_held_; }   // answers waiting to be read, at most

 private:
  struct Answer {
    std::vector<uint32_t> words;
    bool                  from_core = false;   // IN_RESET replaces it, never for ECHO or the shell block
    uint32_t              in_reset_words = 1;
  };

  void lose_link();
  void reset_core();
  void packet_done();

  ModelTransport&       model_;
  std::vector<uint32_t> packet_;
  size_t                expected_       = 0;
  std::deque<Answer>    answers_;
  size_t                offset_         = 0;   // words of the front answer already read
  size_t                packets_        = 0;
  size_t                loss_packet_    = 0;
  size_t                loss_words_     = 0;
  size_t                reset_packet_   = 0;
  size_t                reset_length_   = 0;
  size_t                in_reset_left_  = 0;
  size_t                stall_packet_   = 0;
  bool                  loss_armed_     = false;
  bool                  reset_armed_    = false;
  bool                  stall_armed_    = false;
  bool                  stalled_        = false;
  int                   link_losses_    = 0;
  size_t                most_held_      = 0;
};

}  // namespace dunbar::host
