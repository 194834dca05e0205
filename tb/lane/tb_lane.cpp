// ----------------------------------------------------------------------------
// tb_lane.cpp: lane unit testbench against the bit-exact model
// ----------------------------------------------------------------------------
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include <verilated.h>

#include "Vvcc_lane.h"
#include "Vvcc_lane___024root.h"
#include "workload.h"

using namespace vcc;

namespace {

constexpr int BANKS = 8;

int passed = 0;
int failed = 0;
int reported = 0;

// Kinds of box checked, for the summary
struct Tally {
  long clear = 0, hit = 0, error = 0, rejected = 0, words = 0;
} tally;

void report(bool ok, const std::string& name, const std::string& detail = "") {
  (ok ? passed : failed)++;
  if (!ok && reported++ < 40)
    std::printf("FAIL %s%s%s\n", name.c_str(), detail.empty() ? "" : ": ", detail.c_str());
}

template <size_t N>
uint64_t field(const VlWide<N>& wide, int low, int width) {
  uint64_t value = 0;
  for (int i = 0; i < width; ++i)
    value |= uint64_t(wide[(low + i) / 32] >> ((low + i) % 32) & 1u) << i;
  return value;
}

bool same_word(const Word& a, const Word& b) {
  return a.brick == b.brick && a.slice == b.slice && a.mask == b.mask;
}

bool word_less(const Word& a, const Word& b) {
  if (a.brick != b.brick) return a.brick < b.brick;
  if (a.slice != b.slice) return a.slice < b.slice;
  return a.mask < b.mask;
}

std::string describe(const BoxResult& expect) {
  char text[96];
  std::snprintf(text, sizeof text, "model hit %d error %s reason %u", expect.hit,
                expect.error_dontcare() ? "either" : expect.error_required ? "1" : "0",
                expect.reason);
  return text;
}

// Word 9 as the dispatcher queues it, the margin in place of the reserved field
std::array<uint32_t, BOX_WORDS> queued_words(const BoxRecord& record, uint32_t margin) {
  auto words = pack_box(record);
  words[9] = (words[9] & 0xFFFF) | (margin & 0xFFF) << 16;
  return words;
}

// ----------------------------------------------------------------------------
// Boxes in flight
// ----------------------------------------------------------------------------

// A box as offered, with the margin the dispatcher bound to it
struct Offer {
  std::string name;
  BoxRecord   record;
  uint32_t    margin = 0;
};

struct Box {
  std::string       name;
  BoxRecord         record;
  uint32_t          margin = 0;
  BoxResult         expect;
  Walk              walk;
  uint8_t           tag  = 0;
  int               slot = -1;
  long              taken = 0;
  long              finished = 0;
  bool              done = false;
  std::vector<Word> issued;
};

// Settings of the stub gather and node store
struct Stubs {
  double grant_rate  = 0.5;
  int    node_delay  = 3;
  int    offer_gap   = 4;
};

// ----------------------------------------------------------------------------
// Bench
// ----------------------------------------------------------------------------

class Bench {
 public:
  explicit Bench(uint64_t seed) : random_(seed), dut_(std::make_unique<Vvcc_lane>()) { reset(); }

  Map   map;
  Frame frame;
  Stubs stubs;
  long  node_reads    = 0;
  long  cycles        = 0;
  long  first_request = -1;   // cycle of the run's first node request

  // Banks whose grants are held back in this cycle, asked before the grants
  std::function<uint8_t(const Vvcc_lane&)> held_banks;

  // Runs the boxes to completion and checks every result. Returns the boxes
  // for further checks by the caller.
  std::vector<Box> run(const std::vector<Offer>& records);

 private:
  void reset();
  void finish(Box& box);

