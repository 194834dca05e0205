// ----------------------------------------------------------------------------
// session_cases.cpp: one session on the model and RTL transports
// ----------------------------------------------------------------------------
#include <algorithm>

#include "support.h"

namespace dunbar::host::test {

namespace {

constexpr uint64_t MAP_SEED       = 2024;
constexpr uint32_t LAST_REGISTER  = 0x028;
constexpr uint32_t PACKET_TIMEOUT = 60000;
constexpr uint32_t DRAIN_TIMEOUT  = 400000;

// Link 3 is left to the session's default
const std::array<std::optional<uint16_t>, 8> SESSION_MARGINS = {0x000, 0x200, 0x500, std::nullopt,
                                                               0x080, 0x300, 0x800, 0x100};

std::array<uint16_t, 8> margins_in_force() {
  std::array<uint16_t, 8> margins;
  for (int link = 0; link < 8; ++link) margins[link] = SESSION_MARGINS[link].value_or(vcc::MARGIN_RESET);
  return margins;
}

struct SessionRun {
  std::vector<PoseResult> results;
  std::vector<uint32_t>   dontcare;
  std::vector<uint32_t>   values;
  std::vector<bool>       refused;
};

SessionRun run_session(Case& test, Transport& transport, const std::string& label, const MapImage& image,
                       const std::vector<PoseRecords>& poses) {
  SessionOptions options;
  options.margins = SESSION_MARGINS;
  Session   session(transport, options);
  Reference reference;
  auto      margins = margins_in_force();

  // Margins first, as the session must have left them
  for (int link = 0; link < 8; ++link) {
    uint16_t value = session.margin(link);
    test.check(value == margins[link], label + ": LINK_MARGIN" + std::to_string(link) + " reads " + hex(value) +
                                           ", expected " + hex(margins[link]));
    reference.set_margin(link, margins[link]);
  }

  // Map and timeouts
  session.load_map(image);
  uint8_t number = session_map_number(session);
  reference.load_map(image, number);
  session.write_register(vcc::REG_PACKET_TIMEOUT, PACKET_TIMEOUT);
  session.write_register(vcc::REG_DRAIN_TIMEOUT, DRAIN_TIMEOUT);
  reference.write_register(vcc::REG_PACKET_TIMEOUT, PACKET_TIMEOUT);
  reference.write_register(vcc::REG_DRAIN_TIMEOUT, DRAIN_TIMEOUT);

  // Poses
  SessionRun run;
  run.results = session.check_poses(poses);
  run.dontcare = check_results(test, reference, number, poses, run.results, label);

  // Every register, against the reference outside its don't-care bits
  for (uint32_t address = 0; address <= LAST_REGISTER; ++address) {
    uint32_t value = 0, dontcare = 0;
    bool     refused = false, known = false;
    try {
      value = session.read_register(address);
    } catch (const Error&) {
      refused = true;
    }
    uint32_t expected = reference.checker.read_register(address, &dontcare, &known);
    run.values.push_back(value);
    run.refused.push_back(refused);
    if (!known)
      test.check(refused, label + ": register " + hex(address) + " read " + hex(value) +
                              ", the model answers BAD_ADDRESS");
    else
      test.check(!refused && ((value ^ expected) & ~dontcare) == 0,
                 label + ": register " + hex(address) + (refused ? " refused" : " reads " + hex(value)) +
                     ", model " + hex(expected) + " don't-care " + hex(dontcare));
  }

  const SessionStats& stats = session.stats();
  test.note(label + ": stats " + std::to_string(stats.link_losses) + " link losses, " +
            std::to_string(stats.core_resets) + " core resets, " + std::to_string(stats.resent_poses) +
            " resent poses");
  return run;
}

// The comparison needs no pipe latency, so the server passes words at once
// and the rate map loads in a few milliseconds of simulation
void case_two_transports(Case& test) {
  test.server_options = {"--latency-us", "0"};
  std::string map_file = test.scratch("rate.map");
  std::string log      = test.scratch("map-file.log");
  int code = run_command(test.tool("HOST_TEST_MODEL") + " map-file " + std::to_string(MAP_SEED) + " " + map_file, log);
  test.check(code == 0, "vcc_model map-file exited with " + std::to_string(code) + ": " + read_text(log));
  if (code != 0) return;
  MapImage image = read_map_file(map_file);

  // Margin grazes make up most of the batch, so that a margin lost or
  // misplaced on either transport changes a result
  auto voxels = occupied_voxels(image);
  test.check(!voxels.empty(), "map file holds no occupied voxel");
  if (voxels.empty()) return;
  std::vector<PoseRecords> poses = graze_poses(test, image, voxels, margins_in_force(), 24);
  for (const PoseRecords& pose : random_poses(test, image, 16)) poses.push_back(pose);
  test.note(std::to_string(image.bricks.size()) + " bricks, " + std::to_string(image.nodes.size()) + " nodes, " +
            std::to_string(voxels.size()) + " occupied voxels, " + std::to_string(poses.size()) + " poses");

  ModelTransport model;
  SessionRun     on_model = run_session(test, model, "model", image, poses);
  SessionRun     on_rtl   = run_session(test, test.sim(), "RTL", image, poses);

  // Transports against each other, with the model's masks. The map field
  // is left out, because each session numbers its own maps.
  vcc::Checker masks;
  test.check(on_model.results.size() == on_rtl.results.size(), "result counts differ between transports");
  int differ = 0;
  for (size_t index = 0; index < std::min(on_model.dontcare.size(), on_rtl.dontcare.size()); ++index) {
    uint32_t dontcare = on_model.dontcare[index] | on_rtl.dontcare[index];
    if ((on_model.results[index].word ^ on_rtl.results[index].word) & ~dontcare & 0xFF00FFFFu) differ++;
  }
  test.check(differ == 0, std::to_string(differ) + " pose results differ between the transports");

  for (uint32_t address = 0; address <= LAST_REGISTER; ++address) {
    uint32_t dontcare = 0;
    masks.read_register(address, &dontcare);
    size_t index = address;
    bool same = on_model.refused[index] == on_rtl.refused[index] &&
                ((on_model.values[index] ^ on_rtl.values[index]) & ~dontcare) == 0;
    test.check(same, "register " + hex(address) + " reads " + hex(on_model.values[index]) + " on the model and " +
                         hex(on_rtl.values[index]) + " on the RTL, don't-care " + hex(dontcare));
  }
}

}  // namespace

std::vector<CaseInfo> session_cases() {
  return {{"two_transports", "map file, margins and a batch on the model and RTL transports", case_two_transports}};
}

}  // namespace dunbar::host::test
