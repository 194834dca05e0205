// ----------------------------------------------------------------------------
// harness.cpp: top-level testbench clocks, pins and bridge chip
// ----------------------------------------------------------------------------
#include "harness.h"

#include <algorithm>
#include <cmath>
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

constexpr double kFsPerNs = 1e6;

// Pin history and pad states are kept this far back
constexpr double kSdramHistoryFs = 40 * kFsPerNs;

uint32_t lane_bits(uint8_t lanes) {
  uint32_t bits = 0;
  for (int lane = 0; lane < 4; ++lane)
    if (lanes >> lane & 1) bits |= 0xFFu << (8 * lane);
  return bits;
}

bool same_control(const sdram::Pins& a, const sdram::Pins& b) {
  return a.cke == b.cke && a.cs_n == b.cs_n && a.ras_n == b.ras_n && a.cas_n == b.cas_n && a.we_n == b.we_n &&
         a.dqm == b.dqm;
}

bool same_address(const sdram::Pins& a, const sdram::Pins& b) { return a.a == b.a && a.ba == b.ba; }
bool same_data(const sdram::Pins& a, const sdram::Pins& b) { return a.dq == b.dq; }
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
  top_->sdram_chip_drive  = 0;
  top_->sdram_chip_dq     = 0;
  top_->sdram_clk_forward = 0;
  sdram.refresh_debt_limit = config.sdram_refresh_debt;
  sdram.faults             = config.sdram_faults;

  // TB_SDRAM_CORNER (early, late, early_slower or late_slower) and
  // TB_SDRAM_SWEEP=1 override the case's choice, so that any case can be run
  // at another corner
  sdram_timing::Corner corner = config.sdram_corner;
  sdram_timing::Part   part   = config.sdram_part;
  if (const char* name = std::getenv("TB_SDRAM_CORNER")) {
    std::string text = name;
    if (text != "early" && text != "late" && text != "early_slower" && text != "late_slower")
      throw std::invalid_argument("TB_SDRAM_CORNER " + text + " is not early, late, early_slower or late_slower");
    corner = text.rfind("early", 0) == 0 ? sdram_timing::Corner::early : sdram_timing::Corner::late;
    part   = text.find("slower") != std::string::npos ? sdram_timing::Part::slower : sdram_timing::Part::assumed;
  }
  set_sdram_timing(corner, part);
  const char* sweep = std::getenv("TB_SDRAM_SWEEP");
  set_sdram_sweep(config.sdram_sweep || (sweep && std::string(sweep) == "1"));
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
  if (!events_.empty() && events_.begin()->first < clocks_.next_edge_fs()) {
    run_event();
    return;
  }
  uint32_t rose = clocks_.step();

  // The chip samples the FPGA's pins as they stood before the edge, and its
  // own new outputs are applied only after the FPGA has taken the edge.
  bool host_edge = rose & (1u << host_);
  if (host_edge) {
    BridgeChip::Inputs in;
    sample_chip_inputs(in);
    chip.edge(in);
  }

  context_->time(static_cast<uint64_t>(clocks_.now_fs() / 1000));
  bool presented = (rose & (1u << sdram_)) && present_capture();

  top_->osc_clk   = clocks_.level(osc_);
  top_->core_clk  = clocks_.level(core_);
  top_->sdram_clk = clocks_.level(sdram_);
  top_->host_clk  = clocks_.level(host_);
  top_->eval();

  // Read data stay on the FPGA's DQ inputs only for the capture, so that a
  // write burst that follows is seen at the chip as the FPGA drove it
  if (presented) {
    top_->sdram_chip_drive = 0;
    top_->eval();
  }

  if (host_edge || (clocks_.toggled() & (1u << host_))) {
    drive_chip_outputs();
    top_->eval();
  }
  if (!top_->fpga_chip_reset_n) {
    chip.reset_pin(true);
    drive_chip_outputs();
    top_->eval();
  }

  if (clocks_.toggled() & (1u << sdram_)) schedule_forward(clocks_.level(sdram_));
  record_sdram_pins(rose & (1u << sdram_));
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
// SDRAM pin timing
// ----------------------------------------------------------------------------

int Harness::sdram_phase() const { return top_->sdram_phase % sdram_timing::kPhaseSteps; }

