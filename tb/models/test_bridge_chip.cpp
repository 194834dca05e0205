// ----------------------------------------------------------------------------
// test_bridge_chip.cpp: data line faults of the bridge chip model
// ----------------------------------------------------------------------------
#include <cstdio>
#include <stdexcept>
#include <string>
#include <vector>

#include "bridge_chip.h"
#include "unit_check.h"

namespace {

using unit_check::expect;

// Words through the chip with the given faults: the FPGA writes one word to
// the host, and the host sends one word that the FPGA sees on the bus
struct Crossing {
  uint32_t to_host = 0;
  uint32_t to_fpga = 0;
};

Crossing cross(const std::vector<std::string>& faults, uint32_t from_fpga, uint32_t from_host) {
  BridgeChip::Config config;
  for (const std::string& text : faults) config.faults.push_back(BridgeChip::parse_fault(text));
  BridgeChip         chip(config, 1);
  BridgeChip::Inputs idle;
  for (int cycle = 0; cycle < 4; ++cycle) chip.edge(idle);

  BridgeChip::Inputs write = idle;
  write.wr_n               = false;
  write.data               = from_fpga;
  chip.edge(write);
  chip.host_to_chip.push_back(from_host);

  Crossing result;
  for (int cycle = 0; cycle < 64 && (chip.chip_to_host.empty() || chip.rxf_n()); ++cycle) chip.edge(idle);
  result.to_host = chip.chip_to_host.empty() ? 0xDEADDEADu : chip.chip_to_host.front();
  result.to_fpga = chip.rxf_n() ? 0xDEADDEADu : chip.read_data();
  return result;
}

}  // namespace

int main() {
  Crossing clean = cross({}, 0x12345678, 0x9ABCDEF0);
  expect(clean.to_host == 0x12345678 && clean.to_fpga == 0x9ABCDEF0, "words changed with no fault");

  // Stuck lines
  Crossing high = cross({"stuck:5:1"}, 0, 0);
  expect(high.to_host == 0x20 && high.to_fpga == 0x20, "stuck:5:1 does not hold D5 high both ways");
  Crossing low = cross({"stuck:31:0:fpga_to_host"}, 0xFFFFFFFF, 0xFFFFFFFF);
  expect(low.to_host == 0x7FFFFFFF && low.to_fpga == 0xFFFFFFFF, "stuck:31:0:fpga_to_host not in that direction only");
  Crossing inward = cross({"stuck:0:1:host_to_fpga"}, 0, 0);
  expect(inward.to_host == 0 && inward.to_fpga == 1, "stuck:0:1:host_to_fpga not in that direction only");

  // Crossed lines
  Crossing swapped = cross({"swap:0:9"}, 0x001, 0x200);
  expect(swapped.to_host == 0x200 && swapped.to_fpga == 0x001, "swap:0:9 does not cross D0 and D9 both ways");
  Crossing outward = cross({"swap:3:4:fpga_to_host"}, 0x08, 0x08);
  expect(outward.to_host == 0x10 && outward.to_fpga == 0x08, "swap:3:4:fpga_to_host not in that direction only");
  Crossing both = cross({"swap:1:2", "stuck:7:1"}, 0x02, 0x04);
  expect(both.to_host == 0x84 && both.to_fpga == 0x82, "a swap and a stuck line together not both applied");

  // Parser
  for (const char* text : {"stuck:12:0", "swap:1:30", "stuck:3:1:host_to_fpga", "swap:2:5:fpga_to_host"})
    expect(BridgeChip::fault_text(BridgeChip::parse_fault(text)) == text,
           std::string("fault ") + text + " does not read back");
  for (const char* text : {"stuck:32:0", "stuck:1:2", "swap:4:4", "swap:1", "stuck:1:0:sideways", "open:1:0",
                           "stuck:-1:0", "swap:1:2:fpga_to_host:x", ""}) {
    bool refused = false;
    try {
      BridgeChip::parse_fault(text);
    } catch (const std::invalid_argument&) {
      refused = true;
    }
    expect(refused, std::string("fault '") + text + "' taken");
  }

  return unit_check::summary();
}
