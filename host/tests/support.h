// ----------------------------------------------------------------------------
// support.h: host library test cases, shared helpers
// ----------------------------------------------------------------------------
#pragma once

#include <array>
#include <cstdint>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "map_file.h"
#include "model_transport.h"
#include "session.h"
#include "sim_transport.h"
#include "transport.h"
#include "vcc_model.h"

namespace dunbar::host::test {

std::string hex(uint32_t value);

// ----------------------------------------------------------------------------
// Case context
// ----------------------------------------------------------------------------

class Case {
 public:
  Case(const std::string& name, uint64_t seed);

  void check(bool condition, const std::string& text);
  void note(const std::string& text) { notes.push_back(text); }
  int  failures() const { return failures_; }
  const std::string& first_failure() const { return first_; }

  // Tool paths from the environment, and a scratch folder of this case
  std::string tool(const char* variable) const;
  std::string scratch(const std::string& file) const;

  // An RTL server of this case's own, started on first use with
  // server_options, and the library's connection to it
  SimServer&    server();
  SimTransport& sim();

  // Stops the server, whose own end-of-run checks count as checks here
  void finish();

  std::string              name;
  uint64_t                 seed;
  std::mt19937_64          random;
  std::vector<std::string> notes;
  std::vector<std::string> server_options;

 private:
  int                           failures_ = 0;
  std::string                   first_;
  std::unique_ptr<SimServer>    server_;
  std::unique_ptr<SimTransport> sim_;
};

// The rate runs form a suite of their own on one seed
struct CaseInfo {
  const char*                name;
  const char*                covers;
  std::function<void(Case&)> run;
  const char*                suite = "ci";
  int                        seeds = 3;
};

std::vector<CaseInfo> session_cases();
std::vector<CaseInfo> recovery_cases();
std::vector<CaseInfo> trace_cases();
std::vector<CaseInfo> stream_cases();
std::vector<CaseInfo> rate_cases();

// Runs a command through the shell, output to a file; returns the exit code
int run_command(const std::string& command, const std::string& output);
std::string read_text(const std::string& path);

// ----------------------------------------------------------------------------
// Maps and boxes
// ----------------------------------------------------------------------------

vcc::Frame frame_of(const MapImage& image);
vcc::Map   model_map(const MapImage& image);
MapImage   map_image(const vcc::Map& map, const vcc::Frame& frame);

// Occupied voxels found by walking the octree of the image
std::vector<std::array<int, 3>> occupied_voxels(const MapImage& image);

// Axis-aligned box beside a voxel along one axis, distance voxels of space
// between its face and the voxel
vcc::BoxRecord beside_voxel(const vcc::Frame& frame, const std::array<int, 3>& voxel, int axis, int side,
                            double distance, double half, uint8_t link);

// Small box far from every voxel of the scenes below
vcc::BoxRecord idle_box(const vcc::Frame& frame);

PoseRecords pose_records(const std::array<vcc::BoxRecord, vcc::POSE_BOXES>& boxes);

// Lone occupied voxels 32 apart, so that a box beside one never reaches another
struct GrazeScene {
  vcc::Frame                      frame;
  MapImage                        image;
  std::vector<std::array<int, 3>> voxels;
};
GrazeScene graze_scene(int count);

// Boxes beside the voxels that change result when the margins fall back to
// 0xC00 or to zero, drawn for the given margins
std::vector<PoseRecords> graze_poses(Case& test, const MapImage& image,
                                     const std::vector<std::array<int, 3>>& voxels,
                                     const std::array<uint16_t, 8>& margins, size_t count);

// Random boxes over the occupied region of the image, a few of them
// oversize or outside the map, on links 0 to 11
std::vector<PoseRecords> random_poses(Case& test, const MapImage& image, size_t count);

// ----------------------------------------------------------------------------
// Reference model fed what the host asked for
// ----------------------------------------------------------------------------

class Reference {
 public:
  vcc::Response request(const std::vector<uint32_t>& packet);
  void          set_margin(int link, uint16_t value);
  void          write_register(uint32_t address, uint32_t value);
  void          load_map(const MapImage& image, uint8_t number);
  vcc::Response pose(uint8_t number, uint32_t sequence, const PoseRecords& records);

