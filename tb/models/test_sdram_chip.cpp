// ----------------------------------------------------------------------------
// test_sdram_chip.cpp: unit test of the SDRAM chip model
// ----------------------------------------------------------------------------
#include <cstdio>
#include <functional>
#include <string>
#include <vector>

#include "sdram_chip.h"

namespace {

constexpr double kPeriodNs = 7.5;

int checks   = 0;
int failures = 0;

void expect(bool condition, const std::string& text) {
  ++checks;
  if (!condition) {
    ++failures;
    std::printf("FAIL %s\n", text.c_str());
  }
}

// ----------------------------------------------------------------------------
// Controller stand-in
// ----------------------------------------------------------------------------

class Driver {
 public:
  sdram::Chip chip;
  double      now_ns = 0;
  sdram::Pins pins;
  std::vector<uint32_t> data_seen;   // read data at each edge where the chip drove
  int64_t     edges      = 0;
  int64_t     read_edge  = -1;
  int64_t     first_data = -1;

  Driver() {
    chip.restart(0);
    pins.cke = true;
  }

  void edge() {
    now_ns += kPeriodNs;
    ++edges;
    if (!pins.cs_n && pins.ras_n && !pins.cas_n && pins.we_n) read_edge = edges;
    chip.edge(pins, now_ns);
    pins.cs_n = true;
    pins.ras_n = pins.cas_n = pins.we_n = true;
    if (chip.drive()) {
      if (first_data < 0) first_data = edges;
      data_seen.push_back(chip.dq());
    }
  }

  void idle(int cycles) {
    for (int cycle = 0; cycle < cycles; ++cycle) edge();
  }

  void command(bool ras, bool cas, bool we, int bank, int address) {
    pins.cs_n  = false;
    pins.ras_n = !ras;
    pins.cas_n = !cas;
    pins.we_n  = !we;
    pins.ba    = static_cast<uint8_t>(bank);
    pins.a     = static_cast<uint16_t>(address);
    edge();
  }

  void active(int bank, int row) { command(true, false, false, bank, row); }
  void read(int bank, int column) { command(false, true, false, bank, column); }
  void precharge(int bank) { command(true, false, true, bank, 0); }
  void precharge_all() { command(true, false, true, 0, 1 << 10); }
  void refresh() { command(true, true, false, 0, 0); }
  void mode(int value) { command(true, true, true, 0, value); }

  void write(int bank, int column, const std::vector<uint32_t>& words) {
    pins.dq = words[0];
    command(false, true, true, bank, column);
    for (size_t index = 1; index < words.size(); ++index) {
      pins.dq = words[index];
      edge();
    }
  }

  // Power-up wait, PRECHARGE ALL, two AUTO REFRESH, LOAD MODE: CAS latency
  // 3, sequential bursts of 4 unless given
  void initialize(int mode_value = 0x032) {
    while (now_ns < sdram::kPowerUpWaitNs + 10) edge();
    precharge_all();
    idle(2);
    refresh();
    idle(9);
    refresh();
    idle(9);
    mode(mode_value);
    idle(2);
  }
};

// ----------------------------------------------------------------------------
// Sequences
// ----------------------------------------------------------------------------

// A legal sequence: rows in two banks, a burst written and read back
void clean(Driver& driver) {
  driver.initialize();
  driver.active(0, 100);
  driver.idle(1);
  driver.active(1, 200);
  driver.idle(1);
  driver.write(0, 8, {1, 2, 3, 4});
  driver.idle(2);
  driver.read(0, 8);
  driver.idle(6);
  driver.write(1, 0, {9, 8, 7, 6});
  driver.idle(6);
  driver.precharge(0);
  driver.precharge(1);
  driver.idle(2);
  driver.refresh();
  driver.idle(9);
}

struct Planted {
  const char*                  name;
  const char*                  expected;   // text of the violation
  std::function<void(Driver&)> run;
};

const std::vector<Planted> planted = {
    {"command before initialization", "before initialization",
     [](Driver& d) { d.idle(10); d.active(0, 1); }},
    {"PRECHARGE ALL before 200 us", "200 us needed",
     [](Driver& d) { d.idle(1000); d.precharge_all(); }},
    {"LOAD MODE after one refresh", "two needed",
     [](Driver& d) {
       while (d.now_ns < sdram::kPowerUpWaitNs + 10) d.edge();
       d.precharge_all(); d.idle(2); d.refresh(); d.idle(9); d.mode(0x032);
     }},
    {"tMRD", "tMRD", [](Driver& d) {
       while (d.now_ns < sdram::kPowerUpWaitNs + 10) d.edge();
       d.precharge_all(); d.idle(2); d.refresh(); d.idle(9); d.refresh(); d.idle(9);
       d.mode(0x032); d.active(0, 1);
     }},
    {"tRCD", "tRCD", [](Driver& d) { d.initialize(); d.active(0, 5); d.read(0, 0); }},
    {"tRP", "tRP", [](Driver& d) {
       d.initialize(); d.active(0, 5); d.idle(6); d.precharge(0); d.active(0, 6);
     }},
    {"tRAS", "tRAS", [](Driver& d) { d.initialize(); d.active(0, 5); d.idle(2); d.precharge(0); }},
    {"tRC", "tRC", [](Driver& d) {
       d.initialize(); d.active(0, 5); d.idle(5); d.precharge(0); d.idle(1); d.active(0, 6);
     }},
    {"tRRD", "tRRD", [](Driver& d) { d.initialize(); d.active(0, 5); d.active(1, 5); }},
    {"tWR", "tWR", [](Driver& d) {
       d.initialize(); d.active(0, 5); d.idle(6); d.write(0, 0, {1, 2, 3, 4}); d.precharge(0);
     }},
    {"tRFC", "tRFC", [](Driver& d) { d.initialize(); d.refresh(); d.idle(3); d.active(0, 1); }},
    {"ACTIVE to an open bank", "row 5 open", [](Driver& d) {
       d.initialize(); d.active(2, 5); d.idle(9); d.active(2, 7);
     }},
    {"READ of a closed bank", "which is closed", [](Driver& d) { d.initialize(); d.read(3, 0); }},
    {"AUTO REFRESH with a bank open", "bank 1 open", [](Driver& d) {
       d.initialize(); d.active(1, 5); d.idle(9); d.refresh();
     }},
    {"refresh withheld for 64 ms", "refreshes owed", [](Driver& d) {
       d.initialize();
       while (d.now_ns < sdram::kPowerUpWaitNs + sdram::kRefreshPeriodNs + 20000) d.edge();
     }},
    {"CAS latency 2 at 133 MHz", "below 10.0 ns", [](Driver& d) {
       while (d.now_ns < sdram::kPowerUpWaitNs + 10) d.edge();
       d.precharge_all(); d.idle(2); d.refresh(); d.idle(9); d.refresh(); d.idle(9);
       d.mode(0x022); d.idle(2);
     }},
};

}  // namespace

