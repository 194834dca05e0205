// ----------------------------------------------------------------------------
// fault_transport.cpp: model transport with planted link losses and resets
// ----------------------------------------------------------------------------
#include "fault_transport.h"

#include <algorithm>

#include "packets.h"

namespace dunbar::host {

namespace {

// IN_RESET answer to the request with this header, filler after it
std::vector<uint32_t> in_reset_answer(uint32_t header, uint32_t words) {
  std::vector<uint32_t> answer(words, filler_word);
  answer[0] = (header & 0xFF000000u) | (uint32_t(Status::in_reset) << 16) | (words - 1);
  return answer;
}

}  // namespace

void FaultTransport::link_loss_after(size_t packets, size_t words_into_next) {
  loss_armed_ = true;
  loss_packet_ = packets_ + packets;
  loss_words_ = words_into_next;
}

void FaultTransport::core_reset_after(size_t packets, size_t packets_in_reset) {
  reset_armed_ = true;
  reset_packet_ = packets_ + packets;
  reset_length_ = packets_in_reset;
}

void FaultTransport::stall_after(size_t packets) {
  stall_armed_ = true;
  stall_packet_ = packets_ + packets;
}

void FaultTransport::acknowledge_link_loss() {
  answers_.clear();
  offset_ = 0;
  model_.acknowledge_link_loss();
}

void FaultTransport::lose_link() {
  model_.force_link_loss();
  answers_.clear();
  offset_ = 0;
  packet_.clear();
  in_reset_left_ = 0;
  loss_armed_ = false;
  stalled_ = false;
  link_losses_++;
}

void FaultTransport::reset_core() {
  model_.reset_core();
  for (size_t i = offset_ ? 1 : 0; i < answers_.size(); ++i) {
    Answer& answer = answers_[i];
    if (!answer.from_core) continue;
    answer.words = in_reset_answer(answer.words[0], answer.in_reset_words);
  }
  in_reset_left_ = reset_length_;
  reset_armed_ = false;
}

void FaultTransport::write(const std::vector<uint32_t>& words) {
  for (uint32_t word : words) {
    if (model_.link_state() == LinkState::lost) return;

    // Idle fill and sync runs pass straight through
    if (packet_.empty() && word == sync_word) {
      model_.write({word});
      continue;
    }

    packet_.push_back(word);
    if (packet_.size() == 1) expected_ = 1 + header_length(word);
    if (in_reset_left_ == 0) model_.write({word});

    if (packet_.size() == expected_) {
      packet_done();
    } else if (loss_armed_ && packets_ == loss_packet_ && loss_words_ && packet_.size() == loss_words_) {
      lose_link();
      return;
    }
  }
}

void FaultTransport::packet_done() {
  Answer answer;
  const PacketFormat* format = find_format(header_opcode(packet_[0]));
  const uint16_t length = header_length(packet_[0]);
  answer.from_core = format && format->opcode != Opcode::sync && format->opcode != Opcode::echo &&
                     length >= format->min_payload && length <= format->max_payload;
  const bool shell = format && (format->opcode == Opcode::reg_read || format->opcode == Opcode::reg_write) &&
                     answer.from_core && is_shell_address(packet_[1]);
  if (shell) answer.from_core = false;
  const bool bridge = shell || (format && format->opcode == Opcode::echo);
  if (format && format->opcode == Opcode::trace_read && answer.from_core) {
    const uint32_t count = packet_[2];
    answer.from_core = count >= 1 && count <= trace_read_limit;
    answer.in_reset_words = 1 + count;
  }

  // While the core is in reset the bridge answers every packet itself, and
  // passes ECHO and the shell block's accesses on as at any other time
  if (in_reset_left_ > 0 && answer.from_core) {
    answer.words = in_reset_answer(packet_[0], answer.in_reset_words);
    in_reset_left_--;
  } else if (in_reset_left_ > 0 && bridge) {
    model_.write(packet_);
    model_.read(answer.words, SIZE_MAX, 0);
  } else if (in_reset_left_ > 0) {
    const Status status = format && format->opcode == Opcode::sync ? Status::ok : Status::bad_packet;
    answer.words.assign(1, (packet_[0] & 0xFF000000u) | (uint32_t(status) << 16));
  } else {
    model_.read(answer.words, SIZE_MAX, 0);
  }
  packet_.clear();
  packets_++;

  if (!answer.words.empty() && !stalled_) answers_.push_back(std::move(answer));
  most_held_ = std::max(most_held_, answers_.size());

  if (loss_armed_ && packets_ == loss_packet_ && loss_words_ == 0) lose_link();
  if (reset_armed_ && packets_ == reset_packet_) reset_core();
  if (stall_armed_ && packets_ == stall_packet_) {
    stall_armed_ = false;
    stalled_ = true;
  }
}

size_t FaultTransport::read(std::vector<uint32_t>& words, size_t max_words, double) {
  if (model_.link_state() == LinkState::lost) return 0;
  size_t count = 0;
  while (count < max_words && !answers_.empty()) {
    const std::vector<uint32_t>& front = answers_.front().words;
    words.push_back(front[offset_++]);
    ++count;
    if (offset_ == front.size()) {
      answers_.pop_front();
      offset_ = 0;
    }
  }
  return count;
}

}  // namespace dunbar::host
