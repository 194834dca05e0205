// ----------------------------------------------------------------------------
// scenario.h: test case context, maps and boxes
// ----------------------------------------------------------------------------
#pragma once

#include <array>
#include <cstdint>
#include <functional>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "core_probe.h"
#include "harness.h"
#include "host_driver.h"
#include "vcc_model.h"

using Rotation = std::array<std::array<double, 3>, 3>;
using Boxes    = std::array<vcc::BoxRecord, vcc::POSE_BOXES>;

std::string hex(uint32_t value);

// ----------------------------------------------------------------------------
// Frames, boxes and maps
// ----------------------------------------------------------------------------

vcc::Frame default_frame();
vcc::Frame shifted_frame(const vcc::Frame& frame, double dx, double dy, double dz);

Rotation identity_rotation();
Rotation yaw_rotation(double degrees);
Rotation random_rotation(std::mt19937_64& random);

// Centre and half extents in voxels of the given frame
vcc::BoxRecord make_box(const vcc::Frame& frame, std::array<double, 3> centre,
                        std::array<double, 3> half, const Rotation& rotation);

// A box that is an all-clear filler: tiny and far from any brick the cases use
vcc::BoxRecord idle_box(const vcc::Frame& frame);
Boxes          idle_boxes(const vcc::Frame& frame);

// Clumps of allocated bricks with sparse occupied voxels inside lo..hi bricks
vcc::MapBuilder random_map(std::mt19937_64& random, int clumps, double density,
                           int brick_lo, int brick_hi);

// Random box near the bricks lo..hi, occasionally oversize or outside the map
vcc::BoxRecord random_box(std::mt19937_64& random, const vcc::Frame& frame, int brick_lo,
                          int brick_hi);
Boxes          random_boxes(std::mt19937_64& random, const vcc::Frame& frame, int brick_lo,
                            int brick_hi);

// Level-5 node above a brick, found by descending the built tree
int leaf_parent_node(const vcc::Map& map, int bx, int by, int bz);

// Map stream with a hook before every packet: LOAD_BEGIN, bricks in index
// order, nodes in packets of at most 64 and MAP_COMMIT.
struct LoadPacket {
  std::vector<uint32_t> words;
  bool                  nodes       = false;
  int                   first_index = 0;   // brick index or first node
  int                   count       = 0;   // nodes in the packet
};
std::vector<LoadPacket> load_stream(const vcc::Map& map, uint8_t number,
                                    const vcc::Frame& frame, int nodes_per_packet = 64);

// ----------------------------------------------------------------------------
// Case context
// ----------------------------------------------------------------------------

class Context {
 public:
  Context(const std::string& name, uint64_t seed);

  HarnessConfig config;
  bool          zero_margins = true;   // every margin written to zero at start and after a reset check

  // Builds the harness with config, resets the board and waits for the link.
  void start();

  bool          started() const { return harness_ != nullptr; }
  Harness&      harness() { return *harness_; }
  HostDriver&   host() { return *host_; }
  vcc::Checker& checker() { return checker_; }
  Failures&     failures() { return failures_; }

  void check(bool condition, const std::string& text);
  void note(const std::string& text);
  void fail(const std::string& text) { check(false, text); }

  // Scoreboarded requests
  void     load(const vcc::MapBuilder& builder, uint8_t number, const vcc::Frame& frame);
  uint32_t read(uint32_t address, double timeout_us = 200);
  void     write(uint32_t address, uint32_t value, double timeout_us = 200);
  void     pose(uint8_t number, uint32_t sequence, const Boxes& boxes);
  bool     wait(const std::string& step, double timeout_us = 2000);

  // Link loss seen by the host as a reset pulse on the chip. Returns false if
  // none came within the time.
  bool wait_chip_reset(double timeout_us, uint64_t resets_before);
  // Host-side recovery: drop what is pending, let the link settle and sync.
  void reconnect(bool keep_unsent = false);

