// ----------------------------------------------------------------------------
// dunbar_host.cpp: command-line session on the host library
// ----------------------------------------------------------------------------
#include <unistd.h>

#include <algorithm>
#include <cctype>
#include <cerrno>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <functional>
#include <memory>
#include <optional>
#include <string>
#include <vector>

#include "map_file.h"
#include "model_transport.h"
#include "pose_file.h"
#include "session.h"
#include "sim_transport.h"
#include "trace_records.h"

using namespace dunbar::host;
namespace tools = dunbar::tools;

namespace {

const char USAGE[] =
    "usage: dunbar-host TRANSPORT [OPTION...] COMMAND...\n"
    "\n"
    "Transport, exactly one:\n"
    "  --model                  bit-exact model in this process (no trace contents)\n"
    "  --connect SOCKET         RTL top level already serving (Vtb_top --serve SOCKET)\n"
    "  --serve BINARY           start BINARY --serve for this session and stop it after\n"
    "\n"
    "Options:\n"
    "  --socket PATH            socket of --serve (/tmp/dunbar-host-PID.sock)\n"
    "  --seed N                 simulation seed of --serve (1)\n"
    "  --timeout US             link time without an answer before a forced link loss (2000)\n"
    "  --margin LINK=VALUE      LINK_MARGIN written at session start, others 0xC00\n"
    "\n"
    "Commands, run in order in one session:\n"
    "  reg read REG             REG is an address or a register name (TRACE_STATUS)\n"
    "  reg write REG VALUE\n"
    "  margin LINK VALUE        LINK_MARGIN0 to 7, 12 bits\n"
    "  margins                  read every LINK_MARGIN from the chip\n"
    "  map FILE                 load and commit a map file\n"
    "  poses IN_FILE OUT_FILE   check a pose file, write sequence and result words\n"
    "  trace arm [control=V] [pattern=V] [mask=V] [sequence=V] [post=N]\n"
    "                           arm a capture (control 0x180, post 1024, others 0)\n"
    "  trace fire               register trigger\n"
    "  trace stop\n"
    "  trace status\n"
    "  trace read FILE [first=ADDR] [count=N]\n"
    "                           wait for a stopped capture and read it to a record file\n"
    "                           (every record written, or count records before the\n"
    "                           write address)\n"
    "  trace expect FILE [first=ADDR] [count=N]\n"
    "                           RTL transport: what the testbench's trace probe expects\n"
    "                           the same read to give\n"
    "  wait US                  RTL transport: run the simulation\n"
    "  pin LEVEL                RTL transport: level of the trigger input\n"
    "  shell                    print every register of the shell block\n"
    "  link-test [count=N] [seed=S]\n"
    "                           ECHO of walking ones, walking zeros and N pseudo-random\n"
    "                           packets of 64 words (256, seed 1), failing bits as a mask\n"
    "  memtest [--start A] [--count N] [--pattern address|random|walking] [--seed S]\n"
    "                           run the SDRAM memory test and print its registers\n"
    "  sweep [--start A] [--count N] [--set]\n"
    "                           memory test at every SDRAM_PHASE step 0 to 39 (4,096\n"
    "                           words from 0 by default), the centre of the longest\n"
    "                           passing run, set with --set\n"
    "  stats                    recoveries of the session so far\n"
    "  shutdown                 RTL transport, last command: end the simulation and its\n"
    "                           end-of-run checks\n"
    "\n"
    "Numbers are decimal or 0x hex. Exit status 1 on an error of the session,\n"
    "2 on a usage error.\n";

struct UsageError : std::runtime_error {
  using std::runtime_error::runtime_error;
};

// ----------------------------------------------------------------------------
// Numbers and registers
// ----------------------------------------------------------------------------

struct RegisterName {
  const char* name;
  uint32_t    address;
};

const RegisterName REGISTERS[] = {
    {"ID", 0x000},                 {"VERSION", 0x001},           {"STATUS", 0x002},
    {"CONTROL", 0x003},            {"PACKET_TIMEOUT", 0x004},    {"DRAIN_TIMEOUT", 0x005},
    {"MAP_INV_PITCH", 0x006},      {"MAP_ORIGIN_X", 0x007},      {"MAP_ORIGIN_Y", 0x008},
    {"MAP_ORIGIN_Z", 0x009},       {"BANK_CORRECTED", 0x00A},    {"BANK_UNCORRECTABLE", 0x00B},
    {"BANK_LAST_FAIL", 0x00C},     {"NODE_CORRECTED", 0x00D},    {"NODE_UNCORRECTABLE", 0x00E},
    {"NODE_LAST_FAIL", 0x00F},     {"POSES_DONE", 0x010},        {"RESULTS_WRITTEN", 0x011},
    {"LINK_LOSSES", 0x012},        {"RESULTS_DROPPED", 0x013},   {"PACKETS_DROPPED", 0x014},
    {"INJECT", 0x015},             {"BRICKS_LOADED", 0x016},     {"NODES_LOADED", 0x017},
    {"LINK_MARGIN0", 0x018},       {"LINK_MARGIN1", 0x019},      {"LINK_MARGIN2", 0x01A},
    {"LINK_MARGIN3", 0x01B},       {"LINK_MARGIN4", 0x01C},      {"LINK_MARGIN5", 0x01D},
    {"LINK_MARGIN6", 0x01E},       {"LINK_MARGIN7", 0x01F},      {"TRACE_CONTROL", 0x020},
    {"TRACE_STATUS", 0x021},       {"TRACE_PATTERN", 0x022},     {"TRACE_MASK", 0x023},
    {"TRACE_SEQUENCE", 0x024},     {"TRACE_POST_COUNT", 0x025},  {"TRACE_TRIGGER_ADDR", 0x026},
    {"TRACE_WRITE_ADDR", 0x027},   {"TRACE_DROPPED", 0x028},
};

uint64_t parse_number(const std::string& text, const std::string& what, uint64_t limit) {
  char* end = nullptr;
  errno     = 0;
  const unsigned long long value = std::strtoull(text.c_str(), &end, 0);
  if (text.empty() || text[0] == '-' || *end || errno || value > limit)
    throw UsageError(what + " \"" + text + "\" is not a number from 0 to " + std::to_string(limit));
  return value;
}

uint32_t parse_register(const std::string& text) {
  std::string upper = text;
  std::transform(upper.begin(), upper.end(), upper.begin(), [](unsigned char c) { return std::toupper(c); });
  for (const RegisterName& entry : REGISTERS)
    if (upper == entry.name) return entry.address;
  for (const ShellRegister& entry : shell_registers())
    if (upper == entry.name) return entry.address;
  if (text.empty() || !std::isdigit(static_cast<unsigned char>(text[0])))
    throw UsageError("unknown register " + text);
  return uint32_t(parse_number(text, "register address", 0xFFFFFFFF));
}

std::string register_label(uint32_t address) {
  char text[48];
  std::snprintf(text, sizeof text, "0x%03x", address);
  std::string label = text;
  for (const RegisterName& entry : REGISTERS)
    if (entry.address == address) label += std::string(" ") + entry.name;
  if (const ShellRegister* shell = find_shell_register(address)) label += std::string(" ") + shell->name;
  return label;
}

std::string hex(uint32_t value, int digits = 8) {
  char text[16];
  std::snprintf(text, sizeof text, "0x%0*x", digits, value);
  return text;
}

// ----------------------------------------------------------------------------
// Commands
// ----------------------------------------------------------------------------

struct Context {
  Session&      session;
  Transport&    transport;
  SimTransport* simulation;
};

struct Command {
  std::string                   text;
  std::function<void(Context&)> run;
};

class Arguments {
 public:
  Arguments(int argc, char** argv, int first) : argv_(argv + first, argv + argc) {}

