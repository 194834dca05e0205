// ----------------------------------------------------------------------------
// harness.cpp: top-level testbench clocks, pins and bridge chip
// ----------------------------------------------------------------------------
#include "harness.h"

#include <cstdio>
#include <cstdlib>
#include <stdexcept>

#include "Vtb_top.h"
#include "Vtb_top__Dpi.h"
#include "core_probe.h"
#include "verilated.h"
#include "verilated_fst_c.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

namespace {
constexpr double kOscHz   = 25e6;
constexpr double kCoreHz  = 50e6;
constexpr double kSdramHz = 400e6 / 3;
constexpr double kHostHz  = 100e6;

// The SDRAM reset is asserted through the reset sequencer in the oscillator
// domain, so the pins may take a few oscillator cycles to go inactive
constexpr double kSdramPinGraceNs = 200;
}

Harness::Harness(const HarnessConfig& config)
    : chip(config.chip, config.seed * 7919 + 1),
      config_(config),
      context_(new VerilatedContext),
      clocks_(config.seed) {
  context_->randReset(2);
  context_->randSeed(static_cast<int>(config.seed & 0x7FFFFFFF));
  context_->fatalOnError(false);
  top_.reset(new Vtb_top(context_.get(), "top"));

  // Clocks made from the oscillator share its offset. With exact set every
  // clock runs at its nominal rate from a fixed phase, so the ratios are exact.
  double drift = config.exact ? 0 : config.drift_ppm;
  double board = config.exact ? 0 : config.board_ppm;
  osc_   = clocks_.add("osc", kOscHz, board, drift, config.exact ? 0 : -1);
  core_  = clocks_.add("core", kCoreHz, board, drift, config.exact ? 1e6 : -1);
  sdram_ = clocks_.add("sdram", kSdramHz, board, drift, config.exact ? 2e6 : -1);
  host_  = clocks_.add("host", kHostHz, config.host_ppm, drift, config.exact ? 3e6 : -1);

  if (!config.wave_file.empty()) {
    context_->traceEverOn(true);
    wave_.reset(new VerilatedFstC);
    top_->trace(wave_.get(), 99);
    wave_->open(config.wave_file.c_str());
  }

  top_->board_reset_n   = 0;
  top_->trigger_in      = 0;
  top_->core_reset_req  = 0;
  top_->host_reset_req  = 0;
  top_->sdram_reset_req = 0;
  top_->host_unlock_req = 0;
  top_->osc_clk         = 0;
  top_->core_clk        = 0;
  top_->sdram_clk       = 0;
  top_->host_clk        = 0;
  top_->sdram_chip_drive = 0;
  top_->sdram_chip_dq    = 0;
  sdram.refresh_debt_limit = config.sdram_refresh_debt;
  sdram_reset(true);
  drive_chip_outputs();
  top_->eval();
}

Harness::~Harness() {
  if (wave_) wave_->close();
  top_->final();
#if VM_COVERAGE
  // The harness has its own context, so it takes the file name from the
  // default one, where tb_main set it
  context_->coveragep()->write(Verilated::defaultContextp()->coverageFilename());
#endif
}

// ----------------------------------------------------------------------------
// Clocking
// ----------------------------------------------------------------------------

void Harness::sample_chip_inputs(BridgeChip::Inputs& in) const {
  in.oe_n    = top_->fpga_oe_n;
  in.rd_n    = top_->fpga_rd_n;
  in.wr_n    = top_->fpga_wr_n;
  in.reset_n = top_->fpga_chip_reset_n;
  in.siwu_n  = top_->fpga_siwu_n;
  in.data    = top_->bus_data;
  in.be      = top_->bus_be;
}

void Harness::drive_chip_outputs() {
  top_->chip_rxf_n = chip.rxf_n();
  top_->chip_txe_n = chip.txe_n();
  top_->chip_drive = !top_->fpga_oe_n;
  top_->chip_data  = chip.read_data();
}

void Harness::sample_sdram_pins(sdram::Pins& pins) const {
  pins.cke   = top_->sdram_cke;
  pins.cs_n  = top_->sdram_cs_n;
  pins.ras_n = top_->sdram_ras_n;
  pins.cas_n = top_->sdram_cas_n;
  pins.we_n  = top_->sdram_we_n;
  pins.ba    = top_->sdram_ba;
  pins.a     = top_->sdram_a;
  pins.dqm   = top_->sdram_dqm;
  pins.dq    = top_->sdram_bus;
}