void Harness::set_sdram_timing(sdram_timing::Corner corner, sdram_timing::Part part) {
  sdram_timing::Figures figures = sdram_timing::figures(corner, part);
  timing_moved_ |= figures.clock_to_pad_ns != figures_.clock_to_pad_ns || figures.board_ns != figures_.board_ns;
  figures_     = figures;
  sdram.timing = figures_.chip;
  if (figures_.clock_to_pad_ns + figures_.board_ns + figures_.skew_ns <= 0 ||
      figures_.chip.output_hold_ns <= figures_.chip.hold_ns)
    throw std::invalid_argument("SDRAM timing " + sdram_timing::name(corner, part) +
                                " has an output path of no delay or output hold within input hold");
}

void Harness::set_sdram_sweep(bool sweep) { sdram.sweep = sweep; }

// Forwarded clock edges are copies of the SDRAM clock's, so the two stay
// locked however the clock drifts. A later edge scheduled before a pending
// one, as when the phase wraps from 39 to 0, replaces it, and the chip then
// sees a short cycle. It is restarted at every phase change for that reason.
void Harness::schedule_forward(bool level) {
  int phase = sdram_phase();
  if (phase != phase_seen_) {
    phase_seen_ = phase;
    sdram.restart(now_ns());
    take_chip_drives();
  }

  double pin_fs = clocks_.now_fs() + (phase * sdram_timing::kPhaseStepNs + figures_.clock_to_pad_ns) * kFsPerNs;
  double chip_fs = pin_fs + figures_.board_ns * kFsPerNs;
  for (auto event = events_.begin(); event != events_.end();) {
    bool later = event->second.chip_edge ? event->second.clock_fs >= chip_fs : event->first >= pin_fs;
    event      = later ? events_.erase(event) : std::next(event);
  }

  Event pin;
  pin.level = level;
  events_.emplace(pin_fs, pin);
  if (!level) return;

  // The chip takes the edge once its hold time has passed, so that a change
  // inside the hold window is known
  Event edge;
  edge.chip_edge = true;
  edge.clock_fs  = chip_fs;
  edge.moved     = timing_moved_;
  timing_moved_  = false;
  events_.emplace(chip_fs + sdram.timing.hold_ns * kFsPerNs, edge);
}

void Harness::run_event() {
  auto  next  = events_.begin();
  Event event = next->second;
  clocks_.advance_to(next->first);
  events_.erase(next);
  if (event.chip_edge) {
    if (event.moved) sdram.clock_moved();
    sdram_chip_edge(event.clock_fs);
    return;
  }
  top_->sdram_clk_forward = event.level;
  if (wave_) {
    context_->time(static_cast<uint64_t>(clocks_.now_fs() / 1000));
    top_->eval();
    wave_->dump(context_->time());
  }
}

// A change away from an SDRAM clock edge that leaves CKE low and CS_N high
// comes from the side's asynchronous reset. It is not timed, because the
// SDRAM is initialized again after any SDRAM reset.
void Harness::record_sdram_pins(bool sdram_edge) {
  PinRecord record;
  record.from_fs = clocks_.now_fs();
  sample_sdram_pins(record.pins);
  const sdram::Pins* last = pin_history_.empty() ? nullptr : &pin_history_.back().pins;
  if (last && same_control(record.pins, *last) && same_address(record.pins, *last) && same_data(record.pins, *last))
    return;
  record.untimed = !sdram_edge && !record.pins.cke && record.pins.cs_n;
  pin_history_.push_back(record);
  while (pin_history_.size() > 2 && pin_history_[1].from_fs < clocks_.now_fs() - kSdramHistoryFs)
    pin_history_.pop_front();
}

