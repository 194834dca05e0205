// ----------------------------------------------------------------------------
// sim_server.cpp: top level served to the host library
// ----------------------------------------------------------------------------
#include "sim_server.h"

#include <cerrno>
#include <cstdio>
#include <cstring>
#include <deque>
#include <functional>
#include <stdexcept>
#include <utility>

#include <sys/socket.h>
#include <sys/un.h>
#include <unistd.h>

#include "scenario.h"
#include "sim_protocol.h"
#include "trace_registers.h"
#include "trace_steps.h"

namespace {

using dunbar::host::sim_protocol::Command;
using dunbar::host::sim_protocol::Message;
namespace protocol = dunbar::host::sim_protocol;

// Host clock stop long enough for the 64-cycle watchdog, as the link cases use
constexpr double kForceStopNs   = 10000;
constexpr double kLossWaitNs    = 100000;
constexpr double kReleaseWaitNs = 1000000;

// A read goes on collecting while words keep coming, and returns once none
// has arrived for this long
constexpr double kReadQuietNs = 100;

class Server {
 public:
  explicit Server(Context& ctx) : ctx_(ctx), harness_(ctx.harness()), chip_(ctx.harness().chip) {
    resets_seen_ = chip_.resets;
  }

  // False once the client has asked for shutdown
  bool handle(Message& request, Message& reply);

  bool passed() const { return passed_; }

 private:
  void watch_link();
  bool run_until(const std::function<bool()>& done, double timeout_ns);

  void read(Message& request, Message& reply);
  void force_loss();
  void acknowledge_loss();
  void expected_records(Message& request, Message& reply);
  void finish(Message& reply);

  Context&    ctx_;
  Harness&    harness_;
  BridgeChip& chip_;
  uint64_t    resets_seen_ = 0;
  bool        lost_        = false;
  bool        passed_      = false;
};

// ----------------------------------------------------------------------------
// Link state
// ----------------------------------------------------------------------------

// A reset pulse on the chip is the FPGA's link loss. The host's pipe and
// the words waiting for the host are dropped with it, as a host driver does.
void Server::watch_link() {
  if (chip_.resets != resets_seen_) {
    resets_seen_ = chip_.resets;
    lost_        = true;
  }
  if (lost_) {
    chip_.host_to_chip.clear();
    chip_.chip_to_host.clear();
  }
}

bool Server::run_until(const std::function<bool()>& done, double timeout_ns) {
  bool reached = harness_.run_until(
      [&] {
        watch_link();
        return done();
      },
      timeout_ns);
  watch_link();
  return reached;
}

void Server::force_loss() {
  uint64_t resets = chip_.resets;
  lost_           = true;
  harness_.stop_host_clock();
  run_until([] { return false; }, kForceStopNs);
  harness_.start_host_clock();
  if (!run_until([&] { return chip_.resets > resets; }, kLossWaitNs))
    throw std::runtime_error("no chip reset within 100 us of a 10 us host clock stop");
}

// Waits for the end of the chip's reset pulse, because the chip empties its
// buffers on every edge of the pulse and the client's sync run must follow it
void Server::acknowledge_loss() {
  if (!run_until([&] { return !chip_.in_reset; }, kReleaseWaitNs))
    throw std::runtime_error("chip reset not released within 1 ms");
  lost_ = false;
  chip_.host_to_chip.clear();
  chip_.chip_to_host.clear();
}

// ----------------------------------------------------------------------------
// Words
// ----------------------------------------------------------------------------

void Server::read(Message& request, Message& reply) {
  size_t limit = request.take();
  double end   = harness_.now_ns() + request.take_double() * 1000;
  std::deque<uint32_t>& incoming = chip_.chip_to_host;

  if (limit > 0) {
    run_until([&] { return lost_ || !incoming.empty(); }, end - harness_.now_ns());
    size_t size   = incoming.size();
    double change = harness_.now_ns();
    run_until(
        [&] {
          if (incoming.size() != size) {
            size   = incoming.size();
            change = harness_.now_ns();
          }
          return lost_ || size >= limit || harness_.now_ns() >= change + kReadQuietNs;
        },
        end - harness_.now_ns());
  }

  std::vector<uint32_t> words;
  while (!incoming.empty() && words.size() < limit) {
    words.push_back(incoming.front());
    incoming.pop_front();
  }
  reply.put_words(words);
}

// ----------------------------------------------------------------------------
// Trace records
// ----------------------------------------------------------------------------

// Records that the last capture did not write are left unknown, even where
// the buffer still holds an earlier capture's record
void Server::expected_records(Message& request, Message& reply) {
  using trace_registers::kAddressMask;
  uint32_t first = request.take() & kAddressMask;
  uint32_t count = request.take();
  if (count > TraceBuffer::kRecords) throw std::runtime_error("more records asked for than the buffer holds");

  vcc::Response      records = trace_steps::from_buffer(first, count);
  const TraceBuffer& buffer  = trace_probe.buffer;
  std::vector<uint32_t> values(records.words.begin() + 1, records.words.end());
  std::vector<uint32_t> unknown(records.dontcare.begin() + 1, records.dontcare.end());
  for (uint32_t index = 0; index < count; ++index) {
    uint32_t address = (first + index) & kAddressMask;
    if (!buffer.wrapped && address >= buffer.write_address) unknown[index] = ~0u;
    if (unknown[index]) values[index] = 0;
  }
  reply.put_words(values);
  reply.put_words(unknown);
}

// ----------------------------------------------------------------------------
// Requests
// ----------------------------------------------------------------------------

// The common end-of-case checks, with the host side emptied first so that
// words the client left unread are not taken as responses
void Server::finish(Message& reply) {
  chip_.host_reads = false;
  chip_.host_to_chip.clear();
  chip_.chip_to_host.clear();
  ctx_.finish();
  passed_ = !ctx_.failures().any();
  if (passed_) {
    reply.put(protocol::kReplyOk);
  } else {
    reply.put(protocol::kReplyFailed);
    reply.put_text("end-of-run checks failed, " + std::to_string(ctx_.failures().count()) +
                   " in all, first: " + ctx_.failures().first());
  }
}

bool Server::handle(Message& request, Message& reply) {
  Message answer;
  answer.put(protocol::kReplyOk);
  auto command = static_cast<Command>(request.take());

  switch (command) {
    case Command::write: {
      std::vector<uint32_t> words = request.take_words();
      if (!lost_) chip_.host_to_chip.insert(chip_.host_to_chip.end(), words.begin(), words.end());
      break;
    }
    case Command::read:
      read(request, answer);
      break;
    case Command::link_state:
      answer.put(lost_);
      break;
    case Command::acknowledge_loss:
      acknowledge_loss();
      break;
    case Command::force_loss:
      force_loss();
      break;
    case Command::run:
      run_until([] { return false; }, request.take_double() * 1000);
      break;
    case Command::now:
      answer.put_double(harness_.now_ns() / 1000);
      break;
    case Command::reset_domain: {
      std::string domain = request.take_text();
      harness_.reset_domain(domain, request.take());
      break;
    }
    case Command::host_unlock:
      harness_.set_host_unlock(request.take());
      break;
    case Command::trigger_pin:
      harness_.set_trigger(request.take());
      break;
    case Command::expected_records:
      expected_records(request, answer);
      break;
    case Command::shutdown:
      finish(reply);
      return false;
    default:
      throw std::runtime_error("unknown command " + std::to_string(static_cast<uint32_t>(command)));
  }
  reply = std::move(answer);
  return true;
}

// ----------------------------------------------------------------------------
// Socket
// ----------------------------------------------------------------------------

int listen_on(const std::string& path) {
  sockaddr_un address{};
  address.sun_family = AF_UNIX;
  if (path.size() >= sizeof address.sun_path) throw std::runtime_error("socket path too long: " + path);
  std::strncpy(address.sun_path, path.c_str(), sizeof address.sun_path - 1);

  int listener = ::socket(AF_UNIX, SOCK_STREAM, 0);
  if (listener < 0) throw std::runtime_error("socket: " + std::string(std::strerror(errno)));
  ::unlink(path.c_str());
  if (::bind(listener, reinterpret_cast<sockaddr*>(&address), sizeof address) != 0 || ::listen(listener, 4) != 0) {
    std::string reason = std::strerror(errno);
    ::close(listener);
    throw std::runtime_error("cannot listen on " + path + ": " + reason);
  }
  return listener;
}

// One client at a time. A client that goes away leaves the simulation as it
// stands for the next one.
bool serve_client(Server& server, int client) {
  Message request;
  while (protocol::receive_message(client, request)) {
    Message reply;
    bool    going_on = true;
    try {
      going_on = server.handle(request, reply);
    } catch (const std::exception& error) {
      reply = Message();
      reply.put(protocol::kReplyFailed);
      reply.put_text(error.what());
    }
    protocol::send_message(client, reply);
    if (!going_on) return false;
  }
  return true;
}

}  // namespace

