// ----------------------------------------------------------------------------
// model_transport.cpp: bit-exact model as an in-process transport
// ----------------------------------------------------------------------------
#include "model_transport.h"

namespace dunbar::host {

void ModelTransport::write(const std::vector<uint32_t>& words) {
  if (lost_) return;
  for (uint32_t word : words)
    for (const vcc::Response& response : checker_.push(word))
      for (size_t i = 0; i < response.words.size(); ++i)
        output_.push_back(response.words[i] & ~response.dontcare[i]);
}

size_t ModelTransport::read(std::vector<uint32_t>& words, size_t max_words, double) {
  if (lost_) return 0;
  size_t count = 0;
  while (count < max_words && !output_.empty()) {
    words.push_back(output_.front());
    output_.pop_front();
    ++count;
  }
  return count;
}

void ModelTransport::acknowledge_link_loss() {
  output_.clear();
  lost_ = false;
}

// The chip reset empties both buffers, so queued answers are lost with it.
void ModelTransport::force_link_loss() {
  checker_.link_lost();
  output_.clear();
  lost_ = true;
}

}  // namespace dunbar::host
