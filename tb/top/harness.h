// ----------------------------------------------------------------------------
// harness.h: top-level testbench clocks, pins and bridge chip
// ----------------------------------------------------------------------------
#pragma once

#include <cstdint>
#include <functional>
#include <memory>
#include <string>

#include "bridge_chip.h"
#include "clock_gen.h"
#include "sdram_chip.h"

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

  // Observed pins
  bool     chip_reset_n() const;
  uint8_t  leds() const;
  bool     trigger_out() const;

  BridgeChip  chip;
  sdram::Chip sdram;

 private:
  void sample_chip_inputs(BridgeChip::Inputs& in) const;
  void drive_chip_outputs();
  void sample_sdram_pins(sdram::Pins& pins) const;
  void sdram_reset(bool asserted);

  HarnessConfig                      config_;
  std::unique_ptr<VerilatedContext>  context_;
  std::unique_ptr<Vtb_top>           top_;
  std::unique_ptr<VerilatedFstC>     wave_;
  ClockSet                           clocks_;
  int                                osc_   = 0;
  int                                core_  = 0;
  int                                sdram_ = 0;
  int                                host_  = 0;
  bool                               sdram_pin_      = false;
  bool                               sdram_in_reset_ = false;
  bool                               sdram_holding_  = false;
  double                             sdram_reset_ns_ = 0;
};