  bool        done() const { return next_ >= argv_.size(); }
  std::string peek() const { return done() ? "" : argv_[next_]; }
  std::string take(const std::string& what) {
    if (done()) throw UsageError("missing " + what);
    return argv_[next_++];
  }

  // KEY=VALUE options that follow a command
  bool take_option(std::string& key, std::string& value) {
    const size_t equals = peek().find('=');
    if (equals == std::string::npos) return false;
    key   = argv_[next_].substr(0, equals);
    value = argv_[next_++].substr(equals + 1);
    return true;
  }

 private:
  std::vector<std::string> argv_;
  size_t                   next_ = 0;
};

SimTransport& simulation_only(Context& context) {
  if (!context.simulation) throw Error("needs the RTL transport (--connect or --serve)");
  return *context.simulation;
}

const char* const STATE_NAMES[] = {"idle", "armed", "triggered", "stopped"};
const char* const SOURCE_NAMES[] = {"pattern", "sequence", "pin", "register"};

void print_status(const TraceStatus& status) {
  std::string sources;
  for (int source = 0; source < 4; ++source)
    if (status.raw >> (4 + source) & 1) sources += std::string(sources.empty() ? "" : "+") + SOURCE_NAMES[source];
  std::printf("trace %s, trigger %s%s%s, write address %s, dropped %u, wrapped %s\n", STATE_NAMES[status.state & 3],
              status.trigger_valid ? hex(status.trigger_address, 6).c_str() : "not valid",
              sources.empty() ? "" : " by ", sources.c_str(), hex(status.write_address, 6).c_str(), status.dropped,
              (status.raw & 4) ? "yes" : "no");
}

// A stop or the last post-trigger record leaves the capture stopped only once
// every record has reached the SDRAM, so the status is polled.
TraceStatus wait_for_stop(Context& context) {
  constexpr int POLLS = 200;
  TraceStatus   status{};
  for (int poll = 0; poll < POLLS; ++poll) {
    status = context.session.trace_status();
    if (status.state == 3 || status.state == 0) break;
    if (context.simulation) context.simulation->run_us(20);
  }
  return status;
}

// The chip ignores an arm while its SDRAM side is not up, which lasts about
// 200 us after power-up, so the arm is repeated until the capture leaves idle.
void arm(Context& context, const TraceSetup& setup) {
  constexpr int ATTEMPTS = 50;
  context.session.trace_arm(setup);
  if (!context.transport.trace_contents()) return;

  for (int attempt = 1; context.session.trace_status().state == 0; ++attempt) {
    if (attempt == ATTEMPTS) throw Error("capture stays idle after the arm, so the SDRAM side is not up");
    if (context.simulation) context.simulation->run_us(20);
    context.session.trace_arm(setup);
  }
}

// The probe's records stand in for the chip's with expected set, so that a
// readback can be compared with a plain diff.
void trace_read(Context& context, const std::string& path, std::optional<uint32_t> first,
                std::optional<uint32_t> count, bool expected) {
  if (expected) simulation_only(context);
  if (!context.transport.trace_contents()) throw Error("this transport gives no trace contents");
  const TraceStatus status = wait_for_stop(context);
  if (status.state != 3)
    throw Error(std::string("capture is ") + STATE_NAMES[status.state & 3] + ", not stopped");

  // Default range: every record written, oldest first
  const bool wrapped = status.raw & 4;
  uint32_t   records = wrapped ? tools::TRACE_RECORDS : status.write_address;
  if (count) records = *count;
  uint32_t start = wrapped ? status.write_address : 0;
  if (count && !first) start = (status.write_address - *count) & tools::TRACE_ADDRESS;
  if (first) start = *first;
  if (records == 0) throw Error("the capture holds no record");

  tools::TraceHeader header;
  header.first         = start;
  header.trigger       = context.session.read_register(reg_trace_trigger_addr);
  header.write_address = status.write_address;
  header.dropped       = status.dropped;
  std::ofstream out(path);
  tools::write_trace_header(out, header);

  // Reads of at most 4,096 records, so that a cut read is found early
  constexpr uint32_t CHUNK = 4096;
  uint32_t           done  = 0;
  while (done < records) {
    const uint32_t              size    = std::min(CHUNK, records - done);
    const uint32_t              address = (start + done) & tools::TRACE_ADDRESS;
    const std::vector<uint32_t> part    = expected ? context.simulation->expected_trace_records(address, size)
                                                   : context.session.trace_read(address, size);
    for (uint32_t record : part) tools::write_trace_record(out, record);
    done += uint32_t(part.size());
    if (part.size() < size) break;
  }
  out.close();
  if (!out) throw Error("cannot write " + path);
  if (done < records)
    throw Error("the read was cut short after " + std::to_string(done) + " records, kept in " + path);
  std::printf("trace %s %s: %u records from %s, TRACE_TRIGGER_ADDR %s\n", expected ? "expect" : "read",
              path.c_str(), records, hex(start, 6).c_str(), hex(*header.trigger).c_str());
}

Command parse_trace(Arguments& arguments) {
  const std::string action = arguments.take("trace command");

  if (action == "arm") {
    TraceSetup setup{0x180, 0, 0, 0, 1024};
    std::string key, value;
    while (arguments.take_option(key, value)) {
      if (key == "control")
        setup.control = uint32_t(parse_number(value, "control", 0x1F0));
      else if (key == "pattern")
        setup.pattern = uint32_t(parse_number(value, "pattern", 0xFFFFFFFF));
      else if (key == "mask")
        setup.mask = uint32_t(parse_number(value, "mask", 0xFFFFFFFF));
      else if (key == "sequence")
        setup.sequence = uint32_t(parse_number(value, "sequence", 0xFFFFFFFF));
      else if (key == "post")
        setup.post_count = uint32_t(parse_number(value, "post count", tools::TRACE_ADDRESS));
      else
        throw UsageError("unknown trace arm option " + key);
    }
    return {"trace arm", [setup](Context& context) {
              arm(context, setup);
              std::printf("trace armed: control %s, pattern %s, mask %s, sequence %u, post count %u\n",
                          hex(setup.control, 3).c_str(), hex(setup.pattern).c_str(), hex(setup.mask).c_str(),
                          setup.sequence, setup.post_count);
            }};
  }
  if (action == "fire")
    return {"trace fire", [](Context& context) {
              context.session.trace_fire();
              std::printf("trace fired\n");
            }};
  if (action == "stop")
    return {"trace stop", [](Context& context) {
              context.session.trace_stop();
              std::printf("trace stopped\n");
            }};
  if (action == "status")
    return {"trace status", [](Context& context) {
              print_status(context.session.trace_status());
              if (context.session.capture_lost())
                std::printf("trace capture marked lost, readback refused until a new capture stops\n");
            }};
  if (action == "read" || action == "expect") {
    const bool              expected = action == "expect";
    const std::string       path     = arguments.take("trace " + action + " file");
    std::optional<uint32_t> first, count;
    std::string             key, value;
    while (arguments.take_option(key, value)) {
      if (key == "first")
        first = uint32_t(parse_number(value, "first record", tools::TRACE_ADDRESS));
      else if (key == "count")
        count = uint32_t(parse_number(value, "record count", tools::TRACE_RECORDS));
      else
        throw UsageError("unknown trace " + action + " option " + key);
    }
    return {"trace " + action + " " + path, [path, first, count, expected](Context& context) {
              trace_read(context, path, first, count, expected);
            }};
  }
  throw UsageError("unknown trace command " + action);
}

// ----------------------------------------------------------------------------
// Self-tests
// ----------------------------------------------------------------------------

// 32-bit Galois LFSR, x^32 + x^22 + x^2 + x + 1
uint32_t next_random(uint32_t& state) {
  state = (state >> 1) ^ (-(state & 1u) & 0x80200003u);
  return state;
}

struct LinkTally {
  uint64_t words = 0, failing = 0;
  uint32_t mask = 0, ones = 0, zeros = 0;   // XOR of sent and received, bits seen 1, bits seen 0
};

// Packets are sent a window at a time so that both directions run at the
// rate that the link gives
LinkTally echo_patterns(Context& context, const std::vector<std::vector<uint32_t>>& payloads) {
  LinkTally tally;
  const size_t group = std::max<size_t>(1, context.session.window());
  for (size_t first = 0; first < payloads.size(); first += group) {
    const std::vector<std::vector<uint32_t>> part(payloads.begin() + long(first),
                                                  payloads.begin() + long(std::min(payloads.size(), first + group)));
    const std::vector<std::vector<uint32_t>> answers = context.session.echo(part);
    for (size_t packet = 0; packet < part.size(); ++packet)
      for (size_t word = 0; word < part[packet].size(); ++word) {
        const uint32_t sent = part[packet][word], back = answers[packet][word];
        tally.words++;
        tally.failing += sent != back;
        tally.mask |= sent ^ back;
        tally.ones |= back;
        tally.zeros |= ~back;
      }
  }
  return tally;
}

void link_test(Context& context, uint32_t count, uint32_t seed) {
  std::vector<std::vector<uint32_t>> walking;
  for (int repeat = 0; repeat < 4; ++repeat) {
    std::vector<uint32_t> ones, zeros;
    for (uint32_t bit = 0; bit < 64; ++bit) {
      ones.push_back(1u << (bit % 32));
      zeros.push_back(~(1u << (bit % 32)));
    }
    walking.push_back(ones);
    walking.push_back(zeros);
  }
  uint32_t state = seed ? seed : 1;
  std::vector<std::vector<uint32_t>> random(count, std::vector<uint32_t>(echo_limit));
  for (std::vector<uint32_t>& payload : random)
    for (uint32_t& word : payload) word = next_random(state);

  LinkTally all;
  for (const auto& [name, payloads] : {std::pair<const char*, const std::vector<std::vector<uint32_t>>&>{"walking", walking},
                                       {"random", random}}) {
    const LinkTally tally = echo_patterns(context, payloads);
    std::printf("link-test %s: %zu echoes, %llu words, %llu failing, mask %s\n", name, payloads.size(),
                static_cast<unsigned long long>(tally.words), static_cast<unsigned long long>(tally.failing),
                hex(tally.mask).c_str());
    all.words += tally.words;
    all.failing += tally.failing;
    all.mask |= tally.mask;
    all.ones |= tally.ones;
    all.zeros |= tally.zeros;
  }
  std::printf("link-test: %llu words, failing bits %s, never 1 %s, never 0 %s\n",
              static_cast<unsigned long long>(all.words), hex(all.mask).c_str(), hex(~all.ones).c_str(),
              hex(~all.zeros).c_str());
  if (all.mask) throw Error("failing bits " + hex(all.mask));
}

struct MemtestSetup {
  uint32_t start   = 0;
  uint32_t count   = 0x01000000;
  uint32_t pattern = 0;
  uint32_t seed    = 1;
};

const char* const PATTERN_NAMES[] = {"address", "random", "walking"};

// SDRAM_TEST_STATUS bits and the registers read after a test
struct MemtestResult {
  uint32_t status = 0, mask = 0, errors = 0, first = 0, expected = 0, read = 0, write_cycles = 0, read_cycles = 0;
  bool running() const { return status & 1; }
  bool passed() const { return (status & 2) && !(status & 0x1C); }
};

std::string status_text(uint32_t status) {
  static const char* const BITS[] = {"running", "done", "failed", "aborted", "refused"};
  static const char* const PASSES[] = {"no pass", "write pass", "read pass", "pass 3"};
  std::string text;
  for (int bit = 0; bit < 5; ++bit)
    if (status >> bit & 1) text += std::string(text.empty() ? "" : " ") + BITS[bit];
  return (text.empty() ? std::string("idle") : text) + ", " + PASSES[status >> 5 & 3];
}

// The side is initialized again after every phase write, and a start is
// refused until it is, so LINK_STATE bit 2 is polled first.
void wait_sdram_up(Context& context) {
  constexpr int POLLS = 200;
  for (int poll = 0; poll < POLLS; ++poll) {
    if (context.session.read_register(reg_link_state) & 4) return;
    if (context.simulation) context.simulation->run_us(20);
  }
  throw Error("the SDRAM side is not initialized (LINK_STATE bit 2 clear)");
}

MemtestResult run_memtest(Context& context, const MemtestSetup& setup) {
  if (!context.transport.trace_contents()) throw Error("this transport has no SDRAM, the RTL transport or a board has");
  wait_sdram_up(context);
  context.session.write_register(reg_sdram_test_start, setup.start);
  context.session.write_register(reg_sdram_test_count, setup.count);
  context.session.write_register(reg_sdram_test_seed, setup.seed);
  context.session.write_register(reg_sdram_test_control, setup.pattern);

  // About 16 ns a word for both passes, polled every 1% of that
  const double expected_us = double(setup.count) * 0.016 + 100;
  const double poll_us     = std::max(20.0, expected_us / 100);
  MemtestResult result;
  for (double waited = 0;; waited += poll_us) {
    result.status = context.session.read_register(reg_sdram_test_status);
    if (!result.running()) break;
    if (waited > 10 * expected_us) throw Error("memory test still running after " + std::to_string(int(waited)) + " us");
    if (context.simulation) context.simulation->run_us(poll_us);
  }
  result.mask         = context.session.read_register(reg_sdram_test_mask);
  result.errors       = context.session.read_register(reg_sdram_test_errors);
  result.first        = context.session.read_register(reg_sdram_test_first);
  result.expected     = context.session.read_register(reg_sdram_test_expected);
  result.read         = context.session.read_register(reg_sdram_test_read);
  result.write_cycles = context.session.read_register(reg_sdram_write_cycles);
  result.read_cycles  = context.session.read_register(reg_sdram_read_cycles);
  return result;
}

void print_memtest(const MemtestSetup& setup, const MemtestResult& result) {
  std::printf("memtest %s: start %s, count %u, seed %s\n", PATTERN_NAMES[setup.pattern & 3], hex(setup.start, 6).c_str(),
              setup.count, hex(setup.seed).c_str());
  std::printf("%s %s %s\n", register_label(reg_sdram_test_status).c_str(), hex(result.status).c_str(),
              status_text(result.status).c_str());
  std::printf("%s %s\n", register_label(reg_sdram_test_mask).c_str(), hex(result.mask).c_str());
  std::printf("%s %u\n", register_label(reg_sdram_test_errors).c_str(), result.errors);
  std::printf("%s %s %s\n", register_label(reg_sdram_test_first).c_str(), hex(result.first).c_str(),
              (result.first >> 31) ? ("word " + hex(result.first & 0xFFFFFF, 6)).c_str() : "none");
  std::printf("%s %s\n", register_label(reg_sdram_test_expected).c_str(), hex(result.expected).c_str());
  std::printf("%s %s\n", register_label(reg_sdram_test_read).c_str(), hex(result.read).c_str());
  std::printf("%s %u\n", register_label(reg_sdram_write_cycles).c_str(), result.write_cycles);
  std::printf("%s %u\n", register_label(reg_sdram_read_cycles).c_str(), result.read_cycles);
}

void memtest(Context& context, const MemtestSetup& setup) {
  const MemtestResult result = run_memtest(context, setup);
  print_memtest(setup, result);
  if (!result.passed()) throw Error("memory test " + status_text(result.status) + ", failing bits " + hex(result.mask));
  std::printf("memtest passed: %u words, write %.3f and read %.3f words a cycle\n", setup.count,
              result.write_cycles ? double(setup.count) / result.write_cycles : 0.0,
              result.read_cycles ? double(setup.count) / result.read_cycles : 0.0);
}

// Longest run of passing steps round the circle of 40, its first step and
// length
std::pair<uint32_t, uint32_t> longest_run(const std::vector<bool>& passing) {
  const uint32_t steps = uint32_t(passing.size());
  uint32_t best_first = 0, best_length = 0;
  for (uint32_t first = 0; first < steps; ++first) {
    uint32_t length = 0;
    while (length < steps && passing[(first + length) % steps]) ++length;
    if (length > best_length) {
      best_first  = first;
      best_length = length;
    }
  }
  return {best_first, best_length};
}

void sweep(Context& context, MemtestSetup setup, bool set) {
  const uint32_t before = context.session.read_register(reg_sdram_phase);
  std::vector<bool> passing;
  for (uint32_t step = 0; step < sdram_phase_steps; ++step) {
    context.session.write_register(reg_sdram_phase, step);
    const MemtestResult result = run_memtest(context, setup);
    passing.push_back(result.passed());
    std::printf("sweep step %2u: %s, errors %u, mask %s\n", step, result.passed() ? "passed" : "failed",
                result.errors, hex(result.mask).c_str());
  }

  const auto [first, length] = longest_run(passing);
  if (length == 0) {
    context.session.write_register(reg_sdram_phase, before);
    throw Error("no step passes, SDRAM_PHASE left at " + std::to_string(before));
  }
  const uint32_t centre = (first + (length - 1) / 2) % sdram_phase_steps;
  const uint32_t phase  = set ? centre : before;
  context.session.write_register(reg_sdram_phase, phase);
  std::printf("sweep: longest passing run %u steps from step %u, centre %u, SDRAM_PHASE %s %u\n", length, first,
              centre, set ? "set to" : "left at", phase);
}

Command parse_command(Arguments& arguments) {
  const std::string name = arguments.take("command");

  if (name == "reg") {
    const std::string action = arguments.take("reg read or reg write");
    if (action == "read") {
      const uint32_t address = parse_register(arguments.take("register"));
      return {"reg read", [address](Context& context) {
                const uint32_t value = context.session.read_register(address);
                std::printf("%s %s\n", register_label(address).c_str(), hex(value).c_str());
              }};
    }
    if (action == "write") {
      const uint32_t address = parse_register(arguments.take("register"));
      const uint32_t value   = uint32_t(parse_number(arguments.take("register value"), "value", 0xFFFFFFFF));
      return {"reg write", [address, value](Context& context) {
                context.session.write_register(address, value);
                std::printf("%s <- %s\n", register_label(address).c_str(), hex(value).c_str());
              }};
    }
    throw UsageError("unknown reg command " + action);
  }

  if (name == "margin") {
    const int      link  = int(parse_number(arguments.take("link"), "link", link_margins - 1));
    const uint16_t value = uint16_t(parse_number(arguments.take("margin"), "margin", margin_mask));
    return {"margin", [link, value](Context& context) {
              context.session.set_margin(link, value);
              std::printf("LINK_MARGIN%d <- %s\n", link, hex(value, 3).c_str());
            }};
  }

  if (name == "margins")
    return {"margins", [](Context& context) {
              for (int link = 0; link < link_margins; ++link)
                std::printf("LINK_MARGIN%d %s\n", link, hex(context.session.margin(link), 3).c_str());
            }};

  if (name == "map") {
    const std::string path = arguments.take("map file");
    return {"map " + path, [path](Context& context) {
              const MapImage map = read_map_file(path);
              context.session.load_map(map);
              std::printf("map %s: %zu bricks, %zu nodes, map number %u\n", path.c_str(), map.bricks.size(),
                          map.nodes.size(), unsigned(context.session.map_number()));
            }};
  }

  if (name == "poses") {
    const std::string input  = arguments.take("pose file");
    const std::string output = arguments.take("result file");
    return {"poses " + input, [input, output](Context& context) {
              const std::vector<PoseRecords> poses   = tools::read_pose_file(input);
              const std::vector<PoseResult>  results = context.session.check_poses(poses);
              if (results.size() != poses.size())
                throw Error(std::to_string(results.size()) + " results for " +
                            std::to_string(poses.size()) + " poses");
              tools::write_result_file(output, results);
              size_t hits = 0, errors = 0;
              for (const PoseResult& result : results) {
                hits += result_hits(result.word) != 0;
                errors += result_errors(result.word) != 0;
              }
              std::printf("poses %s: %zu poses, %zu with a hit, %zu with an error, results in %s\n", input.c_str(),
                          poses.size(), hits, errors, output.c_str());
            }};
  }

  if (name == "trace") return parse_trace(arguments);

  if (name == "wait") {
    const double us = double(parse_number(arguments.take("microseconds"), "microseconds", 10000000));
    return {"wait", [us](Context& context) {
              SimTransport& simulation = simulation_only(context);
              simulation.run_us(us);
              std::printf("simulation at %.3f us\n", simulation.now_us());
            }};
  }

  if (name == "pin") {
    const bool level = parse_number(arguments.take("pin level"), "pin level", 1);
    return {"pin", [level](Context& context) {
              simulation_only(context).set_trigger_pin(level);
              std::printf("trigger pin %d\n", int(level));
            }};
  }

  if (name == "shutdown") {
    if (!arguments.done()) throw UsageError("shutdown must be the last command");
    return {"shutdown", [](Context& context) {
              simulation_only(context).shutdown();
              std::printf("simulation ended, its end-of-run checks passed\n");
            }};
  }

  if (name == "shell")
    return {"shell", [](Context& context) {
              for (const ShellRegister& entry : shell_registers())
                std::printf("%s %s\n", register_label(entry.address).c_str(),
                            hex(context.session.read_register(entry.address)).c_str());
            }};

  if (name == "link-test") {
    uint32_t    count = 256, seed = 1;
    std::string key, value;
    while (arguments.take_option(key, value)) {
      if (key == "count")
        count = uint32_t(parse_number(value, "echo count", 1u << 20));
      else if (key == "seed")
        seed = uint32_t(parse_number(value, "seed", 0xFFFFFFFF));
      else
        throw UsageError("unknown link-test option " + key);
    }
    return {"link-test", [count, seed](Context& context) { link_test(context, count, seed); }};
  }

  if (name == "memtest" || name == "sweep") {
    MemtestSetup setup;
    bool         set = false;
    if (name == "sweep") {
      setup.count   = 4096;
      setup.pattern = 1;
    }
    while (arguments.peek().rfind("--", 0) == 0) {
      const std::string option = arguments.take("option");
      if (option == "--set" && name == "sweep") {
        set = true;
        continue;
      }
      const std::string value = arguments.take(option + " value");
      if (option == "--start") {
        setup.start = uint32_t(parse_number(value, "start", 0xFFFFFF));
      } else if (option == "--count") {
        setup.count = uint32_t(parse_number(value, "count", 0x1000000));
      } else if (option == "--seed" && name == "memtest") {
        setup.seed = uint32_t(parse_number(value, "seed", 0xFFFFFFFF));
      } else if (option == "--pattern" && name == "memtest") {
        const auto found = std::find(std::begin(PATTERN_NAMES), std::end(PATTERN_NAMES), value);
        if (found == std::end(PATTERN_NAMES)) throw UsageError("unknown pattern " + value);
        setup.pattern = uint32_t(found - std::begin(PATTERN_NAMES));
      } else {
        throw UsageError("unknown " + name + " option " + option);
      }
    }
    if (name == "memtest") return {"memtest", [setup](Context& context) { memtest(context, setup); }};
    return {"sweep", [setup, set](Context& context) { sweep(context, setup, set); }};
  }

  if (name == "stats")
    return {"stats", [](Context& context) {
              const SessionStats& stats = context.session.stats();
              std::printf("link losses %d, core resets %d, resent poses %d, register replays %d, map reloads %d\n",
                          stats.link_losses, stats.core_resets, stats.resent_poses, stats.register_replays,
                          stats.map_reloads);
            }};

  throw UsageError("unknown command " + name);
}

}  // namespace

