// ----------------------------------------------------------------------------
// lockstep_main.cpp: vcc_core port recorder and comparison
// ----------------------------------------------------------------------------
#include <array>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vcore.h"
#include "vcc_model.h"
#include "verilated.h"

int run_link_sweep(uint64_t seed);

namespace {

struct PortRecord {
  uint32_t flags;   // one bit for each of kFlagNames, status in 15:8
  uint32_t rsp_data;
  uint64_t capture_entry;
  uint64_t read_command;
};

const char* kFlagNames[] = {"req_ready", "rsp_valid", "rsp_last", "link_fault", "trigger_out",
                            "capture_valid", "read_valid", "record_ready"};
const int   kFlags       = 8;

// Trace registers
const uint32_t kTraceControl  = 0x020;
const uint32_t kTracePattern  = 0x022;
const uint32_t kTraceMask     = 0x023;
const uint32_t kTraceSequence = 0x024;
const uint32_t kTracePost     = 0x025;
const uint32_t kTraceDropped  = 0x028;

// ----------------------------------------------------------------------------
// SDRAM side stand-in
// ----------------------------------------------------------------------------

// Takes capture entries at random, keeps the status that the snapshots
// report, and answers a read after a delay with records made from their
// addresses. Every choice comes from the seed, so both wrapper builds see
// the same inputs while their outputs agree.
class SdramSide {
 public:
  explicit SdramSide(uint64_t seed) : random_(seed * 7919 + 1) {}

  void reset() {
    since_reset_ = 0;
    down_left_   = 0;
    reads_       = 0;
    forget();
  }

  static uint32_t record_at(uint32_t address) {
    // Bit 8 clear keeps bank 2 off code 6, so no record equals the filler
    return (address & 0xFFFFFF) * 2654435761u & ~0x100u;
  }

  // Transfers at this edge, from the values before it
  void edge(const Vcore& core) {
    if (!up_) return;
    if (core.capture_valid && core.capture_ready) capture(core.capture_entry);
    if (core.snapshot_valid) reported_ = status();
    ++since_snapshot_;
    if (core.read_valid && core.read_ready) {
      reading_ = true;
      first_   = core.read_command & 0xFFFFFF;
      count_   = core.read_command >> 24 & 0x1FF;
      sent_    = 0;
      delay_   = 8 + percent(random_) % 24;
    }
    if (core.record_valid && core.record_ready && ++sent_ == count_) {
      reading_ = false;
      ++reads_;
    }
  }

  // Inputs for the next edge. The second read is cut halfway by a reset of
  // the SDRAM side.
  void drive(Vcore& core) {
    ++since_reset_;
    if (reading_ && reads_ == 1 && count_ > 1 && sent_ == count_ / 2 && down_left_ == 0) {
      down_left_ = 60;
      ++reads_;
    }
    if (down_left_ > 0 && --down_left_ == 0) forget();
    bool was_up = up_;
    up_         = core.rst_n && since_reset_ > 1500 && down_left_ == 0;
    if (was_up && !up_) forget();

    core.trace_up       = up_;
    core.capture_ready  = up_ && percent(random_) < 85;
    core.read_ready     = up_ && !reading_ && percent(random_) < 60;
    core.snapshot_valid = up_ && since_snapshot_ >= 3 && status() != reported_;
    core.snapshot       = status();
    if (core.snapshot_valid) since_snapshot_ = 0;
    if (delay_ > 0) --delay_;
    core.record_valid = up_ && reading_ && delay_ == 0 && sent_ < count_ && percent(random_) < 80;
    core.record_data  = record_at(first_ + sent_);
  }

 private:
  // After a reset the SDRAM side reports its cleared status once
  void forget() {
    up_ = reading_ = false;
    write_ = trigger_ = 0;
    trigger_valid_ = wrapped_ = ended_ = false;
    number_ = 0;
    reported_ = ~0ull;
    since_snapshot_ = 0;
    delay_ = 0;
  }

