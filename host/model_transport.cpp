// ----------------------------------------------------------------------------
// model_transport.cpp: bit-exact model as an in-process transport
// ----------------------------------------------------------------------------
#include "model_transport.h"

#include <algorithm>

namespace dunbar::host {

void ModelTransport::write(const std::vector<uint32_t>& words) {
  if (lost_) return;
  for (uint32_t word : words) input_.push_back({now_ + link_.latency_us, word});
  advance();
}

size_t ModelTransport::room() {
  if (link_.request_room == std::numeric_limits<size_t>::max()) return link_.request_room;
  return link_.request_room - std::min(link_.request_room, input_.size());
}

// Words that have arrived by now are carried out at their arrival, or when
// a read last made room for their answers if that is later
void ModelTransport::advance() {
  while (!input_.empty() && input_.front().at <= now_ && taking()) {
    const double done = std::max(input_.front().at, freed_);
    for (const vcc::Response& response : checker_.push(input_.front().value))
      for (size_t i = 0; i < response.words.size(); ++i)
        output_.push_back({done + link_.latency_us, response.words[i] & ~response.dontcare[i]});
    input_.pop_front();
  }
}

size_t ModelTransport::read(std::vector<uint32_t>& words, size_t max_words, double timeout_us) {
  if (lost_) return 0;
  const double deadline = now_ + std::max(0.0, timeout_us);

  // Clock on to the next event until an answer has arrived
  advance();
  while (output_.empty() || output_.front().at > now_) {
    double next = deadline;
    if (!output_.empty()) next = std::min(next, output_.front().at);
    if (!input_.empty() && taking()) next = std::min(next, input_.front().at);
    now_ = std::max(now_, next);
    advance();
    if (now_ >= deadline) break;
  }

  size_t count = 0;
  const bool blocked = !taking();
  while (count < max_words && !output_.empty() && output_.front().at <= now_) {
    words.push_back(output_.front().value);
    output_.pop_front();
    ++count;
  }
  if (blocked && count) {
    freed_ = now_;
    advance();
  }
  return count;
}

void ModelTransport::run_us(double us) {
  now_ += std::max(0.0, us);
  advance();
}

void ModelTransport::acknowledge_link_loss() {
  input_.clear();
  output_.clear();
  lost_ = false;
}

// The chip reset empties both buffers, so queued answers are lost with it.
void ModelTransport::force_link_loss() {
  checker_.link_lost();
  input_.clear();
  output_.clear();
  lost_ = true;
}

}  // namespace dunbar::host
