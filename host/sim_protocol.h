// ----------------------------------------------------------------------------
// sim_protocol.h: messages between the RTL server and its client
// ----------------------------------------------------------------------------
#pragma once

#include <cerrno>
#include <cstdint>
#include <cstring>
#include <stdexcept>
#include <string>
#include <vector>

#include <sys/socket.h>
#include <sys/types.h>

namespace dunbar::host::sim_protocol {

// A message is a 32-bit byte count followed by that many bytes. Fields are
// 32-bit words in host byte order, because both ends run on one machine.
enum class Command : uint32_t {
  write            = 1,
  read             = 2,
  link_state       = 3,
  acknowledge_loss = 4,
  force_loss       = 5,
  run              = 6,
  now              = 7,
  reset_domain     = 8,
  host_unlock      = 9,
  trigger_pin      = 10,
  expected_records = 11,
  shutdown         = 12,
  offer            = 13,
  room             = 14,
};

// First word of every reply; a failed reply carries only its text
constexpr uint32_t kReplyOk     = 0;
constexpr uint32_t kReplyFailed = 1;

constexpr uint32_t kMessageLimit = 1u << 28;

class Message {
 public:
  const std::vector<uint8_t>& bytes() const { return bytes_; }
  std::vector<uint8_t>&       bytes() { return bytes_; }

  // Writing
  void put(uint32_t value) { append(&value, sizeof value); }
  void put_double(double value) { append(&value, sizeof value); }
  void put_text(const std::string& text) {
    put(static_cast<uint32_t>(text.size()));
    append(text.data(), text.size());
  }
  void put_words(const std::vector<uint32_t>& words) {
    put(static_cast<uint32_t>(words.size()));
    append(words.data(), words.size() * sizeof(uint32_t));
  }

  // Reading, in the order written
  uint32_t take() {
    uint32_t value;
    extract(&value, sizeof value);
    return value;
  }
  double take_double() {
    double value;
    extract(&value, sizeof value);
    return value;
  }
  std::string take_text() {
    std::string text(take(), '\0');
    extract(text.data(), text.size());
    return text;
  }
  std::vector<uint32_t> take_words() {
    std::vector<uint32_t> words(take());
    extract(words.data(), words.size() * sizeof(uint32_t));
    return words;
  }

 private:
  void append(const void* data, size_t size) {
    const uint8_t* start = static_cast<const uint8_t*>(data);
    bytes_.insert(bytes_.end(), start, start + size);
  }
  void extract(void* data, size_t size) {
    if (size > bytes_.size() - position_) throw std::runtime_error("RTL server message too short");
    std::memcpy(data, bytes_.data() + position_, size);
    position_ += size;
  }

  std::vector<uint8_t> bytes_;
  size_t               position_ = 0;
};

// ----------------------------------------------------------------------------
// Socket transfer
// ----------------------------------------------------------------------------

// MSG_NOSIGNAL keeps a peer that has gone from raising SIGPIPE
inline bool send_all(int socket, const void* data, size_t size) {
  const uint8_t* next = static_cast<const uint8_t*>(data);
  while (size > 0) {
    ssize_t sent = ::send(socket, next, size, MSG_NOSIGNAL);
    if (sent < 0 && errno == EINTR) continue;
    if (sent <= 0) return false;
    next += sent;
    size -= static_cast<size_t>(sent);
  }
  return true;
}

inline bool receive_all(int socket, void* data, size_t size) {
  uint8_t* next = static_cast<uint8_t*>(data);
  while (size > 0) {
    ssize_t got = ::recv(socket, next, size, 0);
    if (got < 0 && errno == EINTR) continue;
    if (got <= 0) return false;
    next += got;
    size -= static_cast<size_t>(got);
  }
  return true;
}

inline bool send_message(int socket, const Message& message) {
  uint32_t size = static_cast<uint32_t>(message.bytes().size());
  return send_all(socket, &size, sizeof size) && send_all(socket, message.bytes().data(), size);
}

// False when the peer has closed the connection
inline bool receive_message(int socket, Message& message) {
  uint32_t size = 0;
  if (!receive_all(socket, &size, sizeof size)) return false;
  if (size > kMessageLimit) throw std::runtime_error("RTL server message of " + std::to_string(size) + " bytes");
  message = Message();
  message.bytes().resize(size);
  return receive_all(socket, message.bytes().data(), size);
}

}  // namespace dunbar::host::sim_protocol
