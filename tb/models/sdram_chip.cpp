// ----------------------------------------------------------------------------
// sdram_chip.cpp: 64 MB x32 SDR SDRAM with protocol checks
// ----------------------------------------------------------------------------
#include "sdram_chip.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <limits>
#include <stdexcept>

namespace sdram {

namespace {

constexpr int64_t  kNever         = std::numeric_limits<int64_t>::max() / 4;
constexpr uint32_t kUnwrittenWord = 0xFFFFFFFFu;
constexpr size_t   kViolationsKept = 20;

enum class Command { nop, active, read, write, terminate, precharge, refresh, mode };

Command decode(const Pins& pins) {
  if (pins.cs_n) return Command::nop;
  switch ((pins.ras_n ? 4 : 0) | (pins.cas_n ? 2 : 0) | (pins.we_n ? 1 : 0)) {
    case 3:  return Command::active;
    case 5:  return Command::read;
    case 4:  return Command::write;
    case 6:  return Command::terminate;
    case 2:  return Command::precharge;
    case 1:  return Command::refresh;
    case 0:  return Command::mode;
    default: return Command::nop;
  }
}

const char* command_name(Command command) {
  switch (command) {
    case Command::active:    return "ACTIVE";
    case Command::read:      return "READ";
    case Command::write:     return "WRITE";
    case Command::terminate: return "BURST TERMINATE";
    case Command::precharge: return "PRECHARGE";
    case Command::refresh:   return "AUTO REFRESH";
    case Command::mode:      return "LOAD MODE";
    default:                 return "NOP";
  }
}

}  // namespace

Chip::Chip() : rows_(kBanks * kRows) {}

// ----------------------------------------------------------------------------
// Board faults
// ----------------------------------------------------------------------------

Fault parse_fault(const std::string& text) {
  struct KindName {
    Fault::Kind kind;
    const char* name;
    int         width;
  };
  static const KindName kinds[] = {
      {Fault::Kind::stuck_dq, "stuck_dq", 32},
      {Fault::Kind::tied_address, "tied_address", 13},
      {Fault::Kind::bank_address, "bank_address", 2},
  };
  size_t first  = text.find(':');
  size_t second = first == std::string::npos ? first : text.find(':', first + 1);
  if (second == std::string::npos)
    throw std::invalid_argument("SDRAM fault '" + text + "' is not KIND:BIT:LEVEL");
  std::string name  = text.substr(0, first);
  std::string bit   = text.substr(first + 1, second - first - 1);
  std::string level = text.substr(second + 1);
  for (const KindName& kind : kinds) {
    if (name != kind.name) continue;
    char* end   = nullptr;
    long  index = std::strtol(bit.c_str(), &end, 10);
    if (bit.empty() || *end || index < 0 || index >= kind.width)
      throw std::invalid_argument("SDRAM fault '" + text + "': bit must be 0 to " +
                                  std::to_string(kind.width - 1));
    if (level != "0" && level != "1")
      throw std::invalid_argument("SDRAM fault '" + text + "': level must be 0 or 1");
    Fault fault;
    fault.kind  = kind.kind;
    fault.bit   = static_cast<int>(index);
    fault.level = level == "1";
    return fault;
  }
  throw std::invalid_argument("SDRAM fault '" + text + "': kind must be stuck_dq, tied_address or bank_address");
}

std::string fault_text(const Fault& fault) {
  const char* name = fault.kind == Fault::Kind::stuck_dq       ? "stuck_dq"
                     : fault.kind == Fault::Kind::tied_address ? "tied_address"
                                                               : "bank_address";
  return std::string(name) + ":" + std::to_string(fault.bit) + ":" + (fault.level ? "1" : "0");
}

Pins Chip::tied(const Pins& pins) const {
  Pins result = pins;
  for (const Fault& fault : faults) {
    if (fault.kind == Fault::Kind::tied_address)
      result.a = static_cast<uint16_t>(fault.level ? result.a | 1u << fault.bit : result.a & ~(1u << fault.bit));
    else if (fault.kind == Fault::Kind::bank_address)
      result.ba = static_cast<uint8_t>(fault.level ? result.ba | 1u << fault.bit : result.ba & ~(1u << fault.bit));
  }
  return result;
}

uint32_t Chip::stuck(uint32_t value) const {
  for (const Fault& fault : faults)
    if (fault.kind == Fault::Kind::stuck_dq) value = fault.level ? value | 1u << fault.bit : value & ~(1u << fault.bit);
  return value;
}

// ----------------------------------------------------------------------------
// Reports
// ----------------------------------------------------------------------------

void Chip::violation(const std::string& text) {
  if (sweep && upset_) {
    ++violations_after_upset;
    return;
  }
  ++violation_count;
  if (violations.size() < kViolationsKept) {
    char stamp[64];
    std::snprintf(stamp, sizeof stamp, "SDRAM at %.3f us, edge %lld: ", now_ns_ / 1000,
                  static_cast<long long>(edge_));
    violations.push_back(stamp + text);
  }
}

// Returns true when the group missed its setup or hold at this edge
bool Chip::timing_violation(const char* group, double before_ns, double after_ns) {
  if (before_ns >= timing.setup_ns && after_ns >= timing.hold_ns) return false;
  ++setup_hold_violations;
  if (sweep) {
    upset_ = true;
    ++corrupted_inputs;
    return true;
  }
  char text[128];
  std::snprintf(text, sizeof text, "%s pins changed %.3f ns before and %.3f ns after the edge, tIS %.2f ns, tIH %.2f ns",
                group, before_ns, after_ns, timing.setup_ns, timing.hold_ns);
  violation(text);
  return true;
}

bool Chip::since(double then_ns, double minimum_ns) const {
  return now_ns_ - then_ns >= minimum_ns - kToleranceNs;
}

Chip::Row& Chip::row_storage(int bank, int row) {
  std::unique_ptr<Row>& slot = rows_[bank * kRows + row];
  if (!slot) slot.reset(new Row);
  return *slot;
}

bool Chip::peek(int bank, int row, int column, uint32_t* value) const {
  const std::unique_ptr<Row>& slot = rows_[bank * kRows + row];
  if (!slot || slot->written[column] != 0xF) return false;
  *value = slot->data[column];
  return true;
}

// ----------------------------------------------------------------------------
// Clock edge
// ----------------------------------------------------------------------------

void Chip::restart(double now_ns) {
  init_       = Init::wait;
  stable_ns_  = now_ns;
  mode_loaded_ = false;
  for (std::unique_ptr<Row>& slot : rows_) slot.reset();
  for (Bank& bank : banks_) bank = Bank();
  reads_.clear();
  write_        = Burst();
  drive_        = 0;
  upset_        = false;
  if (held_.lanes) drives.push_back({now_ns, 0, 0, false});
  held_ = Word();
}

void Chip::edge(const Pins& sampled, double now_ns, const Margins& margins) {
  ++edge_;
  now_ns_ = now_ns;

  // Board faults and the chip's own input timing
  Pins pins = tied(sampled);
  if (timing_violation("control", margins.control_before_ns, margins.control_after_ns) && sweep) {
    pins.cs_n = true;
    pins.dqm  = 0xF;
  }
  if (pins.cke && !pins.cs_n && decode(pins) != Command::nop &&
      timing_violation("address", margins.address_before_ns, margins.address_after_ns) && sweep) {
    pins.a  = static_cast<uint16_t>(~pins.a & 0x1FFF);
    pins.ba = static_cast<uint8_t>(~pins.ba & 3);
  }

  // Clock period against the CAS latency in use
  if (mode_loaded_ && last_edge_ns_ >= 0) {
    double minimum = cas_latency_ == 2 ? kClockMinCl2Ns : kClockMinCl3Ns;
    if (now_ns - last_edge_ns_ < minimum - kToleranceNs) {
      char text[96];
      std::snprintf(text, sizeof text, "clock period %.3f ns below %.1f ns for CAS latency %d",
                    now_ns - last_edge_ns_, minimum, cas_latency_);
      violation(text);
    }
  }
  last_edge_ns_ = now_ns;
  dqm_history_  = {pins.dqm, dqm_history_[0], dqm_history_[1]};

  if (holding_ && (pins.cke || !pins.cs_n)) violation("CKE high or CS_N low while the SDRAM side is in reset");

  auto_precharges();
  for (int index = 0; index < kBanks; ++index) {
    Bank& bank = banks_[index];
    if (bank.open && !bank.open_too_long && now_ns - bank.activated_ns > kActiveMaxNs) {
      bank.open_too_long = true;
      violation("tRAS: bank " + std::to_string(index) + " open longer than 100 us");
    }
  }

  // Commands are taken only while CKE was high at this edge and the one before
  Command decoded = decode(pins);
  if (!cke_previous_) {
    reads_.clear();
    write_.active = false;
    if (pins.cke && decoded != Command::nop)
      violation(std::string(command_name(decoded)) + " in the cycle that leaves power-down");
  } else if (!pins.cke) {
    if (decoded != Command::nop)
      violation(std::string(command_name(decoded)) + " with CKE falling (self refresh or power-down entry)");
    reads_.clear();
    write_.active = false;
  } else {
    command(pins);
  }

  write_beat(pins, margins);
  if (pins.cke && cke_previous_) check_refresh();
  update_output();
  cke_previous_ = pins.cke;
}

void Chip::bus_seen(uint32_t bus, uint32_t driven, uint8_t lanes) {
  uint32_t mask = 0;
  for (int byte = 0; byte < 4; ++byte)
    if (lanes >> byte & 1) mask |= 0xFFu << (8 * byte);
  if ((bus ^ driven) & mask) {
    char text[96];
    std::snprintf(text, sizeof text, "DQ contention, chip drove %08X and the bus read %08X", driven, bus);
    violation(text);
  }
}

// ----------------------------------------------------------------------------
// Commands
// ----------------------------------------------------------------------------

void Chip::command(const Pins& pins) {
  Command decoded = decode(pins);
  if (decoded == Command::nop) return;

  // TB_SDRAM_LOG prints every command
  static const bool log = std::getenv("TB_SDRAM_LOG") != nullptr;
  if (log)
    std::printf("  SDRAM %.3f us edge %lld: %s bank %d address 0x%04X\n", now_ns_ / 1000,
                static_cast<long long>(edge_), command_name(decoded), pins.ba, pins.a);

  if (edge_ - mode_edge_ < kModeCycles)
    violation(std::string(command_name(decoded)) + " within tMRD of LOAD MODE");

  // Initialization: 200 us of NOP, PRECHARGE ALL, two AUTO REFRESH, LOAD MODE
  if (init_ == Init::wait) {
    bool all = pins.a >> 10 & 1;
    if (decoded != Command::precharge || !all) {
      violation(std::string(command_name(decoded)) + " before initialization");
    } else {
      if (!since(stable_ns_, kPowerUpWaitNs)) {
        char text[96];
        std::snprintf(text, sizeof text, "PRECHARGE ALL %.1f us after the clock became stable, 200 us needed",
                      (now_ns_ - stable_ns_) / 1000);
        violation(text);
      }
      init_          = Init::precharged;
      init_refreshes = 0;
    }
  } else if (init_ == Init::precharged) {
    if (decoded == Command::refresh) ++init_refreshes;
    if (decoded == Command::mode) {
      if (init_refreshes < 2)
        violation("LOAD MODE after " + std::to_string(init_refreshes) + " AUTO REFRESH, two needed");
      init_               = Init::done;
      init_done_ns_       = now_ns_;
      service_refreshes_  = 0;
      ++initializations;
    } else if (decoded != Command::refresh && decoded != Command::precharge) {
      violation(std::string(command_name(decoded)) + " before initialization");
    }
  }

  switch (decoded) {
    case Command::active:    activate(pins); break;
    case Command::read:      read_write(pins, false); break;
    case Command::write:     read_write(pins, true); break;
    case Command::precharge: precharge(pins.ba & 3, pins.a >> 10 & 1); break;
    case Command::refresh:   refresh(); break;
    case Command::mode:      load_mode(pins); break;
    case Command::terminate: cut_bursts(edge_ + cas_latency_, edge_, -1); break;
    default: break;
  }
}

void Chip::activate(const Pins& pins) {
  int   index = pins.ba & 3;
  Bank& bank  = banks_[index];
  char  text[128];
  if (bank.open) {
    std::snprintf(text, sizeof text, "ACTIVE to bank %d with row %d open", index, bank.row);
    violation(text);
  }
  if (!since(bank.precharged_ns, kPrechargeNs)) {
    std::snprintf(text, sizeof text, "tRP: ACTIVE to bank %d %.2f ns after its precharge", index,
                  now_ns_ - bank.precharged_ns);
    violation(text);
  }
  if (!since(bank.activated_ns, kRowCycleNs)) {
    std::snprintf(text, sizeof text, "tRC: ACTIVE to bank %d %.2f ns after its last ACTIVE", index,
                  now_ns_ - bank.activated_ns);
    violation(text);
  }
  if (!since(last_activate_ns_, kActiveToActiveNs)) {
    std::snprintf(text, sizeof text, "tRRD: ACTIVE %.2f ns after an ACTIVE to another bank",
                  now_ns_ - last_activate_ns_);
    violation(text);
  }
  if (!since(refresh_ns_, kRefreshCycleNs)) {
    std::snprintf(text, sizeof text, "tRFC: ACTIVE %.2f ns after AUTO REFRESH", now_ns_ - refresh_ns_);
    violation(text);
  }
  bank.open           = true;
  bank.row            = pins.a & (kRows - 1);
  bank.activated_ns   = now_ns_;
  bank.precharge_edge = -1;
  last_activate_ns_   = now_ns_;
  ++activates;
}

void Chip::read_write(const Pins& pins, bool write) {
  int         index = pins.ba & 3;
  Bank&       bank  = banks_[index];
  const char* name  = write ? "WRITE" : "READ";
  ++(write ? write_commands : read_commands);
  char        text[128];
  if (!bank.open || bank.precharge_edge >= 0) {
    std::snprintf(text, sizeof text, "%s to bank %d, which is %s", name, index,
                  bank.open ? "closing by auto precharge" : "closed");
    violation(text);
  }
  if (!since(bank.activated_ns, kActiveToReadNs)) {
    std::snprintf(text, sizeof text, "tRCD: %s to bank %d %.2f ns after ACTIVE", name, index,
                  now_ns_ - bank.activated_ns);
    violation(text);
  }

  // Read data due at the edge of a WRITE must be masked two edges before
  if (write && read_beat(edge_) && (dqm_history_[2] & 0xF) != 0xF)
    violation("WRITE at an edge with read data due, DQM did not mask it");

  cut_bursts(write ? edge_ : edge_ + cas_latency_, edge_, -1);
  if (!write) reads_.emplace_back();
  Burst& burst         = write ? write_ : reads_.back();
  burst.active         = true;
  burst.bank           = index;
  burst.row            = bank.row;
  burst.column         = pins.a & (kColumns - 1);
  burst.auto_precharge = pins.a >> 10 & 1;
  int length           = write && single_writes_ ? 1 : burst_length_;
  burst.length         = length;
  burst.first_edge     = write ? edge_ : edge_ + cas_latency_;
  burst.end_edge       = length >= kColumns ? kNever : burst.first_edge + length;

  if (burst.auto_precharge) {
    if (length >= kColumns) violation(std::string(name) + " with auto precharge in a full-page burst");
    bank.precharge_edge        = write ? burst.end_edge - 1 : edge_ + length;
    bank.precharge_after_write = write;
  }
}

// Bursts end at the given edges. A bank of -1 cuts every burst.
void Chip::cut_bursts(int64_t read_from, int64_t write_from, int bank) {
  for (Burst& burst : reads_)
    if (bank < 0 || burst.bank == bank) burst.end_edge = std::min(burst.end_edge, read_from);
  if (write_.active && (bank < 0 || write_.bank == bank))
    write_.end_edge = std::min(write_.end_edge, write_from);
}

void Chip::precharge(int index, bool all) {
  char text[128];
  for (int bank_index = 0; bank_index < kBanks; ++bank_index) {
    if (!all && bank_index != index) continue;
    Bank& bank = banks_[bank_index];
    if (bank.open) {
      if (!since(bank.activated_ns, kActiveMinNs)) {
        std::snprintf(text, sizeof text, "tRAS: PRECHARGE of bank %d %.2f ns after ACTIVE", bank_index,
                      now_ns_ - bank.activated_ns);
        violation(text);
      }
      if (!since(bank.last_write_ns, kWriteRecoveryNs)) {
        std::snprintf(text, sizeof text, "tWR: PRECHARGE of bank %d %.2f ns after its last written word",
                      bank_index, now_ns_ - bank.last_write_ns);
        violation(text);
      }
      bank.precharged_ns = now_ns_;
    }
    bank.open           = false;
    bank.precharge_edge = -1;
    cut_bursts(edge_ + cas_latency_, edge_, bank_index);
  }
}

void Chip::auto_precharges() {
  for (int index = 0; index < kBanks; ++index) {
    Bank& bank = banks_[index];
    if (bank.precharge_edge < 0 || edge_ < bank.precharge_edge) continue;
    if (!since(bank.activated_ns, kActiveMinNs)) {
      char text[96];
      std::snprintf(text, sizeof text, "tRAS: auto precharge of bank %d %.2f ns after ACTIVE", index,
                    now_ns_ - bank.activated_ns);
      violation(text);
    }
    bank.open           = false;
    bank.precharge_edge = -1;
    bank.precharged_ns  = bank.precharge_after_write ? now_ns_ + kWriteRecoveryNs : now_ns_;
  }
}

void Chip::refresh() {
  char text[96];
  for (int index = 0; index < kBanks; ++index) {
    const Bank& bank = banks_[index];
    if (bank.open) {
      std::snprintf(text, sizeof text, "AUTO REFRESH with bank %d open", index);
      violation(text);
    } else if (!since(bank.precharged_ns, kPrechargeNs)) {
      std::snprintf(text, sizeof text, "tRP: AUTO REFRESH %.2f ns after the precharge of bank %d",
                    now_ns_ - bank.precharged_ns, index);
      violation(text);
    }
  }
  if (!since(refresh_ns_, kRefreshCycleNs)) {
    std::snprintf(text, sizeof text, "tRFC: AUTO REFRESH %.2f ns after the last", now_ns_ - refresh_ns_);
    violation(text);
  }
  refresh_ns_ = now_ns_;
  ++refreshes;
  if (init_ == Init::done) ++service_refreshes_;
}

void Chip::load_mode(const Pins& pins) {
  char text[128];
  for (int index = 0; index < kBanks; ++index)
    if (banks_[index].open || !since(banks_[index].precharged_ns, kPrechargeNs)) {
      std::snprintf(text, sizeof text, "LOAD MODE with bank %d open or within tRP", index);
      violation(text);
    }
  if (!since(refresh_ns_, kRefreshCycleNs)) violation("tRFC: LOAD MODE too soon after AUTO REFRESH");
  if (pins.ba != 0) violation("LOAD MODE with a bank address other than 0");

  int length_code = pins.a & 7;
  int latency     = pins.a >> 4 & 7;
  if (length_code <= 3)
    burst_length_ = 1 << length_code;
  else if (length_code == 7 && !(pins.a >> 3 & 1))
    burst_length_ = kColumns;
  else
    violation("LOAD MODE with a reserved burst length code " + std::to_string(length_code));
  if (latency == 2 || latency == 3)
    cas_latency_ = latency;
  else
    violation("LOAD MODE with CAS latency code " + std::to_string(latency));
  if (pins.a >> 7 & 3) violation("LOAD MODE with a reserved operating mode");
  interleaved_   = pins.a >> 3 & 1;
  single_writes_ = pins.a >> 9 & 1;
  mode_loaded_   = true;
  mode_edge_     = edge_;
}

// ----------------------------------------------------------------------------
// Data
// ----------------------------------------------------------------------------

int Chip::burst_column(const Burst& burst, int64_t beat) const {
  int length = burst.length;
  if (length >= kColumns) return static_cast<int>((burst.column + beat) % kColumns);
  int base   = burst.column & ~(length - 1);
  int offset = interleaved_ ? ((burst.column ^ static_cast<int>(beat)) & (length - 1))
                            : ((burst.column + static_cast<int>(beat)) & (length - 1));
  return base | offset;
}

void Chip::write_beat(const Pins& pins, const Margins& margins) {
  if (!write_.active) return;
  if (edge_ >= write_.end_edge) {
    write_.active = false;
    return;
  }
  if (edge_ < write_.first_edge) return;

  uint32_t data = stuck(pins.dq);
  if (timing_violation("write data", margins.data_before_ns, margins.data_after_ns) && sweep) data = ~data;

  Bank& bank   = banks_[write_.bank];
  int   column = burst_column(write_, edge_ - write_.first_edge);
  Row&  row    = row_storage(write_.bank, write_.row);
  for (int byte = 0; byte < 4; ++byte) {
    if (pins.dqm >> byte & 1) continue;
    uint32_t mask   = 0xFFu << (8 * byte);
    row.data[column] = (row.data[column] & ~mask) | (data & mask);
    row.written[column] |= 1 << byte;
  }
  bank.last_write_ns = now_ns_;
  ++words_written;
}

// The data of edge d are valid from access time after edge d - 1 to output
// hold after edge d, and drive() and dq() give them from edge d to edge d + 1
// as a cycle model would. The timed output in drives is made one edge ahead,
// because its window opens before edge d.
const Chip::Burst* Chip::read_beat(int64_t data_edge) {
  reads_.erase(std::remove_if(reads_.begin(), reads_.end(),
                              [data_edge](const Burst& burst) { return data_edge >= burst.end_edge; }),
               reads_.end());
  for (auto burst = reads_.rbegin(); burst != reads_.rend(); ++burst)
    if (data_edge >= burst->first_edge) return &*burst;
  return nullptr;
}

// DQM masks read data two edges later
Chip::Word Chip::read_word(int64_t data_edge, uint8_t dqm, bool count) {
  Word         word;
  const Burst* burst = read_beat(data_edge);
  if (!burst) return word;
  word.lanes = ~dqm & 0xF;
  if (!word.lanes) return word;

  int column = burst_column(*burst, data_edge - burst->first_edge);
  if (!peek(burst->bank, burst->row, column, &word.value)) {
    word.value = kUnwrittenWord;
    if (count) ++uninitialized_reads;
  }
  word.value = stuck(word.value);
  if (count) ++words_read;
  return word;
}

void Chip::update_output() {
  Word word = read_word(edge_, dqm_history_[2], true);
  drive_    = word.lanes;
  if (word.lanes) dq_out_ = word.value;
  schedule_drives(read_word(edge_ + 1, dqm_history_[1], false));
}

// A part whose access time is not above its output hold goes from one word
// straight to the next
void Chip::schedule_drives(const Word& next) {
  const double hold_at   = now_ns_ + timing.output_hold_ns;
  const double access_at = now_ns_ + std::max(timing.access_ns, timing.output_hold_ns);
  const bool   direct    = timing.access_ns <= timing.output_hold_ns;
  if (next.lanes) {
    if (!direct) {
      uint8_t  lanes = held_.lanes ? held_.lanes : next.lanes;
      uint32_t value = held_.lanes ? ~held_.value : ~next.value;
      drives.push_back({hold_at, lanes, value, false});
    }
    drives.push_back({access_at, next.lanes, next.value, true});
  } else if (held_.lanes) {
    double release_at = now_ns_ + std::max(timing.high_z_ns, timing.output_hold_ns);
    if (release_at > hold_at) drives.push_back({hold_at, held_.lanes, ~held_.value, false});
    drives.push_back({release_at, 0, 0, false});
  }
  held_ = next;
}

void Chip::check_refresh() {
  if (init_ != Init::done) return;
  int64_t earned = static_cast<int64_t>(std::floor((now_ns_ - init_done_ns_) / kRefreshIntervalNs));
  int64_t debt   = earned - static_cast<int64_t>(service_refreshes_);

  // Credit from refreshes given early is kept only up to the limit
  if (debt < -refresh_debt_limit) service_refreshes_ = earned + refresh_debt_limit;
  if (debt > refresh_debt_peak) {
    refresh_debt_peak = static_cast<int>(debt);
    if (debt == refresh_debt_limit + 1)
      violation("refresh: " + std::to_string(debt) + " refreshes owed, more than " +
                std::to_string(refresh_debt_limit));
  }
}

}  // namespace sdram
