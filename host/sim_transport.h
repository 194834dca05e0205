// ----------------------------------------------------------------------------
// sim_transport.h: transport to the RTL top level in Verilator
// ----------------------------------------------------------------------------
#pragma once

#include <cstddef>
#include <cstdint>
#include <string>
#include <vector>

#include <sys/types.h>

#include "transport.h"

namespace dunbar::host {

namespace sim_protocol {
class Message;
}

class SimTransport : public Transport {
 public:
  explicit SimTransport(const std::string& socket_path);
  ~SimTransport() override;
  SimTransport(const SimTransport&)            = delete;
  SimTransport& operator=(const SimTransport&) = delete;

  void      write(const std::vector<uint32_t>& words) override;
  bool      offer(const std::vector<uint32_t>& request) override;
  size_t    room() override;
  size_t    read(std::vector<uint32_t>& words, size_t max_words, double timeout_us) override;
  LinkState link_state() override;
  void      acknowledge_link_loss() override;
  void      force_link_loss() override;
  bool      trace_contents() const override { return true; }

  // Controls for tests and the command-line program
  void   run_us(double us);
  double now_us();
  void   reset_domain(const std::string& domain, bool asserted);   // "core", "sdram", "host", "board"
  void   set_host_unlock(bool unlocked);
  void   set_trigger_pin(bool level);

  // What the testbench's trace probe expects the last capture to hold, in
  // buffer addresses. The first form throws where a record is not known; the
  // second gives an all-ones mask word for it and a value of zero.
  std::vector<uint32_t> expected_trace_records(uint32_t first, uint32_t count);
  std::vector<uint32_t> expected_trace_records(uint32_t first, uint32_t count, std::vector<uint32_t>& unknown);

  // Ends the simulation. Throws if the server's end-of-run checks failed.
  void shutdown();

 private:
  sim_protocol::Message call(const sim_protocol::Message& request);

  int socket_ = -1;
};

// Starts `binary --serve path --seed seed` with the further server options
// (--latency-us N, --bridge-fault F, --sdram-fault F) as a child process and
// waits for its socket
class SimServer {
 public:
  SimServer(const std::string& binary, const std::string& socket_path, uint64_t seed = 1,
            double start_timeout_s = 300, const std::vector<std::string>& options = {});
  ~SimServer();   // stop, with any failure printed
  SimServer(const SimServer&)            = delete;
  SimServer& operator=(const SimServer&) = delete;

  const std::string& socket_path() const { return socket_path_; }

  // Shuts the server down and reaps it. Throws if its end-of-run checks
  // failed or it did not exit cleanly.
  void stop();

 private:
  std::string socket_path_;
  pid_t       pid_ = -1;
};

}  // namespace dunbar::host
