// ----------------------------------------------------------------------------
// link_cases.cpp: packets cut by a link loss or a core reset
// ----------------------------------------------------------------------------
#include <algorithm>
#include <map>
#include <memory>

#include "scenario.h"

namespace {

using vcc::header;

constexpr uint8_t  kMapA       = 1;
constexpr uint8_t  kMapB       = 2;
constexpr uint32_t kTraceFirst     = 0x020;
constexpr uint32_t kTracePattern   = 0x022;
constexpr uint32_t kTracePostCount = 0x025;
constexpr uint32_t kTraceLast      = 0x028;

// Sync words that end a decoy pose
constexpr int kTailRun = 21;

using Registers = std::map<uint32_t, uint32_t>;

// One packet of every opcode, as payload words that a parser out of step
// would take as headers. Taken, they answer out of turn, set PACKET_TIMEOUT
// to 7 and open a load of map 9.
std::vector<uint32_t> decoy_words() {
  std::vector<uint32_t> words = {
    header(vcc::OP_REG_READ, 0, 1),      vcc::REG_ID,
    header(vcc::OP_REG_WRITE, 0, 2),     vcc::REG_PACKET_TIMEOUT, 7,
    header(vcc::OP_LOAD_BEGIN, 9, 4),    40 * 1024, 0, 0, 0,
    header(vcc::OP_MAP_BRICK, 0, 17),    5};
  words.resize(words.size() + 16, 0);
  for (uint32_t word : {header(vcc::OP_MAP_NODES, 0, 2), 0u, 0u,
                        header(vcc::OP_MAP_COMMIT, 0, 2), 1u, 0u,
                        header(vcc::OP_TRACE_READ, 0, 2), 0u, 4u,
                        header(vcc::OP_POSE, kMapA, 81)})
    words.push_back(word);
  return words;
}

// A pose whose box words are the decoys, then a run of sync words cut by a
// SYNC header
std::vector<uint32_t> decoy_pose(uint32_t sequence) {
  std::vector<uint32_t> words = {header(vcc::OP_POSE, kMapA, 81), sequence};
  for (uint32_t word : decoy_words()) words.push_back(word);
  words.resize(words.size() + 20, vcc::SYNC_WORD);
  words.push_back(header(vcc::OP_SYNC, 0, 0));
  words.resize(words.size() + kTailRun, vcc::SYNC_WORD);
  return words;
}

// Longest run of sync words, and whether a run of exactly one short of
// SYNC_RUN is followed by a SYNC header
int longest_sync_run(const std::vector<uint32_t>& words, bool& short_run_then_sync) {
  int longest = 0, run = 0;
  short_run_then_sync = false;
  for (uint32_t word : words) {
    if (word == vcc::SYNC_WORD) {
      longest = std::max(longest, ++run);
      continue;
    }
    if (run == vcc::SYNC_RUN - 1 && word == header(vcc::OP_SYNC, 0, 0)) short_run_then_sync = true;
    run = 0;
  }
  return longest;
}

// Every register, read raw so that the trace registers, which the model does
// not hold, are read as well
Registers read_registers(Context& ctx, const std::string& step) {
  auto values = std::make_shared<Registers>();
  std::vector<uint32_t> addresses;
  for (uint32_t address = 0; address < vcc::REG_COUNT; ++address) addresses.push_back(address);
  for (uint32_t address = kTraceFirst; address <= kTraceLast; ++address) addresses.push_back(address);

  for (uint32_t address : addresses) {
    Expectation expectation;
    expectation.what = "REG_READ " + hex(address);
    expectation.rule = [values, address](const std::vector<uint32_t>& packet, std::string& reason) {
      if (packet.size() != 2 || packet[0] != header(vcc::OP_REG_READ, vcc::ST_OK, 1)) {
        reason = "not an OK register answer";
        return false;
      }
      (*values)[address] = packet[1];
      return true;
    };
    ctx.host().expect(expectation);
    ctx.host().send_raw(vcc::reg_read_packet(address));
  }
  ctx.wait(step);
  return *values;
}

void write_raw(Context& ctx, uint32_t address, uint32_t value) {
  Expectation expectation;
  expectation.what = "REG_WRITE " + hex(address);
  expectation.alternatives.push_back({{header(vcc::OP_REG_WRITE, vcc::ST_OK, 0)}, {0}});
  ctx.host().expect(expectation);
  ctx.host().send_raw(vcc::reg_write_packet(address, value));
}

// ----------------------------------------------------------------------------
// S3: a drain timeout in mid-packet with the rest in the chip
// ----------------------------------------------------------------------------

// The host stops reading, so results back up until the core stops taking
// headers, the crossing FIFO fills and the bridge stops in mid-packet. The
// drain timeout then drops the link with the rest of that packet in the chip's
// receive buffer. The chip reset empties the buffer, but the host's pipe
// still holds later words of the batch, and they reach the chip after the
// reset and before the host's sync run. They contain a header of every opcode
// and a sync run one word short, followed by a SYNC header.
void case_s3_old_words_after_reset(Context& ctx) {
  // A receive buffer this small leaves the tail of the cut packet in the
  // host's pipe on some seeds
  std::uniform_int_distribution<int> capacity(40, 200);
  ctx.config.chip.tx_capacity = 16;
  ctx.config.chip.rx_capacity = capacity(ctx.random);
  ctx.start();
  vcc::Frame frame = default_frame();
  ctx.load(random_map(ctx.random, 4, 0.02, 28, 36), kMapA, frame);
  HostDriver& host = ctx.host();
  BridgeChip& chip = ctx.harness().chip;

  // Read-write registers away from their reset values
  std::uniform_int_distribution<uint32_t> any;
  ctx.write(vcc::REG_PACKET_TIMEOUT, 40000 + (any(ctx.random) & 0xFFF));
  ctx.write(vcc::REG_DRAIN_TIMEOUT, 3000);
  ctx.write(vcc::REG_INJECT, 0x00070503);
  for (uint32_t address = kTracePattern; address <= kTracePostCount; ++address)
    write_raw(ctx, address, any(ctx.random) & (address == kTracePostCount ? 0xFFFFFF : 0xFFFFFFFF));
  ctx.wait("register writes");
  Registers before = read_registers(ctx, "registers before the loss");

  // Batch behind three long trace answers, with the host not reading
  std::vector<uint32_t> batch;
  std::vector<size_t>   packet_start;
  std::uniform_int_distribution<int> nodes(0, 64);
  for (uint32_t sequence = 0; sequence < 60; ++sequence) {
    std::vector<uint32_t> pose = decoy_pose(sequence);
    packet_start.push_back(batch.size());
    batch.insert(batch.end(), pose.begin(), pose.end());

    // Node packets of random length outside a load move the cut
    int count = sequence < 32 ? nodes(ctx.random) : 0;
    if (count > 0) {
      packet_start.push_back(batch.size());
      batch.push_back(header(vcc::OP_MAP_NODES, 0, static_cast<uint16_t>(1 + count)));
      batch.resize(batch.size() + 1 + count, 0);
    }

    // Idle fill that makes a run one short of SYNC_RUN, then a SYNC request
    if (sequence >= 32 && sequence % 4 == 0) {
      batch.resize(batch.size() + vcc::SYNC_RUN - 1 - kTailRun, vcc::SYNC_WORD);
      packet_start.push_back(batch.size());
      batch.push_back(header(vcc::OP_SYNC, 0, 0));
    }
  }
  packet_start.push_back(batch.size());

  ctx.harness().run_until([&] { return chip.host_to_chip.empty() && chip.rx_level() == 0; }, 100000);
  uint64_t resets = chip.resets;
  chip.host_reads = false;
  for (int read = 0; read < 3; ++read) trace_read_any(ctx, 0, 256);
  uint64_t base = chip.words_received + chip.host_to_chip.size();
  host.send_raw(batch);

  bool lost = ctx.harness().run_until([&] { return chip.resets > resets; }, 1000000);
  ctx.check(lost, "no link loss within 1 ms with results blocked");
  if (!lost) return;

  // Where the bridge stopped, and what the chip held when it was reset
  uint64_t next = chip.received_at_reset - chip.rx_at_reset.size();
  size_t   cut  = next - base;
  if (next <= base || cut >= batch.size()) {
    ctx.fail("the loss fell outside the batch, at chip word " + std::to_string(next));
    return;
  }
  auto   packet = std::upper_bound(packet_start.begin(), packet_start.end(), cut) - 1;
  size_t into   = cut - *packet;
  size_t rest   = *(packet + 1) - cut;
  size_t held   = chip.rx_at_reset.size();
  ctx.check(into > 0, "the loss fell on a packet boundary, word " + std::to_string(cut));
  ctx.check(held == std::min<size_t>(chip.config().rx_capacity, batch.size() - cut),
            "chip held " + std::to_string(held) + " words at the reset, not a full buffer");
  ctx.check(std::equal(chip.rx_at_reset.begin(), chip.rx_at_reset.end(), batch.begin() + cut),
            "chip's receive buffer at the reset is not the batch from the cut on");
  std::vector<uint32_t> late(batch.begin() + std::min(batch.size(), cut + held), batch.end());
  ctx.note("link lost " + std::to_string(into) + " words into packet " +
           std::to_string(packet - packet_start.begin()) + " (" + opcode_name(batch[*packet] >> 24) +
           "), " + std::to_string(std::min(rest, held)) + " of its " + std::to_string(rest) +
           " remaining words in the chip, " + std::to_string(late.size()) + " words left in the pipe");

  // The late words must hold a header of every opcode
  const uint32_t headers[] = {
    header(vcc::OP_POSE, kMapA, 81),   header(vcc::OP_REG_READ, 0, 1),  header(vcc::OP_REG_WRITE, 0, 2),
    header(vcc::OP_LOAD_BEGIN, 9, 4),  header(vcc::OP_MAP_BRICK, 0, 17), header(vcc::OP_MAP_NODES, 0, 2),
    header(vcc::OP_MAP_COMMIT, 0, 2),  header(vcc::OP_TRACE_READ, 0, 2), header(vcc::OP_SYNC, 0, 0)};
  for (uint32_t word : headers)
    ctx.check(std::find(late.begin(), late.end(), word) != late.end(),
              "no " + opcode_name(word >> 24) + " header among the words after the reset");
  bool short_run = false;
  int  longest   = longest_sync_run(late, short_run);
  ctx.check(short_run && longest < vcc::SYNC_RUN,
            "words after the reset have no sync run one short of SYNC_RUN before a SYNC header");

  // The model must also discard them
  bool released = ctx.harness().run_until([&] { return !chip.in_reset; }, 500000);
  ctx.check(released, "bridge chip reset never released");
  host.link_lost(true);
  vcc::Checker hunting = ctx.checker();
  ctx.check(hunting.run(late).empty(), "the model answers a word sent before the loss");

  // The pipe resumes at a random time after the release
  chip.host_reads = true;
  chip.host_writes = false;
  double pause = std::uniform_real_distribution<double>(0, 15000)(ctx.random);
  ctx.harness().run_ns(pause);
  chip.host_writes = true;
  ctx.harness().run_ns(20000 - pause);
  uint64_t after_reset = chip.words_received - chip.received_at_reset;
  host.sync();
  ctx.wait("SYNC after the loss", 500);
  ctx.check(chip.words_received - chip.received_at_reset >= late.size() + vcc::SYNC_RUN + 1,
            "the old words and the sync run did not all pass through the chip");
  ctx.note(std::to_string(after_reset) + " old words had reached the chip after its reset when the sync run was sent");

  // First read gets its own answer, and no register has moved
  uint32_t timeout = ctx.read(vcc::REG_PACKET_TIMEOUT);
  ctx.check(timeout == before[vcc::REG_PACKET_TIMEOUT],
            "first read after the sync gave " + hex(timeout) + " for PACKET_TIMEOUT");
  Registers after = read_registers(ctx, "registers after the loss");
  for (const auto& [address, value] : before) {
    uint32_t now = after[address];
    switch (address) {
      case vcc::REG_LINK_LOSSES:
        ctx.check(now == value + 1, "LINK_LOSSES went from " + std::to_string(value) + " to " +
                                        std::to_string(now));
        break;
      case vcc::REG_POSES_DONE:
      case vcc::REG_RESULTS_WRITTEN:
      case vcc::REG_RESULTS_DROPPED:
      case vcc::REG_PACKETS_DROPPED:
        ctx.check(now >= value,
                  "register " + hex(address) + " fell from " + hex(value) + " to " + hex(now));
        break;
      case vcc::REG_STATUS:
        // Bits 31:24 count the poses queued at the time
        ctx.check((now & 0x00FFFFFF) == (value & 0x00FFFFFF),
                  "STATUS went from " + hex(value) + " to " + hex(now));
        break;
      default:
        ctx.check(now == value, "register " + hex(address) + " went from " + hex(value) + " to " + hex(now));
    }
  }

  // Service goes on against the map as loaded
  for (uint32_t sequence = 100; sequence < 104; ++sequence)
    ctx.pose(kMapA, sequence, random_boxes(ctx.random, frame, 28, 36));
  ctx.wait("poses after the loss");
  ctx.check(chip.resets == resets + 1, "link lost more than once");
}

// ----------------------------------------------------------------------------
// M3: a MAP_BRICK begun before a core reset and completed after it
// ----------------------------------------------------------------------------

// The header and a few slices reach the core, then the core is reset. The
// rest of the brick arrives after the reset has ended, some of it during the
// reset. The bridge discards it and answers the brick IN_RESET. The reset
// has closed the load, so the rest of the load is answered NOT_LOADING. The
// brick's words after the cut are decoys, which a parser out of step would
// take as packets.
void case_m3_brick_after_core_reset(Context& ctx) {
  ctx.start();
  vcc::Frame      frame  = default_frame();
  vcc::MapBuilder first  = random_map(ctx.random, 4, 0.02, 28, 36);
  vcc::MapBuilder second = random_map(ctx.random, 4, 0.02, 28, 36);
  ctx.load(first, kMapA, frame);
  ctx.write(vcc::REG_PACKET_TIMEOUT, 40000);
  HostDriver& host   = ctx.host();
  BridgeChip& chip   = ctx.harness().chip;
  uint64_t    resets = chip.resets;

  std::vector<LoadPacket> stream = load_stream(second.build(), kMapB, frame);
  ctx.check(stream.size() > 6 && !stream[3].nodes && stream[3].words.size() == 18,
            "fourth load packet is not a MAP_BRICK, case not set up");
  if (ctx.failures().any()) return;
  for (int index = 0; index < 3; ++index) host.send(stream[index].words);
  ctx.wait("load of map B up to its fourth brick");

  std::uniform_int_distribution<size_t> cut_at(2, 12);
  size_t                cut   = cut_at(ctx.random);
  size_t                split = std::uniform_int_distribution<size_t>(cut, 17)(ctx.random);
  std::vector<uint32_t> brick = stream[3].words;
  std::vector<uint32_t> decoy = decoy_words();
  std::copy(decoy.begin(), decoy.begin() + (18 - cut), brick.begin() + cut);

  int  brick_answers            = 0;
  bool brick_answer_after_reset = false;
  host.on_packet = [&](const std::vector<uint32_t>& packet) {
    if ((packet[0] >> 24) == vcc::OP_MAP_BRICK && brick_answers++ == 0)
      brick_answer_after_reset = core_probe.rst_n;
  };
  Expectation brick_answer;
  brick_answer.what = describe_packet(stream[3].words, 3) + " cut by the core reset";
  brick_answer.alternatives.push_back({{header(vcc::OP_MAP_BRICK, vcc::ST_IN_RESET, 0)}, {0}});
  host.expect(brick_answer);

  // Header and first slices taken by the core
  uint64_t accepted = core_probe.accepts;
  host.send_raw(std::vector<uint32_t>(brick.begin(), brick.begin() + cut));
  bool taken = ctx.harness().run_until([&] { return core_probe.accepts >= accepted + cut; }, 100000);
  ctx.check(taken, "core did not take the first " + std::to_string(cut) + " words of the brick");
  ctx.harness().run_ns(std::uniform_real_distribution<double>(0, 300)(ctx.random));

  // Responses are taken as they come, so that the brick's answer is seen on
  // the side of the reset's end at which it arrived
  auto run_polling = [&](double ns) {
    ctx.harness().run_until(
        [&] {
          host.poll();
          return false;
        },
        ns);
  };
  ctx.harness().reset_domain("core", true);
  run_polling(500);
  host.send_raw(std::vector<uint32_t>(brick.begin() + cut, brick.begin() + split));
  run_polling(std::uniform_real_distribution<double>(500, 2500)(ctx.random));
  ctx.harness().reset_domain("core", false);
  ctx.checker().reset();

  // The last words come well after the crossing FIFOs have left reset
  bool ended = ctx.harness().run_until(
      [&] {
        host.poll();
        return core_probe.rst_n;
      },
      100000);
  ctx.check(ended, "core reset did not end");
  run_polling(std::uniform_real_distribution<double>(200, 3000)(ctx.random));
  ctx.check(chip.host_to_chip.empty() && chip.rx_level() == 0,
            "words of the brick still unread after the reset");
  uint64_t accepted_after = core_probe.accepts;
  host.send_raw(std::vector<uint32_t>(brick.begin() + split, brick.end()));
  ctx.note("brick cut after " + std::to_string(cut) + " words, " + std::to_string(split - cut) +
           " sent during the reset and " + std::to_string(18 - split) + " after it");

  // Rest of the load and the registers, as the model has them after a reset
  for (size_t index = 4; index < stream.size(); ++index) host.send(stream[index].words);
  for (uint32_t address : {vcc::REG_STATUS, vcc::REG_PACKET_TIMEOUT, vcc::REG_BRICKS_LOADED,
                           vcc::REG_NODES_LOADED, vcc::REG_MAP_ORIGIN_X})
    host.send(vcc::reg_read_packet(address));
  ctx.wait("rest of the load after the core reset");
  ctx.check(brick_answer_after_reset, "MAP_BRICK answer came before the core reset ended");
  ctx.check(core_probe.accepts > accepted_after, "no request reached the core after the reset");

  // Reload and poses against map B
  ctx.load(second, kMapB, frame);
  for (uint32_t sequence = 0; sequence < 6; ++sequence)
    ctx.pose(kMapB, sequence, random_boxes(ctx.random, frame, 28, 36));
  ctx.wait("poses after the reload");
  ctx.check(ctx.unanswered(0, 6).empty(), "poses left without a result");
  ctx.check(chip.resets == resets, "link dropped across the core reset");
}

}  // namespace

std::vector<CaseInfo> link_cases() {
  return {
    {"s3_old_words_after_reset", "S3", "ci", case_s3_old_words_after_reset},
    {"m3_brick_after_core_reset", "M3", "ci", case_m3_brick_after_core_reset},
  };
}