  vcc::Checker checker;
};

// Number the session gave the map it loaded last, from STATUS 15:8
uint8_t session_map_number(Session& session);

// Session with the given margins and a graze map of 48 voxels loaded, and
// the same in the reference
struct GrazeSetup {
  GrazeScene scene = graze_scene(48);
  Reference  reference;
  uint8_t    number = 0;

  void start(Session& session, const std::array<uint16_t, 8>& margins);
};

// Results in pose order against the reference, with the sequence numbers
// distinct and the map field that of the loaded map. Returns the model's
// don't-care mask of every result word.
std::vector<uint32_t> check_results(Case& test, Reference& reference, uint8_t number, const std::vector<PoseRecords>& poses,
                   const std::vector<PoseResult>& results, const std::string& step);

// ----------------------------------------------------------------------------
// Trace capture on the RTL transport
// ----------------------------------------------------------------------------

// Arms until TRACE_STATUS shows armed, because an arm is ignored until the
// SDRAM side has been initialized
TraceStatus arm_capture(Case& test, Session& session, SimTransport& sim, const TraceSetup& setup);
TraceStatus wait_for_stop(Case& test, Session& session, SimTransport& sim);
bool        trace_read_refused(Session& session, uint32_t first, uint32_t count);
void        compare_records(Case& test, const std::vector<uint32_t>& records, const std::vector<uint32_t>& expected,
                            uint32_t first);

// ----------------------------------------------------------------------------
// Stream tap
// ----------------------------------------------------------------------------

// Passes every call to the transport below and parses both streams. An
// action can be armed to run once, at the first write or read at which its
// condition holds.
class Tap : public Transport {
 public:
  explicit Tap(Transport& inner) : inner_(inner) {}

  void      write(const std::vector<uint32_t>& words) override;
  bool      offer(const std::vector<uint32_t>& request) override;
  size_t    room() override { return inner_.room(); }
  size_t    read(std::vector<uint32_t>& words, size_t max_words, double timeout_us) override;
  LinkState link_state() override { return inner_.link_state(); }
  void      acknowledge_link_loss() override;
  void      force_link_loss() override;
  bool      trace_contents() const override { return inner_.trace_contents(); }

  void arm(std::function<bool()> when, std::function<void()> action);
  bool fired() const { return fired_; }

  // Since the action was armed, and whether the condition is being tested
  // after a write rather than around a read
  bool   writing() const { return writing_; }
  bool   poses_in_flight() const;
  size_t requests_written(uint8_t opcode) const;
  size_t responses_read = 0;

  // Every request as written, and whether the transport discarded it
  // because the link was lost
  struct Request {
    std::vector<uint32_t> words;
    bool                  after_action = false;
    bool                  discarded    = false;
  };
  std::vector<Request>  requests;
  std::vector<uint32_t> sequences_answered_before;   // pose results read before the action
  std::vector<uint32_t> sequences_sent_before;       // poses written before the action
  int                   forced_losses = 0;           // by the session

  // Poses that the session has sent and has no result for, in the order of
  // their first sending: those in flight at the action and those written
  // into the lost link after it
  std::vector<uint32_t> owed() const;

 private:
  void fire_if_due();
  void take_written(const std::vector<uint32_t>& words, bool discarded);
  void take_request_word(uint32_t word, bool discarded);
  void take_response_word(uint32_t word);

  Transport&            inner_;
  std::vector<uint32_t> request_;
  size_t                request_left_  = 0;
  std::vector<uint32_t> response_;
  size_t                response_left_ = 0;
  size_t                first_request_ = 0;   // of the armed batch
  bool                  armed_         = false;
  bool                  writing_       = false;
  bool                  fired_         = false;
  std::function<bool()> when_;
  std::function<void()> action_;
};

}  // namespace dunbar::host::test