int serve(const std::string& socket_path, uint64_t seed, const std::string& wave_file) {
  Context ctx("serve", seed);
  ctx.config.wave_file = wave_file;
  ctx.zero_margins     = false;
  ctx.start();
  if (ctx.failures().any()) {
    std::printf("sim server: start failed, seed %llu: %s\n", static_cast<unsigned long long>(seed),
                ctx.failures().first().c_str());
    return 1;
  }

  // Mark records are allowed throughout, because the client sets
  // TRACE_CONTROL unseen. The probe still fails a mark record formed while
  // the core has marks off, since it differs from the crossbar's record.
  trace_probe.pose_marks = true;

  Server server(ctx);
  int    listener = listen_on(socket_path);
  std::printf("sim server: serving %s, seed %llu, link up at %.1f us\n", socket_path.c_str(),
              static_cast<unsigned long long>(seed), ctx.harness().now_ns() / 1000);
  std::fflush(stdout);

  bool serving = true;
  while (serving) {
    int client = ::accept(listener, nullptr, nullptr);
    if (client < 0) {
      if (errno == EINTR) continue;
      std::printf("sim server: accept: %s\n", std::strerror(errno));
      break;
    }
    try {
      serving = serve_client(server, client);
    } catch (const std::exception& error) {
      std::printf("  client dropped: %s\n", error.what());
    }
    ::close(client);
  }
  ::close(listener);
  ::unlink(socket_path.c_str());

  for (const std::string& text : ctx.notes) std::printf("  %s\n", text.c_str());
  std::printf("sim server: end checks %s, seed %llu, %.0f us simulated%s%s\n",
              server.passed() ? "passed" : "failed",
              static_cast<unsigned long long>(seed), ctx.harness().now_ns() / 1000,
              server.passed() ? "" : ", first: ", server.passed() ? "" : ctx.failures().first().c_str());
  return server.passed() ? 0 : 1;
}
