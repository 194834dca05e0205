// ----------------------------------------------------------------------------
// session.h: checker session with link and reset recovery
// ----------------------------------------------------------------------------
#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <deque>
#include <map>
#include <optional>
#include <vector>

#include "error.h"
#include "map_file.h"
#include "packets.h"
#include "transport.h"

namespace dunbar::host {

struct SessionOptions {
  std::array<std::optional<uint16_t>, 8> margins;   // unset -> 0xC00 written
  double response_timeout_us = 2000;                 // link time before a forced link loss
  int    max_recoveries      = 8;                    // per call, then Error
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
  void     write_register(uint32_t address, uint32_t value);   // remembered and replayed after IN_RESET
  void     set_margin(int link, uint16_t value);               // LINK_MARGIN0 to 7
  uint16_t margin(int link);                                   // read from the chip

  // LOAD_BEGIN to MAP_COMMIT under the next map number
  void load_map(const MapImage& map);

  // Results in pose order
  std::vector<PoseResult> check_poses(const std::vector<PoseRecords>& poses);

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

  // Requests kept in the bridge at once, below the 30 that its parser takes
  static constexpr size_t max_in_flight = 24;

 private:
  enum class Kind : uint8_t { request, pose, verify, probe, recovery };

  struct Entry {
    Request                 request;
    Kind                    kind     = Kind::request;
    uint32_t                sequence = 0;
    size_t                  target   = 0;        // write that a verify read checks
    std::array<uint16_t, 8> margins{};           // in force when first sent
    bool                    sent     = false;
    bool                    answered = false;
    std::optional<Response> response;
  };

  Entry make_entry(Request request, Kind kind = Kind::request);
  void  add_write(std::vector<Entry>& entries, uint32_t address, uint32_t value);
  void  run(std::vector<Entry>& entries, bool load = false);
  bool  accept(std::vector<Entry>& entries, size_t index, Response response);
  void  recover(std::vector<Entry>& entries, std::deque<size_t>& order, bool link_loss, bool load);
  void  resync();
  void  count_recovery(const char* cause);
  void  require_ok(const std::vector<Entry>& entries);

  Transport&                   transport_;
  SessionOptions               options_;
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

  // REG_READ of ID repeated until the core side is out of reset
  static constexpr int reset_probes = 10000;
};

}  // namespace dunbar::host
