// ----------------------------------------------------------------------------
// clock_gen.h: drifting clock sources for the testbenches
// ----------------------------------------------------------------------------
#pragma once

#include <cstdint>
#include <random>
#include <string>
#include <vector>

class ClockSet {
 public:
  struct Clock {
    std::string name;
    double      period_fs    = 0;
    double      offset_ppm   = 0;
    double      drift_ppm    = 0;
    double      drift_limit  = 0;
    double      drift_step   = 0;
    double      next_edge_fs = 0;
    bool        level        = false;
    bool        running      = true;
    uint64_t    rising_edges = 0;
  };

  explicit ClockSet(uint64_t seed) : random_(seed) {}

  // A random phase is drawn from one period unless phase_fs is given.
  int add(const std::string& name, double frequency_hz, double offset_ppm,
          double drift_limit_ppm, double phase_fs = -1);

  // Advance to the next edge of any running clock and toggle every clock whose
  // edge falls at that time. Returns a mask of the clocks that rose.
  uint32_t step();

  // Earliest pending edge of any running clock, and a move of the time to a
  // point before it for events that are not clock edges
  double next_edge_fs() const;
  void   advance_to(double time_fs);

  void stop(int index);
  void start(int index);
  void set_offset(int index, double ppm) { clocks_[index].offset_ppm = ppm; }

  bool        level(int index) const { return clocks_[index].level; }
  bool        running(int index) const { return clocks_[index].running; }
  uint64_t    rising_edges(int index) const { return clocks_[index].rising_edges; }
  double      now_fs() const { return now_fs_; }
  double      now_ns() const { return now_fs_ * 1e-6; }
  double      period_fs(int index) const;
  const Clock& clock(int index) const { return clocks_[index]; }
  uint32_t    toggled() const { return toggled_; }

 private:
  std::vector<Clock> clocks_;
  std::mt19937_64    random_;
  double             now_fs_  = 0;
  uint32_t           toggled_ = 0;
};
