// ----------------------------------------------------------------------------
// bridge_chip.cpp: 245-style synchronous FIFO bridge chip model
// ----------------------------------------------------------------------------
#include "bridge_chip.h"

#include <cstdio>
#include <cstdlib>
#include <stdexcept>

namespace {
constexpr uint32_t kIdleBus = 0xBAADF00Du;
}

BridgeChip::BridgeChip(const Config& config, uint64_t seed) : config_(config), random_(seed) {}

uint32_t BridgeChip::read_data() const {
  if (!rxf_n_ && !rx_buffer_.empty()) return faulted(rx_buffer_.front(), Fault::Direction::host_to_fpga);
  return faulted(kIdleBus, Fault::Direction::host_to_fpga);
}

// ----------------------------------------------------------------------------
// Data line faults
// ----------------------------------------------------------------------------

BridgeChip::Fault BridgeChip::parse_fault(const std::string& text) {
  std::vector<std::string> fields;
  for (size_t start = 0;;) {
    size_t end = text.find(':', start);
    fields.push_back(text.substr(start, end == std::string::npos ? std::string::npos : end - start));
    if (end == std::string::npos) break;
    start = end + 1;
  }
  auto fail = [&](const std::string& why) {
    throw std::invalid_argument("bridge fault '" + text + "': " + why);
  };
  auto line = [&](const std::string& field) {
    char* end   = nullptr;
    long  value = std::strtol(field.c_str(), &end, 10);
    if (field.empty() || *end || value < 0 || value > 31) fail("a data line is 0 to 31");
    return static_cast<int>(value);
  };

  Fault fault;
  if (fields.size() < 3 || fields.size() > 4) fail("not stuck:BIT:LEVEL or swap:BIT:BIT with an optional direction");
  if (fields[0] == "stuck") {
    fault.kind = Fault::Kind::stuck;
    fault.bit  = line(fields[1]);
    if (fields[2] != "0" && fields[2] != "1") fail("level must be 0 or 1");
    fault.level = fields[2] == "1";
  } else if (fields[0] == "swap") {
    fault.kind  = Fault::Kind::swap;
    fault.bit   = line(fields[1]);
    fault.other = line(fields[2]);
    if (fault.bit == fault.other) fail("a swap needs two different lines");
  } else {
    fail("kind must be stuck or swap");
  }
  if (fields.size() == 4) {
    if (fields[3] == "fpga_to_host")
      fault.direction = Fault::Direction::fpga_to_host;
    else if (fields[3] == "host_to_fpga")
      fault.direction = Fault::Direction::host_to_fpga;
    else
      fail("direction must be fpga_to_host or host_to_fpga");
  }
  return fault;
}

std::string BridgeChip::fault_text(const Fault& fault) {
  std::string text = fault.kind == Fault::Kind::stuck
                         ? "stuck:" + std::to_string(fault.bit) + ":" + (fault.level ? "1" : "0")
                         : "swap:" + std::to_string(fault.bit) + ":" + std::to_string(fault.other);
  if (fault.direction == Fault::Direction::fpga_to_host) text += ":fpga_to_host";
  if (fault.direction == Fault::Direction::host_to_fpga) text += ":host_to_fpga";
  return text;
}

uint32_t BridgeChip::faulted(uint32_t data, Fault::Direction direction) const {
  for (const Fault& fault : config_.faults) {
    if (fault.direction != Fault::Direction::both && fault.direction != direction) continue;
    uint32_t bit = 1u << fault.bit;
    if (fault.kind == Fault::Kind::stuck) {
      data = fault.level ? data | bit : data & ~bit;
    } else {
      uint32_t other = 1u << fault.other;
      bool     first = data & bit;
      bool     second = data & other;
      data = (data & ~(bit | other)) | (first ? other : 0) | (second ? bit : 0);
    }
  }
  return data;
}

void BridgeChip::purge() {
  words_purged += rx_buffer_.size() + tx_buffer_.size();
  rx_buffer_.clear();
  tx_buffer_.clear();
}