  std::mt19937_64           random_;
  std::unique_ptr<Vvcc_lane> dut_;
  uint8_t                   next_tag_  = 0;
  int                       rasterized_ = 0;
};

void Bench::reset() {
  dut_->clk = 0;
  dut_->rst_n = 0;
  dut_->lane_en = 0;
  dut_->box_valid = 0;
  dut_->node_gnt = 0;
  dut_->node_rvalid = 0;
  dut_->win_grant = 0;
  dut_->eval();
  for (int i = 0; i < 2; ++i) {
    dut_->clk = 1;
    dut_->eval();
    dut_->clk = 0;
    dut_->eval();
  }
  dut_->rst_n = 1;
  dut_->eval();
}

void Bench::finish(Box& box) {
  const bool hit = dut_->done_hit, error = dut_->done_error;
  const uint8_t reason = dut_->done_reason;
  std::string detail;

  // Result
  bool ok = hit == box.expect.hit;
  if (box.expect.error_dontcare()) {
    ok = ok && (reason & ~REASON_DATA) == box.expect.reason && (reason >> 2 & 1) == error;
  } else {
    ok = ok && error == box.expect.error_required && reason == box.expect.reason;
  }
  if (!ok) {
    char text[64];
    std::snprintf(text, sizeof text, "lane hit %d error %d reason %u, ", hit, error, reason);
    detail = text + describe(box.expect);
  }

  // Issued words: all of them for a clear box, a subset for a hit
  std::vector<Word> expected = box.walk.words, issued = box.issued;
  std::sort(expected.begin(), expected.end(), word_less);
  std::sort(issued.begin(), issued.end(), word_less);
  bool words_ok;
  if (!box.expect.hit) {
    words_ok = expected.size() == issued.size() &&
               std::equal(expected.begin(), expected.end(), issued.begin(), same_word);
  } else {
    words_ok = std::includes(expected.begin(), expected.end(), issued.begin(), issued.end(),
                             word_less);
    for (size_t i = 1; i < issued.size(); ++i)
      if (same_word(issued[i - 1], issued[i])) words_ok = false;
  }
  if (!words_ok) {
    char text[96];
    std::snprintf(text, sizeof text, "%sissued %zu words, model %zu", detail.empty() ? "" : "; ",
                  issued.size(), expected.size());
    detail += text;
    for (size_t i = 0; i < std::min(issued.size(), expected.size()); ++i) {
      if (same_word(issued[i], expected[i])) continue;
      std::snprintf(text, sizeof text, ", first difference brick %u slice %u mask %016llx, model %016llx",
                    issued[i].brick, issued[i].slice, (unsigned long long)issued[i].mask,
                    (unsigned long long)expected[i].mask);
      detail += text;
      break;
    }
    ok = false;
  }
  if (!ok) {
    char text[160];
    auto words = queued_words(box.record, box.margin);
    std::snprintf(text, sizeof text, "; frame %05x %08x %08x %08x record", frame.inv_pitch,
                  uint32_t(frame.origin[0]), uint32_t(frame.origin[1]), uint32_t(frame.origin[2]));
    detail += text;
    for (uint32_t word : words) {
      std::snprintf(text, sizeof text, " %08x", word);
      detail += text;
    }
  }
  report(ok, box.name, detail);
  box.done = true;

  if (!box.walk.transform.rasterized())
    tally.rejected++;
  else if (box.expect.error_allowed)
    tally.error++;
  else if (box.expect.hit)
    tally.hit++;
  else
    tally.clear++;
  tally.words += long(box.issued.size());
}

std::vector<Box> Bench::run(const std::vector<Offer>& records) {
  std::vector<Box> boxes(records.size());
  for (size_t i = 0; i < records.size(); ++i) {
    boxes[i].name = records[i].name;
    boxes[i].record = records[i].record;
    boxes[i].margin = records[i].margin;
    boxes[i].walk = walk_box(map, frame, boxes[i].record, boxes[i].margin);
    boxes[i].expect = check_box(map, frame, boxes[i].record, boxes[i].margin);
  }

  first_request = -1;
  dut_->map_inv_pitch = frame.inv_pitch & 0x3FFFF;
  for (int k = 0; k < 3; ++k) dut_->map_origin[k] = uint32_t(frame.origin[k]);

  std::uniform_real_distribution<double> uniform(0.0, 1.0);
  std::map<uint8_t, Box*> by_tag;
  std::deque<Box*> slot_boxes[2];
  size_t next = 0, completed = 0;
  bool offering = false;
  int gap = 0;

  // Stub state
  int node_wait = -1;
  bool node_return = false;
  uint32_t node_addr = 0;
  bool result_hit[BANKS] = {}, result_err[BANKS] = {};
  uint8_t granted_last = 0;
  bool req_last = false, gnt_last = false;
  uint32_t addr_last = 0;

  const long limit = cycles + 4000 + 20000L * long(records.size());
  while (completed < boxes.size()) {
    if (cycles++ > limit) {
      report(false, boxes[completed].name, "timed out");
      break;
    }
    dut_->clk = 0;
    dut_->eval();

    // Box offer
    if (!offering && next < boxes.size()) {
      if (gap > 0) {
        gap--;
      } else {
        offering = true;
        Box& box = boxes[next];
        box.tag = next_tag_;
        next_tag_ = (next_tag_ + 1) & 0x7F;
        auto words = queued_words(box.record, box.margin);
        for (int w = 0; w < BOX_WORDS; ++w) dut_->box_record[w] = words[w];
        dut_->box_tag = box.tag;
      }
    }
    dut_->box_valid = offering;

    // Node store: grant after a random delay, data in the next cycle
    dut_->node_gnt = 0;
    if (dut_->node_req) {
      if (node_wait < 0) node_wait = int(random_() % (stubs.node_delay + 1));
      if (node_wait == 0) {
        dut_->node_gnt = 1;
        node_wait = -1;
      } else {
        node_wait--;
      }
    }
    dut_->node_rvalid = node_return;
    if (node_return) {
      Decoded read = node_decode(map.nodes[node_addr]);
      dut_->node_rdata = uint32_t(read.data) & 0x1FFFFFFF;
      dut_->node_rerr = read.status == Ecc::uncorrectable;
    } else {
      dut_->node_rdata = uint32_t(random_()) & 0x1FFFFFFF;
      dut_->node_rerr = random_() & 1;
    }

    // Gather: random grants, results of last cycle's grants, noise elsewhere
    uint8_t grant = 0, hit_bits = 0, err_bits = 0;
    const uint8_t held = held_banks ? held_banks(*dut_) : 0;
    for (int k = 0; k < BANKS; ++k) {
      if ((dut_->win_valid >> k & 1) && !(held >> k & 1) && uniform(random_) < stubs.grant_rate)
        grant |= 1 << k;
      const bool mine = granted_last >> k & 1;
      const bool h = mine ? result_hit[k] : bool(random_() & 1);
      const bool e = mine ? result_err[k] : (random_() & 15) == 0;
      hit_bits |= uint8_t(h) << k;
      err_bits |= uint8_t(e) << k;
    }
    dut_->win_grant = grant;
    dut_->bank_hit = hit_bits;
    dut_->bank_err = err_bits;
    dut_->lane_en = dut_->box_valid || !dut_->idle || dut_->done_valid;
    dut_->eval();

    // Port rules
    if (req_last && !gnt_last && (!dut_->node_req || dut_->node_addr != addr_last))
      report(false, "node request held until granted");
    if (dut_->idle && (dut_->win_valid || dut_->node_req))
      report(false, "idle lane holds work");
    if (dut_->node_req && first_request < 0) first_request = cycles;
    req_last = dut_->node_req;
    gnt_last = dut_->node_gnt;
    addr_last = dut_->node_addr;

    // Results
    if (dut_->done_valid) {
      auto found = by_tag.find(dut_->done_tag);
      if (found == by_tag.end()) {
        report(false, "result tag", "unknown tag");
      } else {
        Box* box = found->second;
        by_tag.erase(found);
        if (box->slot >= 0) {
          if (slot_boxes[box->slot].empty() || slot_boxes[box->slot].front() != box)
            report(false, box->name, "retired out of order");
          else
            slot_boxes[box->slot].pop_front();
        }
        box->finished = cycles;
        finish(*box);
        completed++;
      }
    }

    // Acceptance
    if (offering && dut_->box_ready) {
      Box& box = boxes[next];
      if (box.walk.transform.rasterized()) {
        box.slot = rasterized_++ & 1;
        slot_boxes[box.slot].push_back(&box);
      }
      by_tag[box.tag] = &box;
      box.taken = cycles;
      offering = false;
      gap = stubs.offer_gap ? int(random_() % (stubs.offer_gap + 1)) : 0;
      next++;
    }

    // Issued words
    granted_last = grant;
    for (int k = 0; k < BANKS; ++k) {
      if (!(grant >> k & 1)) continue;
      Word word;
      word.brick = uint16_t(field(dut_->win_brick, 11 * k, 11));
      word.slice = uint8_t(k);
      word.mask = field(dut_->win_mask, 64 * k, 64);
      const int slot = dut_->rootp->vcc_lane__DOT__u_window__DOT__box >> k & 1;
      if (slot_boxes[slot].empty()) {
        report(false, "word attribution",
               "word for empty box slot " + std::to_string(slot) + " at cycle " +
                   std::to_string(cycles));
      } else {
        slot_boxes[slot].front()->issued.push_back(word);
      }
      const StoredWord& stored = map.bricks[word.brick][k];
      Decoded read = secded72_decode(stored.data, stored.check);
      result_err[k] = read.status == Ecc::uncorrectable;
      result_hit[k] = result_err[k] || (read.data & word.mask) != 0;
    }

    node_return = dut_->node_gnt;
    if (dut_->node_gnt) {
      node_addr = dut_->node_addr;
      node_reads++;
    }

    dut_->clk = 1;
    dut_->eval();
  }

  // Drained lane
  for (int i = 0; i < 4; ++i) {
    dut_->clk = 0;
    dut_->box_valid = 0;
    dut_->win_grant = 0;
    dut_->node_gnt = 0;
    dut_->node_rvalid = 0;
    dut_->lane_en = !dut_->idle || dut_->done_valid;
    dut_->eval();
    dut_->clk = 1;
    dut_->eval();
    cycles++;
  }
  dut_->clk = 0;
  dut_->eval();
  if (!dut_->idle) report(false, "lane idle after its boxes");
  return boxes;
}

// ----------------------------------------------------------------------------
// Maps and boxes
// ----------------------------------------------------------------------------

constexpr double TEST_PITCH = 0.05;

BoxRecord box_at(const Frame& frame, std::array<double, 3> centre, std::array<double, 3> half,
                 const Quaternion& rotation) {
  return make_box(frame, centre, half, rotation).record();
}

// Allocates every brick that meets the box's AABB widened by border voxels
void allocate_around(MapBuilder& builder, const Frame& frame, const BoxRecord& record,
                     int border, uint32_t margin = 0) {
  Transform t = rasterize_box(frame, record, margin);
  for (int bz = std::max<int64_t>(0, (t.lo[2] - border) >> 3); bz <= std::min<int64_t>(63, (t.hi[2] + border) >> 3); ++bz)
    for (int by = std::max<int64_t>(0, (t.lo[1] - border) >> 3); by <= std::min<int64_t>(63, (t.hi[1] + border) >> 3); ++by)
      for (int bx = std::max<int64_t>(0, (t.lo[0] - border) >> 3); bx <= std::min<int64_t>(63, (t.hi[0] + border) >> 3); ++bx)
        builder.allocate_brick(bx, by, bz);
}

// Sets one voxel of a stored word, keeping its check bits valid
void set_word_bit(Map& map, const Word& word, int bit) {
  auto slices = map.brick_data(word.brick);
  slices[word.slice] |= uint64_t(1) << bit;
  map.write_brick(word.brick, slices);
}

int lowest_bit(uint64_t mask) { return __builtin_ctzll(mask); }

uint16_t half_over_cap(const Frame& frame) {
  const int64_t S = frame.inv_pitch & 0x3FFFF;
  return uint16_t(HALF_CAP * 16384 / S + 1);
}

// ----------------------------------------------------------------------------
// Directed cases
// ----------------------------------------------------------------------------

void first_word_hit(Bench& bench) {
  bench.frame = make_frame(TEST_PITCH, -1.0, -2.0, -0.5);
  BoxRecord first = box_at(bench.frame, {200.3, 180.7, 90.2}, {6.0, 4.0, 3.0},
                           axis_rotation(1, 2, 3, 0.7));
  BoxRecord second = box_at(bench.frame, {300.5, 260.1, 150.9}, {11.0, 9.0, 7.5},
                            axis_rotation(3, -1, 2, 1.1));
  MapBuilder builder;
  allocate_around(builder, bench.frame, first, 4);
  allocate_around(builder, bench.frame, second, 4);
  bench.map = builder.build();

  Walk walk = walk_box(bench.map, bench.frame, first);
  set_word_bit(bench.map, walk.words.front(), lowest_bit(walk.words.front().mask));
  auto boxes = bench.run({{"hit in the first word", first}, {"box after a first-word hit", second}});
  report(boxes[0].expect.hit && !boxes[1].expect.hit, "first-word case set up");
}

void last_word_hit(Bench& bench) {
  bench.frame = make_frame(TEST_PITCH, 0.0, 0.0, 0.0);
  BoxRecord box = box_at(bench.frame, {120.6, 300.2, 410.4}, {10.0, 6.0, 8.0},
                         axis_rotation(0, 1, 1, 0.4));
  MapBuilder builder;
  allocate_around(builder, bench.frame, box, 4);
  bench.map = builder.build();

  Walk walk = walk_box(bench.map, bench.frame, box);
  set_word_bit(bench.map, walk.words.back(), 63 - __builtin_clzll(walk.words.back().mask));
  auto boxes = bench.run({{"hit in the last word", box}});
  report(boxes[0].expect.hit && !boxes[0].expect.error_allowed, "last-word case set up");
}

void deep_descent(Bench& bench) {
  bench.frame = make_frame(TEST_PITCH, 0.0, 0.0, 0.0);
  BoxRecord box = box_at(bench.frame, {333.0, 77.0, 201.0}, {3.0, 3.0, 3.0}, identity_rotation());
  MapBuilder builder;
  builder.set_voxel(333, 77, 201);
  for (int i = 0; i < 40; ++i) builder.allocate_brick((i * 7) % 64, (i * 13 + 30) % 64, (i * 29) % 64);
  bench.map = builder.build();

  const long reads = bench.node_reads;
  auto boxes = bench.run({{"hit after a six-level descent", box}});
  const long used = bench.node_reads - reads;
  report(used == NODE_LEVELS, "six node reads for one brick",
         "read " + std::to_string(used) + " nodes");
  report(bench.first_request - boxes[0].taken == 70, "first node request 70 cycles after the box",
         std::to_string(bench.first_request - boxes[0].taken) + " cycles");
}

void rotated_clear(Bench& bench) {
  bench.frame = make_frame(TEST_PITCH, 0.0, 0.0, 0.0);
  const uint16_t half = half_for_cap(bench.frame);
  ExactBox exact = make_box(bench.frame, {256.0, 256.0, 256.0}, {12.0, 12.0, 12.0},
                            axis_rotation(0, 0, 1, M_PI / 4));
  exact.half = {half, half, half};
  BoxRecord box = exact.record();

  MapBuilder builder;
  allocate_around(builder, bench.frame, box, 8);
  Transform t = rasterize_box(bench.frame, box);
  for (int z = t.lo[2] - 2; z <= t.hi[2] + 2; ++z)
    for (int y = t.lo[1] - 2; y <= t.hi[1] + 2; ++y)
      for (int x = t.lo[0] - 2; x <= t.hi[0] + 2; ++x) {
        bool shell = x == t.lo[0] - 2 || x == t.hi[0] + 2 || y == t.lo[1] - 2 ||
                     y == t.hi[1] + 2 || z == t.lo[2] - 2 || z == t.hi[2] + 2;
        if (shell) builder.set_voxel(x, y, z);
      }
  bench.map = builder.build();

  auto boxes = bench.run({{"24-voxel box at 45 degrees in free space", box}});
  report(!boxes[0].expect.hit && boxes[0].walk.words.size() > 400, "45-degree case set up",
         std::to_string(boxes[0].walk.words.size()) + " words");
}

void size_cap(Bench& bench) {
  bench.frame = make_frame(TEST_PITCH, 0.0, 0.0, 0.0);
  MapBuilder builder;
  bench.map = builder.build();
  const uint16_t over = half_over_cap(bench.frame);

  ExactBox exact = make_box(bench.frame, {100.0, 100.0, 100.0}, {12.0, 5.0, 5.0}, identity_rotation());
  exact.half[0] = over;
  BoxRecord above = exact.record();
  exact.half[0] = over - 1;
  BoxRecord at = exact.record();
  exact.half[0] = 2000;
  exact.half[2] = over;
  BoxRecord third = exact.record();

  auto boxes = bench.run({{"box just over the cap", above}, {"box at the cap", at},
                          {"third axis over the cap", third}});
  const long alone = boxes[0].finished - boxes[0].taken;
  const long later = boxes[2].finished - boxes[2].taken;
  report(alone == 19 && (later == 19 || later == 20), "oversize result 19 cycles after the box",
         std::to_string(alone) + " and " + std::to_string(later) + " cycles");
  report(boxes[0].expect.reason == REASON_OVERSIZE && boxes[2].expect.reason == REASON_OVERSIZE &&
             boxes[1].walk.transform.rasterized(),
         "cap case set up");
}

// Record half extents of 3071 to 3081 with margins up to 0xFFF. At an inverse
// pitch of 2^14 the record's half extent is q itself. The upper x face and the
// lower y face each end exactly on a voxel boundary, so an inflated half
// extent one too small drops the x = 100 column and one too large adds the
// y = 99 row, and the word masks differ from the model's.
void margin_cap(Bench& bench) {
  bench.frame.inv_pitch = 0x4000;
  bench.frame.origin = {0, 0, 0};
  static const int64_t records[] = {3071, 3072, 3073, 3080, 3081};
  static const uint32_t margins[] = {0, 1, 256, 0xFFF};

  std::vector<Offer> offers;
  MapBuilder builder;
  bool set_up = true;
  for (int64_t q : records) {
    for (uint32_t margin : margins) {
      const int64_t h = q < MARGIN_CAP ? std::min<int64_t>(q + margin, MARGIN_CAP) : q;
      BoxRecord record;
      for (int k = 0; k < 3; ++k) {
        record.half[k] = uint16_t(q);
        record.rotation[k][k] = 1 << 14;
      }
      const int64_t reach = ERROR_BOUND + h;
      record.centre = {int32_t(16 * (100 * 256 - reach)), int32_t(16 * (100 * 256 + reach)),
                       int32_t(16 * (100 * 256 + 128))};
      char name[64];
      std::snprintf(name, sizeof name, "margin cap q %lld margin 0x%03x", (long long)q, margin);
      offers.push_back({name, record, margin});

      const Transform t = rasterize_box(bench.frame, record, margin);
      if (q > HALF_CAP) {
        set_up = set_up && t.oversize;
        continue;
      }
      for (int k = 0; k < 3; ++k) set_up = set_up && t.h[k] == h;
      set_up = set_up && t.rasterized() && t.hi[0] == 100 && t.lo[1] == 100;
      allocate_around(builder, bench.frame, record, 2, margin);
    }
  }
  bench.map = builder.build();
  auto boxes = bench.run(offers);
  bool clear = true;
  for (const Box& box : boxes) clear = clear && (box.walk.transform.oversize || !box.expect.hit);
  report(set_up && clear, "margin cap case set up");
}

// A steep slab (ky and kz near 8 voxels a row) whose upper base lies past
// the evaluator's clamp in one brick. Found by the random test.
void clamped_base(Bench& bench) {
  bench.frame.inv_pitch = 0x04ae2;
  bench.frame.origin = {0x000134c0, 0x0000e0c4, int32_t(0xfffb25b9)};
  const uint32_t words[BOX_WORDS] = {0x000a6589, 0x0014cbff, 0x00142450, 0xf9c6fc66, 0x31213f98,
                                     0xfec5d701, 0x30c028db, 0x00000716, 0x0a2d083e, 0x0000045d};
  BoxRecord box = unpack_box(words);
  MapBuilder builder;
  allocate_around(builder, bench.frame, box, 4);
  bench.map = builder.build();
  bench.run({{"steep slab with a clamped base", box}});
}

void map_edge(Bench& bench) {
  bench.frame = make_frame(TEST_PITCH, 0.0, 0.0, 0.0);
  MapBuilder builder;
  builder.allocate_brick(0, 0, 0);
  builder.allocate_brick(63, 63, 63);
  bench.map = builder.build();
  auto boxes = bench.run({
      {"box past the low edge", box_at(bench.frame, {4.0, 30.0, 30.0}, {5.0, 2.0, 2.0}, identity_rotation())},
      {"box inside the low corner", box_at(bench.frame, {6.5, 6.5, 6.5}, {5.0, 5.0, 5.0}, identity_rotation())},
      {"box past the high edge", box_at(bench.frame, {500.0, 500.0, 509.0}, {2.0, 2.0, 3.0}, axis_rotation(1, 0, 0, 0.3))},
      {"box inside the high corner", box_at(bench.frame, {505.0, 505.0, 505.0}, {5.0, 5.0, 5.0}, identity_rotation())},
      {"centre far outside", box_at(bench.frame, {-9000.0, 30.0, 30.0}, {1.0, 1.0, 1.0}, identity_rotation())},
  });
  report(boxes[0].expect.reason == REASON_OUTSIDE && boxes[1].walk.transform.rasterized(),
         "edge case set up");
}

void data_errors(Bench& bench) {
  bench.frame = make_frame(TEST_PITCH, 0.0, 0.0, 0.0);
  BoxRecord box = box_at(bench.frame, {150.2, 150.7, 150.4}, {7.0, 7.0, 7.0},
                         axis_rotation(1, 1, 0, 0.5));
  MapBuilder builder;
  allocate_around(builder, bench.frame, box, 2);
  const Map clean = builder.build();
  Walk walk = walk_box(clean, bench.frame, box);
  const Word middle = walk.words[walk.words.size() / 2];

  // Uncorrectable word in a clear box
  bench.map = clean;
  bench.map.flip_brick_bit(middle.brick, middle.slice, 3);
  bench.map.flip_brick_bit(middle.brick, middle.slice, 40);
  bench.run({{"uncorrectable word", box}});

  // Corrected words leave the box clear
  bench.map = clean;
  bench.map.flip_brick_bit(middle.brick, middle.slice, 5);
  bench.map.flip_brick_bit(walk.words.front().brick, walk.words.front().slice, 70);
  bench.run({{"corrected words", box}});

  // Uncorrectable and malformed nodes on the box's path
  bench.map = clean;
  bench.map.flip_node_bit(walk.nodes.back(), 1);
  bench.map.flip_node_bit(walk.nodes.back(), 30);
  bench.run({{"uncorrectable node", box}});

  bench.map = clean;
  bench.map.write_node(walk.nodes[walk.nodes.size() / 2],
                       bench.map.node_data(walk.nodes[walk.nodes.size() / 2]) ^ (1u << 21));
  bench.run({{"node with a wrong leaf flag", box}});

  bench.map = clean;
  bench.map.write_node(0, node_payload(node_child_mask(bench.map.node_data(0)), 8190, false));
  bench.run({{"node with children past the store", box}});

  // A clean hit and an uncorrectable word in one box
  bench.map = clean;
  set_word_bit(bench.map, walk.words.front(), lowest_bit(walk.words.front().mask));
  bench.map.flip_brick_bit(middle.brick, middle.slice, 3);
  bench.map.flip_brick_bit(middle.brick, middle.slice, 40);
  bench.run({{"hit and uncorrectable word", box}});
}

// A box with words in banks 0 and 1 only, the hit in the bank-1 word. Bank 1
// is held back until the marker has reached the window and the bank-0 word
// has returned, and for a further eight cycles, in which a box that retired
// on its returned words alone would report clear.
void retire_with_word_in_window(Bench& bench) {
  const std::string name = "retire_with_word_in_window";
  const int failed_before = failed;
  bench.frame = make_frame(TEST_PITCH, 0.0, 0.0, 0.0);
  BoxRecord box = box_at(bench.frame, {163.5, 163.5, 161.0}, {1.5, 1.5, 0.4}, identity_rotation());
  MapBuilder builder;
  builder.allocate_brick(20, 20, 20);
  bench.map = builder.build();

  Walk walk = walk_box(bench.map, bench.frame, box);
  const bool two_banks = walk.words.size() == 2 && walk.words[0].slice + walk.words[1].slice == 1;
  report(two_banks, name + " set up", std::to_string(walk.words.size()) + " words");
  if (!two_banks) return;
  const Word& upper = walk.words[0].slice == 1 ? walk.words[0] : walk.words[1];
  set_word_bit(bench.map, upper, lowest_bit(upper.mask));

  // Bank-1 grant model
  constexpr int HOLD = 8;
  int waited = 0, retirements = 0;
  long released = -1, cycle = 0;
  bench.held_banks = [&](const Vvcc_lane& lane) -> uint8_t {
    cycle++;
    if (lane.done_valid) retirements++;
    if (released >= 0) return 0;
    const bool marked = lane.rootp->vcc_lane__DOT__marked != 0;
    if (marked && (lane.win_valid & 0x3) == 0x2) waited++;
    if (waited < HOLD) return 0x2;
    released = cycle;
    return 0;
  };

  const Stubs saved = bench.stubs;
  bench.stubs = Stubs{1.0, 1, 0};
  const long start = bench.cycles;
  auto boxes = bench.run({{name, box}});
  bench.stubs = saved;
  bench.held_banks = nullptr;

  const long finished = boxes[0].finished - start;
  report(waited == HOLD && released >= 0, name + " bank 1 held with the marker in the window",
         std::to_string(waited) + " cycles");
  report(boxes[0].expect.hit && boxes[0].issued.size() == 2, name + " both words issued",
         std::to_string(boxes[0].issued.size()) + " words");
  report(released >= 0 && finished > released, name + " retired after the bank-1 word",
         "retired at cycle " + std::to_string(finished) + ", bank 1 released at " +
             std::to_string(released));
  report(retirements == 1, name + " retired once", std::to_string(retirements) + " results");
  std::printf("lane: %s %s, bank 1 released %ld cycles after the box, result at %ld\n",
              failed == failed_before ? "PASS" : "FAIL", name.c_str(), released, finished);
}

// Back-to-back collision-free cubes with every bank granting at once, which
// is the lane's own share of the pose rate of 500 cycles a box. The margin
// brings every cube to the 24-voxel cap.
void lane_rate(Bench& bench, std::mt19937_64& random, double side, uint32_t margin) {
  bench.frame = make_frame(0.01, 0.0, 0.0, 0.0);
  const uint16_t half = half_for_cap(bench.frame);
  std::uniform_real_distribution<double> uniform(0.0, 1.0);
  std::vector<Offer> records;
  MapBuilder builder;
  for (int i = 0; i < 40; ++i) {
    std::array<double, 3> centre = {200 + 16 * uniform(random), 200 + 16 * uniform(random),
                                    200 + 16 * uniform(random)};
    ExactBox exact = make_box(bench.frame, centre, {side / 2, side / 2, side / 2},
                              i % 2 ? random_rotation(random) : identity_rotation());
    if (margin == 0) exact.half = {half, half, half};
    records.push_back({"rate box " + std::to_string(i), exact.record(), margin});
    allocate_around(builder, bench.frame, records.back().record, 0, margin);
  }
  bench.map = builder.build();

  const Stubs saved = bench.stubs;
  bench.stubs = Stubs{1.0, 1, 0};
  const long start = bench.cycles;
  auto boxes = bench.run(records);
  const double per_box = double(bench.cycles - start) / double(boxes.size());
  long words = 0;
  bool capped = true;
  for (const Box& box : boxes) {
    words += long(box.issued.size());
    for (int k = 0; k < 3; ++k) capped = capped && box.walk.transform.h[k] == MARGIN_CAP;
  }
  bench.stubs = saved;

  char text[128];
  std::snprintf(text, sizeof text, "%g-voxel cubes, margin 0x%03x: %.1f cycles a box, %.1f words a box",
                side, margin, per_box, double(words) / double(boxes.size()));
  std::printf("lane: rate %s\n", text);
  report(per_box <= 500.0, "lane rate within 500 cycles a box", text);
  report(margin == 0 || capped, "rate boxes at the cap", text);
}

// ----------------------------------------------------------------------------
// Random boxes
// ----------------------------------------------------------------------------

void random_boxes(Bench& bench, std::mt19937_64& random, int count) {
  std::uniform_real_distribution<double> uniform(0.0, 1.0);
  auto between = [&](double low, double high) { return low + (high - low) * uniform(random); };
  int made = 0;

  while (made < count) {
    bench.frame = make_frame(between(0.02, 0.10), between(-5, 5), between(-5, 5), between(-5, 5));

    // Region of the group, now and then at the map edge
    std::array<double, 3> region;
    for (double& r : region) {
      const double pick = uniform(random);
      r = pick < 0.04 ? between(0, 20) : pick < 0.08 ? between(492, 512) : between(35, 477);
    }

    // Boxes
    const int group = 4 + int(random() % 13);
    std::vector<Offer> records;
    for (int i = 0; i < group && made < count; ++i, ++made) {
      std::array<double, 3> centre, half;
      for (int k = 0; k < 3; ++k) {
        centre[k] = region[k] + between(-12, 12);
        half[k] = uniform(random) < 0.08 ? between(11.9, 12.4) : between(0.2, 12.0);
      }
      Quaternion rotation;
      const double pick = uniform(random);
      if (pick < 0.7)
        rotation = random_rotation(random);
      else if (pick < 0.85)
        rotation = identity_rotation();
      else
        rotation = axis_rotation(between(-1, 1), between(-1, 1), between(-1, 1) + 2.1,
                                 M_PI / (1 + random() % 4));
      const double draw = uniform(random);
      const uint32_t margin = draw < 0.4 ? 0 : draw < 0.5 ? 0xFFF : uint32_t(random() % 0x1000);
      records.push_back({"random box " + std::to_string(made), box_at(bench.frame, centre, half, rotation),
                         margin});
    }

    // Map: bricks around the boxes, some left out, sparse occupancy
    MapBuilder builder;
    const double keep = between(0.3, 1.0);
    for (auto& record : records) {
      Transform t = rasterize_box(bench.frame, record.record, record.margin);
      if (t.oversize) continue;
      for (int64_t bz = std::max<int64_t>(0, (t.lo[2] - 4) >> 3); bz <= std::min<int64_t>(63, (t.hi[2] + 4) >> 3); ++bz)
        for (int64_t by = std::max<int64_t>(0, (t.lo[1] - 4) >> 3); by <= std::min<int64_t>(63, (t.hi[1] + 4) >> 3); ++by)
          for (int64_t bx = std::max<int64_t>(0, (t.lo[0] - 4) >> 3); bx <= std::min<int64_t>(63, (t.hi[0] + 4) >> 3); ++bx)
            if (uniform(random) < keep && builder.brick_count() < BRICKS - 64)
              builder.allocate_brick(int(bx), int(by), int(bz));
    }
    for (int i = 0; i < 24; ++i) builder.allocate_brick(int(random() % 64), int(random() % 64), int(random() % 64));

    static const int densities[] = {0, 2, 6, 20, 80, 400};
    const int voxels = densities[random() % 6];
    for (int i = 0; i < voxels; ++i) {
      int x = int(region[0] + between(-34, 34)), y = int(region[1] + between(-34, 34)),
          z = int(region[2] + between(-34, 34));
      if (x < 0 || y < 0 || z < 0 || x > 511 || y > 511 || z > 511) continue;
      if (builder.allocated(x >> 3, y >> 3, z >> 3)) builder.set_voxel(x, y, z);
    }
    bench.map = builder.build();

    // Stored errors now and then
    const double faults = uniform(random);
    const int bricks = std::max(1, bench.map.brick_count), nodes = std::max(1, bench.map.node_count);
    if (faults < 0.15) {
      for (int i = 0; i < 3; ++i) {
        int brick = int(random() % bricks), slice = int(random() % 8);
        bench.map.flip_brick_bit(brick, slice, int(random() % 72));
        bench.map.flip_brick_bit(brick, slice, int(random() % 72));
      }
    } else if (faults < 0.30) {
      for (int i = 0; i < 8; ++i)
        bench.map.flip_brick_bit(int(random() % bricks), int(random() % 8), int(random() % 72));
    } else if (faults < 0.36) {
      int node = int(random() % nodes);
      bench.map.flip_node_bit(node, int(random() % 36));
      bench.map.flip_node_bit(node, int(random() % 36));
    } else if (faults < 0.42) {
      int node = int(random() % nodes);
      bench.map.write_node(node, bench.map.node_data(node) ^ (1u << (random() & 1 ? 21 : 20)));
    }

    // Stub behaviour
    static const double rates[] = {0.15, 0.5, 0.9, 1.0};
    static const int delays[] = {0, 1, 3, 9};
    static const int gaps[] = {0, 0, 3, 60};
    bench.stubs.grant_rate = rates[random() % 4];
    bench.stubs.node_delay = delays[random() % 4];
    bench.stubs.offer_gap = gaps[random() % 4];
    bench.run(records);
  }
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  uint64_t seed = 1;
  int count = 3000;
  for (int i = 1; i + 1 < argc; ++i) {
    if (!std::strcmp(argv[i], "--seed")) seed = std::strtoull(argv[i + 1], nullptr, 0);
    if (!std::strcmp(argv[i], "--boxes")) count = std::atoi(argv[i + 1]);
  }

  Bench bench(seed);
  first_word_hit(bench);
  last_word_hit(bench);
  deep_descent(bench);
  rotated_clear(bench);
  size_cap(bench);
  margin_cap(bench);
  clamped_base(bench);
  map_edge(bench);
  data_errors(bench);
  retire_with_word_in_window(bench);

  std::mt19937_64 random(seed);
  lane_rate(bench, random, 24.0, 0);
  lane_rate(bench, random, 20.0, 0x200);
  lane_rate(bench, random, 16.0, 0xFFF);
  random_boxes(bench, random, count);

  std::printf("lane: seed %llu, %ld cycles, %ld words issued\n", (unsigned long long)seed,
              bench.cycles, tally.words);
  std::printf("lane: boxes clear %ld, hit %ld, with data errors %ld, oversize or outside %ld\n",
              tally.clear, tally.hit, tally.error, tally.rejected);
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 && passed > 0 ? 0 : 1;
}
