// ----------------------------------------------------------------------------
// sim_transport.cpp: transport to the RTL top level in Verilator
// ----------------------------------------------------------------------------
#include "sim_transport.h"

#include <algorithm>
#include <cerrno>
#include <chrono>
#include <cstdio>
#include <cstring>
#include <limits>
#include <thread>

#include <signal.h>
#include <sys/prctl.h>
#include <sys/socket.h>
#include <sys/time.h>
#include <sys/un.h>
#include <sys/wait.h>
#include <unistd.h>

#include "error.h"
#include "sim_protocol.h"

namespace dunbar::host {

using sim_protocol::Command;
using sim_protocol::Message;

namespace {

int connect_to(const std::string& path) {
  sockaddr_un address{};
  address.sun_family = AF_UNIX;
  if (path.size() >= sizeof address.sun_path) throw Error("RTL server socket path too long: " + path);
  std::strncpy(address.sun_path, path.c_str(), sizeof address.sun_path - 1);

  int socket = ::socket(AF_UNIX, SOCK_STREAM, 0);
  if (socket < 0) throw Error("socket: " + std::string(std::strerror(errno)));
  if (::connect(socket, reinterpret_cast<sockaddr*>(&address), sizeof address) != 0) {
    int reason = errno;
    ::close(socket);
    errno = reason;
    return -1;
  }
  return socket;
}

Message request(Command command) {
  Message message;
  message.put(static_cast<uint32_t>(command));
  return message;
}

std::string exit_text(int status) {
  if (WIFEXITED(status)) return "exit status " + std::to_string(WEXITSTATUS(status));
  if (WIFSIGNALED(status)) return "signal " + std::to_string(WTERMSIG(status));
  return "status " + std::to_string(status);
}

}  // namespace

// ----------------------------------------------------------------------------
// Transport
// ----------------------------------------------------------------------------

SimTransport::SimTransport(const std::string& socket_path) : socket_(connect_to(socket_path)) {
  if (socket_ < 0)
    throw Error("cannot connect to the RTL server at " + socket_path + ": " + std::strerror(errno));
}

SimTransport::~SimTransport() {
  if (socket_ >= 0) ::close(socket_);
}

Message SimTransport::call(const Message& message) {
  if (socket_ < 0) throw Error("RTL server connection already shut down");
  Message reply;
  if (!sim_protocol::send_message(socket_, message) || !sim_protocol::receive_message(socket_, reply))
    throw Error("RTL server closed the connection");
  if (reply.take() != sim_protocol::kReplyOk) throw Error("RTL server: " + reply.take_text());
  return reply;
}

void SimTransport::write(const std::vector<uint32_t>& words) {
  Message message = request(Command::write);
  message.put_words(words);
  call(message);
}

bool SimTransport::offer(const std::vector<uint32_t>& words) {
  Message message = request(Command::offer);
  message.put_words(words);
  return call(message).take() != 0;
}

size_t SimTransport::room() { return call(request(Command::room)).take(); }

size_t SimTransport::read(std::vector<uint32_t>& words, size_t max_words, double timeout_us) {
  Message message = request(Command::read);
  message.put(static_cast<uint32_t>(std::min<size_t>(max_words, std::numeric_limits<uint32_t>::max())));
  message.put_double(timeout_us);
  std::vector<uint32_t> received = call(message).take_words();
  words.insert(words.end(), received.begin(), received.end());
  return received.size();
}

LinkState SimTransport::link_state() {
  return call(request(Command::link_state)).take() ? LinkState::lost : LinkState::up;
}

void SimTransport::acknowledge_link_loss() { call(request(Command::acknowledge_loss)); }

void SimTransport::force_link_loss() { call(request(Command::force_loss)); }

void SimTransport::run_us(double us) {
  Message message = request(Command::run);
  message.put_double(us);
  call(message);
}

double SimTransport::now_us() { return call(request(Command::now)).take_double(); }

void SimTransport::reset_domain(const std::string& domain, bool asserted) {
  Message message = request(Command::reset_domain);
  message.put_text(domain);
  message.put(asserted);
  call(message);
}

void SimTransport::set_host_unlock(bool unlocked) {
  Message message = request(Command::host_unlock);
  message.put(unlocked);
  call(message);
}

void SimTransport::set_trigger_pin(bool level) {
  Message message = request(Command::trigger_pin);
  message.put(level);
  call(message);
}

std::vector<uint32_t> SimTransport::expected_trace_records(uint32_t first, uint32_t count,
                                                           std::vector<uint32_t>& unknown) {
  Message message = request(Command::expected_records);
  message.put(first);
  message.put(count);
  Message               reply   = call(message);
  std::vector<uint32_t> records = reply.take_words();
  unknown                       = reply.take_words();
  return records;
}

std::vector<uint32_t> SimTransport::expected_trace_records(uint32_t first, uint32_t count) {
  std::vector<uint32_t> unknown;
  std::vector<uint32_t> records = expected_trace_records(first, count, unknown);
  for (size_t index = 0; index < unknown.size(); ++index)
    if (unknown[index])
      throw Error("trace record " + std::to_string(first + index) +
                  " is not known to the trace probe for the last capture");
  return records;
}

void SimTransport::shutdown() {
  call(request(Command::shutdown));
  ::close(socket_);
  socket_ = -1;
}

// ----------------------------------------------------------------------------
// Server process
// ----------------------------------------------------------------------------

SimServer::SimServer(const std::string& binary, const std::string& socket_path, uint64_t seed,
                     double start_timeout_s, const std::vector<std::string>& options)
    : socket_path_(socket_path) {
  if (::access(binary.c_str(), X_OK) != 0)
    throw Error("RTL server binary " + binary + " is missing or not executable (make tb-build)");
  ::unlink(socket_path.c_str());

  // Arguments are built before the fork, because the child may only exec
  std::string       seed_text = std::to_string(seed);
  std::vector<char*> argv = {const_cast<char*>(binary.c_str()), const_cast<char*>("--serve"),
                             const_cast<char*>(socket_path.c_str()), const_cast<char*>("--seed"),
                             const_cast<char*>(seed_text.c_str())};
  for (const std::string& option : options) argv.push_back(const_cast<char*>(option.c_str()));
  argv.push_back(nullptr);
  pid_t parent = ::getpid();
  pid_         = ::fork();
  if (pid_ < 0) throw Error("fork: " + std::string(std::strerror(errno)));

  // The child is ended with its parent, so a test that dies leaves no server
  if (pid_ == 0) {
    ::prctl(PR_SET_PDEATHSIG, SIGTERM);
    if (::getppid() != parent) ::_exit(126);
    ::execv(argv[0], argv.data());
    ::_exit(127);
  }

  auto deadline = std::chrono::steady_clock::now() + std::chrono::duration<double>(start_timeout_s);
  for (;;) {
    int status = 0;
    if (::waitpid(pid_, &status, WNOHANG) == pid_) {
      pid_ = -1;
      throw Error("RTL server " + binary + " ended before opening its socket, " + exit_text(status));
    }
    int probe = connect_to(socket_path);
    if (probe >= 0) {
      ::close(probe);
      return;
    }
    if (std::chrono::steady_clock::now() > deadline) {
      ::kill(pid_, SIGKILL);
      ::waitpid(pid_, &status, 0);
      pid_ = -1;
      throw Error("RTL server " + binary + " did not open " + socket_path + " within " +
                  std::to_string(static_cast<int>(start_timeout_s)) + " s");
    }
    std::this_thread::sleep_for(std::chrono::milliseconds(20));
  }
}

void SimServer::stop() {
  if (pid_ < 0) return;

  // A server already shut down by its client is judged by its exit status.
  // The server answers one client at a time, so a client still connected
  // holds the shutdown back until the time limit.
  std::string failure;
  int         socket = connect_to(socket_path_);
  Message     reply;
  if (socket >= 0) {
    timeval limit{120, 0};
    ::setsockopt(socket, SOL_SOCKET, SO_RCVTIMEO, &limit, sizeof limit);
  }
  if (socket >= 0 && sim_protocol::send_message(socket, request(Command::shutdown)) &&
      sim_protocol::receive_message(socket, reply) && reply.take() != sim_protocol::kReplyOk)
    failure = "RTL server: " + reply.take_text();
  if (socket >= 0) ::close(socket);

  // A server that does not end within a minute is killed
  int  status = 0;
  auto deadline = std::chrono::steady_clock::now() + std::chrono::seconds(60);
  while (::waitpid(pid_, &status, WNOHANG) != pid_) {
    if (std::chrono::steady_clock::now() > deadline) {
      ::kill(pid_, SIGKILL);
      ::waitpid(pid_, &status, 0);
      if (failure.empty()) failure = "RTL server did not end within 60 s of shutdown";
      break;
    }
    std::this_thread::sleep_for(std::chrono::milliseconds(20));
  }
  pid_ = -1;
  ::unlink(socket_path_.c_str());
  if (failure.empty() && !(WIFEXITED(status) && WEXITSTATUS(status) == 0))
    failure = "RTL server ended with " + exit_text(status);
  if (!failure.empty()) throw Error(failure);
}

SimServer::~SimServer() {
  try {
    stop();
  } catch (const std::exception& error) {
    std::fprintf(stderr, "SimServer: %s\n", error.what());
  }
}

}  // namespace dunbar::host
