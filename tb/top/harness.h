// ----------------------------------------------------------------------------
// harness.h: top-level testbench clocks, pins and bridge chip
// ----------------------------------------------------------------------------
#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <utility>
#include <vector>

#include "bridge_chip.h"
#include "clock_gen.h"
#include "sdram_chip.h"
#include "sdram_timing.h"

class VerilatedContext;
class VerilatedFstC;
class Vtb_top;

struct HarnessConfig {
  uint64_t           seed           = 1;
  double             host_ppm       = 0;      // offset of the host crystal
  double             board_ppm      = 0;      // oscillator and the clocks made from it
  double             drift_ppm      = 10;     // random walk limit on every clock
  bool               exact          = false;  // no drift and fixed phases
  BridgeChip::Config chip;

  // The capture FIFO covers only 10 us of held-up writing, so refresh must be
  // spread out: at most eight refreshes owed at any time (70 us between two)
  int                sdram_refresh_debt = 8;
  std::string        wave_file;

  // SDRAM pin timing. Cases run at the late corner with the assumed part by
  // default, where phase 18 keeps 0.725 ns of read setup and every read word
  // has undefined data on either side. The early corner passes at phase 18
  // too, with 0.675 ns of read hold.
  sdram_timing::Corner      sdram_corner = sdram_timing::Corner::late;
  sdram_timing::Part        sdram_part   = sdram_timing::Part::assumed;
  bool                      sdram_sweep  = false;

  // Board faults, from sdram::parse_fault and BridgeChip::parse_fault (into
  // chip.faults) for the server's --sdram-fault and --bridge-fault
  std::vector<sdram::Fault> sdram_faults;
};

class Harness {
 public:
  explicit Harness(const HarnessConfig& config);
  ~Harness();

  // Time
  void   step();
  void   run_ns(double ns);
  bool   run_until(const std::function<bool()>& done, double timeout_ns);
  double now_ns() const { return clocks_.now_ns(); }
  bool   rtl_error() const;
  uint64_t host_cycles() const { return clocks_.rising_edges(host_); }
  uint64_t core_cycles() const { return clocks_.rising_edges(core_); }
  uint64_t osc_cycles() const { return clocks_.rising_edges(osc_); }
  uint64_t sdram_cycles() const { return clocks_.rising_edges(sdram_); }
  double host_period_ns() const { return clocks_.period_fs(host_) * 1e-6; }
  double core_period_ns() const { return clocks_.period_fs(core_) * 1e-6; }

  // Called after every rising edge of the core clock
  std::function<void()> on_core_edge;

  // Board and clock controls
  void board_reset(bool asserted);
  void stop_host_clock();
  void start_host_clock();
  void set_host_ppm(double ppm) { clocks_.set_offset(host_, ppm); }
  void set_trigger(bool level);

  // Domain resets alone
  void reset_domain(const std::string& domain, bool asserted);

  // Runs until the core has left reset after its lock returned, which takes
  // the reset sequencer's lock hold of 1,024 oscillator cycles
  bool wait_core_release(double timeout_ns = 100000);

  // Host PLL lock held low while host_clk runs on
  void set_host_unlock(bool unlocked);

  // SDRAM pin timing. The forwarded clock follows each edge of the SDRAM
  // clock by the phase that the design reports times 187.5 ps plus the clock
  // to pad, and the chip sees it after the board delay. The other outputs
  // reach the chip after clock to pad, board delay and skew, and read data
  // reach the DQ input flop after the board delay, where they must meet its
  // setup and hold around the SDRAM clock edge. A corner or part set here
  // applies from the next SDRAM clock edge. It moves the chip's clock once,
  // so it should be set while the SDRAM is idle.
  //
  // In sweep mode a setup or hold miss at either end corrupts the word or
  // command instead of failing the case. sdram::Chip::sweep gives the chip's
  // rule, and the input flop takes each DQ bit that changes in its window
  // from the wrong side of the change. The counts below and the chip's show
  // how often.
  int  sdram_phase() const;
  void set_sdram_timing(sdram_timing::Corner corner, sdram_timing::Part part);
  void set_sdram_sweep(bool sweep);
  const sdram_timing::Figures& sdram_figures() const { return figures_; }
  uint64_t dq_capture_violations = 0;   // reported, normal mode
  uint64_t dq_captures_corrupted = 0;   // sweep mode

  // Observed pins
  bool     chip_reset_n() const;
  uint8_t  leds() const;
  bool     trigger_out() const;
  BridgeChip::Inputs chip_pins() const;

  BridgeChip  chip;
  sdram::Chip sdram;

 private:
  void sample_chip_inputs(BridgeChip::Inputs& in) const;
  void drive_chip_outputs();
  void sample_sdram_pins(sdram::Pins& pins) const;
  void sdram_reset(bool asserted);

  // SDRAM pin timing
  struct Event {
    bool   chip_edge = false;   // else a forwarded clock pin edge
    bool   level     = false;
    bool   moved     = false;   // first chip edge after a change of timing
    double clock_fs  = 0;       // chip clock edge of a chip_edge event
  };
  struct PinRecord {
    double      from_fs = 0;
    sdram::Pins pins;
    bool        untimed = false;
  };
  struct PadState {
    double   from_fs = 0;
    uint8_t  lanes   = 0;
    uint32_t value   = 0;
    bool     word    = false;
  };
  void run_event();
  void schedule_forward(bool level);
  void record_sdram_pins(bool sdram_edge);
  void sdram_chip_edge(double clock_fs);
  void take_chip_drives();
  bool present_capture();

  sdram_timing::Figures                      figures_;
  std::multimap<double, Event>               events_;
  std::deque<PinRecord>                      pin_history_;
  std::deque<PadState>                       pad_;
  int                                        phase_seen_ = sdram_timing::kConfiguredPhase;
  bool                                       timing_moved_ = false;

  HarnessConfig                      config_;
  std::unique_ptr<VerilatedContext>  context_;
  std::unique_ptr<Vtb_top>           top_;
  std::unique_ptr<VerilatedFstC>     wave_;
  ClockSet                           clocks_;
  int                                osc_   = 0;
  int                                core_  = 0;
  int                                sdram_ = 0;
  int                                host_  = 0;
  bool                               sdram_in_reset_ = false;
  bool                               sdram_holding_  = false;
  double                             sdram_reset_ns_ = 0;
};