  // Poses not answered, from first
  std::vector<uint32_t> unanswered(uint32_t first, uint32_t count) const;

  // End-of-case checks common to every case
  void finish();

  std::mt19937_64          random;
  std::string              name;
  std::vector<std::string> notes;

 private:
  std::unique_ptr<Harness>    harness_;
  std::unique_ptr<HostDriver> host_;
  vcc::Checker                checker_;
  Failures                    failures_;
};

// ----------------------------------------------------------------------------
// Case registry
// ----------------------------------------------------------------------------

struct CaseInfo {
  const char*                   name;
  const char*                   covers;
  const char*                   suite;      // ci, long or unbuilt
  std::function<void(Context&)> run;
  const char*                   unbuilt_reason = nullptr;
  int                           seeds          = 10;   // first seeds of the CI list it runs on
};

const std::vector<CaseInfo>& all_cases();
std::vector<CaseInfo>        trace_cases();
std::vector<CaseInfo>        link_cases();
std::vector<CaseInfo>        reset_cases();
std::vector<CaseInfo>        interface_cases();
std::vector<CaseInfo>        margin_cases();
std::vector<CaseInfo>        bringup_cases();
std::vector<CaseInfo>        selftest_cases();
std::vector<CaseInfo>        memtest_cases();

// Register map around a core reset: writable registers are moved off their
// reset values and read, and after the reset every register must read as
// the reset leaves it
std::vector<uint32_t> prepare_core_reset(Context& ctx);
void                  check_after_core_reset(Context& ctx, const std::vector<uint32_t>& before);
void                  write_margins(Context& ctx, uint32_t value);

// Link loss from a stopped host clock, seen as a chip reset within 100 us
bool stop_host_clock(Context& ctx, double stop_us);

// Transfers that a port took while the logic behind it was in reset
std::vector<std::string> reset_transfer_faults();

// First edges at which the logic behind a port was out of reset, from the
// reset probe
struct PortOpen {
  std::string port;
  uint64_t    cycle     = 0;   // core cycles, as counted by the core probe
  bool        presented = false;
};
const PortOpen* last_open(const std::string& port);
size_t          open_count(const std::string& port);
void            check_first_request_word(Context& ctx, uint64_t asserted);
bool            sdram_domain_in_reset();

// Responses that a request may get from either of two checker states, or IN_RESET
Expectation either_state(const vcc::Checker& before, const std::vector<uint32_t>& packet,
                         bool allow_in_reset);
std::vector<CaseInfo>        netlist_cases();

// TRACE_READ answered IN_RESET or OK as trace_up stood while it could have
// been taken, with records compared where the expected buffer knows them
void trace_read_any(Context& ctx, uint32_t first, uint32_t count);

// ----------------------------------------------------------------------------
// Pose load at the ports
// ----------------------------------------------------------------------------

// The USB host of the rate cases, and its service of the chip for the time
// of a core edge: no service in the last 125 us of every 1 ms frame
BridgeChip::Config usb_host(bool slow);
void               serve_usb(Harness& harness);
size_t             env_count(const char* name, size_t fallback);

// Chip counters at the start of a pose stream, and the port times of its
// first pose word read and of every result written into the chip
struct PortRun {
  size_t              poses = 0;
  double              first_in_ns = -1;
  std::vector<double> result_out_ns;
  uint64_t            read_before = 0, written_before = 0, rxf_before = 0, txe_before = 0, refused_before = 0;
};

// Queues the first run.poses poses of the boxes at once, numbered from 0,
// and runs until every response has come, calling during after each step
bool stream_poses(Context& ctx, uint8_t map, const std::vector<vcc::BoxRecord>& boxes, PortRun& run,
                  const std::function<void()>& during, bool plant_wrong = false);

// Every pose answered once and the rate at the ports against the bar, in poses/s
double check_port_rate(Context& ctx, const PortRun& run);
