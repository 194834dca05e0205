// ----------------------------------------------------------------------------
// sdram_budget.h: phase sweep edges predicted by the SDRAM budget
// ----------------------------------------------------------------------------
#pragma once

#include <algorithm>
#include <cmath>

#include "sdram_timing.h"

namespace sdram_budget {

// The sums of the interface timing budget (specification, section 8.9) as
// bounds on the forwarded clock's lag L after the SDRAM clock. T is the
// period, C the clock to pad, B the board delay of one net, S the output
// skew plus the board mismatch, and times run from the FPGA edge after the
// one whose chip edge gives the access.
//
//   read data at the DQ flop    valid from L + C + 2B + tAC - T to L + C + 2B + tOH
//   read setup at edge T        L <= 2T - tSU - C - 2B - tAC
//   read hold                   L >= T + tH - C - 2B - tOH
//   chip setup                  L >= tIS + S
//   chip hold                   L <= T - tIH - S
//
// A step passes when every bound holds, so the first passing step is the
// largest lower bound divided by 187.5 ps and rounded up, and the last is
// the smallest upper bound rounded down. At the early corner C and B are at
// their least and the part's data change at tOH (tAC = tOH), at the late
// corner C and B are at their largest and tAC is its maximum.
//
//   corner  part     read hold  chip setup  read setup  chip hold  steps
//   early   assumed  2.700      2.200       8.700       6.000      15 to 32
//   late    assumed  0.800      2.200       4.100       6.000      12 to 21
//   early   slower   2.900      2.200       8.900       6.000      16 to 32
//   late    slower   1.000      2.200       3.500       6.000      12 to 18
//
// The budget's hold edge is the first step at the early corner (15, 16 for
// the slower part) and its setup edge the last at the late corner (21, 18).
// The early corner's last step sits exactly on the chip hold bound, so drift
// alone decides whether step 32 passes.

struct Steps {
  int    first = 0;
  int    last  = 0;
  double lowest_lag_ns  = 0;
  double highest_lag_ns = 0;
};

inline Steps passing(sdram_timing::Corner corner, sdram_timing::Part part) {
  using namespace sdram_timing;
  const bool   early       = corner == Corner::early;
  const bool   slower      = part == Part::slower;
  const double period      = kPeriodNs;
  const double clock_pad   = early ? kClockToPadMinNs : kClockToPadMaxNs;
  const double board       = early ? kBoardMinNs : kBoardMaxNs;
  const double skew        = kOutputSkewNs + kBoardMismatchNs;
  const double output_hold = slower ? kSlowerOutputHoldNs : sdram::kOutputHoldNs;
  const double access      = early ? output_hold : (slower ? kSlowerAccessNs : sdram::kAccessNs);

  const double read_hold  = period + kFpgaHoldNs - clock_pad - 2 * board - output_hold;
  const double read_setup = 2 * period - kFpgaSetupNs - clock_pad - 2 * board - access;
  const double chip_setup = sdram::kInputSetupNs + skew;
  const double chip_hold  = period - sdram::kInputHoldNs - skew;

  Steps steps;
  steps.lowest_lag_ns  = std::max(read_hold, chip_setup);
  steps.highest_lag_ns = std::min(read_setup, chip_hold);
  steps.first          = static_cast<int>(std::ceil(steps.lowest_lag_ns / kPhaseStepNs - 1e-9));
  steps.last           = static_cast<int>(std::floor(steps.highest_lag_ns / kPhaseStepNs + 1e-9));
  steps.first          = std::max(steps.first, 0);
  steps.last           = std::min(steps.last, kPhaseSteps - 1);
  return steps;
}

inline int hold_edge(sdram_timing::Part part) { return passing(sdram_timing::Corner::early, part).first; }
inline int setup_edge(sdram_timing::Part part) { return passing(sdram_timing::Corner::late, part).last; }

}  // namespace sdram_budget