  void capture(uint64_t entry) {
    bool record = entry >> 32 & 1, trigger = entry >> 33 & 1, start = entry >> 34 & 1, end = entry >> 35 & 1;
    if (start) {
      write_ = trigger_ = 0;
      trigger_valid_ = wrapped_ = ended_ = false;
    }
    if (start || end) number_ = entry & 0xF;
    if (trigger) {
      trigger_       = write_;
      trigger_valid_ = true;
    }
    if (record) {
      write_   = (write_ + 1) & 0xFFFFFF;
      wrapped_ = wrapped_ || write_ == 0;
    }
    if (start) ended_ = false;
    if (end) ended_ = true;
  }

  uint64_t status() const {
    return uint64_t(write_) | uint64_t(trigger_) << 24 | uint64_t(trigger_valid_) << 48 |
           uint64_t(wrapped_) << 49 | uint64_t(number_) << 50 | uint64_t(ended_) << 54;
  }

  std::mt19937_64                    random_;
  std::uniform_int_distribution<int> percent{0, 99};
  bool     up_ = false, reading_ = false, trigger_valid_ = false, wrapped_ = false, ended_ = false;
  uint32_t write_ = 0, trigger_ = 0, number_ = 0, first_ = 0, count_ = 0, sent_ = 0;
  uint64_t reported_ = 0;
  int      since_reset_ = 0, since_snapshot_ = 0, delay_ = 0, down_left_ = 0, reads_ = 0;
};

// ----------------------------------------------------------------------------
// Stimulus
// ----------------------------------------------------------------------------

struct Packet {
  std::vector<uint32_t> words;
};

vcc::BoxRecord random_box(std::mt19937_64& random, const vcc::Frame& frame) {
  std::uniform_real_distribution<double> position(8.0 * 28, 8.0 * 36);
  std::uniform_real_distribution<double> half(0.3, 12.0);
  std::normal_distribution<double>       normal;
  double a = normal(random), b = normal(random), c = normal(random), d = normal(random);
  double n = std::sqrt(a * a + b * b + c * c + d * d);
  a /= n, b /= n, c /= n, d /= n;
  double rotation[3][3] = {{a * a + b * b - c * c - d * d, 2 * (b * c - a * d), 2 * (b * d + a * c)},
                           {2 * (b * c + a * d), a * a - b * b + c * c - d * d, 2 * (c * d - a * b)},
                           {2 * (b * d - a * c), 2 * (c * d + a * b), a * a - b * b - c * c + d * d}};
  vcc::BoxRecord box;
  double         scale = frame.inv_pitch / 1024.0;
  int            link  = std::uniform_int_distribution<int>(0, 11)(random);
  box.link             = static_cast<uint8_t>(link < 8 ? link : link == 8 ? 255 : 8 + link);
  for (int k = 0; k < 3; ++k) {
    box.centre[k] = frame.origin[k] + static_cast<int32_t>(std::lround(position(random) / scale * 65536));
    box.half[k]   = static_cast<uint16_t>(std::lround(half(random) / scale * 4096));
    for (int i = 0; i < 3; ++i) box.rotation[k][i] = static_cast<int16_t>(std::lround(rotation[k][i] * 16384));
  }
  return box;
}

// Map load, register traffic and poses. Registers reach the half-rate
// domain at both phases because the gaps between packets are random. Margins
// are written at the start and changed between poses when margins is given,
// and left as they stand otherwise.
std::vector<Packet> stimulus(std::mt19937_64& random, int poses, const std::vector<uint32_t>& margins) {
  std::vector<Packet> packets;
  auto                add = [&](std::vector<uint32_t> words) { packets.push_back({std::move(words)}); };

  vcc::Frame frame;
  frame.inv_pitch = 20 * 1024;
  frame.origin    = {-838861, -838861, -131072};
  vcc::MapBuilder                        builder;
  std::uniform_int_distribution<int>     brick(28, 35);
  std::uniform_real_distribution<double> chance(0.0, 1.0);
  for (int count = 0; count < 40; ++count) {
    int bx = brick(random), by = brick(random), bz = brick(random);
    builder.allocate_brick(bx, by, bz);
    for (int voxel = 0; voxel < 512; ++voxel)
      if (chance(random) < 0.01) builder.set_voxel(8 * bx + (voxel & 7), 8 * by + (voxel >> 3 & 7), 8 * bz + (voxel >> 6));
  }

  for (uint32_t address = 0; address < vcc::REG_COUNT; ++address) add(vcc::reg_read_packet(address));
  for (uint32_t address = kTraceControl; address <= kTraceDropped; ++address) add(vcc::reg_read_packet(address));
  add(vcc::reg_write_packet(vcc::REG_PACKET_TIMEOUT, 45000));
  add(vcc::reg_read_packet(vcc::REG_PACKET_TIMEOUT));
  for (size_t link = 0; link < margins.size(); ++link)
    add(vcc::reg_write_packet(vcc::REG_LINK_MARGIN0 + link, margins[link]));

  std::vector<uint32_t> load = vcc::map_load_packets(builder.build(), 1, frame);
  for (size_t index = 0; index < load.size();) {
    size_t length = (load[index] & 0xFFFF) + 1;
    add(std::vector<uint32_t>(load.begin() + index, load.begin() + index + length));
    index += length;
  }
  add(vcc::reg_read_packet(vcc::REG_STATUS));

  for (int sequence = 0; sequence < poses; ++sequence) {
    std::array<vcc::BoxRecord, vcc::POSE_BOXES> boxes;
    for (auto& box : boxes) box = random_box(random, frame);
    add(vcc::pose_packet(1, sequence, boxes));
    if (!margins.empty() && sequence % 3 == 1)
      add(vcc::reg_write_packet(vcc::REG_LINK_MARGIN0 + sequence % 8, margins[(sequence + 3) % 8]));
    if (sequence % 5 == 0) add(vcc::reg_read_packet(vcc::REG_BRICKS_LOADED + sequence % 2));

    // Capture on lane 0 granted alone, a pose sequence or the pin, then a
    // register trigger, a stop, and reads while capture runs and after it
    if (sequence == 0) {
      add(vcc::reg_write_packet(kTraceMask, 0x03000000));
      add(vcc::reg_write_packet(kTracePattern, 0x02000000));
      add(vcc::reg_write_packet(kTraceSequence, 6));
      add(vcc::reg_write_packet(kTracePost, 300));
      add(vcc::reg_write_packet(kTraceControl, 0x171));
    }
    if (sequence == 8) {
      add(vcc::trace_read_packet(0, 16));
      add(vcc::reg_write_packet(kTraceControl, 0x181));
    }
    if (sequence == 12) add(vcc::reg_write_packet(kTraceControl, 0x004));
    if (sequence == 16) {
      add(vcc::reg_write_packet(kTracePost, 0xFFFFFF));
      add(vcc::reg_write_packet(kTraceControl, 0x1F1));
    }
    if (sequence == 20) add(vcc::reg_write_packet(kTraceControl, 0x002));
    if (sequence % 4 == 2)
      for (uint32_t address = kTraceControl; address <= kTraceDropped; ++address) add(vcc::reg_read_packet(address));
  }
  add(vcc::trace_read_packet(0, 3));
  add(vcc::trace_read_packet(0xFFFFF0, 40));
  add(vcc::trace_read_packet(5, 256));
  add(vcc::trace_read_packet(100, 1));
  for (uint32_t address = kTraceControl; address <= kTraceDropped; ++address) add(vcc::reg_read_packet(address));
  add(vcc::reg_read_packet(vcc::REG_ID));
  return packets;
}

// ----------------------------------------------------------------------------
// Run
// ----------------------------------------------------------------------------

class Bench {
 public:
  Bench(uint64_t seed, const std::string& record)
      : random_(seed), sdram_(seed), context_(new VerilatedContext), core_(new Vcore(context_.get(), "core")) {
    if (!record.empty()) out_.open(record, std::ios::binary);
    context_->randReset(2);
    context_->randSeed(static_cast<int>(seed & 0x7FFFFFFF));
  }