void Harness::step() {
  uint32_t rose = clocks_.step();

  // The SDRAM samples the pins as they stood before its clock pin rose
  sdram::Pins sdram_pins;
  sample_sdram_pins(sdram_pins);

  // The chip samples the FPGA's pins as they stood before the edge, and its
  // own new outputs are applied only after the FPGA has taken the edge.
  bool host_edge = rose & (1u << host_);
  if (host_edge) {
    BridgeChip::Inputs in;
    sample_chip_inputs(in);
    chip.edge(in);
  }

  top_->osc_clk   = clocks_.level(osc_);
  top_->core_clk  = clocks_.level(core_);
  top_->sdram_clk = clocks_.level(sdram_);
  top_->sim_sdram_clk_forward = !clocks_.level(sdram_);
  top_->host_clk  = clocks_.level(host_);
  context_->time(static_cast<uint64_t>(clocks_.now_fs() / 1000));
  top_->eval();

  if (host_edge || (clocks_.toggled() & (1u << host_))) {
    drive_chip_outputs();
    top_->eval();
  }
  if (!top_->fpga_chip_reset_n) {
    chip.reset_pin(true);
    drive_chip_outputs();
    top_->eval();
  }

  bool pin = top_->sdram_clk_pin;
  if (pin && !sdram_pin_) {
    bool holding = sdram_in_reset_ && now_ns() > sdram_reset_ns_ + kSdramPinGraceNs;
    if (holding && !sdram_holding_) sdram.restart(now_ns());
    sdram_holding_ = holding;
    sdram.hold_inactive(holding);
    sdram.edge(sdram_pins, now_ns());
    if (top_->sdram_chip_drive != sdram.drive() || (sdram.drive() && top_->sdram_chip_dq != sdram.dq())) {
      top_->sdram_chip_drive = sdram.drive();
      top_->sdram_chip_dq    = sdram.dq();
      top_->eval();
    }
    if (sdram.drive()) sdram.bus_seen(top_->sdram_bus);
  }
  sdram_pin_ = pin;
  if (wave_) wave_->dump(context_->time());

  if ((rose & (1u << core_)) && on_core_edge) on_core_edge();
}

void Harness::run_ns(double ns) {
  double end = now_ns() + ns;
  while (now_ns() < end) step();
}

bool Harness::run_until(const std::function<bool()>& done, double timeout_ns) {
  double end = now_ns() + timeout_ns;
  while (!done()) {
    if (now_ns() >= end) return false;
    step();
  }
  return true;
}

// ----------------------------------------------------------------------------
// Controls and observed pins
// ----------------------------------------------------------------------------

// Refresh stops while the SDRAM side is reset, so the contents are lost and
// the controller must initialize the SDRAM again from the release. The SDRAM
// is told once the pins have had time to go inactive.
void Harness::sdram_reset(bool asserted) {
  sdram_in_reset_ = asserted;
  sdram_reset_ns_ = now_ns();
  if (!asserted) {
    sdram.restart(now_ns());
    sdram.hold_inactive(false);
    sdram_holding_ = false;
  }
}

void Harness::board_reset(bool asserted) {
  top_->board_reset_n = !asserted;
  sdram_reset(asserted);
}

bool Harness::rtl_error() const { return context_->gotError(); }

void Harness::stop_host_clock() { clocks_.stop(host_); }
void Harness::start_host_clock() { clocks_.start(host_); }
void Harness::set_trigger(bool level) { top_->trigger_in = level; }

void Harness::reset_domain(const std::string& domain, bool asserted) {
  if (domain == "core")
    top_->core_reset_req = asserted;
  else if (domain == "host")
    top_->host_reset_req = asserted;
  else if (domain == "sdram") {
    top_->sdram_reset_req = asserted;
    sdram_reset(asserted);
  } else if (domain == "board")
    board_reset(asserted);
  else
    throw std::invalid_argument("unknown reset domain " + domain);
}

bool Harness::wait_core_release(double timeout_ns) {
  return run_until([] { return bool(core_probe.rst_n); }, timeout_ns);
}

void Harness::set_host_unlock(bool unlocked) { top_->host_unlock_req = unlocked; }

bool    Harness::chip_reset_n() const { return top_->fpga_chip_reset_n; }
uint8_t Harness::leds() const { return top_->leds; }
bool    Harness::trigger_out() const { return top_->trigger_out; }

BridgeChip::Inputs Harness::chip_pins() const {
  BridgeChip::Inputs pins;
  sample_chip_inputs(pins);
  return pins;
}

// ----------------------------------------------------------------------------
// Core port probe
// ----------------------------------------------------------------------------

CoreProbe core_probe;

void tb_core_edge(svBit rst_n, svBit req_valid, svBit req_ready, svBit req_first,
                  svBit req_last, int req_data, svBit rsp_valid, svBit rsp_ready, svBit link_up, svBit link_fault) {
  CoreProbe& probe = core_probe;
  ++probe.cycles;
  if (rst_n && !probe.rst_n) {
    probe.reset_release = probe.cycles;
    probe.accept_seen   = false;
  }
  probe.rst_n = rst_n;

  // The first edge samples the random start values of a two-state
  // simulation, because a reset that is low from time zero gives no edge.
  // On the device every flop starts from its reset value.
  bool accept = req_valid && req_ready;
  if (accept && !rst_n && probe.cycles > 1) ++probe.accepts_in_reset;
  if (accept) {
    if (probe.log_words > 0) {
      --probe.log_words;
      std::printf("  core request word %08X%s%s\n", static_cast<uint32_t>(req_data),
                  req_first ? " first" : "", req_last ? " last" : "");
    }
    ++probe.accepts;
    if (!probe.accept_seen) {
      probe.first_accept_after = probe.cycles - probe.reset_release;
      probe.accept_seen        = true;
    }
  }

  if (probe.link_up && !link_up && probe.ever_up) {
    ++probe.link_drops;
    probe.drop_cycle = probe.cycles;
  }
  if (link_up) probe.ever_up = true;
  probe.link_up = link_up;
  if (link_fault) ++probe.link_faults;
  if (rsp_valid && rsp_ready) ++probe.responses;
  if (rsp_valid) ++probe.response_offers;
}
