// ----------------------------------------------------------------------------
// model_transport.h: bit-exact model as an in-process transport
// ----------------------------------------------------------------------------
#pragma once

#include <deque>

#include "transport.h"
#include "vcc_model.h"

namespace dunbar::host {

// Answers at software speed, so no time passes in read(). Bits that the
// model cannot fix are given as zero.
class ModelTransport : public Transport {
 public:
  void      write(const std::vector<uint32_t>& words) override;
  size_t    read(std::vector<uint32_t>& words, size_t max_words, double timeout_us) override;
  LinkState link_state() override { return lost_ ? LinkState::lost : LinkState::up; }
  void      acknowledge_link_loss() override;
  void      force_link_loss() override;
  bool      trace_contents() const override { return false; }

  // Core reset as the checker sees it. Answers already queued are kept.
  void reset_core() { checker_.reset(); }

  vcc::Checker&       checker() { return checker_; }
  const vcc::Checker& checker() const { return checker_; }

 private:
  vcc::Checker         checker_;
  std::deque<uint32_t> output_;
  bool                 lost_ = false;
};

}  // namespace dunbar::host
