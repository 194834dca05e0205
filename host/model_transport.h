// ----------------------------------------------------------------------------
// model_transport.h: bit-exact model as an in-process transport
// ----------------------------------------------------------------------------
#pragma once

#include <cstddef>
#include <deque>
#include <limits>

#include "transport.h"
#include "vcc_model.h"

namespace dunbar::host {

// Link between the host and the model, in the transport's own time
struct ModelLink {
  double latency_us   = 0;                                  // one way
  size_t request_room = std::numeric_limits<size_t>::max();  // words on their way to the model
  size_t answer_room  = std::numeric_limits<size_t>::max();  // answer words unread before the model stops
};

// Answers at software speed. With a latency, words reach the model and
// answers reach the host that long after they leave, and read() moves the
// transport's clock on to the next answer. Bits that the model cannot fix
// are given as zero.
class ModelTransport : public Transport {
 public:
  explicit ModelTransport(const ModelLink& link = {}) : link_(link) {}

  void      write(const std::vector<uint32_t>& words) override;
  size_t    room() override;
  size_t    read(std::vector<uint32_t>& words, size_t max_words, double timeout_us) override;
  LinkState link_state() override { return lost_ ? LinkState::lost : LinkState::up; }
  void      acknowledge_link_loss() override;
  void      force_link_loss() override;
  bool      trace_contents() const override { return false; }

  // Core reset as the checker sees it. Answers already queued are kept.
  void reset_core() { checker_.reset(); }

  // Time passing without a read
  void   run_us(double us);
  double now_us() const { return now_; }

  vcc::Checker&       checker() { return checker_; }
  const vcc::Checker& checker() const { return checker_; }

 private:
  struct Word {
    double   at;       // arrival at the model, or at the host
    uint32_t value;
  };

  void   advance();
  bool   taking() const { return output_.size() < link_.answer_room; }

  ModelLink        link_;
  vcc::Checker     checker_;
  std::deque<Word> input_;
  std::deque<Word> output_;
  double           now_     = 0;
  double           freed_   = 0;   // last time a read made answer room
  bool             lost_    = false;
};

}  // namespace dunbar::host