// ----------------------------------------------------------------------------
// Main
// ----------------------------------------------------------------------------

int main(int argc, char** argv) {
  std::string          connect, serve, socket_path;
  bool                 model = false;
  uint64_t             seed  = 1;
  SessionOptions       options;
  std::vector<Command> commands;

  // Options, then every command, so that a usage error runs nothing
  try {
    int index = 1;
    for (; index < argc && argv[index][0] == '-'; ++index) {
      const std::string option = argv[index];
      if (option == "--help" || option == "-h") {
        std::fputs(USAGE, stdout);
        return 0;
      }
      if (option == "--model") {
        model = true;
        continue;
      }
      if (index + 1 >= argc) throw UsageError("missing value of " + option);
      const std::string value = argv[++index];
      if (option == "--connect") {
        connect = value;
      } else if (option == "--serve") {
        serve = value;
      } else if (option == "--socket") {
        socket_path = value;
      } else if (option == "--seed") {
        seed = parse_number(value, "seed", UINT64_MAX);
      } else if (option == "--timeout") {
        options.response_timeout_us = double(parse_number(value, "timeout", 100000000));
      } else if (option == "--margin") {
        const size_t equals = value.find('=');
        if (equals == std::string::npos) throw UsageError("--margin takes LINK=VALUE");
        const int link = int(parse_number(value.substr(0, equals), "link", link_margins - 1));
        options.margins[size_t(link)] = uint16_t(parse_number(value.substr(equals + 1), "margin", margin_mask));
      } else {
        throw UsageError("unknown option " + option);
      }
    }
    if (int(model) + int(!connect.empty()) + int(!serve.empty()) != 1)
      throw UsageError("give exactly one of --model, --connect and --serve");

    Arguments arguments(argc, argv, index);
    if (arguments.done()) throw UsageError("no command");
    while (!arguments.done()) commands.push_back(parse_command(arguments));
  } catch (const UsageError& error) {
    std::fprintf(stderr, "dunbar-host: %s\nTry dunbar-host --help.\n", error.what());
    return 2;
  }

  // Session, then the commands in order
  std::unique_ptr<SimServer> server;
  try {
    std::unique_ptr<Transport> transport;
    SimTransport*              simulation = nullptr;
    if (model) {
      transport = std::make_unique<ModelTransport>();
    } else {
      if (!serve.empty()) {
        if (socket_path.empty()) socket_path = "/tmp/dunbar-host-" + std::to_string(getpid()) + ".sock";
        server = std::make_unique<SimServer>(serve, socket_path, seed);
        connect = server->socket_path();
      }
      auto sim   = std::make_unique<SimTransport>(connect);
      simulation = sim.get();
      transport  = std::move(sim);
    }

    std::optional<Session> session;
    try {
      session.emplace(*transport, options);
    } catch (const std::exception& error) {
      throw Error(std::string("session start: ") + error.what());
    }
    Context context{*session, *transport, simulation};
    for (Command& command : commands) {
      try {
        command.run(context);
      } catch (const std::exception& error) {
        throw Error(command.text + ": " + error.what());
      }
    }

    session.reset();
    transport.reset();
    if (server) server->stop();
  } catch (const std::exception& error) {
    std::fprintf(stderr, "dunbar-host: error: %s\n", error.what());
    return 1;
  }
  return 0;
}
