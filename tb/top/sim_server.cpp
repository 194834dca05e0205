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

// Host side of the USB pipe. Words written wait in the host's transmit
// buffer until the chip takes them. The host reads from the chip only into
// the receive buffer that it has posted, and a word holds its place from
// the chip until the client reads it, so a client that stops reading backs
// the chip up.
constexpr size_t kTransmitWords = 16384;

class Server {
 public:
  Server(Context& ctx, double latency_us, size_t receive_words)
      : ctx_(ctx),
        harness_(ctx.harness()),
        chip_(ctx.harness().chip),
        latency_ns_(latency_us * 1000),
        receive_words_(receive_words) {
    resets_seen_ = chip_.resets;
  }

  // False once the client has asked for shutdown
  bool handle(Message& request, Message& reply);

  bool passed() const { return passed_; }

 private:
  struct Timed {
    double   at_ns;
    uint32_t word;
  };

  void watch_link();
  void carry();
  void drop_pipes();
  bool run_until(const std::function<bool()>& done, double timeout_ns);

  void write(const std::vector<uint32_t>& words);
  void read(Message& request, Message& reply);
  void force_loss();
  void acknowledge_loss();
  void expected_records(Message& request, Message& reply);
  void finish(Message& reply);

  Context&          ctx_;
  Harness&          harness_;
  BridgeChip&       chip_;
  double            latency_ns_;
  size_t            receive_words_;
  std::deque<Timed> outgoing_;   // written, on the way to the chip
  std::deque<Timed> incoming_;   // from the chip, on the way to the client
  size_t            arrived_     = 0;   // of incoming_, through the pipe and not read
  uint64_t          resets_seen_ = 0;
  bool              lost_        = false;
  bool              passed_      = false;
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
  if (lost_) drop_pipes();
}

void Server::drop_pipes() {
  chip_.host_to_chip.clear();
  chip_.chip_to_host.clear();
  outgoing_.clear();
  incoming_.clear();
  arrived_ = 0;
}

// Each word takes the one-way latency between the client and the chip's
// USB side. The USB host serves the chip in bursts and leaves it alone for
// 125 us of every 1 ms frame, as in the rate cases.
void Server::carry() {
  const double now = harness_.now_ns();
  while (!outgoing_.empty() && outgoing_.front().at_ns <= now) {
    chip_.host_to_chip.push_back(outgoing_.front().word);
    outgoing_.pop_front();
  }
  for (uint32_t word : chip_.chip_to_host) incoming_.push_back({now + latency_ns_, word});
  chip_.chip_to_host.clear();

  while (arrived_ < incoming_.size() && incoming_[arrived_].at_ns <= now) ++arrived_;
  serve_usb(harness_);
  if (incoming_.size() >= receive_words_) chip_.host_reads = false;
}