// The specification resets the chip to empty it, so the model takes RESET_N as
// clearing the receive FIFO as well. Until then the rest of a packet cut by a
// link loss stays in the buffer, because the chip does not see the loss.
void BridgeChip::reset_pin(bool low) {
  if (!low) return;
  if (!in_reset) {
    ++resets;
    rx_at_reset.assign(rx_buffer_.begin(), rx_buffer_.end());
    received_at_reset = words_received;
  }
  in_reset    = true;
  reset_left_ = config_.reset_hold;
  purge();
  rxf_n_ = true;
  txe_n_ = true;
}

void BridgeChip::violation(const std::string& text) {
  if (violations.size() < 16) {
    char prefix[48];
    std::snprintf(prefix, sizeof prefix, "edge %llu: ", static_cast<unsigned long long>(edges));
    violations.push_back(prefix + text);
  }
}

bool BridgeChip::service_step(Service& service) {
  if (service.left <= 0) {
    service.in_gap = !service.in_gap;
    int low        = service.in_gap ? config_.gap_min : config_.burst_min;
    int high       = service.in_gap ? config_.gap_max : config_.burst_max;
    service.left   = std::uniform_int_distribution<int>(low, high)(random_);
  }
  --service.left;
  return !service.in_gap;
}

void BridgeChip::edge(const Inputs& in) {
  ++edges;
  bool old_rxf_n = rxf_n_;
  bool old_txe_n = txe_n_;

  // Chip reset from the FPGA
  if (!in.reset_n) {
    reset_pin(true);
    last_oe_n_ = in.oe_n;
    return;
  }
  in_reset = false;

  // Bus rules
  if (!in.wr_n && !in.oe_n) violation("WR_N and OE_N asserted together");
  if (!in.rd_n && (in.oe_n || last_oe_n_)) violation("RD_N asserted without OE_N a cycle earlier");
  if (!in.wr_n && in.be != 0xF) violation("partial byte enables on a write");
  last_oe_n_ = in.oe_n;

  if (reset_left_ > 0) {
    --reset_left_;
    if (!in.wr_n) ++words_lost;
    return;
  }

  // FPGA side
  if (!in.rd_n && !in.oe_n && !rxf_n_) {
    rx_buffer_.pop_front();
    ++words_read;
  }
  if (!in.wr_n) {
    if (!txe_n_) {
      tx_buffer_.push_back(faulted(in.data, Fault::Direction::fpga_to_host));
      ++words_written;
    } else {
      ++words_lost;
    }
  }

  // USB side
  if (service_step(rx_service_) && host_writes && !host_to_chip.empty() &&
      rx_buffer_.size() < config_.rx_capacity) {
    rx_buffer_.push_back(host_to_chip.front());
    host_to_chip.pop_front();
    ++words_received;
  }
  if (service_step(tx_service_) && host_reads && !tx_buffer_.empty()) {
    chip_to_host.push_back(tx_buffer_.front());
    tx_buffer_.pop_front();
  }

  // Flags for the next edge. Under stall the chip also withholds ready data
  // for a few cycles at random, as at a USB packet boundary.
  if (config_.stall) {
    if (rx_hold_ > 0)
      --rx_hold_;
    else if (std::uniform_int_distribution<int>(0, 31)(random_) == 0)
      rx_hold_ = std::uniform_int_distribution<int>(1, 6)(random_);
  } else {
    rx_hold_ = 0;
  }
  rxf_n_ = rx_buffer_.empty() || rx_hold_ > 0;
  // Once TXE_N rises it stays high for two cycles, which the bridge relies on
  bool full = tx_buffer_.size() >= config_.tx_capacity;
  if (!old_txe_n && full) txe_high_left_ = 2;
  txe_n_ = full || txe_high_left_ > 0;
  if (txe_high_left_ > 0) --txe_high_left_;
  if (rxf_n_ != old_rxf_n) ++rxf_toggles;
  if (txe_n_ != old_txe_n) ++txe_toggles;
}
