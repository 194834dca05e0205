// ----------------------------------------------------------------------------
// session.h: checker session with link and reset recovery
// ----------------------------------------------------------------------------
#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <optional>
#include <vector>

#include "error.h"
#include "map_file.h"
#include "packets.h"
#include "transport.h"

namespace dunbar::host {

// Loop that the window of poses in flight must cover
struct StreamOptions {
  double round_trip_us   = 1000;     // USB host, response to the request it frees (assumed)
  double rate            = 60000;    // poses a second to sustain
  double service_gap_us  = 125;      // host service gap in every 1 ms frame
  double fpga_latency_us = 50;       // one pose, request to answer, no pipe latency (measured 42.1)
  size_t hold_limit      = 4096;     // poses submitted and not collected
};

struct SessionOptions {
  std::array<std::optional<uint16_t>, 8> margins;   // unset -> 0xC00 written
  double        response_timeout_us = 2000;          // link time without a word before a forced link loss
  int           max_recoveries      = 8;             // per call, then Error
  StreamOptions stream;
};

struct PoseResult {
  uint32_t sequence;
  uint32_t word;          // hit, error, map, reason (specification section 7.1)
};

// TRACE_CONTROL, TRACE_PATTERN, TRACE_MASK, TRACE_SEQUENCE, TRACE_POST_COUNT.
// The arm bit is set by trace_arm.
struct TraceSetup {
  uint32_t control, pattern, mask, sequence, post_count;
};

struct TraceStatus {
  uint32_t raw;
  int      state;               // 0 idle, 1 armed, 2 triggered, 3 stopped
  bool     trigger_valid;
  uint32_t trigger_address, write_address, dropped;
};

struct SessionStats {
  int link_losses;              // losses seen after session start
  int core_resets;              // recoveries from IN_RESET answers
  int resent_poses;
  int register_replays;         // register writes sent again after a core reset
  int map_reloads;
};

class Session {
 public:
  // Forces a link loss, runs the sync and writes and reads back every
  // LINK_MARGIN before anything else
  Session(Transport& transport, const SessionOptions& options = {});

  uint32_t read_register(uint32_t address);
  void     write_register(uint32_t address, uint32_t value);   // replayed after IN_RESET, shell block never
  void     set_margin(int link, uint16_t value);               // LINK_MARGIN0 to 7
  uint16_t margin(int link);                                   // read from the chip

  // LOAD_BEGIN to MAP_COMMIT under the next map number
  void load_map(const MapImage& map);

  // Results in pose order, on the stream below. Error while the stream
  // holds poses.
  std::vector<PoseResult> check_poses(const std::vector<PoseRecords>& poses);

  // Requests in flight at most, poses included
  static size_t derive_window(const StreamOptions& options);
  void          set_window(size_t requests);   // 24 gives release 1.2
  size_t        window() const { return window_; }

  // Streaming: poses submitted as planned and collected in pose order. Every
  // call sends what the window and the transport take and reads whatever
  // answers wait, and never blocks in a write.
  void   submit(const PoseRecords& pose);                  // Error at hold_limit
  bool   collect(PoseResult& result, double timeout_us);   // false when the next result is not in
  void   finish();                                         // returns once every submitted pose is answered
  size_t outstanding() const { return poses_.size(); }     // submitted, not collected

  // ECHO answered by the bridge. The payloads are kept in flight together.
  std::vector<uint32_t>              echo(const std::vector<uint32_t>& payload);
  std::vector<std::vector<uint32_t>> echo(const std::vector<std::vector<uint32_t>>& payloads);

  void        trace_arm(const TraceSetup& setup);
  void        trace_fire();                                    // TRACE_CONTROL trigger bit
  void        trace_stop();
  TraceStatus trace_status();
  bool        capture_lost() const;   // a core reset met an armed or running capture

  // Error unless TRACE_STATUS shows a stopped capture with a valid trigger
  // address. Stops at the first filler word after an OK header.
  std::vector<uint32_t> trace_read(uint32_t first, uint32_t count);

  const SessionStats& stats() const;
  uint8_t map_number() const { return map_number_; }
  bool    map_loaded() const { return committed_.has_value(); }

 private:
  enum class Kind : uint8_t { request, pose, verify, probe, recovery };

  struct Entry {
    Request                 request;
    Kind                    kind      = Kind::request;
    uint32_t                sequence  = 0;
    uint64_t                target    = 0;       // write that a verify read checks
    std::array<uint16_t, 8> margins{};           // in force when first sent
    bool                    sent      = false;
    bool                    answered  = false;
    bool                    uncertain = false;   // a start that a link loss may have cut
    std::optional<Response> response;
  };

  // Entries by number, in the order made. The caller's requests stay until
  // their call returns and poses until they are collected.
  using Entries = std::map<uint64_t, Entry>;

  uint64_t add(Request request, Kind kind = Kind::request);
  uint64_t add_write(uint32_t address, uint32_t value);
  std::vector<Response> call(const std::vector<uint64_t>& requests, bool load = false);
  void  pump(const std::function<bool()>& done, double timeout_us);
  void  send();
  bool  receive(double timeout_us);
  bool  accept(uint64_t id, Response response);
  void  recover(bool link_loss);
  void  resync();
  void  lose_link();
  void  count_recovery(const char* cause);
  bool  pose_answered() const;

  Transport&                   transport_;
  SessionOptions               options_;
  size_t                       window_;
  Entries                      entries_;
  uint64_t                     next_id_ = 0;
  std::deque<uint64_t>         order_;          // to be sent
  std::deque<uint64_t>         flight_;         // sent, answer owed
  std::deque<uint64_t>         poses_;          // submitted, not collected
  std::vector<uint32_t>        received_;
  bool                         reset_seen_ = false;
  bool                         loading_    = false;
  double                       quiet_us_   = 0;   // link time without a word while answers are owed
  int                          probes_     = 0;
  SessionStats                 stats_{};
  std::array<uint16_t, 8>      margins_{};
  std::map<uint32_t, uint32_t> registers_;
  std::optional<MapImage>      committed_;
  uint8_t                      map_number_    = 0;
  bool                         capture_armed_ = false;
  bool                         capture_lost_  = false;
  uint32_t                     trace_control_ = 0;
  uint32_t                     next_sequence_ = 0;
  int                          recoveries_    = 0;
  bool                         replay_owed_   = false;
  bool                         restart_       = false;   // an Error left answers owed
  size_t                       replays_left_  = 0;       // recovery and probe entries not answered
  size_t                       poses_waiting_ = 0;       // submitted, not answered

  // REG_READ of ID repeated until the core side is out of reset
  static constexpr int reset_probes = 10000;
};

}  // namespace dunbar::host