bool Server::run_until(const std::function<bool()>& done, double timeout_ns) {
  bool reached = harness_.run_until(
      [&] {
        watch_link();
        carry();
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
  drop_pipes();
}

// ----------------------------------------------------------------------------
// Words
// ----------------------------------------------------------------------------

void Server::write(const std::vector<uint32_t>& words) {
  if (lost_) return;
  const double at = harness_.now_ns() + latency_ns_;
  for (uint32_t word : words) outgoing_.push_back({at, word});
}

// Words that have come through the pipe by now
void Server::read(Message& request, Message& reply) {
  size_t limit = request.take();
  double end   = harness_.now_ns() + request.take_double() * 1000;

  if (limit > 0) {
    run_until([&] { return lost_ || arrived_ > 0; }, end - harness_.now_ns());
    size_t size   = arrived_;
    double change = harness_.now_ns();
    run_until(
        [&] {
          if (arrived_ != size) {
            size   = arrived_;
            change = harness_.now_ns();
          }
          return lost_ || size >= limit || harness_.now_ns() >= change + kReadQuietNs;
        },
        end - harness_.now_ns());
  }

  std::vector<uint32_t> words;
  while (arrived_ > 0 && words.size() < limit) {
    words.push_back(incoming_.front().word);
    incoming_.pop_front();
    --arrived_;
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
  drop_pipes();
  chip_.host_reads = false;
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
    case Command::write:
      write(request.take_words());
      break;
    case Command::offer: {
      std::vector<uint32_t> words = request.take_words();
      bool taken = outgoing_.size() + chip_.host_to_chip.size() + words.size() <= kTransmitWords;
      if (taken) write(words);
      answer.put(taken);
      break;
    }
    case Command::room: {
      size_t held = outgoing_.size() + chip_.host_to_chip.size();
      answer.put(static_cast<uint32_t>(held < kTransmitWords ? kTransmitWords - held : 0));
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

int serve(const std::string& socket_path, uint64_t seed, const std::string& wave_file,
          const ServeOptions& options) {
  if (options.latency_us < 0 || options.receive_words < 1) {
    std::printf("sim server: --latency-us %g or --receive-words %zu refused, the latency cannot be negative and "
                "the buffer must hold a word\n", options.latency_us, options.receive_words);
    return 2;
  }

  Context ctx("serve", seed);
  ctx.config.wave_file = wave_file;
  ctx.config.chip      = usb_host(false);
  ctx.zero_margins     = false;

  // Board faults. A bridge data-line fault is applied once the server's own
  // start has passed, because the start checks would fail on it.
  std::vector<BridgeChip::Fault> bridge_faults;
  try {
    if (!options.bridge_fault.empty()) bridge_faults.push_back(BridgeChip::parse_fault(options.bridge_fault));
    if (!options.sdram_fault.empty()) ctx.config.sdram_faults.push_back(sdram::parse_fault(options.sdram_fault));
  } catch (const std::invalid_argument& error) {
    std::printf("sim server: %s\n", error.what());
    return 2;
  }

  // SDRAM pin timing
  const bool corner = options.sdram_corner == "early" || options.sdram_corner == "late";
  const bool part   = options.sdram_part == "assumed" || options.sdram_part == "slower";
  const bool mode   = options.sdram_mode == "normal" || options.sdram_mode == "sweep";
  if (!corner || !part || !mode) {
    std::printf("sim server: SDRAM %s %s refused, expected %s\n", !corner ? "corner" : !part ? "part" : "mode",
                (!corner ? options.sdram_corner : !part ? options.sdram_part : options.sdram_mode).c_str(),
                !corner ? "early or late" : !part ? "assumed or slower" : "normal or sweep");
    return 2;
  }
  ctx.config.sdram_corner = options.sdram_corner == "early" ? sdram_timing::Corner::early : sdram_timing::Corner::late;
  ctx.config.sdram_part   = options.sdram_part == "slower" ? sdram_timing::Part::slower : sdram_timing::Part::assumed;
  ctx.config.sdram_sweep  = options.sdram_mode == "sweep";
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

  BridgeChip::Config chip = ctx.harness().chip.config();
  chip.faults             = bridge_faults;
  ctx.harness().chip.configure(chip);

  Server server(ctx, options.latency_us, options.receive_words);
  int    listener = listen_on(socket_path);
  std::printf("sim server: serving %s, seed %llu, latency %.0f us each way, receive buffer %zu words, link up at "
              "%.1f us\n", socket_path.c_str(), static_cast<unsigned long long>(seed), options.latency_us,
              options.receive_words, ctx.harness().now_ns() / 1000);
  for (const BridgeChip::Fault& fault : bridge_faults)
    std::printf("sim server: bridge chip fault %s\n", BridgeChip::fault_text(fault).c_str());
  for (const sdram::Fault& fault : ctx.config.sdram_faults)
    std::printf("sim server: SDRAM fault %s\n", sdram::fault_text(fault).c_str());
  std::printf("sim server: SDRAM %s corner, %s mode\n",
              sdram_timing::name(ctx.config.sdram_corner, ctx.config.sdram_part).c_str(), options.sdram_mode.c_str());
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
