// ----------------------------------------------------------------------------
// test_sdram_chip.cpp: unit test of the SDRAM chip model
// ----------------------------------------------------------------------------
#include <cstdio>
#include <functional>
#include <stdexcept>
#include <string>
#include <vector>

#include "sdram_chip.h"
#include "unit_check.h"

namespace {

constexpr double kPeriodNs = 7.5;

using unit_check::expect;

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
  double      read_ns    = 0;

  // Margins for the next edge only, and the timed output of every edge
  sdram::Margins             margins;
  std::vector<sdram::Drive>  drives;

  Driver() {
    chip.restart(0);
    pins.cke = true;
  }

  void edge() {
    now_ns += kPeriodNs;
    ++edges;
    if (!pins.cs_n && pins.ras_n && !pins.cas_n && pins.we_n) {
      read_edge = edges;
      read_ns   = now_ns;
    }
    chip.edge(pins, now_ns, margins);
    margins = sdram::Margins();
    drives.insert(drives.end(), chip.drives.begin(), chip.drives.end());
    chip.drives.clear();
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


// ----------------------------------------------------------------------------
// Timed output, input timing and faults
// ----------------------------------------------------------------------------

// DQ output at a time, from the timed changes
sdram::Drive output_at(const std::vector<sdram::Drive>& drives, double at_ns) {
  sdram::Drive state;
  for (const sdram::Drive& drive : drives)
    if (drive.at_ns <= at_ns) state = drive;
  return state;
}

// Four words written and read back in one burst
void burst_read(Driver& driver, const std::vector<uint32_t>& words) {
  driver.initialize();
  driver.active(0, 100);
  driver.idle(2);
  driver.write(0, 8, words);
  driver.idle(2);
  driver.read(0, 8);
  driver.idle(8);
}

// Word k is valid from access time after edge READ + 2 + k to output hold
// after the edge that follows, and neither word is on DQ in between
void read_window() {
  const std::vector<uint32_t> words = {0x11111111, 0x22222222, 0x33333333, 0x44444444};
  Driver driver;
  burst_read(driver, words);
  const sdram::Timing& timing = driver.chip.timing;
  const double         small  = 0.01;
  bool                 inside = true, outside = true;
  for (size_t beat = 0; beat < words.size(); ++beat) {
    double access = driver.read_ns + (2 + beat) * kPeriodNs + timing.access_ns;
    double hold   = driver.read_ns + (3 + beat) * kPeriodNs + timing.output_hold_ns;
    for (double at : {access + small, (access + hold) / 2, hold - small}) {
      sdram::Drive state = output_at(driver.drives, at);
      inside &= state.word && state.lanes == 0xF && state.value == words[beat];
    }
    for (double at : {access - small, hold + small}) {
      sdram::Drive state = output_at(driver.drives, at);
      outside &= !state.word && state.value != words[beat];
    }
  }
  double release = driver.read_ns + 6 * kPeriodNs + timing.high_z_ns;
  expect(inside, "read burst not driven over its whole window from tAC to tOH");
  expect(outside, "read word driven outside its window");
  expect(output_at(driver.drives, release + small).lanes == 0 && output_at(driver.drives, release - small).lanes,
         "DQ not released at tHZ after the last data edge");
  expect(driver.data_seen == words, "cycle view of the burst changed by the timed output");

  // A part whose access time equals its output hold goes from word to word
  Driver fast;
  fast.chip.timing.access_ns = fast.chip.timing.output_hold_ns;
  burst_read(fast, words);
  bool direct = true;
  for (size_t beat = 0; beat < words.size(); ++beat) {
    double hold = fast.read_ns + (3 + beat) * kPeriodNs + fast.chip.timing.output_hold_ns;
    direct &= output_at(fast.drives, hold - small).value == words[beat];
    if (beat + 1 < words.size()) direct &= output_at(fast.drives, hold + small).value == words[beat + 1];
  }
  expect(direct, "part with tAC equal to tOH does not switch straight from word to word");
}

bool reported(const Driver& driver, const std::string& text) {
  for (const std::string& violation : driver.chip.violations)
    if (violation.find(text) != std::string::npos) return true;
  return false;
}

// A command whose control pins changed 1.0 ns before the edge, against tIS 1.5 ns
void setup_violation() {
  Driver normal;
  normal.initialize();
  normal.margins.control_before_ns = 1.0;
  normal.active(0, 100);
  expect(normal.chip.setup_hold_violations == 1 && reported(normal, "control pins changed 1.000 ns before"),
         "control setup violation not reported in normal mode");

  Driver address;
  address.initialize();
  address.margins.address_after_ns = 0.5;
  address.active(0, 100);
  expect(reported(address, "address pins changed"), "address hold violation not reported in normal mode");

  Driver data;
  data.initialize();
  data.active(0, 100);
  data.idle(2);
  data.margins.data_before_ns = 1.2;
  data.write(0, 0, {1, 2, 3, 4});
  expect(reported(data, "write data pins changed 1.200 ns before"), "write data setup violation not reported");

  // Sweep mode: the ACTIVE is lost, so the READ finds its bank closed, which
  // is counted and not reported
  Driver sweep;
  sweep.chip.sweep = true;
  sweep.initialize();
  sweep.margins.control_before_ns = 1.0;
  sweep.active(0, 100);
  sweep.idle(2);
  sweep.read(0, 0);
  sweep.idle(4);
  expect(sweep.chip.violation_count == 0, "sweep mode reported " + std::to_string(sweep.chip.violation_count) +
                                              " violations, first: " +
                                              (sweep.chip.violations.empty() ? "none" : sweep.chip.violations[0]));
  expect(sweep.chip.setup_hold_violations == 1 && sweep.chip.corrupted_inputs == 1,
         "sweep mode did not count the setup violation as one corrupted input");
  expect(sweep.chip.violations_after_upset >= 1, "READ of the bank whose ACTIVE was lost not counted");

  // Sweep mode write data are stored inverted
  Driver flipped;
  flipped.chip.sweep = true;
  flipped.initialize(0x030);
  flipped.active(1, 7);
  flipped.idle(2);
  flipped.margins.data_after_ns = 0.3;
  flipped.write(1, 5, {0x12345678});
  flipped.idle(2);
  uint32_t word = 0;
  expect(flipped.chip.peek(1, 7, 5, &word) && word == ~0x12345678u,
         "write data with a hold violation not stored inverted in sweep mode");

  // After a restart the chip reports again
  flipped.chip.restart(flipped.now_ns);
  flipped.chip.report("after restart");
  expect(flipped.chip.violation_count == 1, "restart did not end the counting of consequences");
}

uint32_t read_single(Driver& driver, int bank, int row, int column) {
  driver.active(bank, row);
  driver.idle(2);
  driver.data_seen.clear();
  driver.read(bank, column);
  driver.idle(4);
  driver.precharge(bank);
  driver.idle(3);
  return driver.data_seen.empty() ? 0xDEADDEADu : driver.data_seen[0];
}

void write_single(Driver& driver, int bank, int row, int column, uint32_t value) {
  driver.active(bank, row);
  driver.idle(2);
  driver.write(bank, column, {value});
  driver.idle(3);
  driver.precharge(bank);
  driver.idle(3);
}

void faults() {
  Driver stuck;
  stuck.chip.faults.push_back(sdram::parse_fault("stuck_dq:3:1"));
  stuck.initialize(0x030);
  write_single(stuck, 0, 1, 0, 0x00000000);
  write_single(stuck, 0, 1, 1, 0xFFFFFFFF);
  expect(read_single(stuck, 0, 1, 0) == 0x00000008 && read_single(stuck, 0, 1, 1) == 0xFFFFFFFF,
         "stuck_dq:3:1 does not hold DQ3 high");

  Driver low;
  low.chip.faults.push_back(sdram::parse_fault("stuck_dq:31:0"));
  low.initialize(0x030);
  write_single(low, 2, 9, 4, 0xFFFFFFFF);
  expect(read_single(low, 2, 9, 4) == 0x7FFFFFFF, "stuck_dq:31:0 does not hold DQ31 low");

  // Rows 4096 apart alias with A12 tied low
  Driver tied;
  tied.chip.faults.push_back(sdram::parse_fault("tied_address:12:0"));
  tied.initialize(0x030);
  write_single(tied, 1, 4096 + 7, 3, 0xAAAA0001);
  expect(read_single(tied, 1, 7, 3) == 0xAAAA0001, "tied_address:12:0 does not alias row 4103 onto row 7");

  // With A0 tied high a burst of two given column 2 starts at column 3. The
  // mode register takes A0 too, so the burst length code 1 is used.
  Driver column;
  column.chip.faults.push_back(sdram::parse_fault("tied_address:0:1"));
  column.initialize(0x031);
  column.active(0, 3);
  column.idle(2);
  column.write(0, 2, {5, 6});
  column.idle(4);
  uint32_t second = 0, third = 0;
  expect(column.chip.peek(0, 3, 2, &second) && column.chip.peek(0, 3, 3, &third) && second == 6 && third == 5,
         "tied_address:0:1 does not move column 2 onto column 3");

  // Bank 2 lands in bank 0 with BA1 tied low
  Driver bank;
  bank.chip.faults.push_back(sdram::parse_fault("bank_address:1:0"));
  bank.initialize(0x030);
  write_single(bank, 2, 5, 0, 0x55AA55AA);
  expect(read_single(bank, 0, 5, 0) == 0x55AA55AA, "bank_address:1:0 does not alias bank 2 onto bank 0");
  expect(bank.chip.violation_count == 0, "bank fault run gave a violation");

  // Parser
  for (const char* text : {"stuck_dq:7:0", "tied_address:12:1", "bank_address:0:1"})
    expect(sdram::fault_text(sdram::parse_fault(text)) == text, std::string("fault ") + text + " does not read back");
  for (const char* text : {"stuck_dq:32:1", "stuck_dq:1:2", "tied_address:13:0", "bank_address:2:0", "tied_address:3",
                           "flipped_dq:1:1", "stuck_dq:x:1", ""}) {
    bool refused = false;
    try {
      sdram::parse_fault(text);
    } catch (const std::invalid_argument&) {
      refused = true;
    }
    expect(refused, std::string("fault '") + text + "' taken");
  }
}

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

  read_window();
  setup_violation();
  faults();

  return unit_check::summary();
}
