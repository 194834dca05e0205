// ----------------------------------------------------------------------------
// bridge_chip.cpp: 245-style synchronous FIFO bridge chip model
// ----------------------------------------------------------------------------
#include "bridge_chip.h"

#include <cstdio>

namespace {
constexpr uint32_t kIdleBus = 0xBAADF00Du;
}

BridgeChip::BridgeChip(const Config& config, uint64_t seed) : config_(config), random_(seed) {}

uint32_t BridgeChip::read_data() const {
  if (!rxf_n_ && !rx_buffer_.empty()) return rx_buffer_.front();
  return kIdleBus;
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
      tx_buffer_.push_back(in.data);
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