// The pins that the chip takes at clock_fs left the FPGA one output delay
// earlier. Each group's margins are measured from that point in the history.
void Harness::sdram_chip_edge(double clock_fs) {
  double output_ns = figures_.clock_to_pad_ns + figures_.board_ns + figures_.skew_ns;
  double sample_fs = clock_fs - output_ns * kFsPerNs;

  size_t at = 0;
  while (at + 1 < pin_history_.size() && pin_history_[at + 1].from_fs <= sample_fs) ++at;
  sdram::Pins    pins;
  sdram::Margins margins;
  if (!pin_history_.empty()) {
    pins = pin_history_[at].pins;
    auto before = [&](bool (*same)(const sdram::Pins&, const sdram::Pins&)) {
      for (size_t index = at; index > 0; --index)
        if (!pin_history_[index].untimed && !same(pin_history_[index].pins, pin_history_[index - 1].pins))
          return (sample_fs - pin_history_[index].from_fs) / kFsPerNs;
      return sdram::Margins::kSettled;
    };
    auto after = [&](bool (*same)(const sdram::Pins&, const sdram::Pins&)) {
      for (size_t index = at + 1; index < pin_history_.size(); ++index)
        if (!pin_history_[index].untimed && !same(pin_history_[index].pins, pins))
          return (pin_history_[index].from_fs - sample_fs) / kFsPerNs;
      return sdram::Margins::kSettled;
    };
    margins.control_before_ns = before(same_control);
    margins.control_after_ns  = after(same_control);
    margins.address_before_ns = before(same_address);
    margins.address_after_ns  = after(same_address);
    margins.data_before_ns    = before(same_data);
    margins.data_after_ns     = after(same_data);
  }

  double clock_ns = clock_fs / kFsPerNs;
  bool   holding  = sdram_in_reset_ && clock_ns > sdram_reset_ns_ + kSdramPinGraceNs;
  if (holding && !sdram_holding_) sdram.restart(clock_ns);
  sdram_holding_ = holding;
  sdram.hold_inactive(holding);
  sdram.edge(pins, clock_ns, margins);
  take_chip_drives();
}

// Chip output changes reach the FPGA's pads after the board delay. A change
// earlier than one already known replaces what follows it.
void Harness::take_chip_drives() {
  for (const sdram::Drive& drive : sdram.drives) {
    PadState state;
    state.from_fs = (drive.at_ns + figures_.board_ns) * kFsPerNs;
    state.lanes   = drive.lanes;
    state.value   = drive.value;
    state.word    = drive.word;
    while (!pad_.empty() && pad_.back().from_fs >= state.from_fs) pad_.pop_back();
    pad_.push_back(state);
  }
  sdram.drives.clear();
}

// DQ as the input flop takes it at this SDRAM clock edge. A change of a read
// word inside the flop's setup and hold window is reported, or in sweep mode
// the bits that change are taken from the wrong side: from the undefined
// value where there is one, else from the word that is not on the pad at
// the edge. Returns true when the chip drives DQ at the edge.
bool Harness::present_capture() {
  double edge_fs = clocks_.now_fs();
  while (pad_.size() > 1 && pad_[1].from_fs < edge_fs - kSdramHistoryFs) pad_.pop_front();

  double   open_fs  = edge_fs - sdram_timing::kFpgaSetupNs * kFsPerNs;
  double   close_fs = edge_fs + sdram_timing::kFpgaHoldNs * kFsPerNs;
  PadState state;
  for (const PadState& change : pad_)
    if (change.from_fs <= edge_fs) state = change;

  uint32_t value   = state.value;
  uint32_t changed = 0;
  double   nearest = sdram::Margins::kSettled;
  for (size_t index = 1; index < pad_.size(); ++index) {
    const PadState& before = pad_[index - 1];
    const PadState& after  = pad_[index];
    if (after.from_fs <= open_fs || after.from_fs >= close_fs || (!before.word && !after.word)) continue;
    uint32_t bits = ((before.value ^ after.value) & lane_bits(before.lanes & after.lanes)) |
                    lane_bits(before.lanes ^ after.lanes);
    const PadState& word  = before.word ? before : after;
    const PadState& other = before.word ? after : before;
    uint32_t wrong;
    if (!other.word)
      wrong = other.lanes ? other.value : ~word.value;
    else
      wrong = after.from_fs <= edge_fs ? before.value : after.value;
    value   = (value & ~bits) | (wrong & bits);
    changed |= bits;
    nearest = std::min(nearest, std::abs(after.from_fs - edge_fs) / kFsPerNs);
  }

  if (changed) {
    if (sdram.sweep) {
      ++dq_captures_corrupted;
    } else {
      value = state.value;
      ++dq_capture_violations;
      char text[160];
      std::snprintf(text, sizeof text,
                    "FPGA DQ capture at %.3f us: read data bits %08X changed %.3f ns from the SDRAM clock edge, "
                    "inside %.1f ns setup and %.1f ns hold",
                    edge_fs / 1e9, changed, nearest, sdram_timing::kFpgaSetupNs, sdram_timing::kFpgaHoldNs);
      sdram.report(text);
    }
  }
  if (!state.lanes) return false;

  top_->sdram_chip_drive = state.lanes;
  top_->sdram_chip_dq    = value;
  top_->eval();
  sdram.bus_seen(top_->sdram_bus, value, state.lanes);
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