int main() {
  // Legal sequence: no violation and the burst read back in order
  Driver good;
  clean(good);
  expect(good.chip.violation_count == 0,
         "clean sequence gave " + std::to_string(good.chip.violation_count) + " violations, first: " +
             (good.chip.violations.empty() ? std::string("none") : good.chip.violations[0]));
  expect(good.data_seen == std::vector<uint32_t>({1, 2, 3, 4}), "burst not read back as written");
  expect(good.first_data - good.read_edge == 3, "first read word driven from edge " +
                                                    std::to_string(good.first_data - good.read_edge) +
                                                    " after READ, CAS latency 3");
  expect(good.chip.uninitialized_reads == 0, "clean sequence read unwritten words");
  expect(good.chip.initializations == 1, "initialization not completed");
  uint32_t word = 0;
  expect(good.chip.peek(1, 200, 2, &word) && word == 7, "bank 1 row 200 column 2 does not hold 7");

  // Single-word reads on successive edges, each still in its CAS latency
  // when the next is given
  Driver single;
  single.initialize(0x030);
  single.active(2, 77);
  single.idle(2);
  for (uint32_t word = 0; word < 6; ++word) single.write(2, static_cast<int>(word), {100 + word});
  for (int column = 0; column < 6; ++column) single.read(2, column);
  single.idle(6);
  expect(single.chip.violation_count == 0, "single-word sequence gave a violation");
  expect(single.data_seen == std::vector<uint32_t>({100, 101, 102, 103, 104, 105}),
         "single-word reads on successive edges not all read back, " + std::to_string(single.data_seen.size()) +
             " words seen");

  // An unwritten word is reported, not failed
  Driver unwritten;
  unwritten.initialize();
  unwritten.active(0, 9);
  unwritten.idle(2);
  unwritten.read(0, 16);
  unwritten.idle(6);
  expect(unwritten.chip.uninitialized_reads == 4 && unwritten.chip.violation_count == 0,
         "unwritten burst not reported as four uninitialized reads");

  // Every planted fault is caught with its own message
  int caught = 0;
  for (const Planted& fault : planted) {
    Driver driver;
    fault.run(driver);
    bool found = false;
    for (const std::string& text : driver.chip.violations)
      found |= text.find(fault.expected) != std::string::npos;
    expect(found, std::string("planted fault not caught: ") + fault.name +
                      (driver.chip.violations.empty() ? std::string(", no violation")
                                                      : ", got " + driver.chip.violations[0]));
    caught += found;
  }

  std::printf("%d planted faults caught of %zu\n", caught, planted.size());
  std::printf("%d passed, %d failed\n", checks - failures, failures);
  return failures == 0 ? 0 : 1;
}
