// ----------------------------------------------------------------------------
// clock_gen.cpp: drifting clock sources for the testbenches
// ----------------------------------------------------------------------------
#include "clock_gen.h"

#include <cmath>
#include <limits>

int ClockSet::add(const std::string& name, double frequency_hz, double offset_ppm,
                  double drift_limit_ppm, double phase_fs) {
  Clock clock;
  clock.name        = name;
  clock.period_fs   = 1e15 / frequency_hz;
  clock.offset_ppm  = offset_ppm;
  clock.drift_limit = drift_limit_ppm;
  clock.drift_step  = drift_limit_ppm / 2000.0;
  if (phase_fs < 0) {
    std::uniform_real_distribution<double> phase(0.0, clock.period_fs);
    phase_fs = std::floor(phase(random_));
  }
  clock.next_edge_fs = now_fs_ + phase_fs;
  clocks_.push_back(clock);
  return static_cast<int>(clocks_.size()) - 1;
}

double ClockSet::period_fs(int index) const {
  const Clock& clock = clocks_[index];
  return clock.period_fs * (1.0 - 1e-6 * (clock.offset_ppm + clock.drift_ppm));
}

double ClockSet::next_edge_fs() const {
  double next = std::numeric_limits<double>::infinity();
  for (const Clock& clock : clocks_)
    if (clock.running && clock.next_edge_fs < next) next = clock.next_edge_fs;
  return next;
}

void ClockSet::advance_to(double time_fs) {
  if (time_fs > now_fs_) now_fs_ = time_fs;
  toggled_ = 0;
}

uint32_t ClockSet::step() {
  double next = next_edge_fs();
  if (std::isinf(next)) return 0;
  now_fs_ = next;

  // Edges closer than half a femtosecond are taken as simultaneous
  uint32_t rose = 0;
  toggled_      = 0;
  std::uniform_real_distribution<double> walk(-1.0, 1.0);
  for (size_t index = 0; index < clocks_.size(); ++index) {
    Clock& clock = clocks_[index];
    if (!clock.running || clock.next_edge_fs > next + 0.5) continue;
    clock.level = !clock.level;
    toggled_ |= 1u << index;
    if (clock.level) {
      rose |= 1u << index;
      ++clock.rising_edges;
      if (clock.drift_limit > 0) {
        clock.drift_ppm += clock.drift_step * walk(random_);
        if (clock.drift_ppm > clock.drift_limit) clock.drift_ppm = clock.drift_limit;
        if (clock.drift_ppm < -clock.drift_limit) clock.drift_ppm = -clock.drift_limit;
      }
    }
    clock.next_edge_fs += period_fs(static_cast<int>(index)) / 2;
  }
  return rose;
}

void ClockSet::stop(int index) { clocks_[index].running = false; }

void ClockSet::start(int index) {
  Clock& clock = clocks_[index];
  if (clock.running) return;
  clock.running      = true;
  clock.next_edge_fs = now_fs_ + period_fs(index) / 2;
}
