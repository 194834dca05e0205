// ----------------------------------------------------------------------------
// sdram_chip.cpp: 64 MB x32 SDR SDRAM with protocol checks
// ----------------------------------------------------------------------------
#include "sdram_chip.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <limits>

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
// Reports
// ----------------------------------------------------------------------------

void Chip::violation(const std::string& text) {
  ++violation_count;
  if (violations.size() < kViolationsKept) {
    char stamp[64];
    std::snprintf(stamp, sizeof stamp, "SDRAM at %.3f us, edge %lld: ", now_ns_ / 1000,
                  static_cast<long long>(edge_));
    violations.push_back(stamp + text);
  }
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
}

void Chip::edge(const Pins& pins, double now_ns) {
  ++edge_;
  now_ns_ = now_ns;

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

  write_beat(pins);
  if (pins.cke && cke_previous_) check_refresh();
  update_output();
  cke_previous_ = pins.cke;
}

void Chip::bus_seen(uint32_t value) {
  uint32_t mask = 0;
  for (int byte = 0; byte < 4; ++byte)
    if (drive_ >> byte & 1) mask |= 0xFFu << (8 * byte);
  if ((value ^ dq_out_) & mask) {
    char text[96];
    std::snprintf(text, sizeof text, "DQ contention, chip drove %08X and the bus read %08X", dq_out_, value);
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

void Chip::write_beat(const Pins& pins) {
  if (!write_.active) return;
  if (edge_ >= write_.end_edge) {
    write_.active = false;
    return;
  }
  if (edge_ < write_.first_edge) return;

  Bank& bank   = banks_[write_.bank];
  int   column = burst_column(write_, edge_ - write_.first_edge);
  Row&  row    = row_storage(write_.bank, write_.row);
  for (int byte = 0; byte < 4; ++byte) {
    if (pins.dqm >> byte & 1) continue;
    uint32_t mask   = 0xFFu << (8 * byte);
    row.data[column] = (row.data[column] & ~mask) | (pins.dq & mask);
    row.written[column] |= 1 << byte;
  }
  bank.last_write_ns = now_ns_;
  ++words_written;
}

// Read data of edge d are valid from kAccessNs after edge d - 1 to
// kOutputHoldNs after edge d, shifted by the board's round trip. The FPGA
// samples DQ half a cycle after each edge of sdram_clk, and at 7.5 ns for
// any round trip from 1.1 to 5.8 ns only the sample half a cycle after edge d
// falls in that window. The model therefore drives the data of edge d from
// edge d to edge d + 1.
const Chip::Burst* Chip::read_beat(int64_t data_edge) {
  reads_.erase(std::remove_if(reads_.begin(), reads_.end(),
                              [data_edge](const Burst& burst) { return data_edge >= burst.end_edge; }),
               reads_.end());
  for (auto burst = reads_.rbegin(); burst != reads_.rend(); ++burst)
    if (data_edge >= burst->first_edge) return &*burst;
  return nullptr;
}

void Chip::update_output() {
  drive_             = 0;
  const Burst* burst = read_beat(edge_);
  if (!burst) return;

  // DQM masks read data two edges later
  drive_ = ~dqm_history_[2] & 0xF;
  if (!drive_) return;

  int      column = burst_column(*burst, edge_ - burst->first_edge);
  uint32_t value  = kUnwrittenWord;
  if (!peek(burst->bank, burst->row, column, &value)) {
    value = kUnwrittenWord;
    ++uninitialized_reads;
  }
  dq_out_ = value;
  ++words_read;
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
