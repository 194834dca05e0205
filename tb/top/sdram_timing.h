// ----------------------------------------------------------------------------
// sdram_timing.h: SDRAM pin timing figures at two corners
// ----------------------------------------------------------------------------
#pragma once

#include <string>

#include "sdram_chip.h"

namespace sdram_timing {

// ----------------------------------------------------------------------------
// Interface figures
// ----------------------------------------------------------------------------

// Figures of the interface timing budget (specification, section 8.9). Only
// the period and the phase step come from the design, the rest are assumed.
constexpr double kPeriodNs         = 7.5;
constexpr double kPhaseStepNs      = 0.1875;   // an eighth of the 1.5 ns VCO period
constexpr int    kPhaseSteps       = 40;
constexpr int    kConfiguredPhase  = 18;
constexpr double kClockToPadMinNs  = 2.5;
constexpr double kClockToPadMaxNs  = 4.0;
constexpr double kOutputSkewNs     = 0.5;
constexpr double kFpgaSetupNs      = 0.5;      // DQ input flop, at the pad
constexpr double kFpgaHoldNs       = 1.0;
constexpr double kBoardMinNs       = 0.3;
constexpr double kBoardMaxNs       = 0.5;
constexpr double kBoardMismatchNs  = 0.2;

// Slower part, assumed: tAC and tOH that leave 0.8 ns less data window than
// the budget's part. tHZ is taken equal to its tAC, as datasheets give it.
constexpr double kSlowerAccessNs     = 6.0;
constexpr double kSlowerOutputHoldNs = 2.5;

// ----------------------------------------------------------------------------
// Corners
// ----------------------------------------------------------------------------

// The early corner has the least clock to pad and board delay and the
// fastest part that the figures allow, whose data change once, at output
// hold, and which releases DQ then. The late corner has the largest delays
// and the part's full access and release times. Output hold is a minimum and
// keeps its figure at both.
enum class Corner { early, late };
enum class Part { assumed, slower };

struct Figures {
  double        clock_to_pad_ns = 0;   // every SDRAM output, forwarded clock included
  double        board_ns        = 0;   // every net, either direction
  double        skew_ns         = 0;   // added to each output but the clock, signed
  sdram::Timing chip;
};

inline Figures figures(Corner corner, Part part) {
  Figures result;
  double  access = part == Part::slower ? kSlowerAccessNs : sdram::kAccessNs;
  double  hold   = part == Part::slower ? kSlowerOutputHoldNs : sdram::kOutputHoldNs;
  double  high_z = part == Part::slower ? kSlowerAccessNs : sdram::kHighZNs;

  // The skews go against hold at the early corner and against setup at the late one
  if (corner == Corner::early) {
    result.clock_to_pad_ns     = kClockToPadMinNs;
    result.board_ns            = kBoardMinNs;
    result.skew_ns             = -(kOutputSkewNs + kBoardMismatchNs);
    result.chip.access_ns      = hold;
    result.chip.high_z_ns      = hold;
  } else {
    result.clock_to_pad_ns     = kClockToPadMaxNs;
    result.board_ns            = kBoardMaxNs;
    result.skew_ns             = kOutputSkewNs + kBoardMismatchNs;
    result.chip.access_ns      = access;
    result.chip.high_z_ns      = high_z;
  }
  result.chip.output_hold_ns = hold;
  return result;
}

inline std::string name(Corner corner, Part part) {
  return std::string(corner == Corner::early ? "early" : "late") + (part == Part::slower ? ", slower part" : "");
}

}  // namespace sdram_timing