  int run();

 private:
  void cycle();
  void fail(const std::string& text);
  void next_stream(int poses, bool after_reset, const std::vector<uint32_t>& margins = {});
  void expect(const std::vector<uint32_t>& request, vcc::Response response);
  void check_trace_read(const std::vector<uint32_t>& words, uint32_t first, uint32_t count);

  std::mt19937_64                   random_;
  SdramSide                         sdram_;
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vcore>            core_;
  std::ofstream                     out_;
  vcc::Checker                      checker_;
  std::vector<Packet>               packets_;
  size_t                            packet_ = 0, word_ = 0;
  int                               gap_ = 0;
  std::deque<vcc::Response>         expected_;
  std::deque<std::string>           requests_;
  std::deque<std::vector<uint32_t>> trace_reads_;
  std::vector<uint32_t>             response_;
  uint64_t                          cycles_ = 0, checked_ = 0, failures_ = 0, in_reset_offers_ = 0;
  uint64_t                          records_read_ = 0, trigger_cycles_ = 0;
  std::string                       first_failure_;
};

void Bench::fail(const std::string& text) {
  if (failures_++ == 0) first_failure_ = "cycle " + std::to_string(cycles_) + ": " + text;
  if (failures_ <= 12) std::printf("  check failed: cycle %llu: %s\n", (unsigned long long)cycles_, text.c_str());
}

// The model is reset only together with the core. A stream that follows a
// completed one continues from the state that the earlier stream left.
void Bench::next_stream(int poses, bool after_reset, const std::vector<uint32_t>& margins) {
  packets_ = stimulus(random_, poses, margins);
  packet_ = word_ = 0;
  if (!after_reset) return;
  expected_.clear();
  requests_.clear();
  trace_reads_.clear();
  response_.clear();
  checker_.reset();
}

// The model gives only the opcode and length of a TRACE_READ answer, so its
// words are checked here against the stand-in's records.
void Bench::expect(const std::vector<uint32_t>& request, vcc::Response response) {
  if (!response.contents_known) {
    response.words.clear();
    response.dontcare.clear();
    trace_reads_.push_back(request);
  }
  char text[48];
  std::snprintf(text, sizeof text, " to %08X %08X", request[0], request.size() > 1 ? request[1] : 0);
  requests_.push_back(text);
  expected_.push_back(std::move(response));
}

// Records in address order, then filler to the stated length once a read is
// cut. A read that is not carried out gives filler only.
void Bench::check_trace_read(const std::vector<uint32_t>& words, uint32_t first, uint32_t count) {
  uint32_t status = words[0] >> 16 & 0xFF;
  bool     known  = status == vcc::ST_OK || status == vcc::ST_IN_RESET || status == vcc::ST_ABORTED;
  if (!known || words[0] >> 24 != vcc::OP_TRACE_READ || (words[0] & 0xFFFF) != count ||
      words.size() != count + 1) {
    char text[96];
    std::snprintf(text, sizeof text, "trace read of %u at %06X: header %08X, %zu words", count, first, words[0],
                  words.size());
    fail(text);
    return;
  }
  bool filler = status != vcc::ST_OK;
  for (uint32_t index = 1; index <= count; ++index) {
    filler = filler || words[index] == vcc::FILLER_WORD;
    uint32_t want = filler ? vcc::FILLER_WORD : SdramSide::record_at(first + index - 1);
    if (words[index] != want) {
      char text[96];
      std::snprintf(text, sizeof text, "trace read at %06X, word %u: got %08X, expected %08X", first, index,
                    words[index], want);
      fail(text);
      return;
    }
  }
  if (status == vcc::ST_OK) ++records_read_;
}

void Bench::cycle() {
  std::uniform_int_distribution<int> percent(0, 99);
  Vcore&                             core = *core_;

  // Transfers at this edge use the values before it
  bool     accept  = core.req_valid && core.req_ready;
  bool     take    = core.rsp_valid && core.rsp_ready;
  uint32_t data    = core.rsp_data;
  bool     last    = core.rsp_last;
  if (!core.rst_n && core.req_ready) ++in_reset_offers_;
  sdram_.edge(core);

  core.clk = 1;
  core.eval();
  ++cycles_;

  if (accept) {
    uint32_t word = packets_[packet_].words[word_];
    for (vcc::Response& response : checker_.push(word)) expect(packets_[packet_].words, std::move(response));
    if (++word_ == packets_[packet_].words.size()) {
      word_ = 0;
      ++packet_;
      gap_ = percent(random_) < 40 ? percent(random_) % 6 : 0;
    }
  }
  if (take) {
    response_.push_back(data);
    if (last) {
      ++checked_;
      if (expected_.empty())
        fail("response with no request, header " + std::to_string(response_[0]));
      else if (expected_.front().words.empty() && !trace_reads_.empty()) {
        const std::vector<uint32_t>& request = trace_reads_.front();
        check_trace_read(response_, request[1], request[2]);
        trace_reads_.pop_front();
      } else if (!expected_.front().matches(response_)) {
        char text[200];
        std::snprintf(text, sizeof text, "response %llu%s: got %08X %08X %08X, expected %08X %08X %08X",
                      (unsigned long long)checked_, requests_.front().c_str(), response_[0], response_.size() > 1 ? response_[1] : 0,
                      response_.size() > 2 ? response_[2] : 0, expected_.front().words[0],
                      expected_.front().words.size() > 1 ? expected_.front().words[1] : 0,
                      expected_.front().words.size() > 2 ? expected_.front().words[2] : 0);
        fail(text);
      }
      if (!expected_.empty()) {
        expected_.pop_front();
        requests_.pop_front();
      }
      response_.clear();
    }
  }

  // Record every output after the edge
  if (out_.is_open()) {
    PortRecord record;
    record.flags = core.req_ready | core.rsp_valid << 1 | core.rsp_last << 2 | core.link_fault << 3 |
                   core.trigger_out << 4 | core.capture_valid << 5 | core.read_valid << 6 |
                   core.record_ready << 7 | uint32_t(core.status) << 8;
    record.rsp_data      = core.rsp_data;
    record.capture_entry = core.capture_entry;
    record.read_command  = core.read_command;
    out_.write(reinterpret_cast<const char*>(&record), sizeof record);
  }

  // New inputs for the next edge
  if (gap_ > 0) --gap_;
  bool offer     = core.rst_n && gap_ == 0 && packet_ < packets_.size();
  core.req_valid = offer;
  if (offer) {
    core.req_data  = packets_[packet_].words[word_];
    core.req_first = word_ == 0;
    core.req_last  = word_ + 1 == packets_[packet_].words.size();
  }
  core.rsp_ready  = percent(random_) < 75;
  core.trigger_in = core.rst_n && percent(random_) == 0 && percent(random_) < 20;
  if (core.trigger_out) ++trigger_cycles_;
  sdram_.drive(core);
  core.clk        = 0;
  core.eval();
}

int Bench::run() {
  Vcore& core    = *core_;
  core.clk       = 0;
  core.rst_n     = 1;
  core.scan_en   = 0;
  core.req_valid = 0;
  core.rsp_ready = 0;
  core.link_up   = 0;
  core.trigger_in = 0;
  sdram_.reset();
  sdram_.drive(core);
  core.eval();

  // Reset falls after time zero so that asynchronous resets see an edge.
  // Without it only flops whose clock runs in reset would be reset, and the
  // ASIC divider gives the half-rate domain no edge while the phase is held.
  // Nonzero margins on several links first, then every margin zero, and
  // after the core reset the reset value on every link
  std::vector<uint32_t> margins(vcc::LINK_MARGINS, 0);
  for (uint32_t& margin : margins)
    if (random_() % 3 != 0) margin = random_() % 0x1000;
  core.rst_n = 0;
  core.eval();
  next_stream(24, true, margins);

  for (int index = 0; index < 8; ++index) cycle();
  core.rst_n   = 1;
  core.link_up = 1;
  for (uint64_t limit = cycles_ + 400000; cycles_ < limit && (packet_ < packets_.size() || !expected_.empty());)
    cycle();
  if (packet_ < packets_.size() || !expected_.empty()) fail("first stream did not complete");

  // Core reset in mid-stream, then a request offered in the first cycle
  // after the reset ends
  next_stream(12, false, std::vector<uint32_t>(vcc::LINK_MARGINS, 0));
  for (int index = 0; index < 3000; ++index) cycle();
  // The reset is asynchronous, so its outputs settle before the next edge
  core.rst_n = 0;
  sdram_.reset();
  sdram_.drive(core);
  core.eval();
  for (int index = 0; index < 5; ++index) cycle();
  next_stream(12, true);
  packets_.insert(packets_.begin(), Packet{vcc::reg_read_packet(vcc::REG_ID)});
  gap_ = 0;
  core.rst_n = 1;
  core.req_valid = 1;
  core.req_data  = packets_[0].words[0];
  core.req_first = 1;
  core.req_last  = 0;
  core.eval();
  for (uint64_t limit = cycles_ + 400000; cycles_ < limit && (packet_ < packets_.size() || !expected_.empty());)
    cycle();
  if (packet_ < packets_.size() || !expected_.empty()) fail("stream after the core reset did not complete");
  if (in_reset_offers_) fail("req_ready high in " + std::to_string(in_reset_offers_) + " cycles of reset");
  if (records_read_ == 0 || trigger_cycles_ == 0) fail("no trace read answered OK, or no trigger");

  core.final();
  if (failures_) {
    std::printf("FAIL core stream, %llu checks failed in %llu cycles, first: %s\n",
                (unsigned long long)failures_, (unsigned long long)cycles_, first_failure_.c_str());
    return 1;
  }
  std::printf("PASS core stream, %llu responses checked in %llu cycles, %llu trace reads answered OK\n",
              (unsigned long long)checked_, (unsigned long long)cycles_, (unsigned long long)records_read_);
  return 0;
}

// ----------------------------------------------------------------------------
// Comparison of two recordings
// ----------------------------------------------------------------------------

int compare(const std::string& first, const std::string& second) {
  std::ifstream a(first, std::ios::binary), b(second, std::ios::binary);
  if (!a || !b) {
    std::printf("FAIL lockstep: recording missing\n");
    return 1;
  }
  PortRecord left, right;
  uint64_t   cycle = 0;
  while (true) {
    bool more_a = static_cast<bool>(a.read(reinterpret_cast<char*>(&left), sizeof left));
    bool more_b = static_cast<bool>(b.read(reinterpret_cast<char*>(&right), sizeof right));
    if (!more_a || !more_b) {
      if (more_a != more_b) {
        std::printf("FAIL lockstep: recordings end at different cycles, near %llu\n", (unsigned long long)cycle);
        return 1;
      }
      break;
    }
    ++cycle;
    std::string differ;
    for (int bit = 0; bit < kFlags; ++bit)
      if ((left.flags ^ right.flags) >> bit & 1) differ += std::string(" ") + kFlagNames[bit];
    if ((left.flags ^ right.flags) >> 8) differ += " status";
    if (left.rsp_data != right.rsp_data) differ += " rsp_data";
    if (left.capture_entry != right.capture_entry) differ += " capture_entry";
    if (left.read_command != right.read_command) differ += " read_command";
    if (!differ.empty()) {
      std::printf("FAIL lockstep: ports differ at cycle %llu:%s (flags %08X / %08X, rsp_data %08X / %08X)\n",
                  (unsigned long long)cycle, differ.c_str(), left.flags, right.flags, left.rsp_data,
                  right.rsp_data);
      return 1;
    }
  }
  std::printf("PASS lockstep: %llu cycles identical on every port\n", (unsigned long long)cycle);
  return cycle > 0 ? 0 : 1;
}

}  // namespace

int main(int argc, char** argv) {
  uint64_t    seed = 1;
  std::string record;
  bool        sweep = false;
  for (int index = 1; index < argc; ++index) {
    std::string option = argv[index];
    if (option == "--compare" && index + 2 < argc) return compare(argv[index + 1], argv[index + 2]);
    if (option == "--seed" && index + 1 < argc)
      seed = std::strtoull(argv[++index], nullptr, 0);
    else if (option == "--record" && index + 1 < argc)
      record = argv[++index];
    else if (option == "--link-sweep")
      sweep = true;
  }
  if (sweep) return run_link_sweep(seed);
  Bench bench(seed, record);
  return bench.run();
}
